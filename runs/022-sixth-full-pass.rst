Clock tree repeaters and the sixth full pass
============================================

Run: the tree step changed for run 021's four over-slew nets, judged on the placed block of run
020 by the tree step's own result and by global routes of the whole block in scratch sessions;
then ``make eco3`` on the same placement, from the tree step, at commit 45502d6 (stopped in its
global route) and again at commit e517915. The RTL, function, macro placement, pins, clock root
and outline are those of release 1.0.

The causes in run 021's routed tree
-----------------------------------

Slew at the tree pins of run 021's routed block, read at SS with the flow's extraction, for the
nets over 55 ps:

.. list-table::
   :header-rows: 1

   * - driver
     - stands at, um
     - loads
     - slew, ps
   * - ``clk_tree_rep_0_3_1``
     - (77.2, 114.3)
     - 2
     - 93.3
   * - ``clk_trunk_buf_3_2``
     - (139.4, 74.1)
     - 3
     - 88.2
   * - ``clk_trunk_buf_3_6``
     - (139.4, 73.6)
     - 3
     - 65.0
   * - ``clk_trunk_buf_3_4``
     - (139.4, 73.8)
     - 3
     - 60.2
   * - ``clk_trunk_buf_3_7``
     - (139.4, 75.2)
     - 2
     - 56.8
   * - ``clk_trunk_buf_3_5``
     - (139.4, 74.9)
     - 2
     - 56.4

- The north arm's repeater, ``clk_tree_rep_0_3_1``, was meant for the midpoint (98, 114) um,
  which lies in ``u_buffer/group[2].bank[0]``. The tree step moved a point off a macro to the
  nearest edge of that macro's halo, and here that edge lies inside the abutting
  ``group[1].bank[1]``, whose nearest edge lies inside the first bank again: after eight moves
  the point was still on the banks, and the placer put the repeater in the west channel at
  77.2 um, 44 and 39 um from its loads at (121.3, 153.2) and (116.6, 137.0).
- The seven third-stage trunk buffers stand together at 2/3 of the path, about 71 um from the
  west half's first-level buffers and 98 um from the east half's. The east nets with three loads
  read 60.2 and 65.0 ps, those with two 56.4 and 56.8 ps.
- The west net ``clk_trunk_buf_3_2_out`` has the shorter span and read 88.2 ps, since the
  detailed router took it about twice as long as its global route (run 021).

The changes
-----------

- A point that falls on a macro or its halo now moves to the nearest free point of the core,
  found by a search in rings of 1 um (``free_point`` in ``flow/cts_tree.tcl``).
- An arm's repeater stands at the free point, on a 1 um grid over the box of the arm's head and
  loads, that makes the longer of its two spans shortest: from the head, and to the farthest
  load (``repeater_point``). The north arm's repeater now stands at (116.6, 103.8) um, 60.4 um
  from its head and 57.5 um from its farthest load.
- A third-stage trunk buffer drives two first-level buffers where they stand over 80 um from it,
  and three otherwise: the west half's 8 buffers 71 um away in 3 groups, the east half's 9
  buffers 98 um away in 5 groups, so the trunk has 1, 4 and 8 buffers.
- The trunk and first-level arm nets take a rule of their own name, ``clk_trunk``, and the tree's
  other nets the same double spacing as ``clk_tree``.

