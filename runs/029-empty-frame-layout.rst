Layout of commit f27b482
========================

``make signoff SIGNOFF_ARGS='-j 8'`` of commit f27b482 on this machine from an empty flow folder,
started on 29 December 2026 at 04:06. The RTL is the empty-frame repair of run 028; flow scripts,
constraints, macro placement, pins, clock root and outline are those of commit b318205 (run 027).
The flow went through the detailed route, the two routed closing rounds and the threshold round to
GDS by 09:34, and its sign-off run was stopped with the machine at about 10:17. On the same machine
the flow folder was kept: its files were given new dates in their old order after the new checkout
(commit cd4e4f3, whose RTL, constraints and flow scripts equal f27b482's), so that make found every
stage up to date, and ``make signoff SIGNOFF_ARGS='-j 8 --record'`` was run again from there at
14:57. That run wrote A0's views, ran the A0 sign-off and the own checks up to the proofs; the rest
of the own checks and B0 were then run as ``make proofs``, ``make ring-reset-window``,
``make slot-reuse`` and ``make signoff-b0 SIGNOFF_ARGS='-j 8 --record'``, so that B0 need not wait
for the proofs.

.. list-table::
   :header-rows: 1

   * - step
     - run 027 (b318205)
     - run 029 (f27b482)
   * - synthesis
     - 29,358 um2, 97,197 cells
     - 29,573 um2, 99,593 cells
   * - starting utilization
     - 56.46%
     - 56.86% (58.71% after placement repair)
   * - placement repair, end
     - +25.35 ps
     - +3.73 ps (``u_egress/m_axis_tdata[253]``), 3,291 instances resized, 60 buffers
   * - tree step repair
     - -11.07 ps (``u_parser/rec_fields[26]``)
     - -131.16 ps before, -28.87 ps after (``u_egress/entry[0].slice[6]`` clock gate enable)
   * - tree step hold repair
     - +6.01 ps, 1,673 buffers
     - +6.01 ps, 1,751 buffers
   * - global route
     - no overflow, 1,349,013 um
     - no overflow after extra iterations, 1,385,249 um, 27.49% of the resources used
   * - global-route repair
     - -88.51 ps before, -5.95 ps after (``u_parser/lk_cut_base[12]``), 211 hold buffers
     - -85.80 ps before (``u_parser_rot/rot_data[220]``), -1.47 ps after
       (``u_parser/lk_cut_base[9]``), hold +6.03 ps, 111 hold buffers
   * - detailed route
     - 1 h 53 min on 14 threads, 0 violations after 14 iterations, 1,161,457 um, 43.4 GB at peak
     - 1 h 40 min on 14 threads, 0 violations after 8 iterations (60,750 after the first),
       1,193,408 um, 44.9 GB at peak

The flow's timing is its estimate at SS and 909 ps, where each repair aims at 40 ps of margin.

The placed block was timed with OpenSTA and the flow's placement estimate. 938 endpoints lie within
30 ps of the clock, against 19 in run 027 (worst +25.4 ps there, +3.7 ps here). The new ones are
the parser's header sum registers (``hs_*`` and ``hs2_*``, +3.9 ps and up), whose bytes now pass a
rotated-beat-or-register mux ahead of the sum tree and whose rotated bytes travel about 120 ps
from the parser's copy of the rotated beat, the egress data from ``m_axis_tready`` (+3.7 ps), and
429 checksum info entries behind the ingress's forward decision (+9.1 ps). After the tree step the
worst path is ``m_axis_tready`` to an egress clock gate's enable, which the step repaired only to
-28.87 ps; the global-route repair, on routed-estimate parasitics, ends at -1.47 ps on the parser's
``lk_cut_base``. The ingress checks of CI were run on the placed block: ``signoff run --early``
passes (lock, placement, exceptions, constrained, sdc) and the floorplan check reports only the
starting utilization, which stands in ``signoff/pending``.

Closing rounds
--------------

Each round is timed with sign-off's own extraction of the block that it starts from
(``signoff run --only parasitics``), at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - round
     - reading at its start
     - changes
     - route
   * - ``eco``, the first routed round (every repair move)
     - setup -20.58 ps on 16 endpoints (``u_unpack/s2_hdr[147]``), hold -0.56 ps on 72
     - 20 slew buffers on 18 nets, 47 cells resized (3 upsized, 44 threshold swaps), 1 pin swap,
       73 hold buffers: 138 instances, wires taken off 306 nets; the repair's own reading +2.66 ps
     - the first attempt stopped on DRT-1231 (``u_egress/entry[3].entry_q[230]`` SE pin), the
       second ended with 0 violations in 36 min 53 s on 14 threads, 45.4 GB at peak
   * - ``eco2``, the second routed round (slew repeaters)
     - setup +1.91 ps, hold +7.92 ps
     - 1 repeater (``eco_slew_rep_1``, 2 pins of ``u_unpack/net29609``), 1 cell resized, 1 pin
       swap; the repair's own reading +10.48 ps
     - 0 violations in 28 min 18 s, 43.2 GB at peak
   * - ``eco3``, the threshold round (no route)
     - setup +8.41 ps (``u_unpack/s2_group[0]`` to ``u_egress/m_axis_tdata[132]``), hold +7.92 ps
     - 3 of 4 drivers of pins over 304 ps of slew swapped to SLVT
     - none

A0 sign-off
-----------

``signoff run signoff/tso.toml -D variant=eco3 -j 8 --record`` on the threshold round's block,
which took 38 min:
``SIGNOFF FAIL tso (not signed off): 27 passed; failed: rebuilt; open: goals``. ``rebuilt`` failed
because ``views/a0`` still held release 1.0's views; the views written by this run passed their
comparison with flat timing (within 0.46 ps at every port and corner) and were committed with this
record. ``goals`` is open on the static IR drop, which stands in ``signoff/pending``. With the
new views and figures in the tree, ``signoff run signoff/tso.toml -D variant=eco3 -j 8`` was run
again on the same block (37 min): ``SIGNOFF OPEN tso (not signed off): 29 passed; open: goals``,
with ``rebuilt`` passing on the six committed views and ``record`` on 17 figures.

- setup +8.41 ps at SS (``u_unpack/s2_group[0]`` to ``u_egress/m_axis_tdata[132]``), +115.98 ps at
  TT, +153.03 ps at FF; hold +7.92 ps at FF, +12.51 at TT, +23.59 at SS; 64,839 endpoints timed
- slew 299.7 ps at most (limit 320), capacitance 19.3 fF at most; port skew 18.7 ps at SS
- power 236.1 mW at SS on the workload; static drop 2.41% on VDD and 2.30% on VSS
- 90,947 cells without buffers and ties, 1,193,535 um of wire, 0 routing and 0 DRC violations
- bench 16 of 16, workload 2,180 and 2,214 cycles, coverage 99.86% of lines and 99.64% of
  branches, mutants 30 of 30 and 17 of 20 in control logic

Own checks on the same block: the floorplan check reports only the starting utilization (listed);
SLVT 14.85% of standard cells (limit 24%); scan shift passes on 8 chains of 14,193 flops; the
turnaround script passes (10 cycles worst over 5,435 segments); four-state passes; ``make
proofs`` passes, with its must-fail tasks failing; the ring reset window and slot reuse checks pass. The clock tree
check fails on clock slew only: at SS, insertion 343.4 ps and skew 57.5 ps pass, and slew reads
67.7 ps at ``clk_tree_buf_0_1_2/A`` (66.9 at TT, 68.9 at FF) against 60 ps, on one net: the
west trunk net from ``clk_trunk_buf_4_2`` (BUFx24, SLVT) to three BUFx24 inputs 69 um west,
routed 69.7 um on M6 and 31.0 um on M7 (16.3 fF of wire). Read with sign-off's extraction of the
same block (``scripts/clock_tree.sh --spef SS=...``, SS, func), insertion is 338.8 ps, skew 56.7 ps
and slew 65.4 ps on the same pins; the driver's output has 17.1 ps of slew there, so the wire makes
the miss.

B0 round
--------

``make signoff-b0 SIGNOFF_ARGS='-j 8 --record'`` on the threshold round's A0 block (``eco3``), at
870 ps. Each step reads sign-off's own extraction of the block that it starts from.

.. list-table::
   :header-rows: 1

   * - step
     - reading
     - changes
   * - A0 block at 870 ps
     - setup -30.59 ps, hold +7.92 ps
     -
   * - ``b0r``: threshold swaps chosen on the A0 block
     - -26.82 ps (``u_parser_rot/rot_valid`` to ``u_parser/pr_cut_at[16]``)
     - 430 swaps
   * - ``b0r``: repair with threshold swaps and larger cells only, then the incremental route
     - -22.75 ps by the repair's own timing (134 endpoints under its 10 ps margin), 2 hold
       buffers; route 0 violations after 4 iterations in 34 min 37 s on 14 threads, 42.8 GB at
       peak
     - 271 resized (99 upsized, 172 threshold swaps), 251 instances in all
   * - ``b0``: threshold swaps and slower clock buffers, no route
     - -21.46 ps at its start; 28 clock buffers tried (93 s a trial), 23 kept; closing reading,
       with the constraints read again, -18.87 ps (``u_parser_rot/rot_valid`` to
       ``u_parser/pr_need_end[4]``), hold +5.12 ps
     - 82 resized

``scripts/b0_changes.py``: 743 logic instances changed over 1 round of 2 steps (``b0r``: 2 added,
661 resized; ``b0``: 82 resized), 0.67% of A0's 110,640 (limit 4%); the 23 macros and the clock
root as in A0.

B0 sign-off, ``signoff run signoff/tso_b0.toml -D variant=b0 -j 8 --record``:
``SIGNOFF FAIL tso_b0 (not signed off): 27 passed; failed: rebuilt; open: slack, goals``.
``rebuilt`` failed on release 1.0's B0 views, which this record replaces with the run's (within
0.46 ps of flat timing at every port and corner). Setup -18.87 ps at SS on 103 of 32,088 endpoints
(1.018 ns in all), the same path and figure as the step's closing reading; hold +5.12 ps at FF;
241.0 mW; static drop 2.47% on VDD and 2.37% on VSS; equivalence to the synthesised netlist and the
frozen A0 logic, ports, pins and outline pass. The worst path is about 27 cells of the parser's
decision logic, every one SLVT. The same sign-off of the ``b0r`` block was run to its slack check
(-21.46 ps on 118 endpoints, from ``u_parser/lk_doff_pos[3]`` to ``u_parser/pr_need_end[5]``) and
then stopped; its first attempt had failed every check for want of ``build/b0/design.json``, which
``make b0-config`` writes. With the new B0 views and figures in the tree,
``signoff run signoff/tso_b0.toml -D variant=b0 -j 8`` was run again on the ``b0`` block (49 min):
``SIGNOFF OPEN tso_b0 (not signed off): 29 passed; open: slack, goals``, with ``rebuilt`` and
``record`` passing. B0's own checks: SLVT 15.39% (limit 28%); scan shift passes on 8
chains; the clock tree reads 343.3 ps of insertion, 57.5 ps of skew and 67.7 ps of slew at SS
(A0's trunk net), and fails on slew.
