The four-stage trunk routed: the seventh full pass
==================================================

Run: ``make eco3`` at commit d348622, from the tree step on run 020's placed block, with the
trunk in four stages of about 80 um and the first-level buffers of arms that run on without
turning back at the points of equal spans (review row 67). The RTL, function, macro placement,
pins, clock root and outline are those of release 1.0. The run was read after its detailed
route; its closing rounds were still running when this record was written.

The flow
--------

- Tree step: 12 min 10 s; setup +17.48 ps and hold +6.00 ps at the flow's estimate at 909 ps,
  with 1,688 hold buffers (run 022: 1,919). Trunk of 1, 2, 4 and 8 buffers in spans of
  80.3 um; the west half's 8 first-level buffers in 3 groups of at most 3 and the east half's 9
  in 5 groups of at most 2.
- Global route: 12 min 16 s; no overflow after 10 extra iterations; 1,292,802 um; 231 hold
  buffers; +24.66 ps of setup at the end of its repair.
- Detailed route: 1 h 14 min 54 s on 14 threads; 0 violations; 42.6 GB at peak.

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
     - 345.0 pass
     - 62.6 pass
     - 114.5 FAIL
     - 318.1
   * - TT
     - 289.4 pass
     - 56.6 pass
     - 116.0 FAIL
     - 262.2
   * - FF
     - 262.7 pass
     - 54.9 pass
     - 120.8 FAIL
     - 234.2

Both modes read the same, and the ring clock passes. One net is over the limit at every corner:
``clk_trunk_buf_4_1_out``, a fourth-stage net of the west half with three loads, 114.5 ps at SS
(101.7 ps with sign-off's extraction). The detailed router took 57.8 um of its 87.6 um on M4,
along the band south of the banks, where its twin ``clk_trunk_buf_4_2_out``, from the same spot
to the same place, routed 67.9 of 83.7 um on M6 and reads 52.2 ps. The trial route of the tree
alone had read the same net at 50.8 ps on M6. Every east net is within the limit: the
fourth-stage nets read 42.1 to 44.5 ps, against 56.2 to 78.9 ps for run 022's third-stage nets.

With sign-off's extraction at SS, the latest sink, ``u_desc_in/in_tail[120]``, reads 335.9 ps,
behind the over-slew net (its first-level buffer takes 70.3 ps), the mean 312.9 ps and the
earliest, ``u_segmenter/record[2]``, 278.4 ps. The mean is 18.5 ps later than run 022's
(294.4 ps), where the placement estimate had given 6.3 ps; the latest sink is 10.3 ps later at
SS with the flow's extraction, 5 ps inside the insertion limit.

Before the closing rounds
-------------------------

With sign-off's extraction at SS on the flow's routed block: setup -14.29 ps and hold -19.76 ps
at 909 ps; the worst ``m_axis_tready`` path +34.6 ps at 909 ps and +15.1 ps at 870 ps, to
``u_egress/m_axis_tdata[182]``. The first closing round put in 14 slew buffers in 12 nets, 2
resized cells and 734 hold buffers (823 instances added, resized or moved; run 022's first round
96); its route had not ended when this record was written.

Not done
--------

The closing rounds, sign-off, the own checks other than the clock tree check, the views and B0
were not run to the end on this block. The over-slew net is a route on M4 of a net that the
global router planned on M6 and M7: its guides, like its twin's, hold M1 to M5 only at the pins'
stacks and M6 and M7 between them, so the detailed router left its guides there. The three west
fourth-stage nets leave one spot together for the same place over about 68 um, each with the
double-spacing rule that the global router does not see; whether that is what pushed one of them
off M6 has not been shown. The candidates for the next step are a routed repair that takes that
net's wire off and routes it again as a scripted stage, and fewer parallel nets on the west
span.
