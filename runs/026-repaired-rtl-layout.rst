First layout of the repaired RTL
================================

Run: ``make signoff SIGNOFF_ARGS='-j 8'`` of commit 5ec023e from an empty build folder, started at
11:11 UTC on 8 threads (14 in detailed route). It is the first run of the repaired RTL to reach a
detailed route. The floorplan, grid, pins and clock tree scripts are those of run 023. The run was stopped at
16:17 UTC in the first closing round's second detailed route, so that its work could land, and
sign-off was not run.

The flow
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 94,865 cells, 29,093 um2
   * - floorplan
     - 55.96% of the core (listed miss ``starting_utilization``)
   * - placement repair
     - -14.3 ps (``u_parser/rec_fields[14]``)
   * - tree step repair
     - -50.5 ps (``u_parser/rec_k2[10]``), hold +6.01 ps, 1,743 hold buffers
   * - global route
     - no overflow after extra iterations, 1,365,490 um, 27.1% of the resources used
   * - global-route repair
     - -72.2 ps (``u_parser/rec_fields[26]``), hold +6.01 ps, 1,331 hold buffers
   * - detailed route
     - 1 h 29 min, 0 violations, 1,181,385 um, 42.9 GB at peak
   * - first closing round
     - with sign-off's extraction, -63.94 ps of setup and -4.53 ps of hold before the repair;
       -30.75 ps (``u_parser/rec_fields[16]``) and +8.01 ps after it; 727 instances added,
       resized or moved, wires taken off 1,919 nets; its detailed route went from 13,767 to
       102 violations in four iterations and then stopped on a pin without an access point
       (``u_buffer/entry[4].data_q[255]/SE``, DRT-1231); the round's second attempt, with the
       wires of 5 more nets taken off, was running when the run was stopped

The flow's timing is its estimate at SS and 909 ps, where each repair aims at 40 ps of margin.
Commit 5ec023e took the data offset's byte position out of the path that run 025 pass 2 left
44.4 ps short at the tree step, and the placement repair ended 3.7 ps better than pass 2's.

The routed block
----------------

OpenSTA on the routed block at SS with the flow's extraction, propagated clocks and no OCV reads
-77.7 ps of setup on 1,206 endpoints (-26,877 ps in all) and +11.25 ps of hold. Worst endpoint of
each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints short
     - worst, ps
     - path
   * - egress
     - 780
     - -77.7
     - ``u_buffer/group[1].read_q[49]`` through the unpacker to ``m_axis_tdata[145]``
   * - parser
     - 226
     - -74.8
     - ``lk_words[0]`` through the data offset mux, ``hdr_end`` and ``header_in`` to the
       ``rec_fields[16]`` load
   * - segmenter
     - 166
     - -36.1
     - ``u_buffer/head_mark[0]`` to a context's ``header[417]``
   * - buffer
     - 22
     - -29.8
     - ``head[2]`` to a bank's write data
   * - unpack
     - 7
     - -24.6
     - a context's ``l4_code[1]`` to ``s2_hdr[25]``
   * - checksum
     - 5
     - -19.6
     - ``u_pack/rot_q[55]`` to ``s2_high_after[8]``

The parser's path is the record field load of the transport step. Synthesis merged ``lk_words[0]``
with the equal register ``lk_doff_pos[2]``, whose fanout of 24 selects the data offset nibble.
The nibble then passes an 8-bit adder (``hdr_end = lk_l4 + 4 * doff``), the compare that gives
``header_in``, ``accept_early`` and the load enable of 29 flops, about 690 ps of logic. Its capture
clock is 41 ps earlier than its launch clock:

.. code-block:: text

     24   20.5   33.7   28.4  441.1 v u_parser/place30608/Y (BUFx6f_ASAP7_75t_SL)
      ...
      1    1.3   15.8   27.8  921.1 v u_parser/_21311_/Y (MAJx2_ASAP7_75t_SL)
      1    0.8   15.3   26.1  947.2 v u_parser/_21312_/Y (MAJx2_ASAP7_75t_SL)
      ...
                14.8    0.1 1208.3 v u_parser/rec_fields[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             -74.8   slack (VIOLATED)

The egress path starts at a read register of the north buffer banks and crosses to the unpacker
through a ``BUFx2`` on 28.3 fF and an ``INVx1`` on 9.6 fF, which take 242 ps between them at
141 and 177 ps of slew. Those are weak cells on long wires that the closing rounds resize.

The clock tree
--------------

``scripts/clock_tree.sh`` on the flow's routed block with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ps
     - skew, ps
     - slew, ps
   * - SS
     - 352.8 FAIL
     - 72.1 pass
     - 114.0 FAIL
   * - TT
     - 294.6 pass
     - 63.2 pass
     - 114.9 FAIL
   * - FF
     - 267.0 pass
     - 60.5 pass
     - 118.8 FAIL

Both modes read the same, and the ring clock passes. The slew fault is run 023's: one west
fourth-stage net, ``clk_trunk_buf_4_1_out`` with three loads, which the detailed router took
40.0 um onto M4 of its 111.6 um (M6 30.8, M5 19.6, M7 19.2 um). Insertion is 7.8 ps later than
run 023's on the larger block.

A trial on the parser's path
---------------------------

A change of the parser after commit 5ec023e, not on main, compared ``{doff, 2'b00}`` with four
distances that are taken from ``lk_l4`` while the nibble mux settles (``have_next``, 128,
``fr_len[7:0]`` and ``fr_limit`` less ``lk_l4``), in place of the adder and the compares behind
it. ABC's ``dprove`` found it equal to commit 5ec023e's parser (from all-zero registers, reset
free), and the bench, the turnaround script, the four-state check and the mutants gave the same
figures. OpenSTA on the synthesized netlists at SS without wire load, worst slack from
``lk_words``, ``lk_doff_pos`` and ``lk_l4`` (ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - 5ec023e
     - trial
   * - ``rec_fields``
     - 111.8
     - 116.8
   * - ``rec_k2``
     - 118.0
     - 110.1
   * - ``ev_parse_reason``
     - 129.3
     - 164.7
   * - ``decided``
     - 116.3
     - 132.6

The record loads gained nothing, since the compare and the drop decision behind the mux map about
as deep as the adder did, so the trial was not adopted. The record load's enable (``fields_load``)
and its 41 ps of negative skew remain the parser's path to shorten.

Not run
-------

The first closing round's route, the second and threshold rounds, the hand-off views, sign-off,
power, IR drop, the own checks on the routed block and B0. The routed block's timing above is
OpenSTA's with the flow's extraction and no OCV, which sign-off applies, so it is an estimate.
