Layout of commit e139fc4
========================

``make b0`` of commit e139fc4 on this machine from an empty flow folder, started on 1 January 2027
at 06:25. The RTL is the parser change of commit 20ba856 (run 031); flow scripts, constraints,
macro placement, pins, clock root and outline are those of commit f27b482 (run 029). The flow's
timing is its estimate at SS and 909 ps, where each repair aims at 40 ps of margin. Synthesis,
placement, the tree step and the global route repeat run 031's first attempt, which was stopped
during the detailed route, figure for figure.

.. list-table::
   :header-rows: 1

   * - step
     - run 029 (f27b482)
     - this run (e139fc4)
   * - synthesis
     - 29,573 um2, 99,593 cells
     - 29,550 um2
   * - starting utilization (``scripts/check_floorplan.tcl``)
     - 56.86% (58.71% after placement repair)
     - 56.82% (58.57% after placement repair)
   * - placement repair, end
     - +3.73 ps, 3,291 instances resized, 60 buffers
     - +12.20 ps (``u_parser/hs_a0_sum[14]``), 3,276 instances resized, 30 buffers
   * - tree step repair
     - -131.16 ps before, -28.87 ps after; hold +6.01 ps, 1,751 buffers
     - -52.15 ps before, +11.20 ps after (``u_parser/rec_k2[15]``); hold +6.00 ps, 1,603 buffers
   * - global route
     - no overflow after extra iterations, 1,385,249 um
     - no overflow after extra iterations, 1,360,761 um, 27.04% of the resources used
   * - global-route repair
     - -85.80 ps before, -1.47 ps after; hold +6.03 ps, 111 hold buffers
     - -62.31 ps before (``u_egress/m_axis_tdata[198]``), +23.69 ps after
       (``u_csum/g_entry[31].info_q[1]``); hold +6.02 ps, 186 hold buffers
   * - detailed route
     - 1 h 40 min on 14 threads, 0 violations after 8 iterations, 1,193,408 um, 44.9 GB at peak
     - 1 h 18 min on 14 threads, 0 violations after 12 iterations (60,265 after the first),
       1,176,307 um, 43.2 GB at peak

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
   * - ``eco``, the first routed round
     - setup +14.54 ps, hold +2.10 ps
     - 10 slew buffers on 6 nets, 59 hold buffers
     - 0 violations in 28 min on 14 threads, 43.0 GB at peak, at the first attempt
   * - ``eco2``, the second routed round
     - setup +14.62 ps, hold +8.00 ps
     - none (no net over the repeater's slew bar)
     - 0 violations
   * - ``eco3``, the threshold round (no route)
     - setup +14.62 ps (``u_unpack/s2_shift[4]`` to ``u_egress/m_axis_tdata[44]``), hold +8.00 ps
     - 4 drivers of pins over 304 ps of slew swapped to SLVT
     - none

A0 own checks on the threshold round's block
--------------------------------------------

- ``scripts/clock_tree.sh``: passes at every corner and mode. At SS (func): insertion 333.2 ps,
  skew 55.1 ps, slew 55.2 ps (``clk_leaf_buf_234/A``); run 029 read 343.4, 57.5 and 67.7 ps.
- ``scripts/vt_share.tcl``: SLVT 14.84% of standard cells (limit 24%).
- ``scripts/scan_shift.py``: 8 chains, 14,233 flops, pass.
- ``scripts/check_floorplan.tcl`` on the placed block: only the starting utilization (56.82%) is
  open, as listed.

B0 round
--------

``make b0`` at 870 ps on the threshold round's A0 block. Each step reads sign-off's own extraction
of the block that it starts from.

.. list-table::
   :header-rows: 1

   * - step
     - reading
     - changes
   * - A0 block at 870 ps
     - setup -24.38 ps, hold +8.00 ps (run 029: -30.59 ps)
     -
   * - ``b0r``: threshold swaps chosen on the A0 block
     - -14.52 ps (``u_segmenter/header_context[0].u_context/header[165]``), 53 endpoints
     - 131 swaps
   * - ``b0r``: repair with threshold swaps and larger cells only, then the incremental route
     - -0.56 ps by the repair's own timing (8 endpoints under its 10 ps margin), no hold
       buffers; route 0 violations in 35 min 50 s on 14 threads, 44.2 GB at peak
     - 102 resized (47 upsized, 55 threshold swaps); 89 instances added, resized or moved, wires
       taken off 266 nets
   * - ``b0``: the routed step's block, at the last step's start
     - setup +1.04 ps, hold +8.01 ps, with sign-off's own extraction of ``b0r``
     -

Where the run stands
--------------------

The B0 round's last step (``b0``), which starts from sign-off's extraction of the routed step's
block, read that block at +1.04 ps and was stopped with the machine before it ended; B0's sign-off, A0's
sign-off and B0's views have not run. ``views/a0`` holds the A0 views that ``make views`` wrote
from the threshold round's block (every Liberty view within 0.40 ps of flat timing at every port
and corner, at SS, TT and FF). The run goes on from the flow folder: ``make b0`` redoes only the
last step, then ``make signoff SIGNOFF_ARGS='-j 8 --record'``.
