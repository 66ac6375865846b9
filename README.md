# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed block after the first closing ECO of run 014 (the flow's own routing
view of `6_final.odb`, shrunk by `scripts/routed_picture.sh`): the payload buffer banks and
templates north, the context macros north-east, the logic south.

**Status: not signed off.** Run 014 (flow of commit ed1cc15) took the block to GDS a third time,
and the closing ECO now routes to completion. The best block is the second closing ECO (commit
9ff4bc3): setup misses by 12.4 ps at SS on 13 endpoints, hold by 0.9 ps at FF on 3, and 5 pins
miss the slew limit. The whole `signoff` run on the first ECO's block (same grid and nearly the
same wires) passes lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
structure, size, placement, parasitics, corners, grid, macros, power, IR drop (2.41% on VDD, 2.58%
on VSS), DRC, LVS, routing, clocks, sdc, constrained and goals. The clock tree meets insertion
(347.1 ps) and skew (58.5 ps) and misses clock slew (80.6 ps against 60 ps). B0 has not started.

## Targets and measured results

Figures come from run 014: the flow's routed block of commit ed1cc15 (flow), or the block after
its first closing ECO (ECO), with `signoff` and the project's own checks. Rows that name another
run come from it. Figures that rest on the typical-only SRAM views are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | second ECO: setup -12.4 ps at SS (13 endpoints), hold -0.9 ps at FF (3 endpoints); flow: setup -24.6 ps (21 endpoints), hold met | run 014, `signoff` slack |
| A0 setup margin for B0 | 40 ps | +11.0 ps after the clock tree, -42.8 ps after global route (flow estimates); not met routed | run 014 |
| core clock, B0 | 870 ps by ECO | not started (`make b0` and `signoff/tso_b0.toml` are written, not run) | |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments | `scripts/turnaround.sh` (commit 64a622d) |
| cells | planned 87,000, at most 174,000 | 87,235 after synthesis, 96,073 placed standard cells without physical-only cells (ECO) | run 014 |
| starting utilization | 54% | 54.48% | run 013, `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,030 um2), core 331.668 x 165.510 um | run 008 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 013, `scripts/check_floorplan.tcl` |
| routing | no overflow, clean detailed route | no global-route overflow, 0 violations after detailed route (flow and ECO), 1,085,914 um of wire (flow) | run 014 |
| clock tree insertion delay, skew | at most 350 ps, 80 ps | flow: 347.1 ps, 58.5 ps at SS; clock slew 80.6 ps against 60 ps (routed SPEF) | run 014, `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 14.36% (ECO) | run 014, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | 2.41% VDD, 2.58% VSS (ECO; same grid as the flow's block) | run 014, `signoff` ir |
| scan shift | every chain | all 8 chains pass (13,542 flops) | run 013, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | run 013, `scripts/four_state.sh` |
| coverage | 90% of lines and branches | passes | run 014, `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (with `ipv4_fields`) | mutant run of commit 1a3eff9 |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011; it has not changed since commit
1915496. From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes.

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL (frozen), the testbench (thirteen runs, all pass), coverage and mutants, the constraints for
`func` and `shift`, the floorplan, pin and scan scripts, placement, the clock trunk and the
project's own H-tree with its insertion delay and skew, the power grid with every macro on it and
IR drop under 3%, global and detailed routing with no overflow and no violation, a closing ECO
that routes to completion, GDS, DRC, LVS, the hand-off views, and the project's own checks except
those listed below. Antenna is not applicable, since the kit has no antenna rules.
`runs/signoff.csv` holds the figures of the sign-off run on run 014's first ECO (written with
`--record`).

Open (each stands in `signoff/pending` with its figure):
- Timing on the routed block: the second closing ECO's block misses setup by 12.4 ps at SS on 13
  endpoints and hold by 0.9 ps at FF on 3. The ECO's repair does not see the wires of the nets
  that it creates, which is the likely reason why its 10 ps and 8 ps margins did not hold. The
  first ECO, whose session was free to use an `HB1xp67` as a wire repeater, read -237.5 ps.
- Electrical: 5 pins over the 320 ps slew limit on the second ECO's block (92 on the flow's). The
  clock gate clones' scan enable pins now pass.
- The clock tree's slew: 80.6 ps at SS against 60 ps, at tap buffers at the ends of unrepeated
  third-level arms. Four attempts are recorded: the flow's tree builder (run 009), its settings
  (run 010), the project's own H-tree (runs 012 and 013) and its repeated arms (run 014).
- The flow's block and the tree hook give the clock repeaters and the clock gates' scan enable
  buffers the names of their output nets, which a Verilog netlist cannot hold, so power, IR drop
  and LVS cannot read the flow's own block. The closing ECO renames the nets; the hooks
  (`flow/cts_tree.tcl`, `flow/cts_repair.tcl`) must be fixed at the next full pass.
- The A0 setup margin of 40 ps for B0 is not met on the routed block, and the B0 ECO round has
  not run.
- A ring reset during a ring access can let response words of that access leave after
  `ring_rst_n` falls (`scripts/ring_reset_window.sh`, 122 of 288 sweeps), against the
  interface's rule. The RTL is frozen, and the fix, in the RTL or in the interface, is open.
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Of the four mutants that survived in run 013, the bench run `ipv4_fields` kills one and
  `make proofs` proves one equivalent. The third differs from the RTL only in a response loaded
  during a ring reset, the fault above. The fourth (the `pend_empty` guard on plain frames) has
  neither a killing test nor a proof (`make prove-pend-empty` is undecided).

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
