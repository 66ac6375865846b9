First placement of the full-size block
======================================

Run: ``make place`` on commit 07e3df5 (one header context, parser before the header-sum rework),
8 threads, ORFS with the project's hooks, ``SETUP_SLACK_MARGIN`` 40 ps, timing-driven global
placement and ``repair_timing`` at the slow corner after resizing. Placement took 25 minutes.
Timing was read with ``openroad`` on ``3_place.odb`` with the SDC of the run, placement parasitics
and ideal clocks, at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 10% on the macros).

The floorplan came out as planned: die 335.8 x 169.9 um, core 331.7 x 165.5 um (2.00:1, long side
east-west), 55% utilization after placement and repair (54% at the floorplan), 91,343 standard
cells of which 12.7% SLVT.

Worst setup slack by unit, against 909 ps::

    worst slack max -71.09
    tns max -8076.51
    u_parser    133 endpoints  -71.1  hs_tcp_lo[18]  from sum_beat[1]
    u_csum      855 endpoints  -47.1  s2_high_after[10]  from u_pack/rot_q[147]
    u_segmenter 1492 endpoints -45.8  header_context[0].u_context/length[15]  from u_csum/info_rp[1]
    u_pack      213 endpoints   -6.1  pk_wr_data0[177]  from u_desc_in/in_head[1]
    u_buffer     31 endpoints   -3.2  tokens[5]  from u_csum/info_rp[0]
    u_desc_in     8 endpoints   -1.1  in_tail[5]  from s_axis_tkeep[24]

An earlier placement, on a snapshot of the RTL taken before its first commit, had read -551 ps on the same
parser path, where a chain of ripple adds over eight masked header words ran through 35 logic
levels. The path above is the same chain after the parser's first-pass rework. The other two
paths are 16-bit subtracts and the checksum tree's second stage, which ABC mapped as ripple
chains because it maps without wires at the full clock period.

Fixes that followed (commit 795a37d): the parser's header sum became a carry-save tree of 4:2
compressors with a one-hot beat select (15 levels, +274 ps without wires, against 29 levels and
-8 ps), and ABC maps at 650 ps (synthesis TNS without wires from -299 to -38 ps, 1,300 fewer
cells). The info FIFO read and the checksum tree's second stage were reworked next.

Not checked in this run: hold (no clock tree yet), routing congestion beyond the placer's
overflow, and the early sign-off run on this database.
