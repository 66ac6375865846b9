Run 026's closing round, the header end compares and the parser's copy of the rotated beat
==========================================================================================

Runs of 28 December 2026 on this machine, which kept run 026's build folder. The first part
finishes run 026's first closing round and reads it with sign-off's extraction; the second and
third parts are trial layouts, through the tree step, of two RTL changes made after that reading.
Sign-off was not run.

Run 026's first closing round, finished
---------------------------------------

Run 026 was stopped in its first closing round's second route attempt. The round was resumed from
its saved repaired block (``6_0_eco_repaired.odb``) with the attempt that the round's loop runs
next: ``flow/eco_route.tcl`` with the wires of the 5 nets named by the first attempt taken off,
then the report and GDS steps, and the round's ``eco.md5`` written with the sum that ``make``
computes for it. The detailed route took 56 min on 14 threads and ended with 0 violations,
1,182,400 um of wire and 43.7 GB at peak.

Sign-off's extraction of the round's block (``signoff run --only parasitics``, as the second
round starts with) reads -75.54 ps of setup on ``u_parser/rec_fields[16]`` and +7.95 ps of hold,
against -30.75 ps that the round's repair read before its route. The repair times the nets of the
727 instances that it changes without wires (EST-0027: wire load models), so its own reading was
44.8 ps better than the routed block. The second round was started, read the same -75.54 ps and
was stopped, since its repair works the same way on the same path.

OpenSTA on the round's block with sign-off's SS extraction, propagated clocks and no OCV reads
156 endpoints short. Worst endpoint of each group, ps:

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints short
     - worst
   * - ``u_parser/rec_fields``
     - 28
     - -75.5
   * - ``u_parser/pr_byp_early``
     - 1
     - -45.9
   * - ``u_parser/rec_a0``, ``rec_k2``, ``rec_k1``
     - 48
     - -44.1, -40.5, -36.2
   * - ``u_parser/lk_cut_base``, ``lk_rest``, ``lk_tcp_len``
     - 31
     - -31.9, -28.5, -26.7
   * - ``u_parser/pr_cut_at``, ``decided``, ``pr_need_end``
     - 12
     - -26.4, -23.1, -20.6
   * - ``u_egress/m_axis_tdata``, ``u_egress/entry``
     - 20
     - -20.9, -10.7
   * - other parser registers
     - 16
     - -18.2 and better

The ``rec_fields`` path is 848 ps of logic and wire from ``lk_words[0]``: the data offset nibble's
mux, the 8-bit adder ``hdr_end = l4 + 4 * doff``, its compares, the accept and drop decision and
the load enable of 29 flops, with 41 ps of negative clock skew. The -46 to -20 ps paths start at
the packer's rotated beat register ``u_pack/rot_q`` and cross to the parser before the network
header decode; on one of them the wire from ``u_pack/_05466_`` (``INVx3``, 12.9 fF) and the
``OR4x1`` that it drives in the parser take 177 ps.

The header end compares (commit e58c2e4)
----------------------------------------

The parser now works out, for each of the 16 data offsets, whether the header end
``l4 + 4 * doff`` is past 128, past the frame length, past the size limit and within the bytes in
hand, from three 9-bit distances to ``l4`` that settle while the nibble's mux does, and the nibble
picks one of each. ``scripts/parser_equiv.sh 5ec023e`` proves the parser equal to commit 5ec023e's
(ABC ``dprove`` on a miter of the two, from all-zero registers: "Networks are equivalent" in 34 s),
and fails on a copy whose ``have_next`` compare is off by one (output asserted in frame 3). The
bench (16 cases), coverage (99.857% of lines, 99.631% of branches), mutants (30 of 30 with 3 proved
equivalent, 17 of 20 in control logic), the turnaround script (10 cycles worst over 1,902
segments), the four-state check and ``make proofs`` give commit 5ec023e's figures.

OpenSTA on the synthesized netlists at SS without wires, worst slack of parser register groups
(ps):

