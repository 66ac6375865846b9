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

**Status: release 1.0, commit 059df3a, run 020. A0 is signed off at 909 ps (`SIGNOFF PASS tso:
28 passed`). B0 is open at 870 ps by 0.125 ps on one endpoint (`SIGNOFF OPEN tso_b0 (not signed
off): 28 passed; open: slack`).** The installed `signoff` command is the project's sign-off, and
only its `SIGNOFF PASS` counts as signed off. Release 1.0 is `make signoff` of commit 059df3a from a
clean checkout, and every figure below comes from it ([runs/020-release-1.0.rst](runs/020-release-1.0.rst)).
The commits after 059df3a change neither block: they record the release, commit its LEF, Liberty
and SDC views in `views/`, and end the `headers` bench case with the IPv4 frames of `ipv4_fields`.

Work toward release 1.1 (not a release): run 022 ([runs/022](runs/022-sixth-full-pass.rst), commit
e517915) routed A0 again with the tree's repeaters at the free points of shortest spans and two loads
on the east trunk nets. Its routed tree reads 334.7 ps of insertion and 70.4 ps of skew at SS, within
the limits, and fails the 60 ps clock slew at 78.9 ps on three east trunk nets of about 100 um (run 021:
93.3 ps on four nets). Its closing rounds read +8.54 ps of setup and +7.98 ps of hold with sign-off's
extraction; sign-off and B0 were not run on it. Run 023 ([runs/023](runs/023-seventh-full-pass.rst),
commit d348622) cut the trunk into four stages of about 80 um: every east net is within the slew limit,
insertion reads 345.0 ps and skew 62.6 ps at SS, and one west trunk net, routed 57.8 um on M4, fails at
114.5 ps; its closing rounds had not ended. Every figure below is still release 1.0's.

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

## What is closed and what is open

In release 1.0, A0 passes every sign-off class that applies, and every own check but the two below.
B0 passes every class but `slack`, and its SLVT share, scan shift and change count (0.31% of A0's
logic instances). The views of both levels pass `make views` (`views/README.rst`). The RTL is frozen
at commit af1e8b1, with two later changes that have a reason (commits d623037 and f0abb34). Antenna
is not applicable, since the kit has no antenna rules. `runs/runs.csv` is the run table.

Open, the first three standing in `signoff/pending` with their figures:

- B0 setup at 870 ps: -0.125 ps at SS on 1 of 30,792 endpoints, after four round structures ([runs/016](runs/016-b0-round.rst), [019](runs/019-b0-round.rst), [020](runs/020-release-1.0.rst)).
- Clock tree at SS: 372.2 ps of insertion and 79.2 ps of clock slew against 350 and 60 ps, after five tree structures ([runs/018](runs/018-fourth-full-pass.rst), [020](runs/020-release-1.0.rst)).
- Ring reset window: a response can leave in the first 3 `ring_clk` edges after `ring_rst_n` falls, in 96 of 288 sweeps ([runs/020](runs/020-release-1.0.rst)).
- Release-bar mutants: 28 of 30 by the design's own bench, and 29 of 30 in a run after the `headers` change ([runs/020](runs/020-release-1.0.rst), "After the release").
- Proved survivors: sign-off counts the two mutants that `make proofs` proves equivalent as survivors (29 of 30, 19 of 20 in control logic).
- Liberty views: a data input's long wire is a lumped load, up to 10.9 ps off flat timing at SS with a `BUFx4` driver, as measured in run 015 ([integration notes](doc/integration.rst), "Hand-off views").
- Header-only GSO segments leave up to 14 cycles after the header's last beat, outside the turnaround bound, which counts from the last payload beat.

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
| `make own-checks`, `make proofs` | the own checks alone, and the SymbiYosys proofs of the bypass-stale guard, the ring error flag and the `pend_empty` guard |
| `make views` | for A0 and B0, in `build/views/a0` and `build/views/b0`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, each Liberty view compared with flat timing (`compare.rst`), and the ECO scripts between A0 and B0 |

`.ci/run` installs what the flow needs and runs `make ci`.
