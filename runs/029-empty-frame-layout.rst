Layout of commit f27b482
========================

``make signoff SIGNOFF_ARGS='-j 8'`` of commit f27b482 on this machine from an empty flow folder,
started on 29 December 2026 at 04:06. The RTL is the empty-frame repair of run 028; flow scripts,
constraints, macro placement, pins, clock root and outline are those of commit b318205 (run 027).
The detailed route ended with 0 violations; the later steps are given below as far as they ran.

.. list-table::
   :header-rows: 1

   * - step
     - run 027 (b318205)
     - run 029 (f27b482)
   * - synthesis
     - 29,358 um2, 97,197 cells
     - 29,573 um2, 99,593 cells
   * - starting utilization
     - 56.46%
     - 56.86% (58.71% after placement repair)
   * - placement repair, end
     - +25.35 ps
     - +3.73 ps (``u_egress/m_axis_tdata[253]``), 3,291 instances resized, 60 buffers
   * - tree step repair
     - -11.07 ps (``u_parser/rec_fields[26]``)
     - -131.16 ps before, -28.87 ps after (``u_egress/entry[0].slice[6]`` clock gate enable)
   * - tree step hold repair
     - +6.01 ps, 1,673 buffers
     - +6.01 ps, 1,751 buffers
   * - global route
     - no overflow, 1,349,013 um
     - no overflow after extra iterations, 1,385,249 um, 27.49% of the resources used
   * - global-route repair
     - -88.51 ps before, -5.95 ps after (``u_parser/lk_cut_base[12]``), 211 hold buffers
     - -85.80 ps before (``u_parser_rot/rot_data[220]``), -1.47 ps after
       (``u_parser/lk_cut_base[9]``), hold +6.03 ps, 111 hold buffers
   * - detailed route
     - 1 h 53 min on 14 threads, 0 violations after 14 iterations, 1,161,457 um, 43.4 GB at peak
     - 1 h 40 min on 14 threads, 0 violations after 8 iterations (60,750 after the first),
       1,193,408 um, 44.9 GB at peak

The flow's timing is its estimate at SS and 909 ps, where each repair aims at 40 ps of margin.

The placed block was timed with OpenSTA and the flow's placement estimate. 938 endpoints lie within
30 ps of the clock, against 19 in run 027 (worst +25.4 ps there, +3.7 ps here). The new ones are
the parser's header sum registers (``hs_*`` and ``hs2_*``, +3.9 ps and up), whose bytes now pass a
rotated-beat-or-register mux ahead of the sum tree and whose rotated bytes travel about 120 ps
from the parser's copy of the rotated beat, the egress data from ``m_axis_tready`` (+3.7 ps), and
429 checksum info entries behind the ingress's forward decision (+9.1 ps). After the tree step the
worst path is ``m_axis_tready`` to an egress clock gate's enable, which the step repaired only to
-28.87 ps; the global-route repair, on routed-estimate parasitics, ends at -1.47 ps on the parser's
``lk_cut_base``. The ingress checks of CI were run on the placed block: ``signoff run --early``
passes (lock, placement, exceptions, constrained, sdc) and the floorplan check reports only the
starting utilization, which stands in ``signoff/pending``.