.. list-table::
   :header-rows: 1

   * - registers
     - 5ec023e
     - e58c2e4
   * - all parser registers
     - 89.2
     - 126.4
   * - ``rec_fields``
     - 111.8
     - 164.4
   * - ``rec_a0``, ``rec_k2``, ``rec_k1``
     - 110.2, 89.2, 112.4
     - 147.0, 151.0, 184.3
   * - ``decided``
     - 116.3
     - 194.8
   * - ``lk_cut_base``
     - 125.3
     - 156.8

Synthesis gives 29,067 um2 against 29,093 um2. A first form of the change, with one 8-bit adder and
compare per data offset, was also proved equal but mapped the 16 ``have_next`` compares as ripple
chains and read 75.0 ps on ``rec_fields``; it was not kept.

A trial layout of commit e58c2e4 in a build folder of its own (``make place`` and ``make cts``, 8
threads) did not read better than run 026 at the same steps:

.. list-table::
   :header-rows: 1

   * - step
     - run 026 (5ec023e)
     - e58c2e4
   * - placement repair
     - -14.27 ps (``u_parser/rec_fields[14]``)
     - -27.95 ps (``u_desc_in/in_tail[5]``)
   * - tree step repair
     - -50.48 ps (``u_parser/rec_k2[10]``), hold +6.01 ps, 1,743 hold buffers
     - -67.19 ps (``u_parser/lk_cut_base[9]``), hold +6.01 ps, 1,829 hold buffers

OpenSTA with the flow's placement estimate on the two placed blocks reads -11.5 ps on 214
endpoints (run 026) and -27.1 ps on 821 (e58c2e4). The new block's misses are spread over units
that the change does not touch (446 endpoints of ``u_csum`` at -21.2 ps and 227 of ``u_desc_in`` at
-22.8 ps, on cross-unit paths), and its worst parser paths no longer pass the data offset's adder:
they start at ``u_pack/rot_q``, whose output takes about 220 ps to reach the parser's first gate
through three ``BUFx6f`` repeaters. The global placements differ: centres of some units, um from
the die's southwest corner:

.. list-table::
   :header-rows: 1

   * - unit
     - run 026
     - e58c2e4
   * - ``u_pack``
     - 64.7, 54.1
     - 66.7, 59.1
   * - ``u_parser``
     - 272.5, 71.7
     - 271.7, 74.9
   * - ``u_csum``
     - 153.8, 23.9
     - 167.9, 39.4
   * - ``u_desc_in``
     - 74.2, 39.9
     - 95.8, 34.2

The packer sits by the ingress pins on the west edge and the parser by the segmenter, about 207 um
to the east, so each parser path that starts at the rotated beat spends about 200 ps on the
crossing before its logic begins. The change was kept, since it takes the adder out of the
parser's decision and is proved equal, and the crossing is the next cause.

The parser's copy of the rotated beat (commit b318205)
------------------------------------------------------

``tso_rot_copy`` holds the parser's own copy of the packer's rotated beat registers (306 flops:
data, lane mask, offset, end, last and valid). The packer now hands out the next values of those
registers and their load, and the copy loads them under the same load and reset, so that the parser
sees the same values in the same cycles. The bench (16 cases), coverage (99.859% of lines, 99.633%
of branches), mutants (30 of 30 with 3 proved equivalent, 17 of 20 in control logic), the
turnaround script (10 cycles worst over 1,902 segments), the four-state check and ``make proofs``
(the formal harnesses wired as the top, with the copy's data cut like the packer's) give the same
verdicts as before. No equivalence proof of the whole top was run. Synthesis gives 29,358 um2 and
97,197 cells against 29,067 um2 and 94,091 cells for commit e58c2e4; the copy itself is 168.6 um2,
and the rest is the mapping of the other units, which differs from run to run. The floorplan check reads 56.46% starting utilization (listed miss) and 57.87%
after placement repair.

