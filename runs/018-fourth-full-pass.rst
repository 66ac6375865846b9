Fourth full pass, and closing rounds on sign-off's extraction
=============================================================

Run: ``make final`` at commit 25f205b (8 threads) from an empty flow folder, the first full pass
with the RTL fixes of review rows 45 and 51, the outline given by ``DIE_AREA`` and ``CORE_AREA``,
the tree without head buffers on its first arms, the scan chains ordered by clock net after the
tree, and the tree and scan enable nets named apart from their cells. Then ``make eco3`` at commit
88819aa, whose routed round reads sign-off's own extraction, and the whole ``signoff`` run on the
threshold round's block; then ``make eco3`` again at commit 24c23ec, which put the second routed
round with its slew repeaters ahead of the threshold round, and the whole ``signoff`` run on that
block, which reads ``SIGNOFF PASS tso``.

The full pass
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 17 min
     - 87,908 cells after synthesis; 54.65% starting utilization, 55.87% after placement repair
   * - clock tree and its repair
     - 11 min
     - setup +3.5 ps in the placement estimate after repair to 40 ps of margin; 1,896 hold buffers
   * - global route and its repair
     - 20 min
     - no overflow; setup +3.5 ps, hold met; 137 hold buffers
   * - detailed route
     - 2 h 11 min (38 GB)
     - 0 violations after 13 iterations (the last 4 went in the stubborn tiles pass), 1,118,868 um of wire
   * - final report and GDS
     - 5 min
     - 95,703 standard cells without fill, decap and taps

The whole pass took 3 hours. Hold repair put 2,033 buffers in, where run 015 put 4,158, of which
2,955 served scan shift paths. The chain order of ``flow/scan_restitch.tcl`` did that: it moved
8,818 scan inputs and cut the shift paths that change clock net from 1,125 to 1,535 a core chain
to 310 to 401, and freed 135 buffers that had driven scan inputs alone. ``scripts/scan_shift.py``
passes on all 8 chains (13,543 flops, core chains of 1,922). The tree and scan enable hooks'
naming left no net with a cell's name (the round's renaming found none).

The clock tree
--------------

``scripts/clock_tree.sh`` on the routed block (the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ps
     - skew, ps
     - clock slew, ps
     - mean insertion, ps
   * - SS
     - 372.2
     - 71.1
     - 79.1
     - 332.1
   * - TT
     - 311.5
     - 62.6
     - 76.9
     - 274.2
   * - FF
     - 281.2
     - 58.5
     - 78.9
     - 245.1

Against run 015's 419.9, 93.1 and 128.8 ps at SS, insertion fell by 47.7 ps and skew now passes.
The latest sink is ``u_buffer/entry[3].data_q[232]`` at 372.2 ps and the earliest a record SRAM
at 301.0 ps. Twelve pins on four tree nets stay over 60 ps of slew, all at the inputs of tree
buffers: two repeaters at the end of single-load arm spans (79.1 and 64.8 ps) and two tap buffer
groups behind one ``BUFx24`` each (78.0 ps with six loads, 65.7 ps with four). The placement
estimate of the tree step had read 385.9 ps and 79.0 ps. The tree is the fifth structure to miss
the insertion limit, and it stays open with this figure.

The closing rounds
------------------

The first routed round (``make eco``) ran ``signoff --only parasitics`` on the flow's block (3
minutes) and read its SS and FF SPEF. The flow's timing then read setup at -7.15 ps and hold at
-2.41 ps, where run 015's first round, on the flow's own SPEF, read -45.4 ps on its block.

::

    worst slack max -7.15
    worst slack min -2.41
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 24 nets.
    [INFO RSZ-0051] Resized 48 instances: 2 up, 0 up match, 0 down, 46 VT
    [INFO RSZ-0032] Inserted 283 hold buffers.
    [INFO FLW-0950] eco: 360 instances added, resized or moved; wires taken off 730 nets
    [INFO FLW-0958] eco: renamed 0 nets that shared a cell's name

The route took one attempt (49 minutes, 37 GB, no DRT-1231), and the round a little over an hour
in all. The threshold round (``make eco3``) read sign-off's extraction of that block at +10.16 ps
of setup and +7.47 ps of hold, found no setup miss, and gave 10 drivers of pins over 304 ps of
slew their SLVT twin.

