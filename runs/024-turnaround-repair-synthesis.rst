The turnaround repair at synthesis
==================================

Runs: the flow's synthesis (``make synth``) of each RTL commit of the turnaround repair, and of
release 1.0's RTL (commit 51b2cf0) for comparison, each timed with OpenSTA on the synthesized
netlist at SS and 909 ps, with no placement and no wires. The flow's synthesis maps each Yosys gate
to a cell without restructuring, so these figures judge the RTL's logic depth alone.

The repair (design review rows 68 to 70) moved the parser's transport decision to the cycle of the
data offset, let the segmenter start a first segment in the cycle that its fields arrive, and
retired frames that leave nothing one a cycle. The first version put long new paths in front of
the start decision and the parser's A0:

.. code-block:: text

   u_segmenter/issue_j[10]$_DFFE_PP_/D   873.2  1114.3  -241.1 (VIOLATED)
   u_parser/rec_a0[15]$_SDFF_PN0_/D      873.0  1094.8  -221.8 (VIOLATED)
   u_parser/hs_ip_sum[11]$_DFF_P_/D      865.9  1047.7  -181.8 (VIOLATED)

Three causes were read from the paths: the slot-indexed drop marks (64 to 1) in front of the
same-cycle start, A0's correction formed from the data offset in the cycle of the accept, and the
prefix sums read from the header register's next value. Commit d4a02eb started a first segment
in its fields' cycle only from the bypass or the record stage, published A0 a cycle after the
accept and let the segment start a cycle before it, and summed from the header register; commit
90a0caf handed the segmenter the header offsets ready-made and gave the last prefix beat a flop
of its own. The bench passes at each step, with the turnaround at 10 cycles worst.

.. list-table::
   :header-rows: 1

   * - RTL
     - worst slack, ps
     - endpoint
   * - release 1.0 (51b2cf0)
     - +78.7
     - ``u_csum/g_entry[3].info_q[15]``
   * - b775d3a
     - -241.1
     - ``u_segmenter/issue_j[10]``
   * - d4a02eb
     - -12.5
     - ``u_segmenter/header_context[0].u_context/length[14]``
   * - 90a0caf
     - +28.5
     - ``u_csum/cs_space_ok``

Worst slack by unit, release 1.0's RTL against commit 90a0caf (ps): segmenter +110.3 and +55.6,
parser +249.8 and +48.0, checksum unit +78.7 and +28.5, buffer +215.0 and +110.8, ingress
+133.2 and +146.7. The paths that remain shortest run from the buffer's commit count or the
checksum unit's sum FIFO through the segmenter's start decision, and from the rotated beat
through the parser's transport decision. Commit 998e0c9 takes the cut test off the latter. The
repaired RTL is therefore about 50 ps tighter than release 1.0's at synthesis; whether A0 and B0
close on it is decided at placement and after routing, which this record does not cover.

The repair adds about 6% of cells: 93,206 cells and 28,976 um2 of cell and macro area at
synthesis of commit 90a0caf, against 87,908 cells and 28,399 um2 for release 1.0's RTL (the
parser +437 um2 with its pair tree and decision, the segmenter +103 um2 with its drop marks,
read ahead and flight copies). Both are within the specification's ceiling of 174,000 cells.
