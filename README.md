# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed A0 block of run 029 (commit f27b482, the threshold round's
`6_final.odb`, shrunk by `scripts/routed_picture.sh`): buffer banks and templates north, context macros north-east,
the logic south.

**Status: not signed off.** The installed `signoff` command is the project's sign-off, and only a
`make signoff` in which it gives `SIGNOFF PASS` at every level and every own script passes counts as
signed off. The latest release is release 1.0 (`make signoff` of commit 059df3a,
[runs/020](runs/020-release-1.0.rst)).

Since the release the RTL has been repaired (commits b775d3a to 5ec023e, then f27b482): the checksum
beat of a short first segment, segments behind frames that leave nothing, and the segment rate with
one context now meet the interface ([runs/028](runs/028-empty-frame-turnaround.rst)). Commits
74112bb to b318205 shortened the parser's paths after trial layouts of the repaired RTL missed
([runs/025](runs/025-repaired-rtl-trial-passes.rst), [026](runs/026-repaired-rtl-layout.rst),
[027](runs/027-parser-crossing.rst)). Run 029 ([runs/029](runs/029-empty-frame-layout.rst)) lays
out commit f27b482 once, with release 1.0's macro placement, pins, clock root and outline, and signs
off both levels:

- A0 at 909 ps: `SIGNOFF OPEN tso (not signed off): 29 passed; open: goals`, in a second sign-off
  run of the same block once its new views were committed. Setup +8.41 ps and
  hold +7.92 ps; the only open item is the static IR drop goal (2.41% against the block's 2% share).
  Every own check passes but the clock tree's slew (67.7 ps on one trunk net against 60 ps).
- B0 at 870 ps: setup -18.87 ps at SS on 103 of 32,088 endpoints, in the parser's decision paths,
  after the one B0 round: `SIGNOFF OPEN tso_b0 (not signed off): 29 passed; open: slack, goals`, in a
  second sign-off run once B0's new views were committed (the make run's read `failed: rebuilt` on
  release 1.0's views). The A0 block reads -30.59 ps at 870 ps, where
  the plan asks for 40 ps of margin.

Commits 20ba856 and e139fc4 changed the parser and its copy of the rotated beat, proved equal at
their outputs to f27b482's by `scripts/parser_equiv.sh`, to shorten B0's worst paths. Run 032
([runs/032](runs/032-parser-decisions-layout.rst)) lays out commit e139fc4, whose RTL, constraints
and flow scripts equal those of the tree's latest commit, with the same macro placement, pins,
clock root and outline. It has built the A0 block and B0's routed step; no sign-off has read it
yet. Its A0 block (the threshold round's), timed with sign-off's own extraction, reads setup
+14.62 ps at SS and hold +8.00 ps at FF at 909 ps, and -24.38 ps at 870 ps (run 029: -30.59 ps);
its clock tree check passes at every corner (insertion 333.2 ps, skew 55.1 ps and slew 55.2 ps at
SS), and `views/a0` holds its views. B0's routed step read -14.52 ps after its threshold swaps and
-0.56 ps by its repair's own timing, and its route ended with 0 violations; timed with
sign-off's own extraction, that routed block reads setup +1.04 ps at SS and hold +8.01 ps at FF at
870 ps. B0's last step and sign-off, and A0's sign-off, have not run.

Every sign-off figure below, every B0 layout figure and `views/b0` are run 029's, of commit
f27b482, whose parser RTL is not the tree's. Rows that run 032 has measured give its figure too.
Bench figures name the RTL that they come from.

## Targets and measured results

Layout and sign-off figures are run 029's (commit f27b482), and run 032's (commit e139fc4, not
signed off) where named. Bench figures give release 1.0's RTL
and the repaired RTL of commit f27b482, whose figures the parser change of commit 20ba856 keeps
(bench, `scripts/turnaround.sh`).

| target | required | measured, A0 (909 ps) | measured, B0 (870 ps) | source in the run |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN tso: 29 passed; open: goals` (IR drop) | `SIGNOFF OPEN tso_b0: 29 passed; open: slack, goals` | `signoff run` |
| setup at SS, 0.63 V, 100 C with OCV | at least 0 | +8.41 ps (`u_unpack/s2_group[0]` to `u_egress/m_axis_tdata[132]`); run 032's block +14.62 ps with sign-off's extraction (`u_unpack/s2_shift[4]` to `u_egress/m_axis_tdata[44]`) | -18.87 ps on 103 of 32,088 endpoints (`u_parser_rot/rot_valid` to `u_parser/pr_need_end[4]`) | `signoff` slack |
| hold at FF | at least 0 | +7.92 ps; run 032's block +8.00 ps | +5.12 ps | `signoff` slack |
| A0 setup margin for B0 | 40 ps | -30.59 ps at 870 ps on the closed A0 block, with sign-off's extraction (the flow repairs to 40 ps before routing); run 032: -24.38 ps | | `make b0`, its first reading |
| B0 changes | at most 4% of A0's logic instances | | 743 of 110,640 (0.67%) over the round's 2 steps (`b0r` 2 added and 661 resized, `b0` 82 resized); 23 macros and the clock root as in A0 | `scripts/b0_changes.py` |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles; repaired RTL 2,180 | (same RTL) | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles; repaired RTL 2,214 | (same RTL) | bench `workload` |
| segment turnaround | at most 10 cycles | release 1.0's RTL: 14 cycles worst on the bench of that time; repaired RTL: 10 cycles worst over 5,435 segments, with one or three header contexts | (same RTL) | `scripts/turnaround.sh`, bench `turnaround` |
| header-only segment | at most 14 cycles after the header | release 1.0's RTL: 17 cycles worst; repaired RTL: 10 cycles worst over 16 segments | (same RTL) | bench `turnaround` |
| segment rate, one context | segments of 256 bytes and more without idle cycles | release 1.0's RTL: 11 to 13 cycles from segment to segment; repaired RTL: 7 cycles at the least, none idle from 7 beats on | (same RTL) | bench `turnaround` and every bench run |
| cells | planned 87,000, at most 174,000 | 99,570 after synthesis, 90,947 without buffers and ties; 110,640 logic instances (standard cells without fill, decap and taps) | 110,642 | `signoff` size, `scripts/b0_changes.py` |
| starting utilization | 54% | 56.86% (58.71% after placement repair), over the point allowed; run 032: 56.82% (58.57%); release 1.0's RTL 54.65% | frozen | `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,029 um2), core 331.668 x 165.510 um | frozen | `signoff` goals, `scripts/check_floorplan.tcl` |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | frozen | `scripts/check_floorplan.tcl`, `signoff` frozen |
| routing | no overflow, clean detailed route | no global-route overflow; 0 violations; 1,193,535 um of wire | 0 violations; 1,193,494 um | flow, `signoff` routing |
| clock tree insertion, skew, slew at SS | at most 350 ps, 80 ps, 60 ps | 343.4 ps, 57.5 ps, 67.7 ps (slew fails on one trunk net); run 032: 333.2 ps, 55.1 ps, 55.2 ps, passing at every corner | 343.3 ps, 57.5 ps, 67.7 ps | `scripts/clock_tree.sh` (fails) |
| SLVT share | at most 28% (24% for A0) | 14.85% of standard cells; run 032: 14.84% | 15.39% | `scripts/vt_share.tcl` |
| power at SS, workload | | 236.1 mW | 241.0 mW | `signoff` power |
| static IR drop | at most 3% per rail, of which the block keeps 2% and the chip's grid 1% | 2.41% VDD, 2.30% VSS (over the block's 2%) | 2.47% VDD, 2.37% VSS (over 2%) | `signoff` ir and goals |
| scan shift | every chain | 8 chains, 14,193 flops pass; run 032: 8 chains, 14,233 flops pass | 8 chains pass | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | (same RTL) | `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.64% of branches | the same | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | release 1.0: 29 of 30 over all modules and 19 of 20 in control logic, 28 of 30 at the release bars. Repaired RTL (commit c09e44c): 30 of 30 over all modules, with 3 proved equivalent by the command, and 17 of 20 in control logic, by the design's own bench. The three control survivors are the bypass-stale guard's two terms, which `scripts/prove_bypass_stale.sh` proves unreachable, and the sum FIFO head's second-write term (`sum_wp1 == sum_rp`), which `scripts/prove_sum_head.sh` proves unreachable; sign-off counts them as survivors. The same figures and survivors on the sources of commit 9dc7bfc (f27b482's RTL), whose `plain` case fills the payload buffer under backpressure (design review row 73). Commit 20ba856's sources (the parser change): 29 of 30 over all modules and 17 of 20 in control logic, with the same three control survivors; the new survivor, `u_pack.mask_16[16]` stuck at 1 in the early write enable of header byte 16 in the copy of the rotated beat, is by reasoning not seen at any output, but no proof of that was run and no test kills it ([runs/031](runs/031-parser-decisions-from-registers.rst)) | (same RTL) | `signoff` mutants, `make proofs` |
| hand-off views | Liberty read back against flat timing | within 0.46 ps at every port and corner | within 0.46 ps | `make views` |

## What is closed and what is open

In run 029 (commit f27b482), A0 passes every sign-off class that applies but the IR drop goal, and
B0 every class but `slack` and the IR drop goal, with its SLVT share, scan shift and change count. The views of both
levels pass `make views` (`views/README.rst`). Antenna is not applicable, since the kit has no
antenna rules. `runs/runs.csv` is the run table.

Closed since the release: the segment turnaround for every header shape and payload length, behind
frames that leave nothing too, header-only segments behind such frames, and the segment rate with
one context (design review rows 68 to 70), now on the laid-out RTL of run 029. The ring reset
window check judges against the interface's corrected rule, which allows a whole response in the
first 3 `ring_clk` edges after `ring_rst_n` falls, and passes: 96 of 288 sweeps send such a response
(design review row 45). B0's last step now reads its timing as sign-off does: -18.87 ps on the
same path in both (design review row 60).

Open, the first five standing in `signoff/pending` with their figures:

- B0 setup at 870 ps: -18.87 ps at SS on 103 of 32,088 endpoints in run 029. The A0 block reads
  -30.59 ps at 870 ps; the round's routed step (threshold swaps, then a repair that only swaps
  thresholds and sizes cells up) takes it to -21.46 ps, and its last step (threshold swaps and 23
  slower clock buffers) to -18.87 ps. The worst paths are the parser's decisions
  (`u_parser_rot/rot_valid` to `u_parser/pr_need_end`), about 27 cells deep and all SLVT already,
  so the remaining gap is logic depth that cell swaps cannot take out. Release 1.0's B0 missed by
  0.125 ps after four round structures ([runs/016](runs/016-b0-round.rst),
  [019](runs/019-b0-round.rst), [020](runs/020-release-1.0.rst)). Run 030 regrouped the
  decisions in RTL (cofactors of the beat's valid, split drop terms, parallel-prefix arithmetic,
  a second copy of the beat's control registers): at 870 ps the placed blocks read -57.7 and
  -44.8 ps against -37.5 ps for f27b482's RTL, as synthesis and placement moved unchanged parser
  paths by as much as the changes gained, and the RTL was returned
  ([runs/030](runs/030-parser-decision-trials.rst)). Commits 20ba856 and e139fc4 start the
  decisions at registers ([runs/031](runs/031-parser-decisions-from-registers.rst)); run 032 lays
  that RTL out and has not reached B0's last step or sign-off.
- Clock tree: insertion (343.4 ps) and skew (57.5 ps) pass at SS, and clock slew fails at 67.7 ps
  against 60 ps on one west trunk net of about 100 um of M6 and M7 to three buffers, whose driver's
  output reads 17.1 ps, at both levels ([runs/029](runs/029-empty-frame-layout.rst)). Run 032's A0
  block passes the check at every corner (55.2 ps of slew at SS); its B0 block has not been read.
- Static IR drop: the block's share is 2% per rail, and run 029 reads 2.41% and 2.30% (A0), 2.47%
  and 2.37% (B0). A study of grids on a placed block of the repaired RTL is in
  [runs/025](runs/025-repaired-rtl-trial-passes.rst). The grid is unchanged.
- Starting utilization: the repaired RTL fills 56.86% of the core at the floorplan against 54%
  within a point, on the outline fixed at RTL freeze, which the die already fills.
- The closing rounds' repair times the nets that it changes without wires (EST-0027), so the first
  routed round's own reading (+2.66 ps) was not the block's (+1.91 ps with sign-off's extraction);
  the second round and the threshold round close the gap.
- Liberty views: a data input's long wire is a lumped load, up to 10.9 ps off flat timing at SS with a `BUFx4` driver, as measured in run 015 ([integration notes](doc/integration.rst), "Hand-off views").

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, SymbiYosys and Python 3; `scripts/routed_picture.sh` also needs ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make cases`, `make bench` | `tests/cases/` from the reference model, and the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed; `make final` runs the detailed router and the stages after it on `ROUTE_THREADS` (14) threads, every other stage on 8 |
| `make eco`, `make eco2`, `make eco3` | the two routed closing rounds (`flow/eco.tcl`, `flow/eco_route.tcl`) and the threshold round (`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`), each timed with sign-off's own extraction of the block before it |
| `make signoff` | the block to GDS, A0's views, the whole `signoff` run (its `rebuilt` check compares `views/` with the views just built, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own checks, then B0, its views and its sign-off. After it, `signoff run signoff/tso.toml -D variant=eco3 --release --out DIR` and `signoff run signoff/tso_b0.toml -D variant=b0 --release --out DIR` read the release bars |
| `make b0`, `make signoff-b0` | the B0 timing ECO at 870 ps on the A0 block (`eco/b0.mk`), and its sign-off with `signoff/tso_b0.toml` and B0's own checks, among them `scripts/b0_changes.py` against 4% of A0's logic instances |
| `make own-checks`, `make proofs` | the own checks alone, and the SymbiYosys proofs of the bypass-stale guard, the ring error flag, the record guarantees behind the segmenter's start with the `pend_empty` guard's counterexample, and the sum FIFO head |
| `scripts/parser_equiv.sh REV` | equivalence of the parser with its copy of the rotated beat (`rtl/tso_rot_copy.v`, `rtl/tso_parser.v`) against those at an earlier commit, from the all-zero state: Yosys's name-matched induction over the registers; then, between the copy that holds the beat's end and last flag and the one that holds the byte count, end flag and early header write enables, induction over the relations in `scripts/formal/parser_relations.v` (`scripts/parser_step.py` writes the checks); then ABC's `dprove` and `pdr` of the whole miter |
| `make views` | for A0 and B0, in `build/views/a0` and `build/views/b0`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, each Liberty view compared with flat timing (`compare.rst`), and the ECO scripts between A0 and B0 |

`.ci/run` installs what the flow needs and runs `make ci`.