Sign-off of the threshold round's block (``signoff run signoff/tso.toml -D variant=eco3 -j 8
--record``, 26 minutes):

::

    OPEN  electrical   7 of 13 items passed, 356 s
            fail slew/func/SS: 2 pins over; worst net24950_gate_se_2_buf/A 0.3279 ns (at most 0.32), net24950_gate_se_1_buf/A 0.3266 ns (at most 0.32)
            fail slew/func/FF: 11 pins over; worst net24950_gate_se_2_buf/A 0.3265 ns (at most 0.32), net24950_gate_se_1_buf/A 0.325 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 359 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 1318 s
    figures: ... synth_cells=87885 die_area_um2=57029 cell_area_um2=13693 wire_length_um=1.1191e+06 power_mw=236.39 setup_slack_ns=0.010161 hold_slack_ns=0.007994 ...
    SIGNOFF OPEN tso (not signed off): 27 passed; open: electrical

Setup is met by 10.2 ps at SS and hold by 8.0 ps at FF, as the threshold round read them. IR drop
is 2.41% on VDD and 2.73% on VSS at 236.4 mW. Every class but ``electrical`` passes; the mutant
check catches 29 of 30 and 19 of 20, and its two survivors are the ones that ``make proofs``
proves equivalent.

The slew misses are two nets whose slew comes from the wire:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire
     - worst pin slew
   * - ``net25520`` (scan enable of one clock gate group)
     - ``wire25529``, ``BUFx16f``, input slew 61.3 ps
     - 5
     - 49.2 fF
     - 327.9 ps at SS
   * - ``u_buffer/net21063``
     - ``u_buffer/place21072``, ``BUFx10``, input slew 113.8 ps
     - 70
     - 25.2 fF
     - 324.0 ps at FF (304.1 at SS)

The first round's slew repair, with 3% of margin and sign-off's extraction, left both, and the
threshold round's SLVT twin for the first driver did not bring its far pins under the limit. A
larger driver does not shorten a wire's RC, so the second routed round (``make eco2``, commit
24c23ec) puts a ``BUFx8`` SLVT repeater halfway between the driver and the pins over 97% of the
limit at either corner, and then repairs with 10 ps of setup and 5 ps of hold margin. Tried on
this block at SS alone, the step found the two scan enable nets ``net25520`` and ``net25521``.

Own checks on the threshold round's block (``make -k own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - starting utilization, outline, pins and macros
     - pass, 54.65%
   * - SLVT share
     - pass, 13.51% of standard cells
   * - clock tree
     - fails, table above
   * - turnaround
     - pass, 10 cycles worst over 235 segments
   * - scan shift
     - pass, 8 chains, 13,543 flops
   * - four-state reset
     - pass
   * - proofs (bypass-stale guard, ring error flag, ``pend_empty`` guard with its record lemmas)
     - pass
   * - ring reset window
     - fails, 96 of 288 accesses, as listed
   * - slot reuse
     - pass

The second routed round and A0 sign-off
---------------------------------------

``make eco3`` at commit 24c23ec ran the second routed round on the first one's block, read with
sign-off's extraction of it (+10.16 ps of setup, +7.47 ps of hold). The slew repair found 5
violations that it could not mend, and the repeater step put one ``BUFx8`` SLVT halfway to the
pins over 310.4 ps on each of the five nets:

::

    [INFO FLW-0972] eco: eco_slew_rep_1 at (143.9, 136.1) drives 1 pins of u_buffer/_02508_
    [INFO FLW-0972] eco: eco_slew_rep_2 at (101.2, 64.8) drives 20 pins of u_buffer/net21063
    [INFO FLW-0972] eco: eco_slew_rep_3 at (239.2, 96.5) drives 4 pins of u_parser/net22830
    [INFO FLW-0972] eco: eco_slew_rep_4 at (95.6, 117.4) drives 3 pins of net25521
    [INFO FLW-0972] eco: eco_slew_rep_5 at (95.3, 124.9) drives 3 pins of net25520
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0950] eco: 5 instances added, resized or moved; wires taken off 10 nets

