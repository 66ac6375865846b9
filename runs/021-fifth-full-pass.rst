Clock tree trials and the fifth full pass
=========================================

Run: trials of the core clock tree on run 020's placed block, each built by the tree hooks in a
scratch session and judged by the flow's placement estimate at SS and by a route and extraction of
its trunk and arm nets alone; then ``make eco2`` at commit 3d7bb61 on the same placement, the
first full pass with the new tree, the double-spacing rule in effect, and the egress clock gate
enables buffered by position. The RTL, function, macro placement, pins, clock root and outline
are those of release 1.0.

Where the time goes in release 1.0's tree
-----------------------------------------

Release 1.0's routed A0 block (the threshold round's ``6_final.odb``, read with sign-off's
extraction at SS) clocks its latest sink, ``u_buffer/entry[6].data_q[254]``, at 367.2 ps, and the
mean sink at 327.7 ps. The latest sink's path, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - added, ps
     - arrival, ps
   * - trunk, at the pin
     - ``clk_trunk_buf_1``
     - 29.2
     - 29.2
   * - trunk, 115 um on
     - ``clk_trunk_buf_2``
     - 38.2
     - 67.4
   * - trunk, in the centre
     - ``clk_trunk_buf_3``
     - 46.8
     - 114.2
   * - half's arm repeater
     - ``clk_tree_rep_0_2``
     - 40.9
     - 155.1
   * - quarter's arm head
     - ``clk_tree_buf_0_2_1``
     - 41.4
     - 196.5
   * - quarter's arm repeater
     - ``clk_tree_rep_0_2_1``
     - 27.8
     - 224.3
   * - last-level arm head
     - ``clk_tree_buf_0_2_1_0``
     - 50.7
     - 275.0
   * - tap buffer
     - ``clk_tap_buf_65``
     - 60.8
     - 335.8
   * - clock gate clone
     - ``u_buffer/entry[6].slice[7].u_gate/u_icg_clone_2``
     - 29.4
     - 365.2
   * - register clock pin
     -
     - 2.0
     - 367.2

The tail over the mean (39.5 ps) sits in the last two tree stages. The last-level arm's buffer
stood at its quarter's centre (28.9, 126.1) um and drove six loads, two of them SRAM clock buffers
hung on it after the tree was built, that stood 40 to 47 um east of it; its tap buffers saw 78 ps
of slew. The mean's stages are the same nine.

The wide rule
-------------

The trunk and the first two tree levels were given a non-default rule of 0.16 um width and
0.072 um spacing on M6 and M7 and routed alone, with the rest of the block's nets removed, on a
tree database. ``create_ndr`` needs its values as pairs of a layer or range and a value; written
as ``M6:0.16`` it drops them with ODB-1009 (review row 62), which had also left release 1.0's
double-spacing rule without effect. Written as pairs, the rule made the global router stop on
GRT-0228 (review row 63), and with the rule hidden from the global router the detailed router
routed the nets with 0.16 um wires and no violation.

Their extraction gave those wires the minimum width's resistance: 1,717 ohm over the trunk's
144.4 um of 0.16 um M6, 11.9 ohm/um. The kit's extraction rules hold one width on each layer, so
sign-off's extraction cannot credit a wider wire, and the trunk routed with the rule read 39.1 ps
of wire and 133 ps of slew at its end, as it did without it. The wide rule was dropped (review
row 56). The tree keeps double spacing, now in effect, which lowers coupling.

Tree trials
-----------

