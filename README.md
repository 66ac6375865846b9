# Bequia-TSO

Bequia-TSO is the virtio-net transmit checksum and segmentation offload engine of the DPU's
host-emulation tile. It takes each packet's descriptor and gathered payload from the virtqueue DMA
engine, inserts the checksum that the driver asked for, cuts TCP sends larger than the MSS into
segments with rewritten headers, and hands Ethernet frames to the port MAC on a 256-bit
AXI4-Stream. It is one flat ASAP7 block (`tso`, top module `tso_top`) with 23 SRAM macros, built for
1.10 GHz (909 ps) for A0 and 1.15 GHz (870 ps) for B0 by timing ECO rounds on the routed A0
database.

![Routed block](doc/tso_routed.png)

The picture is the routed A0 block of run 018 after its closing rounds (the flow's own routing
view of `6_final.odb`, shrunk by `scripts/routed_picture.sh`): the payload buffer banks and
templates north, the context macros north-east, the logic south.

**Status: A0 signed off, B0 open by 0.33 ps.** Figures below come from run 018 unless a row names
another run: a full pass at commit 25f205b with the post-freeze RTL, the fixed outline, the new
clock tree and the chain order, then two routed closing rounds and a threshold round (commit
24c23ec), each timed with sign-off's own extraction. Sign-off of that A0 block at commit 2db7683
reads `SIGNOFF PASS tso: 28 passed`, with setup met by 10.4 ps at SS and hold by 8.0 ps at FF. The
own clock tree check still fails on insertion (372.2 ps against 350) and clock slew (79.1 ps
against 60); skew passes. B0 is one round on that block (run 019, commits 289f4e3 and f9fea30):
sign-off at 870 ps passes every class but slack, which misses by 0.33 ps on one endpoint of
30,792 (`m_axis_tready` to the `u_egress/entry[2].slice[4]` clock gate). Release 1.0 is half
made: its first part, `make b0` of commit 059df3a from a clean checkout with an empty `build/`,
built the A0 database and the B0 round in 4 h 47 min (run 020); its second part, the sign-offs,
own checks and views of `make signoff` on the same checkout and build folder, has not run, so no
figure here comes from the release yet.

