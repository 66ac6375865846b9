# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Placed block](doc/tso_placed.png)

The picture is the placed database of run 008 (macros in grey, standard cells coloured by unit),
drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

**Status: not signed off.** The RTL passes its testbench, coverage and mutants, the block is
placed with setup met at the slow corner, and the clock tree is built, but global routing has not
yet completed without overflow, so there is no routed database, GDS or whole `signoff` run. The
open items are listed in `signoff/pending` and below.

## Targets and measured results

Figures come from the commit that adds run 008 (the flow from the floorplan through placement on
the committed scripts, with the 52 um template channel) unless a row names another run. Figures that rest on the
typical-only SRAM views are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | -2.9 ps setup, -20.3 ps hold after the clock tree and its repair, placement parasitics | run 007 |
| A0 setup margin for B0 | 40 ps | 40.0 ps after placement, ideal clocks | run 008 |
| core clock, B0 | 870 ps by ECO | not started | |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments (`scripts/turnaround.sh`) | bench `turnaround` |
| cells | about 50,000 | 87,258 after synthesis (one header context), 87,475 placed without taps | run 008 |
| starting utilization | 54% | 54.48% | run 008, `make check-floorplan` |
| outline | about 2:1, long side east-west | die 335.7 x 169.9 um, core 331.7 x 165.5 um | run 008 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 008, `make check-floorplan` |
| clock tree insertion delay, skew | at most 350 ps, 80 ps | 622 ps, 175 ps at SS (clock slew 430 ps against 60 ps), placement parasitics | run 007, `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 12.1% after placement, 12.1% after the clock tree | runs 008, 007, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | not run: needs a routed database | |
| scan shift | every chain | all 8 chains pass on the placed and clock-tree databases | runs 004, 005, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes on the RTL | `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | `signoff --only coverage` at the commit of run 008 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` at the commit of run 008 |

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL, the testbench (twelve runs, all pass), coverage and mutants in CI, the constraints for `func`
and `shift`, the floorplan, power grid, pin and scan scripts, placement with setup met at the slow
corner and a 40 ps margin, the clock trunk and tree scripts, and the project's own checks (scan
shift, four-state reset, clock tree, SLVT share, turnaround, floorplan) with `make signoff`
running them after `signoff`.

Open:
- Routing. The first global route overflowed over the template macros, whose 2,084 pins shared an
  8 um channel (run 007). The channel is now 52 um, which cut the placer's overflowed tiles from
  7% to 4.5% (run 008); the clock tree and global route on that placement had not finished when
  the run was stopped. Detailed routing,
  GDS, the whole `signoff` run in both modes, IR drop and the hand-off views wait for it.
- The clock tree misses its limits by far: 622 ps insertion, 175 ps skew and 430 ps clock slew at SS
  on run 007's tree. The binary tree from the tap adds six to eight buffer levels, and the clock
  gates add up to 45 ps (design review rows 32 to 34).
- RTL freeze is not declared, because the full pass to GDS has not run. The RTL has not changed
  since commit 1915496, whose only RTL change moved a declaration ahead of its use.
- The block is about 1.8 times the planned 50,000 cells (run 001 gives the counts by unit).
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Three mutants survive; they are judged equivalent under legal inputs but not proved.
- The locked limits give a planned size of 100,000 cells, twice the requirements' figure; the row
  `limits_cells` in `signoff/pending` records it.
- The B0 ECO rounds.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed |
| `make signoff` | the block to GDS, the whole `signoff` run, the project's own checks and the hand-off views |
| `make own-checks` | the own checks alone: `starting-utilization`, `vt-share`, `clock-tree`, `turnaround`, `scan-shift`, `four-state` |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views/out` |

`.ci/run` installs what the flow needs and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` has the behavioural models of the three SRAM macros |
| `tb/` | the top-level testbench and its run list |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and Tcl hooks: scan, floorplan, pins, power grid, placement repair |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