Its route took one attempt (47 minutes, 37 GB: the detailed router checks the whole block however
few nets change), and the threshold round then read +10.39 ps and +7.47 ps and gave 6 drivers of
pins over 304 ps their SLVT twin. Sign-off of that block (``signoff run signoff/tso.toml -D
variant=eco3 -j 8 --record``, 26 minutes, after the ``tso:electrical`` pending row was removed):

::

    PASS  electrical   13 of 13 items passed, 349 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1366 s
    figures: ... synth_cells=87885 die_area_um2=57029 core_area_um2=54894 cell_area_um2=13694 wire_length_um=1.1188e+06 power_mw=236.39 period_ns=0.909 setup_slack_ns=0.010385 hold_slack_ns=0.007994 ...
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0 passes the sign-off command at 909 ps, and is not signed off since its own clock tree check fails: setup +10.4 ps at SS, hold +8.0 ps at FF, the worst slew 302 ps at SS
(``u_segmenter/header_context[0].u_context/place21785/A``) against 320 ps, IR drop 2.41% on VDD
and 2.73% on VSS at 236.4 mW. A first run of the same sign-off, stopped after ten minutes, had
read ``nothing fails under the pending row tso:electrical``. On this block the SLVT share is
13.51% and scan shift passes on all 8 chains (13,543 flops). The three rounds changed 365
instances by adding, sizing or buffering, and 6 more by threshold alone.

Hand-off views of A0
--------------------

``make views-a0`` wrote the nine views of the block, a session for each corner, and
read each Liberty view back against flat timing: the largest difference was 0.00 ps at the
constraints' own transition and load and 0.38 ps at 30 ps and 12 fF (hold at
``m_axis_tkeep[22]``, SS), within the 1.0 ps tolerance.

B0 at 870 ps
------------

The B0 threshold round (``make b0 B0_ROUTED=0``) read the A0 block with sign-off's
extraction at 870 ps at -28.61 ps, with 388 endpoints under its 5 ps margin. 167 threshold swaps
took it to -8.14 ps, worst at ``u_egress/m_axis_tdata[69]``, and the swaps could do no more
(RSZ-0062). Its sign-off (``make signoff-b0 B0_ROUTED=0 SIGNOFF_ARGS=--record``, 16 minutes)
reads the same:

::

    FAIL  electrical   13 of 14 items passed, 353 s
            fail pending/*: nothing fails under the pending row tso_b0:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 361 s
            fail setup/func/SS: -0.008143 ns (at least 0), u_unpack/s2_group[0]$_DFFE_PP_/QN to u_egress/m_axis_tdata[69]$_DFFE_PP_/D; 13 of 30792 endpoints miss, by 0.04556 ns in all
    PASS  frozen       5 of 5 items passed, 402 s
    PASS  ir           2 of 2 items passed, 763 s
    figures: ... power_mw=241.37 period_ns=0.87 setup_slack_ns=-0.008143 hold_slack_ns=0.007994 ...
    SIGNOFF FAIL tso_b0 (not signed off): 27 passed; failed: electrical; open: slack
    VT_SHARE PASS SLVT 13.58% of standard cells, limit 28%
    b0_changes: 167 logic instances changed over 1 rounds, 0.17% of the A0 block's 96016 (limit 4.0%)
    B0_CHANGES PASS

The electrical class failed only on its stale pending row, which is now removed, and ``signoff run
signoff/tso_b0.toml -D variant=b0 --only slack,electrical`` then reads electrical passed and slack
open. IR drop at B0's power is 2.47% on VDD and 2.85% on VSS, under 3%, so the grid frozen with A0
serves B0. Equivalence with the A0 netlist and the frozen A0 function, pins and outline pass, and
so do scan shift and the macro and clock root comparison; the clock tree is A0's. B0 needs the
routed round at 870 ps ahead of the threshold round, which is the default of ``make b0`` again
(``B0_ROUTED=1``) and has not run on this block.

An earlier reading of -3.52 ps on one endpoint, from a short OpenSTA script on the same block and
extraction, left the clocks ideal, because the constraints propagate them only once the tree is
built (``::clock_tree_built``). That figure stood in commit 7bf56a1 and is withdrawn.

Not done in this run
--------------------

B0's routed round did not run, and so neither did B0's views. The
first round's content stamp (``eco.md5``) was renewed after ``flow/eco.tcl`` gained the repeater
step, which is off in that round, so that ``make`` does not redo a round whose result the change
cannot alter.