The placer put the copy's cells about x = 181 um, between the packer (67 um) and the parser
(272 um), so that each half of the crossing lies on one side of a register. The same trial steps,
in a build folder of their own:

.. list-table::
   :header-rows: 1

   * - step
     - run 026 (5ec023e)
     - e58c2e4
     - b318205
   * - placement repair, start
     - -197.15 ps
     - -203.04 ps
     - -180.69 ps
   * - placement repair, end
     - -14.27 ps (``u_parser/rec_fields[14]``)
     - -27.95 ps (``u_desc_in/in_tail[5]``)
     - +25.35 ps (``u_parser/rec_fields[14]``)
   * - tree step repair, start
     - -184.81 ps
     - -148.06 ps
     - -129.90 ps
   * - tree step repair, end
     - -50.48 ps (``u_parser/rec_k2[10]``)
     - -67.19 ps (``u_parser/lk_cut_base[9]``)
     - -11.07 ps (``u_parser/rec_fields[26]``)
   * - tree step hold repair
     - +6.01 ps, 1,743 buffers
     - +6.01 ps, 1,829 buffers
     - +6.01 ps, 1,673 buffers

The copy's placed block and tree step were then moved into this checkout's build folder, with
their dates renewed in their original order, since the RTL, flow scripts and constraints are the
same files as in the trial (``diff -r`` of ``rtl``, ``flow`` and ``constraints``), and the flow went
on from the global route there:

.. list-table::
   :header-rows: 1

   * - step
     - run 026 (5ec023e)
     - b318205
   * - global route
     - no overflow, 1,365,490 um
     - no overflow after extra iterations, 1,349,013 um, 26.74% of the resources used
   * - global-route repair
     - -72.2 ps (``u_parser/rec_fields[26]``), hold +6.01 ps, 1,331 hold buffers
     - -88.51 ps before (``u_buffer/group[3].bank[1]`` write data), -5.95 ps after
       (``u_parser/lk_cut_base[12]``), hold +6.02 ps, 211 hold buffers

   * - detailed route
     - 1 h 29 min, 0 violations, 1,181,385 um, 42.9 GB at peak
     - 1 h 53 min on 14 threads, 0 violations after 14 iterations (49,189 after the first),
       1,161,457 um, 43.4 GB at peak

The flow's timing is its estimate at SS and 909 ps, where each repair aims at 40 ps of margin.
The routed block of commit b318205 was not timed, and its closing rounds, sign-off, the own checks
and B0 were not run: the run was stopped in the flow's finish step, after the detailed route had
saved its block, so that its work could land.

The first closing round on the routed block
-------------------------------------------

On 29 December the flow's finish step was completed on the same build folder (its dates renewed
in order in a checkout of commit 449749c), and ``make signoff`` went on into the first closing
round with ``ECO_SETUP_SEQUENCE=vt_swap,sizeup``, so that the setup repair adds no net that it would
time without wires. Sign-off's extraction of the routed block reads:

.. code-block:: text

   worst slack max -14.69
   worst slack min -5.03

The round's repair found 10 slew violations (13 buffers on 10 nets, 1 instance resized) and 60
setup endpoints, swapped 17 instances to a faster threshold and upsized one, and ended at +10.294
ps by its own timing, the round's margin. Hold repair then inserted 101 buffers for 94 endpoints.
132 instances were added, resized or moved, and the wires of 284 nets were taken off.

The round's detailed route did not finish. Its first attempt stopped on a pin without an access
point (DRT-1231, ``u_buffer/group[0].read_q[58]``), and the second, with the 5 nets named by the
first freed as well, went from 2,134 violations after the first pass to 33 after the sixth
iteration and stayed there through the sixth and into the seventh. The run was stopped there,
about an hour into the route, to free the machine for the layout of commit f27b482, which changes
the RTL. The round's block was not timed after a route, and eco2, eco3, sign-off and B0 were not
run.
