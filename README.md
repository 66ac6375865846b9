# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed A0 block of release 1.0 (run 020, the flow's own routing view of the
threshold round's `6_final.odb`, shrunk by `scripts/routed_picture.sh`): the payload buffer banks
and templates north, the context macros north-east, the logic south.

**Status: release 1.0, commit 059df3a, run 020. A0 is signed off at 909 ps (`SIGNOFF PASS tso:
28 passed`). B0 is open at 870 ps by 0.125 ps on one endpoint (`SIGNOFF OPEN tso_b0 (not signed
off): 28 passed; open: slack`).** Release 1.0 is `make signoff` of commit 059df3a from a clean
checkout with an empty `build/`, run in two parts on one checkout and build folder: `make b0`
(the A0 database from the RTL, its closing rounds and the B0 round; 4 h 47 min), then
`make signoff SIGNOFF_ARGS='-j 8 --record'` (both sign-offs, the own checks and the views; 2 h 18
min). After it, `signoff run --release` of both blocks at the same commit read `SIGNOFF PASS tso:
29 passed` and `SIGNOFF FAIL tso_b0: 29 passed; failed: slack` (the release bars fail any open
item). Every figure below comes from that run (`runs/020-release-1.0.rst`); `runs/signoff.csv`
holds its recorded sign-off figures. Two own checks fail in it (the clock tree and the ring reset
window), and B0's slack is open; each is in `signoff/pending` with its figure. The commits after
059df3a change neither block: they record the release, commit its LEF, Liberty and SDC views in
`views/` (compared by sign-off's `rebuilt` check from the next run on), and end the `headers`
bench case with the IPv4 frames of `ipv4_fields` (see the open items).

## Targets and measured results

All from release 1.0: run 020, commit 059df3a.

| target | required | measured, A0 (909 ps) | measured, B0 (870 ps) | source in the run |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS tso: 28 passed`; at the release bars `SIGNOFF PASS tso: 29 passed` | `SIGNOFF OPEN tso_b0: 28 passed; open: slack`; at the release bars `SIGNOFF FAIL tso_b0: 29 passed; failed: slack` | `signoff run`, `signoff run --release` |
| setup at SS, 0.63 V, 100 C with OCV | at least 0 | +10.3 ps | -0.125 ps on 1 of 30,792 endpoints (`m_axis_tready` to the `u_egress/entry[2].slice[4]` clock gate) | `signoff` slack |
| hold at FF | at least 0 | +7.8 ps | +7.2 ps | `signoff` slack |
| A0 setup margin for B0 | 40 ps | -28.65 ps at 870 ps on the closed A0 block (the flow repairs to 40 ps before routing) | | `make b0`, its first reading |
| B0 changes | at most 4% of A0's logic instances | | 299 of 95,871 (0.31%); 23 macros and the clock root as in A0 | `scripts/b0_changes.py` |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | 2,181 cycles | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | 2,215 cycles | bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments | (same RTL) | `scripts/turnaround.sh` |
| cells | planned 87,000, at most 174,000 | 87,885 after synthesis; 95,871 standard cells without fill, decap and taps | 95,873 | `signoff` size, `scripts/vt_share.tcl` |
| starting utilization | 54% | 54.65% (55.87% after placement repair) | frozen | `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,029 um2), core 331.668 x 165.510 um | frozen | `signoff` goals, `scripts/check_floorplan.tcl` |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | frozen | `scripts/check_floorplan.tcl`, `signoff` frozen |
| routing | no overflow, clean detailed route | no global-route overflow; 0 violations; 1,118,689 um of wire | 0 violations; 1,118,726 um | flow, `signoff` routing |
| clock tree insertion, skew, slew at SS | at most 350 ps, 80 ps, 60 ps | 372.2 ps, 71.2 ps, 79.2 ps | 372.3 ps, 71.2 ps, 79.2 ps | `scripts/clock_tree.sh` (fails) |
| SLVT share | at most 28% (24% for A0) | 13.54% of standard cells | 13.74% | `scripts/vt_share.tcl` |
| power at SS, workload | | 236.4 mW | 241.3 mW | `signoff` power |
| static IR drop | at most 3% per rail | 2.41% VDD, 2.73% VSS | 2.47% VDD, 2.89% VSS | `signoff` ir |
| scan shift | every chain | 8 chains, 13,543 flops pass | 8 chains pass | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | (same RTL) | `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.85% of lines, 99.57% of branches | the same | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules, 19 of 20 in control logic; the survivors (the `pend_empty` guard, the bypass-stale guard) are proved equivalent by `make proofs`, which passes. At the release bars, which count the design's own bench alone, 28 of 30: the parser's IPv4 sum carry mutant is caught only by the `[[extra_bench]]` run `ipv4_fields` (the `headers` run carries those frames since, below) | the same | `signoff` mutants, `make proofs` |
| hand-off views | Liberty read back against flat timing | within 0.38 ps at every port and corner | within 0.38 ps | `make views` |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011 to the RTL of commit 1915496.
From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes. Two RTL changes have such a reason since:
the ring reset fix (review row 45, commit d623037) and the record lap of the segmenter (review
row 51, commit f0abb34). Run 018 is the first full pass with both.

## What is closed and what is open

Closed in release 1.0 (run 020, commit 059df3a): the A0 sign-off (`SIGNOFF PASS tso: 28 passed`),
and with it the specification and its review table, the reference model and its cases, the
full-size RTL, the testbench (every run passes), coverage and mutants, the constraints for `func`
and `shift`, the floorplan, pin and scan scripts, placement, the power grid with every macro on it
and IR drop under 3% at A0's and B0's power, global and detailed routing with no overflow and no
violation, the closing rounds (each routed round in one attempt, the threshold round with no
route), all timed with sign-off's own extraction, A0 setup, hold and slew, power, GDS, DRC, LVS,
equivalence, and the own checks except the two below. In B0, every sign-off class but `slack`
passes (among them `frozen`, `equiv`, hold, `electrical`, `ir`, `drc` and `lvs`), as do its SLVT
share, scan shift and change count (0.31% of A0's logic instances). The hand-off views of A0 and B0
(`make views`) pass, and `doc/integration.rst` is the user guide for chip integration. Antenna is
not applicable, since the kit has no antenna rules.

Open (each stands in `signoff/pending` with its figure):
- B0 at 870 ps: setup misses by 0.125 ps at SS on 1 of 30,792 endpoints, from `m_axis_tready` to
  `u_egress/entry[2].slice[4].u_gate/u_icg/ENA`. The round took the closed A0 block from -28.65 ps
  at 870 ps to -8.10 ps by threshold swaps and to -3.56 ps by a routed repair with threshold swaps
  and larger cells only; its last step gave seven tap and leaf clock buffers their slower twin and
  read this endpoint at +0.8 ps, where sign-off reads -0.125 ps. The step keeps the reference pin
  that the constraints chose for the outside world when they were read, while sign-off chooses it
  afresh on the slowed tree. The path is the input's 50% budget through five repair buffers to a
  clock gate clocked about 77 ps before that reference register, which resizing cannot mend.
  Four round structures have missed: threshold swaps alone, a routed repair with every move, the
  same without buffers and clones, and this round (runs 016 to 020). Restructuring the
  `m_axis_tready` net to the egress clock gates, or choosing the reference pin again inside the
  step, would change the flow and needs a new release.
- The clock tree: 372.2 ps of insertion and 79.2 ps of clock slew at SS against 350 and 60 ps;
  skew (71.2 ps) passes. The tree is mostly buffer stages, and tree buffer inputs over 60 ps sit
  on four nets: two repeaters at the end of single-load arm spans and two groups of tap buffers
  behind one `BUFx24` each. Five tree structures have missed the insertion limit (runs 009, 010,
  012 to 015, 018 and 020); arms of lower resistance (a wide-wire rule on M6 and M7) are the next
  step and have not been routed.
- A ring reset during a ring access can still let the response of that access leave in the first
  3 `ring_clk` edges after `ring_rst_n` falls (`scripts/ring_reset_window.sh`, 96 of 288 sweeps),
  against the interface's rule. The RTL keeps each such response whole and correct, and no RTL
  within the crossing rules can stop it earlier, so the interface's rule is open.
- The Liberty views model a data input's long wire inside the block as a lumped load, up to
  10.9 ps off flat timing at SS with a `BUFx4` driver (integration notes, "Hand-off views", as
  measured in run 015). This is a limit of the model, not a pending check.
- Header-only GSO segments leave up to 14 cycles after the header's last beat; they have no
  payload beat, so the turnaround bound does not apply to them.
- At release 1.0's release bars, which count the design's own bench alone, the parser's IPv4 sum
  carry mutant survived (28 of 30), since the run that kills it, `ipv4_fields`, is an
  `[[extra_bench]]` run and the design file allows twelve runs. Since the release the `headers`
  case ends with the same 300 IPv4 frames, and a sign-off run of the design, bench, coverage and
  mutant checks on that tree reads 29 of 30 by the design's own bench alone
  (`runs/020-release-1.0.rst`, "After the release"); the release bars read it at the next
  release.
- The sign-off's mutant check counts a mutant that `make proofs` proves equivalent as a survivor
  (29 of 30 over all modules, 19 of 20 in control logic); both survivors, the bypass-stale guard
  held at 1 and the `pend_empty` guard dropped for plain frames, are proved equivalent in the
  release run.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, SymbiYosys and Python 3; `scripts/routed_picture.sh` also needs ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed; `make final` runs the detailed router and the stages after it on `ROUTE_THREADS` (14) threads, every other stage on 8 |
| `make eco`, `make eco2` | the two routed closing rounds, each a flow variant of its own on the block before it, timed with sign-off's own extraction of that block (`signoff --only parasitics`): repair and legalization (`flow/eco.tcl`; the second round also puts repeaters on wires that keep their pins near the slew limit), then up to four routing attempts (`flow/eco_route.tcl`, on `ROUTE_THREADS` threads), each from the repaired block, then its final report and GDS |
| `make eco3` | threshold swaps on the second round's block, timed with sign-off's extraction of it, with no new route (`flow/eco_vt.tcl` chooses them, `flow/eco_vt_apply.tcl` makes them), then its final report and GDS |
| `make signoff` | the block to GDS, A0's views, the whole `signoff` run (whose `rebuilt` check compares the views in `views/` with those just built) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the project's own checks, B0, its views and its sign-off; `SIGNOFF_VARIANT=eco2`, `eco` or `base` judges a routed round's or the flow's block instead of the threshold round's (`eco3`), and its `rebuilt` check then fails, since the committed views are the threshold round's |
| `signoff run signoff/tso.toml -D variant=eco3 --release --out DIR`, `signoff run signoff/tso_b0.toml -D variant=b0 --release --out DIR` | after `make signoff`: the release bars on the A0 and B0 blocks, where an open item fails and only the design's own bench counts for coverage and mutants |
| `make b0`, `make signoff-b0` | the B0 timing ECO at 870 ps on the A0 block that sign-off judged (`eco/b0.mk`): one round that chooses threshold swaps first (`flow/eco_vt.tcl`), makes them, repairs with threshold swaps and larger cells only (`flow/eco.tcl`) and routes the changed nets again, then swaps thresholds on the routed block and gives the clock buffers of the registers on the last misses their slower twin where every register behind them keeps its margins (`B0_ROUTED=0` makes it the swaps alone, with no route); and the sign-off of the round with `signoff/tso_b0.toml` (which `make b0-config` writes from the A0 configuration), then the SLVT share, clock tree, scan shift and `scripts/b0_changes.py`, which counts the changed logic instances against 4% of A0's and holds the macros and the clock root to A0 |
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
| `views/` | the LEF, Liberty and SDC views of release 1.0 for A0 and B0, generated by `make views` |
| `runs/` | the run table and a record of each run that decided something |
