Trial passes of the repaired RTL
================================

Runs: ``make eco3`` of commits 74112bb (pass 1), d9df04d (pass 2) and 054a921 (pass 3) on the
flow of main, with the floorplan, grid, pins and clock tree scripts of run 023. They are trials,
not releases: no pass reached its detailed route before it ended, and sign-off was not run
on any of them. Timing below is the flow's estimate at SS and 909 ps (the final slack of each
repair, which aims at 40 ps of margin), and OpenSTA with the flow's wire RC
(``flow/wire_rc.tcl``) and ideal clocks on the placed blocks.

Pass 1: the placement misses
----------------------------

Commit 74112bb is the turnaround repair with the parser's prefix and pair sums held at zero
outside their beats. The floorplan repair ended at +45.6 ps, but the placement repair at
-46.0 ps:

.. code-block:: text

       final |  0 | 2873 | 91 | 6 | 110 | +0.1% | -46.033 | -14298.4 | -1398.6 | 1207 | u_parser/lk_cut_base\[16\]$_DFFE_PP_/D

OpenSTA on the placed block, worst endpoint of each unit (ps): parser ``lk_cut_base[16]``
-47.2, ``lk_rest[17]`` -39.1 and ``lk_tcp_len[15]`` -33.8; segmenter ``combined[17]`` -36.8;
checksum unit -11.1; ingress -5.3; egress -4.0. The parser's three paths add or take
4 * ``l4_words`` over the full width behind the header decode. The segmenter's starts at the sum
FIFO's read pointer ``sum_rp``, whose 32:1 mux and its buffers (fanouts 29 and 31) took about
230 ps. The tree step's repair, which aims at 40 ps of margin, then stalled at -104.0 ps on the
parser's record field gate (``u_parser/u_fields_gate/u_icg_clone_6/ENA``) after 1,400
iterations. With ideal clocks that gate's enable had +3.1 ps and the sums gates' -7.7 ps; a
gate's enable is due a whole gated branch earlier once the tree is built. The pass was stopped.

Fixes (commit d9df04d): the three parser values add in five bits and pick the upper bits by the
carry; the sum FIFO keeps its head in a register, loaded like the info FIFO's; the parser's
record fields and sums load through plain enables instead of three clock gates.

Pass 2: closer, and one fix that synthesis undid
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - pass 1 (74112bb)
     - pass 2 (d9df04d)
   * - floorplan repair, setup
     - +45.6 ps
     - +35.1 ps (``u_parser/acc_ip[22]``)
   * - placement repair, setup
     - -46.0 ps (``u_parser/lk_cut_base[16]``)
     - -18.0 ps (``u_parser/rec_fields[24]``)
   * - tree step repair, setup and hold
     - stopped at -104.0 ps
     - -43.8 ps (``u_parser/rec_fields[24]``), hold +6.00 ps
   * - global route
     -
     - no overflow after extra iterations, 1,409,928 um, 28.1% of the resources used
   * - global-route repair, setup and hold
     -
     - -71.7 ps (``u_parser/lk_cut_base[16]``), hold +6.01 ps

OpenSTA on pass 2's placed block (ps): parser ``hs_ip_sum[16]`` -12.4, checksum unit
``s2_low_before[7]`` -12.8, pack -7.3, unpack -6.7, segmenter +3.6, ingress +6.1, egress +0.5.
The segmenter's combine path and the record gates are no longer among the worst. The path to
``lk_cut_base[16]`` still ends in a ripple: synthesis turned the mux of an increment back into
an adder behind the five-bit carry. Commit 054a921 therefore registers the upper bits and the
same bits 128 up or down at the frame start, and the carry picks between two flops.

Pass 2 ended without a detailed route: the parser was edited while it ran, and the flow's
``finish`` step, which compares dates, began the synthesis again. The placed, tree and global
route blocks were kept for study.

Pass 3
------

Pass 3 ran commit 054a921 from an empty flow folder from 09:43 UTC. The machine was shut down
during the pass, and its flow folder and logs went with it, so none of its figures were read.
Pass 2's tree-step path to ``rec_fields[24]`` ran from ``lk_need`` through its decrement to the
data offset's byte position, the offset mux and the header compare, with 35 ps of negative skew
once the tree was built. Commit 5ec023e registers that position at the network step, and run 026
lays out that commit.

Starting utilization
--------------------

``scripts/check_floorplan.tcl`` reads 55.96% of the core at the floorplan against the
specification's 54% within a point (release 1.0: 54.65%). The repair's cells (93,206 against
87,908 at synthesis, run 024) stand on the outline fixed at RTL freeze, which the die already
fills (57,029 of 57,030 um2). The check failed in CI's place step since commit 90a0caf. The miss
is listed in ``signoff/pending``, which the check now reads as the sign-off command does.

Power grid study
----------------

The block's share of the static drop is 2% per rail, and release 1.0 reads 2.41% on VDD (at
``record[2]``) and 2.73% on VSS (at a buffer cell in ``u_buffer``). To find where the drop of
cells stands, ``analyze_power_grid`` ran on pass 1's placed block with the sign-off's feed
points, the kit's LEF resistances and a default activity of 0.2 on the inputs (308 mW). These
powers are not the workload's, and the figures read about four times sign-off's, so they are
estimates to compare grids, not drops:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD, mV
     - worst VSS, mV
     - mean VDD, mV
   * - committed grid
     - 57.9
     - 54.4
     - 4.98
   * - chip M8 rows every 13.5 um instead of 27 um
     - 47.9
     - 51.8
     - 3.46
   * - macro grid halo of 1.0 um instead of 2.0 um
     - 56.6
     -
     - 4.90
   * - core M5 pairs every 2.7 um instead of 5.4 um
     - 32.6
     - 33.6
     - 3.20

The worst cells sit at the ends of rows beside the buffer SRAMs. In the channel between
``group[1].bank[1]`` and ``bank[3]`` the rails end at x = 78.084 um, 5.3 um past their last VDD
strap, and the drop along that stub is 18 mV of the 57.9. The strap that a smaller halo adds
stands at 78.084 to 78.204 um, just beyond the rail ends, so it joins no rail. Halving the M5
pitch shortens every stub. A copy of the flow with that grid routed globally without overflow
(M3 resources 3.9% lower, 29.4% used against 28.1%), but on 4 threads its placement repair ended
at -67.2 ps and its tree step at -93.9 ps, against -18.0 and -43.8 ps for pass 2 on 8 threads. The thread counts differ, so the cost is not settled, and the grid was not changed.
Sign-off's own drop map of a routed block of the repaired RTL has not been read.

Not run
-------

Detailed route, the closing rounds, B0, the clock tree check, sign-off, power and IR drop on the
repaired RTL.
