Second full pass: power grid, own clock tree, closing ECO
========================================================

Run: ``make final`` from synthesis at the commit that adds this record (with 8 threads), then
``make eco`` and ``make signoff SIGNOFF_ARGS=--record``. Three changes stand against run 009:
the power grid of the floorplan stage, the scan enable repair after the clock tree, and the clock
tree of the project's own (run 012). The RTL is that of the freeze (commit af1e8b1).

Power grid
----------

Run 009 dropped 8.86% on VDD against 3%, worst at the three record SRAMs, with cells halfway
between the M8 feed rows at about 5%. Three changes answer its diagnosis:

- M7 supply pairs every 5.4 um instead of 10.8 um (61 VDD and 62 VSS straps), at the widest M7
  width of the kit.
- A VDD and a VSS strap of the chip's M8 grid must cross the block every 27 um instead of 54 um
  (seven rows a net, 427 VDD and 434 VSS feed points). This is a requirement on chip
  integration, stated in the specification and the integration notes.
- Over every macro, a pair of M5 straps every 1.08 um, so that a record SRAM's M4 rails meet
  14 VDD straps instead of two or three. ``pdngen`` put 116 to 167 VDD vias over each record SRAM.

``pdngen`` warns 520 times (``PDN-0110``) that no M4 to M5 via fits where an M5 strap covers 40 nm
of the end of a macro's VDD rail, at the west edge of five macros. Those rails are served by the
other straps.

First attempt, with the flow's tree builder
-------------------------------------------

The first attempt kept the tree builder of run 009, with the clock gate clones cut to at most 16
registers and the scan enable repaired after the tree. Its clock tree stage ended with hold
unrepaired:

::

    [INFO RSZ-0032] Inserted 8592 hold buffers.
    worst slack max 38.97
    worst slack min -50.05

and the repair after global route stayed at -53.7 ps on the scan input
``u_buffer/entry[0].data_q[238]$_DFF_P_/SI`` with 1,632 endpoints inside the setup margin. The
attempt was stopped there, and the cause was not followed up, because the trials of run 012 had by
then given a tree within its limits.

Second attempt, with the project's own tree
-------------------------------------------

The clock tree stage, from the same placement:

::

    [INFO FLW-0935] cts_setup: trunk of 3 buffers over 231 um to (157.183, 83.902), tap drives 7139 sinks
    [INFO FLW-0936] cts_tree: 276 tree buffers (199 at the taps), 499 leaf buffers, 5 on the trunk's tap
    [INFO RSZ-0038] Inserted 55 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 8251 hold buffers.
    worst slack max 40.00
    worst slack min 15.00

The 55 buffers are the scan enable repair. Setup and hold meet the flow's margins (40 and
15 ps) after the tree, which run 009 did not (+29.5 ps setup). Global route:

::

    [INFO GRT-0102] Start extra iteration 7/30
    Total          7491083       1807800           24.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1223068 um
        final |  ... |   29.988 | ... |    193 | (setup, 193 endpoints inside the 40 ps margin)
    [INFO RSZ-0032] Inserted 728 hold buffers.

No overflow, as in run 009, with 3.5% fewer tracks (the denser M7 straps).

Detailed route
--------------

