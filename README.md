# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed database of run 009 (the flow's own routing view of `6_final.odb`,
shrunk by `scripts/routed_picture.sh`): the payload buffer banks and templates north, the
context macros north-east, the logic south.

**Status: not signed off.** The block has been taken through every stage to GDS (run 009), and
the whole `signoff` run in both modes at SS, TT and FF has run on it. Detailed routing is clean,
and DRC, LVS, routing, antennas, equivalence, crossings, gate-level simulation, coverage and
mutants pass, and the RTL comparison passes with the registers that synthesis removed listed
under `[[retimed]]`. Open: setup (-34 ps) and hold (-11 ps) on the routed block, slew on the
clock gates' scan enable pins, clock pin slew, IR drop (8.9% against 3%), and the clock tree's
insertion, skew and slew. A scripted closing ECO on the routed database
(`make eco`, run 011) repairs the first three in its session, but its incremental detailed
route stuck at 10,633 violations along the west edge, so `make signoff` reads the flow's routed
block of run 009.
The RTL is frozen (see below).

## Targets and measured results

Figures come from run 009 (commit 8708d5f, the flow to GDS and the whole `signoff` run of its
routed block) unless a row names another run. Figures that rest on the typical-only SRAM views
are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | setup -34.4 ps at SS (71 endpoints), hold -11.4 ps at FF (111 endpoints), extracted parasitics | run 009, `signoff` slack |
| A0 setup margin for B0 | 40 ps | +29.5 ps after the clock tree, +19.6 ps after global route (flow estimates); not met | run 009 |
| core clock, B0 | 870 ps by ECO | not started | |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments (`scripts/turnaround.sh`) | run 009, `make signoff` |
| cells | about 50,000 | 87,235 after synthesis, 104,555 after routing (13,542 flops, 23,865 repair buffers) | run 009 |
| starting utilization | 54% | 54.48% | run 008, `make check-floorplan` |
| outline | about 2:1, long side east-west | die 335.731 x 169.866 um, core 331.668 x 165.510 um | run 008 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 008, `make check-floorplan` |
| routing | no overflow, clean detailed route | no global-route overflow, 0 violations after detailed route, 1,053,267 um of wire | run 009 |
| clock tree insertion delay, skew | at most 350 ps, 80 ps | 453.5 ps, 140.6 ps at SS (clock slew 241.5 ps against 60 ps), routed SPEF | run 009, `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 11.53% | run 009, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | 8.86% VDD, 8.70% VSS, at the record SRAMs; mean 1.0% | run 009, `signoff` ir |
| power | | 235.2 mW at SS with the macro powers of the limits | run 009, `signoff` power |
| scan shift | every chain | all 8 chains pass (13,542 flops) | run 009, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | `signoff` coverage, run 009 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff` mutants, run 009 |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011; it has not changed since commit
1915496. From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes.

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL (frozen), the testbench (twelve runs, all pass), coverage and mutants, the constraints for
`func` and `shift`, the floorplan, power grid, pin and scan scripts, placement, the clock trunk
and tree scripts, global and detailed routing with no overflow and no violation, GDS, the
hand-off views, and the project's own checks run by `make signoff`. In run 009 these `signoff`
checks pass: lock, design, bench, coverage, mutants, gatesim, equiv, crossings, structure, size,
placement, macros, grid, routing, antenna, power, parasitics, corners, lvs, drc, sdc,
constrained, exceptions and goals. The RTL comparison (`signoff` rtl) failed in run 009 through 89
RTL registers that synthesis removed or re-encoded; with them listed under `[[retimed]]` it passes
on the same block (`signoff --only rtl`), though not as a full proof: 2,565 of 43,624 compare
points rest on 20,000 random cycles, as the check reports. `runs/signoff.csv` holds run 009's
figures (written with `--record`).

Open (each stands in `signoff/pending` with its figure):
- Timing on the routed block: setup -34.4 ps at SS, hold -11.4 ps at FF (run 009). The closing
  ECO (run 011) meets 10 ps and 8 ps margins in its session, but its incremental route did not
  converge (10,633 violations in the west pin strip), so it is not yet the signed-off block.
- Electrical: the clock gate clones' scan enable pins reach 556 ps of slew against 320 ps,
  because the functional SDC's case analysis on `scan_en` kept the flow's repair off those nets.
  The closing ECO buffers them.
- Clock pin slew at TT: 71.7 ps against 60 ps on 96 pins. The closing ECO splits their drivers.
- The clock tree misses its limits: 453.5 ps insertion, 140.6 ps skew, 241.5 ps slew at SS
  (routed). Twelve tree trials (run 010) found no setting of the tree builder within the limits;
  the next step is an own tree with leaf drivers that include the clock gates, and a branch of its
  own for the macros west of the payload buffer (design review rows 32 to 34).
- IR drop: 8.86% against 3%. The M7 straps and the M4 to M5 vias at the small SRAMs need a new
  grid, which means a new floorplan stage (run 009 gives the diagnosis).
- The A0 setup margin of 40 ps for B0 is not met, and the B0 ECO rounds have not started.
- The block is about 1.8 times the planned 50,000 cells (run 001 gives the counts by unit); the
  locked limits give a planned size of 100,000 cells, twice the requirements' figure
  (`limits_cells` in `signoff/pending`).
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Three mutants survive; they are judged equivalent under legal inputs but not proved.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator and Python 3; `scripts/routed_picture.sh` also needs ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed |
| `make eco` | the closing ECO on the routed database (`flow/eco.tcl`), as a flow variant of its own, with its final report and GDS |
| `make signoff` | the block to GDS through the closing ECO, the whole `signoff` run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the project's own checks and the hand-off views |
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
| `scripts/` | the project's own checks, the view writer and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
