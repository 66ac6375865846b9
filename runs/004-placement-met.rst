Placement with setup met at the slow corner
===========================================

Run: ``.ci/run`` on a clean clone of commit 7bf0e79, with an empty home, which runs ``make ci``:
``signoff`` on the sources, ``make place`` (8 threads), ``signoff --early`` on the placed database
and ``scripts/check_floorplan.tcl``. The whole run took 27 minutes, placement 14 of them
(global placement 8 minutes). Timing was read with ``openroad`` on ``3_place.odb`` with the SDC of
the run, placement parasitics and ideal clocks, at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 10%
on the macros).

This run holds every RTL timing fix of commits 795a37d and ec42434 (the parser's carry-save header
sum, the registered info FIFO head, the checksum tree's second stage in carry-save form), the
parser latency rework of e5b87d4, the ``pr_need_end`` connection, ABC mapping at 650 ps and the
``scan_en`` buffering after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (07e3df5)
     - This run (7bf0e79)
   * - Worst setup slack
     - -71.1 ps
     - +22.7 ps
   * - Total negative slack
     - -8,077 ps
     - 0
   * - Synthesized cells
     - 87,784
     - 87,258
   * - Placed standard cells
     - 91,343
     - 88,126
   * - SLVT share
     - 12.7%
     - 13.1%
   * - Utilization at the floorplan / after placement
     - 54.5% / 55%
     - 54.5% / 55%

Worst slack by unit, against 909 ps::

    worst slack max 22.68
    tns max 0.00
    u_desc_in     +22.7  in_head[6]  from s_axis_tkeep[30]
    u_csum        +38.0  s1_before[27]  from u_desc_in/fs_valid
    u_segmenter   +44.1  header_context[0].u_context/k2[8]  from u_segmenter/sg_cmd_addr[1]
    u_parser      +48.5  hs_ip_sum[3]  from u_parser/sum_sel[1]
    u_pack        +48.9  pk_wr_commit[1]  from u_desc_in/in_head[2]
    u_egress      +54.3  m_axis_tdata[196]  from m_axis_tready
    u_unpack      +54.7  s2_hdr[132]  from u_unpack/s1_beat[1]
    u_buffer      +55.8  bank wd_in[13]  from u_buffer/head_mark[4]

The worst path is now the payload input port (40% of the period outside the block) into the
input FIFO. Setup is met at placement but 17 ps short of the 40 ps margin that the plan asks of
A0 for the B0 rounds, and the clock tree, hold and routing are not done.

The early sign-off passes sdc, constrained, exceptions and the tap rule in both modes, and the
floorplan check passes every item: outline 335.7 x 169.9 um (core 331.7 x 165.5 um), starting
utilization 54.49%, the macro rows and orientations of the plan with 13.95 um bank channels and an
8.01 um template channel, pins on their edges with the clock 9.7 um from the southwest corner, and
eight scan chains (seven of 1,921 to 1,922 flops on ``clk``, one of 89 on ``ring_clk``).