Violations by iteration: 51,026, 10,737, 9,068, 536, 70, 29, 20, 19, 14, 14, 11, 11, 0. The
route took 2 h 20 min at 38.1 GB peak, against 89 min in run 009; the first three iterations
alone took 1 h 50 min. Wire length 1,056,500 um (sign-off's figure), 1,192,316 vias.

The flow's final report then stopped on the power grid check:

::

    [WARNING PSM-0039] Unconnected instance u_segmenter/record\[2\].u_sram/u_macro/VDD at location (222.505um, 44.160um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

It had written ``6_final.odb`` and ``6_final.spef`` before the check, so the GDS was written from
that database by the flow's own GDS step (``make do-gds``) and the sign-off was run on it, with
``6_1_fill.sdc`` standing as ``6_final.sdc``.

Cause: over a macro, ``pdngen`` ends the macro grid's M5 straps at the macro's first and last
supply rail. The record SRAMs are 6 um tall and the M6 straps are 5.4 um apart, so the straps over
``record[2]`` (VDD from y = 41.424 to 45.360 um, VSS from 41.040 to 44.976 um) fall between the
M6 straps at 40.7 and 46.1 um and reach nothing. The other 22 macros are crossed by at least one
M6 strap of each net. In run 009 the core's own M5 straps ran over the macros from edge to edge,
so this did not occur. ``-extend_to_boundary`` on the macro straps changed nothing in a pdn-only
rerun of the tapcell database. M6 straps in the macro grid itself (2.7 um apart, joined to M5
and M7) connected every macro in the same rerun (``check_power_grid`` passes on VDD and VSS);
that change is in ``flow/pdn.tcl`` after this run and has not yet been through the flow.

Sign-off
--------

``make signoff SIGNOFF_VARIANT=base SIGNOFF_ARGS=--record`` could not run as a target, because
the flow's final report fails, so its two parts were run by hand on the same database:
``signoff run signoff/tso.toml -D variant=base --record`` (25 min) and the project's own checks.
The verdict:

::

    SIGNOFF FAIL tso (not signed off): 21 passed; failed: macros, grid, lvs, clocks; open: ir, slack, electrical

``clocks`` failed only on its pending row, which is now removed: the clock pin slew at TT that
failed run 009 passes with the new tree. The failures:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Failure
   * - grid, macros, lvs
     - VDD and VSS of ``u_segmenter/record[2].u_sram/u_macro`` cut off from the grid (the
       cause above)
   * - ir
     - no figure: VDD and VSS are not in one piece
   * - slack
     - setup func SS -62.3 ps on 238 of 30,787 endpoints, from ``u_buffer/group[0].read_q[147]``
       to ``u_egress/m_axis_tdata[51]``; hold FF -2.2 ps on one scan input
   * - electrical
     - slew on 96 to 151 clock gate clone ``SE`` pins, worst 526 ps against 320 ps
       (``u_buffer/entry[3].slice[6].u_gate/u_icg_clone_9/SE``)

The worst setup path loses 91 ps to clock skew: its launch register is clocked at 349.7 ps,
through two tree arms of 69 ps each, and its capture register at 258.6 ps. Its launch flop
(``SDFHx1``) drives 19.6 fF and takes 163 ps. The repair after the tree (``cts_repair.tcl``)
buffered 20 scan enable nets with placement parasitics, but not the nets of the clones named
above; the cause is not found yet.

Against run 009: the clock pin slew now passes, hold at FF went from -11.4 ps on 111 endpoints
to -2.2 ps on one, and setup from -34.4 ps on 71 endpoints to -62.3 ps on 238. Sign-off's own
clock figures: latency 294 ps, skew 57 ps, port skew 24 ps. Power 234.1 mW at SS, cell area
13,655 um2 (57.5% of the core with the macros), 98,604 placed standard cells.

Own checks
----------

Scan shift passes on all 8 chains (13,542 flops), the four-state simulation passes, the segment
turnaround is 10 cycles worst over 235 segments, and the SLVT share is 12.77%. The clock tree,
now read with the routed SPEF:

::

    SS  func   clk        13476   7674     351.2 FAIL     63.0 pass     98.1 FAIL    316.3    321.2    310.0
    TT  func   clk        13476   7674     294.9 pass     56.5 pass     97.2 FAIL    263.7    267.7    258.4
    FF  func   clk        13476   7674     266.7 pass     53.6 pass    100.0 FAIL    237.2    240.7    232.6

against 453.5 ps, 140.6 ps and 241.5 ps at SS in run 009. Insertion is 1.2 ps over its limit at
SS, and skew passes at every corner. The worst slew, 98 ps at ``clk_tree_buf_0_2_1/A``, is on an
arm of the tree: routed, the arm stages took 69 ps where the M6 estimate of run 012 gave about 40.

Closing ECO
-----------

The ECO stage (``flow/eco.tcl`` of commit 0446377, which takes the wires off the changed nets
only) ran on this routed block by hand, as ``make eco`` depends on the failing final report. Its
session read the same worst slacks as the sign-off and met its margins:

::

    worst slack max -62.35
    worst slack min -2.18
    [INFO FLW-0951] eco: split 0 clock drivers with register clock pins over 55 ps
    [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
        final | ... |   10.077 | ... |      0 | (setup, 10 ps margin met; 191 cells resized, 145 of them by threshold)
    [INFO RSZ-0032] Inserted 26 hold buffers.
    [INFO FLW-0950] eco: 205 instances added, resized or moved; wires taken off 544 nets

The 16 nets are the scan enable nets that sign-off flagged. The router stopped about five
minutes into its first iteration, at 20% of the block with no violation, on a flop beside one of
the new scan enable buffers:

::

    [ERROR DRT-1231] Pin u_buffer/entry\[3\].data_q\[98\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0954] eco: detailed route stopped on 1 pins without an access point; wires taken off 21 nets around them, attempt 2
    [INFO DRT-0199]   Number of violations = 51673.

The retry in the same session started from a block with no signal wires: 51,673 violations after
its first iteration, as many as the flow's full route (51,026). The router that stops on
DRT-1231 has already taken the wires out of the database. Run 011's retry met the same state,
which explains its 63,898 violations and the stall at 10,633. The full route would have taken
another two hours, so the run was stopped there; it left no database, and the block of this run
is signed off without the ECO.

After this run the ECO stage stops on DRT-1231 and names the pins instead of retrying in the
same session. Next: write the block after the repair and the legalization, run the route in a
session of its own, and on DRT-1231 start that session again from the written block with the
named cell's nets freed, or with the new buffer beside it moved by a site.
