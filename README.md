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
context macros north-east, the logic south. The flow's final report of run 013 stopped before
it drew a new one.

**Status: not signed off.** The block has been taken to GDS twice (runs 009 and 013), and the
whole `signoff` run has judged both. On run 013, with the clock tree of the project's own and a
denser power grid, 21 checks pass, among them DRC, routing, equivalence, the RTL comparison,
crossings, gate-level simulation, coverage, mutants and clocks. Open: setup (-62 ps) and hold
(-2 ps) on the routed block, slew on the clock gate clones' scan enable pins, and one SRAM whose
supply pins the grid does not reach (grid, macros, LVS and so IR drop), whose fix is in
`flow/pdn.tcl` but has not been through the flow. The clock tree meets its skew limit and misses
insertion by 1.2 ps and clock slew by 38 ps. The closing ECO is the step that repairs timing on
the routed block: on run 013 it met 10 ps setup and 8 ps hold margins in its session, but its
router stopped on a pin without an access point and the same-session retry found the block's
wires gone, so sign-off reads the flow's block. B0 has not started.

## Targets and measured results

Figures come from run 013 (the flow of commit 0446377, the whole `signoff` run of its routed
block and the project's own checks) unless a row names another run. Figures that rest on the
typical-only SRAM views are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | setup -62.3 ps at SS (238 endpoints), hold -2.2 ps at FF (1 endpoint), extracted parasitics | run 013, `signoff` slack |
| A0 setup margin for B0 | 40 ps | +40.0 ps after the clock tree, +30.0 ps after global route (flow estimates); not met routed | run 013 |
| core clock, B0 | 870 ps by ECO | not started | |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments | run 013, `scripts/turnaround.sh` |
| cells | planned 87,000, at most 174,000 | 87,235 after synthesis, 98,604 placed standard cells after routing | run 013 |
| starting utilization | 54% | 54.48% | run 013, `scripts/check_floorplan.tcl` |
| outline | about 2:1, long side east-west | die 335.731 x 169.866 um, core 331.668 x 165.510 um | run 008 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 013, `scripts/check_floorplan.tcl` |
| routing | no overflow, clean detailed route | no global-route overflow, 0 violations after detailed route, 1,056,500 um of wire | run 013 |
| clock tree insertion delay, skew | at most 350 ps, 80 ps | 351.2 ps, 63.0 ps at SS; clock slew 98.1 ps against 60 ps (routed SPEF) | run 013, `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 12.77% | run 013, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | no figure in run 013 (one SRAM cut off from the grid); 8.86% in run 009 with the older grid | run 013, `signoff` ir |
| power | | 234.1 mW at SS with the macro powers of the limits | run 013, `signoff` power |
| scan shift | every chain | all 8 chains pass (13,542 flops) | run 013, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | run 013, `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | run 013, `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 013, `signoff` mutants |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011; it has not changed since commit
1915496. From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes.

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL (frozen), the testbench (thirteen runs, all pass), coverage and mutants, the constraints for
`func` and `shift`, the floorplan, pin and scan scripts, placement, the clock trunk and the
project's own H-tree, global and detailed routing with no overflow and no violation, GDS, the
hand-off views, and the project's own checks. In run 013 these `signoff` checks pass: lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, size, placement,
parasitics, corners, routing, drc, power, sdc, constrained, exceptions and goals; clocks passes
on its own figures (its one failure was a pending row, now removed). Antenna is not applicable,
since the kit has no antenna rules. `runs/signoff.csv` holds run 013's figures (written with
`--record`).

Open (each stands in `signoff/pending` with its figure):
- Timing on the routed block: setup -62.3 ps at SS on 238 endpoints, hold -2.2 ps at FF on one.
  The worst path loses 91 ps to clock skew between two tree arms. The closing ECO
  (`make eco`) met 10 ps and 8 ps margins in its session, but its detailed route has not yet
  completed (runs 011 and 013): a router that stops on DRT-1231 has already taken the wires out,
  so the retry must start from a saved database in a new session.
- Electrical: up to 151 clock gate clone `SE` pins reach 526 ps of slew against 320 ps. The
  repair after the tree buffered 20 scan enable nets but not these.
- Grid, macros and LVS: the supply pins of the record SRAM `record[2]` are cut off, because the
  macro grid's M5 straps over it cross no M6 strap. `flow/pdn.tcl` now adds M6 straps to the
  macro grid, which connects every macro in a grid-only run; the flow has not run with it.
- IR drop: no figure while a macro is cut off. Run 009 gave 8.86% against 3% with the older grid.
  The new grid (M7 pairs every 5.4 um, M5 pairs every 1.08 um over the macros) needs the chip's
  M8 straps every 27 um, as the specification and the integration notes state.
- The clock tree: 351.2 ps of insertion at SS against 350 ps and 98.1 ps of clock slew on two
  tree arms against 60 ps; skew (63.0 ps) passes. Three attempts are recorded: the flow's tree
  builder (run 009), its settings (run 010) and the project's own H-tree (runs 012 and 013).
- The A0 setup margin of 40 ps for B0 is not met on the routed block, and the B0 ECO rounds have
  not started.
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Of the four mutants that survived in run 013, the bench run `ipv4_fields` kills one and
  `make proofs` proves one equivalent. The third differs from the RTL only in a response loaded
  during a ring reset, which shows that the RTL can answer an access cut by a ring reset, against
  the interface's rule (review row 29). The fourth (the `pend_empty` guard on plain frames) has
  neither a killing test nor a proof.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, SymbiYosys and Python 3; `scripts/routed_picture.sh` also needs ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed |
| `make eco` | the closing ECO on the routed database, as a flow variant of its own: repair and legalization (`flow/eco.tcl`), then up to four routing attempts (`flow/eco_route.tcl`), each from the repaired block, then its final report and GDS |
| `make signoff` | the block to GDS, the whole `signoff` run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the project's own checks and the hand-off views; `SIGNOFF_VARIANT=eco` judges the block after the closing ECO |
| `make b0`, `make signoff-b0` | the B0 timing ECO round at 870 ps on the A0 block that sign-off judged (`eco/b0.mk`), and its sign-off with `signoff/tso_b0.toml`, which `make b0-config` writes from the A0 configuration |
| `make own-checks` | the own checks alone: `starting-utilization`, `vt-share`, `clock-tree`, `turnaround`, `scan-shift`, `four-state`, `proofs`, `ring-reset-window` |
| `make proofs` | the equivalence proofs of two surviving mutants (SymbiYosys with `abc pdr`) |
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
| `flow/` | flow settings and Tcl hooks: scan, floorplan, pins, power grid, wire parasitics, placement repair, clock trunk and H-tree, closing ECO |
| `eco/` | the B0 timing ECO round |
| `scripts/` | the project's own checks, the view writer and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
