# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Placed block](doc/tso_placed.png)

The picture is the placed database of run 004 (macros in grey, standard cells coloured by unit),
drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

**Status: not signed off.** The RTL passes its testbench, coverage and mutants, and the block is
placed with setup met at the slow corner, but it has no clock tree that meets its limits, it is not
routed, and `signoff` has not been run whole. The open items are listed in `signoff/pending` and
below.

## Targets and measured results

Figures come from commit 7bf0e79 (run 004, `.ci/run` on a clean clone) unless a row says otherwise. Figures that rest on the
typical-only SRAM views are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | +22.7 ps setup slack after placement, ideal clocks; -13.9 ps setup and -14.6 ps hold after a first clock-tree trial | runs 004, 005 |
| A0 setup margin for B0 | 40 ps | 22.7 ps after placement | run 004 |
| core clock, B0 | 870 ps by ECO | not started | |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | at most 10 cycles on every checked segment with payload | all bench runs |
| cells | about 50,000 | 87,258 after synthesis (one header context), 88,126 placed | run 004 |
| starting utilization | 54% | 54.49% | run 004 |
| outline | about 2:1, long side east-west | die 335.7 x 169.9 um, core 331.7 x 165.5 um | run 004 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned; clk 9.7 um from the corner | run 004 |
| clock tree insertion delay, skew | at most 350 ps, 80 ps | not measured; no script yet | |
| SLVT share | at most 28% (24% for A0) | 13.1% after placement | run 004 |
| static IR drop | at most 3% per rail | not run | |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | `signoff --only coverage` in run 004 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` in run 004 |

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL, the testbench (twelve runs, all pass), coverage and mutants in CI, the constraints for `func`
and `shift`, the floorplan, power grid, pin and scan scripts, and placement with setup met at the
slow corner. `make ci` passes on a clean clone in 27 minutes.

Open:
- The clock tree: the planned trunk, balancing of the gated branches and the project's insertion,
  skew and clock-slew script are not written; a first trial with the stock tree missed setup and
  hold by 14 ps (run 005).
- Routing, GDS, the whole `signoff` run in both modes and IR drop.
- The project's own scan shift simulation and four-state reset simulation are not written.
- The block is about 1.8 times the planned 50,000 cells (run 001 gives the counts by unit).
- The A0 setup margin is 22.7 ps at placement against the planned 40 ps.
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Three mutants survive; they are judged equivalent under legal inputs but not proved.
- The locked limits give a planned size of 100,000 cells, twice the requirements' figure; the row
  `limits_cells` in `signoff/pending` records it.
- The B0 ECO rounds and the hand-off views.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed |
| `make signoff` | the block to GDS and the whole `signoff` run |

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
