# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed A0 block of run 017 after its threshold swaps (the flow's own routing
view of `6_final.odb`, shrunk by `scripts/routed_picture.sh`): the payload buffer banks and
templates north, the context macros north-east, the logic south.

**Status: not signed off.** Figures below come from run 017 at commit ffc787f (the threshold-swap
round `eco3` on the second closing round's block) unless a row names another run. A0 now meets
setup (+7.0 ps at SS) and hold (+5.5 ps at FF) in sign-off, after 12 threshold swaps timed with
sign-off's own extraction, and every sign-off class but `electrical` passes: one pin at SS and 22
pins of one net at FF stand 3 to 15 ps over the 320 ps slew limit. That run read `SIGNOFF FAIL`
only because `signoff/pending` still listed setup as open; the row is gone. The own clock tree
check fails on insertion, skew and clock slew. B0 at 870 ps is a threshold-swap round of the same
kind on that block and misses setup at 870 ps by 24.6 ps.

The RTL fixes of review rows 45 and 51, the clock tree and scan chain changes of rows 52 to 55 and
the outline now given by `DIE_AREA` and `CORE_AREA` came after run 017 and have not been through
the flow (CI has placed them). The next full pass takes them, and until
then `make` rebuilds a block that no run has judged.

## Targets and measured results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | setup +7.0 ps at SS, hold +5.5 ps at FF | run 017 (ffc787f), `signoff` slack |
| A0 setup margin for B0 | 40 ps | -32.0 ps at 870 ps on the threshold-swap block, in the flow with sign-off's extraction | run 017, `make b0` |
| core clock, B0 | 870 ps by ECO | setup -24.6 ps at SS on 55 endpoints, hold met, slew as A0; 280 logic instances changed (0.29%, at most 4%); IR drop 2.47% VDD, 2.67% VSS at B0's power (240.8 mW) | run 017 (74b05cb), `make signoff-b0` |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | run 015, bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | run 015, bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments | `scripts/turnaround.sh` (commit 64a622d) |
| cells | planned 87,000, at most 174,000 | 87,235 after synthesis, 97,419 placed standard cells without physical-only cells | run 015 |
| starting utilization | 54% | 54.48% | run 013, `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,030 um2), core 331.668 x 165.510 um | run 008 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 013, `scripts/check_floorplan.tcl` |
| routing | no overflow, clean detailed route | no global-route overflow, 0 violations after detailed route, 1,088,853 um of wire | run 015 |
| clock tree insertion, skew, slew | at most 350 ps, 80 ps, 60 ps | 419.9 ps, 93.1 ps, 128.8 ps at SS (routed SPEF) | run 017 (the tree of run 014), `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 14.23% of standard cells | run 017, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | 2.41% VDD, 2.56% VSS | run 015, `signoff` ir |
| scan shift | every chain | all 8 chains pass (13,542 flops) | run 017, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | run 013, `scripts/four_state.sh` |
| coverage | 90% of lines and branches | passes | run 015, `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (with `ipv4_fields`, `slot_reuse` and `late_record`) | `signoff` mutants on commit f0abb34 |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011; it has not changed since commit
1915496. From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes. Two RTL changes have such a reason since:
the ring reset fix (review row 45, commit d623037) and the record lap of the segmenter (review
row 51, commit f0abb34). The routed blocks of runs 015 and 016 predate both.

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the full-size
RTL, the testbench (fifteen runs, all pass), coverage and mutants, the constraints for `func` and
`shift`, the floorplan, pin and scan scripts, placement, the power grid with every macro on it and
IR drop under 3%, global and detailed routing with no overflow and no violation, two closing ECO
rounds that route to completion and a threshold-swap round that needs no route, A0 setup and
hold, GDS, DRC, LVS, equivalence, the hand-off views (read back within 1.0 ps of flat timing on
the A0 and B0 blocks of run 017) and the project's own checks except those listed below. Antenna
is not applicable, since the kit has no antenna rules. `runs/signoff.csv` holds the figures of
run 017's sign-off runs on the A0 block (`eco3`) and on the B0 block, written with `--record`.
The A0 run read `SIGNOFF FAIL tso (not signed off): 26 passed; failed: slack; open: electrical`,
only because `signoff/pending` still listed setup; with the row gone, `--only slack,electrical`
on the same block reads slack `36 of 36 items passed`. B0 read `SIGNOFF OPEN tso_b0 (not signed
off): 27 passed; open: slack, electrical`.

Open (each stands in `signoff/pending` with its figure):
- Slew on the A0 block: `place20993/A` at 334.7 ps at SS and 22 pins of one net in the segmenter's
  header context at up to 330.7 ps at FF, against 320 ps. Their drivers are already SLVT, so the
  fix is a larger driver or a buffer, which needs a routed round.
- The clock tree: 419.9 ps of insertion, 93.1 ps of skew and 128.8 ps of clock slew at SS against
  350, 80 and 60 ps. The tree has eleven buffer stages from the pin, so even its mean insertion
  (356.0 ps) is over the limit, and two of its repeater nets are routed at twice their bounding
  box. Run 014's passing figures were read from a SPEF whose repeater nets had lost their wires,
  because the nets share their cells' names (review row 46); `scripts/clock_tree.sh` now fails on
  such a read. Placement estimates (run 017) show that the tree's insertion is mostly buffer
  stages; taking the head buffers off the first arms saves about 20 ps, and the rest needs arms of
  lower resistance, a wide-wire rule not yet routed. That, and a full pass, are open.
- About three quarters of the hold buffers (2,955 of 4,158 in run 015) serve scan shift paths.
  The tree step now orders each chain by clock net (`flow/scan_restitch.tcl`), which cut the shift
  paths that change clock net from about 1,200 to about 370 a chain in a placement estimate, and
  the tree and scan enable hooks now name their nets apart from their cells; neither has been
  through a full pass.
- B0 at 870 ps: a threshold round on the A0 block (280 logic instances, 0.29%) takes setup at
  870 ps from -32.0 to -24.6 ps on 55 endpoints, with sign-off reading what the round read. The
  worst path is the A0 block's, a clock gate clone's enable across the die, which needs sizing or
  a buffer and so a routed round. Its sign-off passes every other class, equivalence and the
  frozen A0 function, pins and outline among them, and IR drop at B0's power (2.47%, 2.67%); the
  slew misses are A0's. The own checks pass except the clock tree, which B0 inherits from A0.
- The Liberty views model a data input's long wire inside the block as a lumped load, up to
  10.9 ps off flat timing at SS with a `BUFx4` driver (integration notes, "Hand-off views"). This
  is a limit of the model, not a pending check.
- A ring reset during a ring access can still let the response of that access leave in the first
  3 `ring_clk` edges after `ring_rst_n` falls (`scripts/ring_reset_window.sh`, 96 of 288 sweeps),
  against the interface's rule. The RTL now keeps each such response whole and correct (122 sweeps,
  64 of them with a wrong answer, before), and no RTL within the crossing rules can stop it
  earlier, so the interface's rule is open.
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- Of the four mutants that survived in run 013, the bench run `ipv4_fields` kills one and
  `make proofs` proves two equivalent: the bypass-stale guard held at 1, and the `pend_empty`
  guard dropped for plain frames, whose proof now also proves the record guarantee that it had
  assumed (`scripts/prove_pend_empty.sh`, 14 minutes). The third, the ring reset no longer
  clearing `rg_err`, is what the RTL now does, and `make proofs` proves that every response
  carries its own access's error flag. The sign-off's mutant check still counts a proved mutant
  as a survivor (29 of 30 over all modules, 19 of 20 in control logic).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, SymbiYosys and Python 3; `scripts/routed_picture.sh` also needs ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed |
| `make eco`, `make eco2` | the two closing rounds on the routed database, each a flow variant of its own: repair and legalization (`flow/eco.tcl`), then up to four routing attempts (`flow/eco_route.tcl`), each from the repaired block, then its final report and GDS |
| `make eco3` | threshold swaps on the second round's block, timed with sign-off's own extraction of it (`signoff --only parasitics`), with no new route (`flow/eco_vt.tcl` chooses them, `flow/eco_vt_apply.tcl` makes them), then its final report and GDS |
| `make signoff` | the block to GDS, the whole `signoff` run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the project's own checks, B0 and its sign-off, and the hand-off views; `SIGNOFF_VARIANT=eco2`, `eco` or `base` judges a routed round's or the flow's block instead of the threshold-swap round's (`eco3`) |
| `make b0`, `make signoff-b0` | the B0 timing ECO round at 870 ps on the A0 block that sign-off judged (`eco/b0.mk`), and its sign-off with `signoff/tso_b0.toml` (which `make b0-config` writes from the A0 configuration), the SLVT share, clock tree, scan shift and `scripts/b0_changes.py`, which counts the changed logic instances against 4% of A0's and holds the macros and the clock root to A0 |
| `make own-checks` | the own checks alone: `starting-utilization`, `vt-share`, `clock-tree`, `turnaround`, `scan-shift`, `four-state`, `proofs`, `ring-reset-window`, `slot-reuse` |
| `make proofs` | the proofs of the bypass-stale guard, of the ring error flag and of the `pend_empty` guard with the record lemmas it rests on (SymbiYosys with `abc pdr` and k-induction) |
| `make views` | for A0 and B0, in `build/views/a0` and `build/views/b0`: GDS, LEF, Liberty at SS, TT and FF (a session for each), netlist, SPEF and SDC, each Liberty view read back and compared with flat timing, and the ECO scripts between A0 and B0 |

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
| `eco/` | the B0 timing ECO round and its constraints |
| `scripts/` | the project's own checks, the view writer and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
