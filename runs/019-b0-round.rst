B0 at 870 ps: one round on the A0 block
=======================================

Run: the B0 round on run 018's A0 block (``eco3``, ``SIGNOFF PASS tso`` at commit
2db7683), at 870 ps with the B0 constraints, in four attempts, each timed with sign-off's own
extraction (``signoff --only parasitics``) of the block that it starts from. The A0 block and its
rounds were not run again. Because ``flow/eco.tcl`` changed in this run, the A0 rounds' content
stamps no longer match it, so ``make b0`` would have redone them; each B0 step was therefore run
by calling its recipe in ``eco/b0.mk`` and ``flow/flow.mk`` (``make eco-round`` and ``make
eco-vt-round`` with the same variables, checked against ``make -n b0``), not through ``make b0``.

Starting point
--------------

The threshold round alone of run 018 (here ``b0v``, 167 swaps) reads -8.14 ps on 13 endpoints
with sign-off's extraction, as sign-off does: ``u_unpack/s2_group[0]`` to
``u_egress/m_axis_tdata[69]``, two ``m_axis_tkeep`` bits from ``m_axis_tready``, and the enables
of the ``slice[24]`` and ``slice[25]`` clock gate clones in ``u_segmenter`` and of one in
``u_egress``. The worst path is long wires (an ``OR3x4`` with 21.7 fF of wire takes 126 ps) and a
capture register clocked 53 ps before its launching one; the ``m_axis_tkeep`` paths run through a
``BUFx2`` with 26 loads, and the clock gate enables through a ``BUFx10`` with 54.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - flow's reading after the repair
     - sign-off's extraction after the route
     - what it showed
   * - 1: routed repair on the A0 block, every move (commit 466337c)
     - stopped on RSZ-0074 (``u_unpack/net23856``, a global route to 1 of its 34 pins), after
       stalling at -14.3 ps on ``u_unpack/s2_hdr[224]`` for 70 iterations
     - not routed
     - the threshold swaps take ``s2_hdr[224]`` to +19.9 ps, so they go first; the repair now
       keeps a net that stops it and runs on (FLW-0974 to FLW-0977)
   * - 2: threshold swaps, then the routed repair with every move
     - +7.56 ps; 55 instances changed, 4 hold buffers, 157 nets rerouted (route 52 min on 8
       threads, 38.4 GB, 0 violations)
     - -10.46 ps, 105.9 ps in all
     - the flow's reading rose from -8.1 to +4.0 ps with one pin swap
   * - 3: the same with threshold swaps, sizing and pin swaps only
     - +9.51 ps; 107 resized (32 up, 75 thresholds), 17 pin swaps, 4 hold buffers, 285 nets
       rerouted (route 30 min on 14 threads, 41.4 GB, 0 violations)
     - -10.23 ps; 11 more threshold swaps then read -6.58 ps
     - in both, a pin swap on ``u_unpack/_14714_`` put the 121-pin net ``u_unpack/net23857`` on
       that ``OA211x2``'s far input (68.6 ps of wire and 209 ps of slew once routed), and the repair
       had timed the whole net without its wire
   * - 4: threshold swaps and sizing only (commit 289f4e3), then threshold swaps and slower
       clock buffers (commit f9fea30)
     - -3.04 ps on ``m_axis_tdata[69]``; 110 resized (43 up, 67 thresholds), 4 hold buffers, 296
       nets rerouted (route 33.6 min on 14 threads, 40.6 GB, 0 violations)
     - -3.44 ps (``b0r``), within 0.4 ps of the flow; after the last step -0.33 ps on one
       endpoint (``b0``)
     - the repair reads a resized cell as sign-off does; see the last step below

The last step
-------------