Each trial is judged by the flow's placement estimate at SS over all 13,477 sinks, the same
estimate that read release 1.0's tree at 385.9 ps latest and 356.1 ps mean, against 367.2 and
327.7 ps extracted after routing.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - latest, ps
     - mean, ps
   * - release 1.0
     - three trunk stages to the centre, a repeater on each half's arm, heads and repeaters on the
       quarters' arms, last-level heads at the quarters' centres, SRAM buffers hung on tap
       parents
     - 385.9
     - 356.1
   * - A
     - one trunk stage of 229 um with the wide rule, heads for the halves in the centre
     - 376.4
     - 352.2
   * - B
     - as A with two trunk stages
     - 360.3
     - 334.0
   * - D
     - three trunk stages that end at the halves' centres, SRAM buffers among the last level's
       four loads, balanced splits, and a repeater at the loads of each last-level arm that
       reaches over 60 um
     - 385.8
     - 346.4
   * - V2
     - D without those repeaters
     - 367.5
     - 342.7
   * - V5
     - V2 with the last level's buffers at the centre of their own loads
     - 362.9
     - 335.0
   * - G (committed)
     - V5 with the trunk's fanout cut to two at its second stage and three at its third
     - 357.7
     - 333.4

A routed with its trunk at 133 ps of slew, and B's unrepeated 82 um arms at 92 ps. D's repeaters
put 3,041 registers a stage later and made them the latest. In V2 the latest sinks sat behind the
same last-level arm as release 1.0's, whose loads stood 40 um beyond its quarter's centre; with the
arm's buffer at its loads (V5) the tap stage fell from 41.2 to 30.8 ps on the mean. V5's trunk,
routed alone, read 57 ps of slew with four loads on its 100 um spans, so G cuts its fanout.

G's trunk and arms routed and extracted alone, against the estimate (the wire column is the mean
and largest delay from a level's driver to its loads, and the slew is the largest at those loads):

.. list-table::
   :header-rows: 1

   * - net of
     - estimate: wire, ps
     - estimate: slew, ps
     - extraction: wire, ps
     - extraction: slew, ps
   * - trunk
     - 21.0 / 27.8
     - 90
     - 13.5 / 18.6
     - 62
   * - half's buffers (quarters' arms)
     - 4.5 / 12.6
     - 43
     - 3.0 / 8.9
     - 32
   * - quarters' arm repeaters
     - 9.1 / 16.7
     - 57
     - 6.0 / 10.2
     - 38
   * - last-level buffers
     - 1.1 / 2.9
     - 23
     - 1.5 / 2.4
     - 20
   * - tap buffers
     - 1.7 / 9.3
     - 42
     - 3.3 / 9.6
     - 41

The estimate is pessimistic on every level but the last, whose nets are short. Routed alone, the
nets see no neighbours, so the full route reads more. One trunk net, ``clk_trunk_buf_2_1`` to its
two third-stage buffers, read 62.7 ps where its three twins read at most 50.8 ps.

The plan put the tree's estimate of the latest sink within 330 ps before a full pass. G's
estimate is 357.7 ps. The pass was routed on it all the same, because the same estimate read
release 1.0's tree 18.7 ps over its extraction (385.9 against 367.2 ps), which puts G near 339 ps,
and because no trial of this structure came closer.

The full pass
-------------

``make eco2`` at commit 3d7bb61 (8 threads, the detailed router on 14) redid the tree step and
every stage after it on run 020's placement. The synthesis and placement results were kept, with
the dates of two regenerated synthesis files set back so that the flow's make, which compares
dates, did not synthesise again.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and its repair
     - 24.5 min
     - trunk of 1, 4 and 7 buffers over 306 um; 265 tree buffers (161 at the taps), 371 leaf
       buffers, 7 groups at the halves' centres; 53 enable buffers on 7 egress gate enable
       nets; ``input110`` of ``m_axis_tready`` moved to (333.18, 56.325) um as ``BUFx6f``;
       setup +18.09 ps and hold +6.00 ps in the placement estimate, 2,173 hold buffers
       (release 1.0: +3.52 ps, 1,896)
   * - global route and its repair
     - 22.3 min
     - no overflow; setup +35.5 ps in the global-route estimate, 9 endpoints under the 40 ps
       margin (release 1.0: +3.5 ps, 1,052); 170 hold buffers
   * - detailed route
     - 2 h 2 min (42.1 GB)
     - 0 violations, 1,117,057 um of wire
   * - final report and GDS
     - 7 min
     -

