# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed A0 block of release 1.0 (run 020, the threshold round's `6_final.odb`,
shrunk by `scripts/routed_picture.sh`): buffer banks and templates north, context macros north-east,
the logic south.

**Status: not signed off.** The installed `signoff` command is the project's sign-off, and only a
`make signoff` in which it gives `SIGNOFF PASS` at every level and every own script passes counts as
signed off. The latest release is release 1.0 (`make signoff` of commit 059df3a from a clean
checkout, [runs/020](runs/020-release-1.0.rst)). In it A0 passes the sign-off command (`SIGNOFF PASS
tso: 28 passed`) and is not signed off, because its own clock tree check fails and the ring reset
window check failed under the rule of that time. B0 is open at 870 ps by 0.125 ps on one endpoint
(`SIGNOFF OPEN tso_b0: 28 passed; open: slack`). Both levels also exceed the block's 2% share of the
static IR drop, which the sign-off configurations have asked since the release.

Since the release the RTL has been repaired (commits b775d3a to 5ec023e, then f27b482): the checksum
beat of a short first segment, segments behind frames that leave nothing, and the segment rate with
one context now meet the interface at the bench. Commit f27b482 lets a frame start while the parser
works on the one before, decides frames that leave nothing with their last beat, and sums each
header beat of the prefix as it completes ([runs/028](runs/028-empty-frame-turnaround.rst)).
Commits 74112bb to b318205 shortened the parser's paths after trial layouts of the repaired RTL
missed ([runs/025](runs/025-repaired-rtl-trial-passes.rst), [026](runs/026-repaired-rtl-layout.rst),
[027](runs/027-parser-crossing.rst)). A trial layout of commit b318205 reaches the detailed route
with 0 violations. Run 029 ([runs/029](runs/029-empty-frame-layout.rst)) lays out commit f27b482:
its global route has no overflow, its repair ends at -1.47 ps by the flow's estimate, and its
detailed route ends with 0 violations. Its closing rounds, sign-off and B0 have not been completed,
and the repaired RTL is not signed off.
Every layout figure below is release 1.0's, of the RTL before the repair, and the bench figures
name the RTL that they come from.

## Targets and measured results

Layout and sign-off figures are release 1.0's (run 020, commit 059df3a). Bench figures give release
1.0's RTL and the repaired RTL of commit f27b482, on the bench of that commit.

| target | required | measured, A0 (909 ps) | measured, B0 (870 ps) | source in the run |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS tso: 28 passed`; at the release bars `SIGNOFF PASS tso: 29 passed` | `SIGNOFF OPEN tso_b0: 28 passed; open: slack`; at the release bars `SIGNOFF FAIL tso_b0: 29 passed; failed: slack` | `signoff run`, `signoff run --release` |
| setup at SS, 0.63 V, 100 C with OCV | at least 0 | +10.3 ps | -0.125 ps on 1 of 30,792 endpoints (`m_axis_tready` to the `u_egress/entry[2].slice[4]` clock gate) | `signoff` slack |
| hold at FF | at least 0 | +7.8 ps | +7.2 ps | `signoff` slack |
| A0 setup margin for B0 | 40 ps | -28.65 ps at 870 ps on the closed A0 block (the flow repairs to 40 ps before routing) | | `make b0`, its first reading |
| B0 changes | at most 4% of A0's logic instances | | 299 of 95,871 (0.31%); 23 macros and the clock root as in A0 | `scripts/b0_changes.py` |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles; repaired RTL 2,180 | (same RTL) | bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles; repaired RTL 2,214 | (same RTL) | bench `workload` |
| segment turnaround | at most 10 cycles | release 1.0's RTL: 14 cycles worst on the bench of that time; repaired RTL: 10 cycles worst over 5,435 segments, with one or three header contexts | (same RTL) | `scripts/turnaround.sh`, bench `turnaround` |
| header-only segment | at most 14 cycles after the header | release 1.0's RTL: 17 cycles worst; repaired RTL: 10 cycles worst over 16 segments | (same RTL) | bench `turnaround` |
| segment rate, one context | segments of 256 bytes and more without idle cycles | release 1.0's RTL: 11 to 13 cycles from segment to segment; repaired RTL: 7 cycles at the least, none idle from 7 beats on | (same RTL) | bench `turnaround` and every bench run |
| cells | planned 87,000, at most 174,000 | 87,885 after synthesis; 95,871 standard cells without fill, decap and taps | 95,873 | `signoff` size, `scripts/vt_share.tcl` |
| starting utilization | 54% | 54.65% (55.87% after placement repair); repaired RTL (run 026) 55.96%; commit b318205 (run 027) 56.46%, over the point allowed | frozen | `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,029 um2), core 331.668 x 165.510 um | frozen | `signoff` goals, `scripts/check_floorplan.tcl` |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | frozen | `scripts/check_floorplan.tcl`, `signoff` frozen |
| routing | no overflow, clean detailed route | no global-route overflow; 0 violations; 1,118,689 um of wire | 0 violations; 1,118,726 um | flow, `signoff` routing |
| clock tree insertion, skew, slew at SS | at most 350 ps, 80 ps, 60 ps | 372.2 ps, 71.2 ps, 79.2 ps | 372.3 ps, 71.2 ps, 79.2 ps | `scripts/clock_tree.sh` (fails) |
| SLVT share | at most 28% (24% for A0) | 13.54% of standard cells | 13.74% | `scripts/vt_share.tcl` |
| power at SS, workload | | 236.4 mW | 241.3 mW | `signoff` power |
| static IR drop | at most 3% per rail, of which the block keeps 2% and the chip's grid 1% | 2.41% VDD, 2.73% VSS (over the block's 2%) | 2.47% VDD, 2.89% VSS (over 2%) | `signoff` ir and goals |
| scan shift | every chain | 8 chains, 13,543 flops pass | 8 chains pass | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | (same RTL) | `scripts/four_state.sh` |
| coverage | 90% of lines and branches | 99.85% of lines, 99.57% of branches; repaired RTL (commit f27b482) 99.9% and 99.6% | the same | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | release 1.0: 29 of 30 over all modules and 19 of 20 in control logic, 28 of 30 at the release bars. Repaired RTL (commit c09e44c): 30 of 30 over all modules, with 3 proved equivalent by the command, and 17 of 20 in control logic, by the design's own bench. The three control survivors are the bypass-stale guard's two terms, which `scripts/prove_bypass_stale.sh` proves unreachable, and the sum FIFO head's second-write term (`sum_wp1 == sum_rp`), which `scripts/prove_sum_head.sh` proves unreachable; sign-off counts them as survivors | (same RTL) | `signoff` mutants, `make proofs` |
| hand-off views | Liberty read back against flat timing | within 0.38 ps at every port and corner | within 0.38 ps | `make views` |