The tree step on run 020's placement gives 261 tree buffers (161 at the taps) and 371 leaf
buffers. The flow's placement estimate at SS reads the latest sink,
``u_buffer/group[3].read_q[37]``, at 359.6 ps, the mean at 331.2 ps and the earliest, an SRAM, at
301.0 ps (run 021's tree: 357.7 and 333.4 ps). The latest sink sits behind the east half's
north-west arm, ``clk_tree_buf_1_2_0``, whose four loads spread over 41 by 53 um and whose
repeater stands 74 um from both its head and its farthest load.

The clock rule in the global route
----------------------------------

Global routes of the whole block in scratch sessions, with the tree's rule shown to the router on
some nets and taken off the rest:

.. list-table::
   :header-rows: 1

   * - block
     - rule shown on
     - extra iterations
     - time
     - wirelength, um
   * - run 021's tree step result
     - none (the flow's way)
     - 11
     - 3 min 17 s
     - 1,291,568
   * - run 021's tree step result
     - all 278 tree nets
     - over 31, stopped
     - over 25 min
     -
   * - run 021's tree step result
     - trunk and first-level arms, 48 nets
     - 23
     - 7 min 32 s
     - 1,329,225
   * - the new tree on the placed block, without the tree step's repair
     - trunk and first-level arms, 48 nets
     - 21
     - 7 min 58 s
     - 1,310,887
   * - the new tree on the placed block, without the tree step's repair
     - trunk, 14 nets
     - 15
     - 4 min 24 s
     - 1,296,442

Commit 45502d6 showed the rule to the global router on the trunk and first-level arms, and gave it
50 overflow iterations. In the flow, on the tree step's result with its repair and 1,919 hold
buffers, the global router charged each such net a usage of about 200 on edges with a capacity
of 22 to 27: at iteration 5, 548 of the congestion report's violations were of that kind, and
after 37 iterations 17 edges still overflowed, at the third-stage stack (140.5, 73.2) um, at the
east half's centre (231, 68) um and at the pins of ``clk_tree_rep_1_2_0_out``. The run was stopped
there, and commit e517915 hides the rule from every global route again, as run 021 did. Why the
trial routes charged the same rule without overflow is not known.

The pass
--------

``make eco3`` at commit e517915, from the tree step on run 020's placed block, with the tree's
rules hidden from every global route:

- Tree step: 17 min 1 s; setup +14.13 ps and hold +6.01 ps at the flow's estimate at 909 ps,
  with 1,919 hold buffers (run 021: 2,173).
- Global route: 13 min 15 s; no overflow after 10 extra iterations; 1,292,772 um; the repair at
  global route added 94 hold buffers and ended at +17.05 ps of setup.
- Detailed route: 1 h 13 min 27 s on 14 threads; 0 violations; 1,116,601 um; 42.5 GB at peak
  (run 021: 2 h 2 min, 1,117,057 um).

The routed clock tree
---------------------

``scripts/clock_tree.sh`` on the flow's routed block with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ps
     - skew, ps
     - slew, ps
     - mean, ps
   * - SS
     - 334.7 pass
     - 70.4 pass
     - 78.9 FAIL
     - 298.6
   * - TT
     - 279.5 pass
     - 60.6 pass
     - 77.8 FAIL
     - 248.0
   * - FF
     - 251.4 pass
     - 55.2 pass
     - 79.5 FAIL
     - 222.7

Both modes read the same figures, and the ring clock passes at every corner (66.5, 3.0 and
25.5 ps at SS). With sign-off's extraction at SS, the latest sink, ``u_buffer/group[3].read_q[37]``
behind the east half's north-west arm, reads 328.5 ps, the mean 294.4 ps and the earliest, the
SRAM ``u_buffer/group[1].bank[1]``, 261.0 ps. The pins over 60 ps are the loads of three
third-stage trunk nets of the east half, each with two loads:

.. list-table::
   :header-rows: 1

   * - net
     - slew, flow's extraction, ps
     - slew, sign-off's extraction, ps
     - routed length, um
     - of which below M6, um
   * - ``clk_trunk_buf_3_5_out``
     - 78.9
     - 75.9
     - 115.0
     - 39.2 (M2 6.7, M3 1.4, M4 9.1, M5 22.0)
   * - ``clk_trunk_buf_3_6_out``
     - 67.1
     - 63.9
     - 97.5
     - 21.7 (M2 7.2, M3 5.6, M4 8.6, M5 0.3)
   * - ``clk_trunk_buf_3_7_out``
     - 63.3
     - 61.5
     - 103.8
     - 12.5 (M3 0.7, M4 0.1, M5 11.7)
   * - ``clk_trunk_buf_3_4_out``
     - 56.2
     -
     - 97.5
     - 13.9
   * - ``clk_trunk_buf_3_8_out`` (one load)
     - 47.7
     -
     - 94.4
     - 13.3

The lengths are read from the routed DEF. The repaired nets of run 021 are within the limit: the
north arm ``clk_tree_rep_0_3_1_out`` routed 58.7 um, 52.3 of them on M7, and the west
third-stage nets 73.1 um each.

The east nets run about 100 um from the third-stage stack at (139.4, 74) um to the east half's
first-level buffers, which stand together at (232, 68) um, where the east half's centre
(234.5, 83.8) um falls on ``u_segmenter/template[0]`` and moves to that macro's south edge, at
the east mouth of the 11 um channel between it and the record SRAMs. The router leaves the stacked
third-stage buffers and reaches the nine stacked first-level buffers on M2 to M5, for 12 to
39 um of each net, where the platform's figures give 1.6 (M5) to 3.9 (M2) times M6's
resistance per um. With two loads, the east third-stage span reads 56 to 63 ps where it stays on
M6, so the span itself leaves no margin, and the detours at the stacked pins take it to 79 ps.

The MAC ready paths and the block's setup before the closing rounds
--------------------------------------------------------------------

With sign-off's extraction at SS on the flow's routed block:

- The worst ``m_axis_tready`` path: +37.5 ps at 909 ps and +18.0 ps at 870 ps with B0's
  constraints, both to ``u_egress/m_axis_tkeep[12]`` (run 021: +45.3 and +25.8 ps).
- The block's worst setup path at 909 ps reads -54.1 ps, from ``u_buffer/count[1]`` to
  ``u_buffer/group[2].bank[0]``'s ``wd_in[53]``: a placement buffer ``u_buffer/place18285``
  (``BUFx16f``) takes 220.9 ps into its routed net. Hold reads -0.71 ps.

The closing rounds
------------------

- First round: read -54.14 ps of setup and -0.71 ps of hold at 909 ps with sign-off's
  extraction; 19 slew misses repaired with 27 buffers and 2 resized cells, 7 setup endpoints with
  3 resized cells and a pin swap, 65 hold endpoints with 64 buffers: 96 instances added, resized
  or moved. Its route stopped on DRT-1231 (``u_parser/hs_a0_sum[13]``'s scan enable, as in run
  021) and routed clean in its second attempt.
- Second round: read +0.86 ps of setup and +7.98 ps of hold on the first round's block with
  sign-off's extraction, and changed no instance.
- Threshold round: read +8.54 ps of setup and +7.98 ps of hold on the second round's block with
  sign-off's extraction, to ``u_egress/m_axis_tdata[193]``, with the port budgets taken from
  ``u_regs/drops[25]``; it swapped 3 drivers of pins over 304 ps of slew to SLVT and changed
  nothing else. The second round changed no instance, and its route, which started from every
  wire of the first round's block, moved the block's reading from +0.86 to +8.54 ps.

The pass took 3 h 11 min from the tree step to the threshold round. Sign-off, the own checks, the
views and B0 were not run on this block, since its tree fails the slew limit and the tree step
changes again.

The next tree change, by estimate
---------------------------------

Two changes were built on run 020's placed block in scratch sessions and read with the flow's
placement estimate at SS (the committed tree of this run reads 359.6 ps latest and 331.2 ps mean
there, and routed at 334.7 ps with the flow's extraction):

- Each first-level buffer at the free point that cuts its path from the third stage to its
  arm's repeater into two equal spans, with the path's length kept at that through the half's
  centre. Where an arm turns back at the half's centre, the only such points lie far off the
  path (the buffers of the west arms of the east half went to y = 22 to 41 um), and the third
  stage's groups then span the block; not pursued.
- A trunk of four stages in spans of 80.3 um over the east half's 321 um path: the second and
  third stages on the line to the centre, and each half's fourth stage three spans along its own
  path, with two first-level buffers to a fourth-stage buffer over 75 um and three otherwise
  (1, 2, 4 and 8 buffers). The fourth stage reaches the west half's buffers over 67 to 71 um and
  the east half's over 80 um, where the third stage reached them over 71 and 98 um. It reads
  366.9 ps latest and 337.9 ps mean (+7.3 and +6.7 ps).
- The four-stage trunk with each first-level buffer whose arm runs on without turning back moved
  to the free point of equal spans on its path: 5 of the 17 buffers move, and 6 of the east
  half's 9 stay at its centre. It reads 366.0 ps latest, 337.5 ps mean and 308.1 ps earliest
  (+6.4 and +6.3 ps).

The last variant routed alone, with the block's other nets removed and the rules hidden from
both routers, as the trial of run 021 routed, and extracted with sign-off's extraction rules at
SS: the east fourth-stage nets (79 to 80 um, two loads) read 33.6 to 36.8 ps, the west ones (64
to 74 um, two or three loads) 37.5 to 50.8 ps, and no tree net over 51 ps. The routed trial leaves
out the congestion that took run 022's east nets onto M2 to M5, so it bounds the span's share
only. This variant is the tree step of the next full pass (review row 67); it has not been routed
with the block.