``scripts/clock_tree.sh`` on the routed block (the flow's SPEF), against release 1.0 (run 020):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ps
     - skew, ps
     - clock slew, ps
     - mean insertion, ps
     - release 1.0: insertion, skew, slew
   * - SS
     - 328.5
     - 56.5
     - 93.3 (fails)
     - 301.3
     - 372.2, 71.2, 79.2
   * - TT
     - 277.4
     - 52.6
     - 92.5 (fails)
     - 250.7
     - 311.5, 62.6, 77.0
   * - FF
     - 252.6
     - 51.3
     - 94.0 (fails)
     - 225.7
     - 281.2, 58.5, 78.9

Insertion and skew pass at every corner and mode, 21.5 ps under the limit at SS. The slew limit
fails on four nets:

.. list-table::
   :header-rows: 1

   * - driver
     - loads
     - slew at SS, ps
     - routed resistance, ohm (alone in the trial)
   * - ``clk_tree_rep_0_3_1``, a quarter's arm repeater in the north
     - 2 last-level buffers
     - 93.3
     - 2,445 (1,282)
   * - ``clk_trunk_buf_3_2``, west
     - 3 of the half's buffers
     - 88.2
     - 2,189 (1,165)
   * - ``clk_trunk_buf_3_6``, east
     - 3
     - 65.0
     - 1,557 (1,534)
   * - ``clk_trunk_buf_3_4``, east
     - 3
     - 60.2
     - 1,418 (1,430)

The two worst nets are routed about twice as long as in the trial. The third-stage trunk buffers
stand at (138.6, 74) um, in the congested band south of the buffer banks that the congestion map
shows, and the west net to (76.4, 83) um leaves the band southwards to about y = 45 um and comes
back, where the trial ran it straight. The north repeater stands at (76.4, 114.2) um, moved off a
bank to its edge, and its net crosses the bank channel to last-level buffers at (120.5, 153.1) and
(115.8, 136.9) um. The double-spacing rule is hidden from the global router (review row 63), so the
global route plans these nets at single spacing. The east nets, which keep their trial length,
show what the structure gives uncongested.

With sign-off's extraction at SS the latest sink is ``u_buffer/group[2].read_q[131]`` at 321.8 ps
and the mean 296.9 ps (release 1.0: 367.2 and 327.7 ps), stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 latest, ps added
     - run 021 latest, ps added
     - release 1.0 mean arrival, ps
     - run 021 mean arrival, ps
   * - trunk
     - 29.2 + 38.2 + 46.8
     - 29.3 + 46.5 + 45.9
     - 114.2
     - 121.7 (third stage)
   * - half's arm repeater
     - 40.9
     - none
     - 155.2
     -
   * - quarter's arm head and repeater
     - 41.4 + 27.8
     - 40.9 + 28.6
     - 223.2
     - 201.3
   * - last-level buffer
     - 50.7
     - 64.7
     - 262.3
     - 238.0
   * - tap buffer
     - 60.8
     - 30.6
     - 301.1
     - 268.7
   * - gate or leaf
     - 29.4
     - 34.6
     - 330.9 (gated)
     - 297.1 (gated)

The tree is one stage shorter, and the tap buffers' tail is gone. The latest sink now sits behind
the north arm of the first over-slew net.

The MAC ready paths
-------------------

The worst ``m_axis_tready`` path at SS with sign-off's extraction, on the flow's routed block
before the closing rounds:

- At 909 ps: +45.3 ps, to ``u_egress/m_axis_tdata[140]``.
- At 870 ps with B0's uncertainty: +25.8 ps, to the same register.
- Its stages at 870 ps: the port (4.4 ps), ``input110`` ``BUFx12f`` at the pin (18.5 ps),
  ``_4747_`` ``OR2x6`` (64.1 ps), a ``BUFx2`` (27.3 ps), ``_4781_`` ``AND2x6`` (33.8 ps), two
  placement buffers (38.9 and 75.8 ps), ``OA21x2`` and ``AO22x2`` (26.2 and 24.0 ps).

The egress clock gate enables are no longer on the worst path. Release 1.0's B0 block missed by
0.125 ps on ``u_egress/entry[2].slice[4]``'s gate, read by the same script at -0.13 ps.

The block at 909 ps, read with sign-off's extraction by the first closing round before its
repair: setup -2.73 ps and hold -12.60 ps (release 1.0's first round: -7.15 and -2.41 ps). At
870 ps the same block reads -41.73 ps. The first closing round put in 26 slew buffers and 432 hold
buffers (467 instances added, resized or moved).

The B0 step's clock buffer trials
---------------------------------

Release 1.0's last B0 step (``flow/eco_vt.tcl`` with ``ECO_USEFUL_SKEW``) closed at -1093.94 ps
of setup after its seven clock buffer swaps, where sign-off read the same block at -0.125 ps. The
step was run again in scratch sessions on release 1.0's ``b0r`` block with sign-off's extraction
of it, as the flow runs it:

- A session that reads the registers' pin slacks and then swaps a clock buffer reads its worst
  slack at -1098.83 ps at ``u_pack/rot_q[139]``, whose own slack and path read +12.3 ps. The
  figure stays after the swap is undone and is gone once the constraints are read again
  (-3.32 ps). The incremental worst slack goes stale after such a swap; the parasitics of the
  swapped buffer were intact (2.327 fF before and after), and reading the SPEF again changed
  nothing.
- On the seven-swap block, reading the constraints again moves the port budgets' reference
  register from ``u_segmenter/tmpl_stage[245]`` to ``u_buffer/entry[1].data_q[66]``, and the
  worst path, ``m_axis_tready`` to ``u_egress/entry[2].slice[4]``'s gate, from +0.62 to +0.07 ps.
  Sign-off reads that path at -0.125 ps. The 0.2 ps left between them is not explained; the step
  loads both corners in one session, and sign-off chose ``u_csum/g_entry[14].sum_q[1]`` as the
  reference in its SS session.

The step now reads the constraints again after each trial swap and judges on those slacks. It
keeps a swap where the registers behind the buffer gain setup and keep their hold margin, every
port path keeps its slack or the margin, and no clock pin, sink insertion or skew at SS ends over
the specification's limits. It closes with a fresh reading. On release 1.0's ``b0r`` block it kept
five swaps of seven and closed at +0.68 ps on the same endpoint, with 7.75 ps of hold, in 1,067 s
(a trial takes about 114 s, of which a reading of the constraints takes 32 to 37 s). Sign-off was
not run on that five-swap block. ``scripts/b0_changes.py`` now names ``b0r`` and ``b0`` as the two
steps of the one round.

The over-slew nets in the global route
--------------------------------------

The first closing round's route stopped on DRT-1231 after 20 minutes and started a second attempt,
which was stopped so that the machine could run two global routes of the whole block from the tree
step's result (``4_cts.odb``), with the tree's rules as the flow has them and shown to the router.
With the rules hidden, as the flow routes, the global route took 3 min 17 s and planned the west
third-stage trunk net, ``clk_trunk_buf_3_2_out``, with 17.6 fF of wire, about as long as the
east ones (20.0 and 20.2 fF); the detailed router then routed it about twice as long as the trial
did. It planned the north arm, ``clk_tree_rep_0_3_1_out``, at 34.2 fF, long already. With the
double-spacing rule shown, the global router was still removing overflow after 31 extra
iterations (25 minutes) at the end of this run.

Not done in this run
--------------------

The closing rounds beyond the first route, the threshold round, B0 and the sign-off runs did not
run on this block, and neither did the views. The tree's four over-slew nets need a change to the
tree step before the next pass. The candidates, none of them tried yet:

- show the double-spacing rule to the global router, which stopped only with the wide rule
  (review row 63), so that it plans the trunk and arms at their real track cost;
- spread the seven third-stage trunk buffers, which stand in one spot in the congested band, and
  their nets with them;
- keep the last level's buffers near their quarter's repeater where their loads lie across a bank
  channel.

The comment on ``hide_clock_rules`` in ``flow/clock_rules.tcl`` still gives the wide rule's stop
as the reason for hiding the rules. It is left as it is while this pass's results stand, because
the flow redoes the global and detailed route whenever a hook's content changes.