The last step reads the routed step's block with sign-off's extraction at both corners. It gives
10 cells their SLVT twin and then 8 clock buffers (two leaf buffers and six tap buffers) their
LVT twin, each only where every register and clock gate behind it keeps 5 ps of setup slack on
the paths that it launches and 5 ps of hold slack, and the miss that it was chosen for gains.
For example ``clk_leaf_buf_454`` took ``u_egress/m_axis_tdata[69]`` from -3.4 to -0.2 ps and
``clk_tap_buf_139`` on to +4.0 ps; ``clk_tap_buf_109`` took the ``m_axis_tready`` path to the
``u_egress/entry[2].slice[4]`` clock gate from -3.5 to +0.6 ps. The lowest hold slack behind a
slowed buffer, the worse of the two corners, is 7.2 ps.

Two flow faults came out of this step:

- The ECO sessions read their constraints before the parasitics. The constraints place the outside
  world at the clock's mean arrival (``at_mean_arrival``), which they measure when they are read,
  so the sessions had measured it without the clock wires: they read the ``m_axis_tready`` paths
  to the ``u_egress`` clock gates 8.9 ps better than sign-off, and neither the routed step nor the
  first version of the last step saw those misses. ``flow/eco.tcl`` and ``flow/eco_vt.tcl`` now
  read the constraints after the parasitics (commit f9fea30). The routed step of this run was made
  before that change; the A0 rounds of run 018 were too.
- The reference pin that the constraints choose is fixed when they are read, and the slowed tap
  buffers move the arrival that sign-off measures afresh. A fresh session of sign-off's setup on
  the last step's block (the same libraries, extraction and constraints, at SS) reads
  -0.33 ps on ``u_egress/entry[2].slice[4].u_gate/u_icg/ENA``, one endpoint, where the step
  itself had read +0.6 ps on it. Its tap buffer is already at its slower twin, and the next
  buffer up is the clock tree's. The step's own ``report_worst_slack`` after the swaps prints
  about -1,094 ps, which no fresh session of the same block reads; the step's choices use the
  registers' pin slacks, which a fresh session reproduced to 0.2 ps.

B0 sign-off
-----------

The recorded sign-off of the round's block (``signoff run signoff/tso_b0.toml -D variant=b0
--record``, the recipe of ``make signoff-b0``, 15 minutes) reads:

::

    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       5 of 5 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 325 s
    OPEN  slack        35 of 36 items passed, 329 s
            fail setup/func/SS: -0.000332 ns (at least 0), m_axis_tready to u_egress/entry[2].slice[4].u_gate/u_icg/ENA; 1 of 30792 endpoints miss, by 0.000332 ns in all
    PASS  ir           2 of 2 items passed, 763 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  routing      5 of 5 items passed, 899 s
    figures: ... power_mw=241.33 period_ns=0.87 setup_slack_ns=-0.000332 hold_slack_ns=0.007197 ...
    SIGNOFF OPEN tso_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

IR drop at B0's power is 2.47% on VDD and 2.89% on VSS (18.2 mV), under 3%. The own checks on the
same block: SLVT 13.71% of standard cells (limit 28%); the clock tree reads 372.2 ps of insertion,
71.1 ps of skew and 79.1 ps of clock slew at SS, as A0 does, and fails on insertion and slew as
A0 does (the ``clock_tree`` pending row). Scan shift passes on all 8 chains (13,543 flops).
``scripts/b0_changes.py`` counts 284 logic instances changed over the two blocks that the round
writes (it prints them as 2 rounds), 0.30% of the A0 block's 96,016 (limit 4%), with the 23 macros
and the clock root as in A0 (``B0_CHANGES PASS``).

``make views-b0``'s recipe wrote B0's views from this block: each Liberty view reads back within
0.38 ps of flat timing at every port, corner and load (9 views, ``VIEWS PASS``). They are views of
a block that is not signed off.

Not done in this run
--------------------

- The routed step was not run again after commit f9fea30, with which its repair would have seen
  the ``m_axis_tready`` paths as sign-off does; ``make b0`` runs it so.
- The last step keeps the reference pin that the constraints chose when it read them, while
  sign-off chooses it afresh on the slowed tree; re-reading the constraints after each slowed
  buffer would let it see the last miss.
- Neither the A0 rounds nor the full pass were run with the 14-thread router or the new order of
  reading constraints; release 1.0 will.
- Release 1.0 was not made.