## What is closed and what is open

In release 1.0, A0 passes every sign-off class that applies, and B0 every class but `slack`, with
its SLVT share, scan shift and change count (0.31% of A0's logic instances). The views of both
levels pass `make views` (`views/README.rst`). Antenna is not applicable, since the kit has no
antenna rules. `runs/runs.csv` is the run table.

Closed since the release, at the bench of commit f27b482: the segment turnaround for every header
shape and payload length, behind frames that leave nothing too, header-only segments behind such
frames, and the segment rate with one context (design review rows 68 to 70). The ring reset window check judges against the interface's corrected
rule, which allows a whole response in the first 3 `ring_clk` edges after `ring_rst_n` falls, and
passes: 96 of 288 sweeps send such a response (design review row 45).

Open, the first five standing in `signoff/pending` with their figures:

- B0 setup at 870 ps: -0.125 ps at SS on 1 of 30,792 endpoints in release 1.0, after four round structures ([runs/016](runs/016-b0-round.rst), [019](runs/019-b0-round.rst), [020](runs/020-release-1.0.rst)). B0's last step reads its timing after clock buffer swaps at -1,093.94 ps where sign-off reads -0.125 ps. The step now reads the constraints again after each trial, and has not run since.
- Clock tree at SS: 372.2 ps of insertion and 79.2 ps of clock slew against 350 and 60 ps in release 1.0. Run 026's four-stage trunk on the repaired RTL reads 352.8 ps of insertion, 72.1 ps of skew and 114.0 ps of slew at SS, where one west trunk net runs 40.0 um on M4, as in run 023 ([runs/023](runs/023-seventh-full-pass.rst), [026](runs/026-repaired-rtl-layout.rst)).
- Static IR drop: the block's share is 2% per rail, and release 1.0 reads 2.41% and 2.73% (A0), 2.47% and 2.89% (B0). A study of grids on a placed block of the repaired RTL is in [runs/025](runs/025-repaired-rtl-trial-passes.rst). The grid is unchanged.
- Starting utilization: the repaired RTL fills 55.96% of the core at the floorplan against 54% within a point, on the outline fixed at RTL freeze, which the die already fills.
- The repaired RTL is not signed off. Commit f27b482's layout (run 029) routes with 0 violations and has not been through its closing rounds or sign-off, and B0 has not been laid out on it. Run 026 is the first layout of the repaired RTL: setup -77.7 ps after the detailed route with the flow's extraction, and -75.54 ps with sign-off's extraction after the first closing round and its route (run 027). Commits e58c2e4 and b318205 take the header end adder out of the parser's decision and put a copy of the rotated beat between the packer and the parser; their trial layout (run 027) reaches +25.35 ps at placement repair and -5.95 ps at the global-route repair, without overflow, and its detailed route ends with 0 violations. The closing rounds' repair still times the nets that it changes without wires.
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
| `scripts/parser_equiv.sh REV` | sequential equivalence (ABC `dprove`) of `rtl/tso_parser.v` with the parser at an earlier commit |
| `make views` | for A0 and B0, in `build/views/a0` and `build/views/b0`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, each Liberty view compared with flat timing (`compare.rst`), and the ECO scripts between A0 and B0 |

`.ci/run` installs what the flow needs and runs `make ci`.