## Targets and measured results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, A0 | 909 ps at SS, 0.63 V, 100 C with OCV | setup +10.4 ps at SS, hold +8.0 ps at FF; `SIGNOFF PASS tso` | run 018 (24c23ec, sign-off at 2db7683) |
| A0 setup margin for B0 | 40 ps | -28.6 ps at 870 ps on the closed A0 block, with sign-off's extraction (the flow repairs to 40 ps before routing) | run 018, `make b0` |
| core clock, B0 | 870 ps by ECO | setup -0.33 ps at SS on 1 of 30,792 endpoints, hold +7.2 ps; IR drop 2.47% VDD, 2.89% VSS at B0's power (241.3 mW); SLVT 13.71%; `SIGNOFF OPEN tso_b0: 28 passed; open: slack` | run 019 (289f4e3, f9fea30), one round on run 018's A0 block |
| 64 KB send, 54-byte header | at most 2,200 cycles | 2,181 cycles | run 018, bench `workload` |
| 64 KB burst, 66-byte header | at most 2,230 cycles | 2,215 cycles | run 018, bench `workload` |
| segment turnaround | at most 10 cycles | 10 cycles worst over 235 segments | run 018, `scripts/turnaround.sh` |
| cells | planned 87,000, at most 174,000 | 87,885 after synthesis, 95,703 placed standard cells without fill, decap and taps | run 018 |
| starting utilization | 54% | 54.65% (55.87% after placement repair) | run 018, `scripts/check_floorplan.tcl` |
| outline | at most 57,030 um2, about 2:1 | die 335.731 x 169.866 um (57,029 um2), core 331.668 x 165.510 um | run 018 |
| pins | desc and payload west, MAC east, ring south, clock southwest | as planned | run 018, `scripts/check_floorplan.tcl` |
| routing | no overflow, clean detailed route | no global-route overflow, 0 violations after detailed route, 1,118,800 um of wire | run 018 |
| clock tree insertion, skew, slew | at most 350 ps, 80 ps, 60 ps | 372.2 ps, 71.1 ps, 79.1 ps at SS (routed SPEF) | run 018, `scripts/clock_tree.sh` |
| SLVT share | at most 28% (24% for A0) | 13.51% of standard cells | run 018, `scripts/vt_share.tcl` |
| static IR drop | at most 3% per rail | 2.41% VDD, 2.73% VSS at 236.4 mW | run 018, `signoff` ir |
| scan shift | every chain | all 8 chains pass (13,543 flops) | run 018, `scripts/scan_shift.py` |
| four-state reset | no control output unknown | passes | run 018, `scripts/four_state.sh` |
| coverage | 90% of lines and branches | passes | run 018, `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 over all modules and 19 of 20 in control logic; each survivor (the `pend_empty` guard, the bypass-stale guard) is proved equivalent by `make proofs` | run 018, `signoff` mutants and `make proofs` |

## RTL freeze

The RTL is frozen at commit af1e8b1, which adds runs 009 and 011 to the RTL of commit 1915496.
From here every RTL change needs a reason from a report, a review or a failing test.
The outline fixed with it is the one above (die 335.731 x 169.866 um, core 331.668 x 165.510 um),
stated in the specification and the integration notes. Two RTL changes have such a reason since:
the ring reset fix (review row 45, commit d623037) and the record lap of the segmenter (review
row 51, commit f0abb34). Run 018 is the first full pass with both.

## What is closed and what is open

Closed: the A0 sign-off (`SIGNOFF PASS tso: 28 passed`, run 018), and with it the specification
and its review table, the reference model and its cases, the full-size RTL, the testbench (every
run passes), coverage and mutants, the constraints for `func` and `shift`, the floorplan, pin and
scan scripts, placement, the power grid with every macro on it and IR drop under 3%, global and
detailed routing with no overflow and no violation, closing ECO rounds that route to completion
in one attempt and a threshold round that needs no route, all timed with sign-off's own
extraction, A0 setup, hold and slew, power, GDS, DRC, LVS, equivalence, and the project's own
checks except those listed below. Antenna is not applicable, since the kit has no antenna rules.
`runs/signoff.csv` holds the figures of run 018's sign-off runs, written with `--record`.

Open (each stands in `signoff/pending` with its figure):
- The clock tree: 372.2 ps of insertion and 79.1 ps of clock slew at SS against 350 and 60 ps;
  skew (71.1 ps) now passes. Taking the head buffers off the first arms took insertion from 419.9
  to 372.2 ps and skew from 93.1 to 71.1 ps (run 015 against run 018). The tree is still mostly
  buffer stages, and twelve tree buffer inputs on four nets read over 60 ps: two repeaters at the
  end of single-load arm spans and two groups of tap buffers behind one `BUFx24` each. Five tree
  structures have missed the insertion limit (runs 009, 010, 012 to 015 and 018); arms of lower
  resistance (a wide-wire rule on M6 and M7) are the next step and have not been routed.
- B0 at 870 ps, by 0.33 ps on one endpoint (run 019). Run 018's A0 block reads -28.6 ps at 870 ps,
  and threshold swaps alone take it to -8.1 ps. B0 is now one round (`make b0`): threshold swaps,
  a routed repair that only swaps thresholds and sizes cells up, then threshold swaps and slower
  clock buffers for the registers and clock gates on the last misses, each step timed with
  sign-off's extraction. Its sign-off reads `SIGNOFF OPEN tso_b0: 28 passed; open: slack`, with
  equivalence, the frozen A0 function and layout, hold (+7.2 ps), slew, DRC, LVS and IR drop at
  B0's power passing. The last miss runs from `m_axis_tready` to the
  `u_egress/entry[2].slice[4]` clock gate: the round's last step read it at +0.6 ps, because the
  constraints' reference pin for the outside world stays as read while the step slows tap
  buffers, and sign-off measures it afresh. Attempts so far: threshold swaps alone, a routed repair
  with every move (+7.6 ps in the flow, -10.5 ps once routed: a pin swap left a 121-pin net timed
  without its wire), the same without buffers and clones (-10.2 ps), and this round. The routed
  step of run 019 ran before the ECO sessions read their constraints after the parasitics
  (commit f9fea30), which had hidden this path from its repair; the next round reruns it so.
- Release 1.0 (`make signoff` of commit 059df3a from a clean checkout with an empty `build/`) runs
  in two parts on one checkout and build folder, since the whole run is longer than one working
  session of this machine. Part 1 (`make b0`: the full pass with the detailed router on 14
  threads, the three A0 rounds and the B0 round) took 4 h 47 min and passed (run 020). Part 2
  (`make signoff SIGNOFF_ARGS=--record`: the sign-offs, own checks and views) has not run. Two
  `--only` probes of part 1's blocks, outside the release's build folder, read A0 slack and
  electrical passing (+10.3 ps setup, +7.8 ps hold) and B0 open by 0.13 ps on the same endpoint
  as run 019; they are not the release's verdicts.
- The hand-off views of B0 (`make views-b0`, run 019) pass on the block above: each Liberty view
  reads back within 0.4 ps of flat timing at every port and corner. They are views of a block that
  is not signed off.
- The hand-off views of the A0 block (`make views-a0`) pass: each Liberty view reads back within
  0.4 ps of flat timing at every port and corner (run 018).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarting from the stage that changed; `make final` runs the detailed router and the stages after it on `ROUTE_THREADS` (14) threads, every other stage on 8 |
| `make eco`, `make eco2` | the two routed closing rounds, each a flow variant of its own on the block before it, timed with sign-off's own extraction of that block (`signoff --only parasitics`): repair and legalization (`flow/eco.tcl`; the second round also puts repeaters on wires that keep their pins near the slew limit), then up to four routing attempts (`flow/eco_route.tcl`, on `ROUTE_THREADS` threads), each from the repaired block, then its final report and GDS |
| `make eco3` | threshold swaps on the second round's block, timed with sign-off's extraction of it, with no new route (`flow/eco_vt.tcl` chooses them, `flow/eco_vt_apply.tcl` makes them), then its final report and GDS |
| `make signoff` | the block to GDS, the whole `signoff` run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the project's own checks, B0 and its sign-off, and the hand-off views; `SIGNOFF_VARIANT=eco2`, `eco` or `base` judges a routed round's or the flow's block instead of the threshold round's (`eco3`) |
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
| `runs/` | the run table and a record of each run that decided something |
