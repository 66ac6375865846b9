Parser decisions from registers: RTL of commit 20ba856 and its layout
=====================================================================

Runs of 31 December 2026 on this machine, from a flow folder that was empty. The RTL change of
commit 20ba856 shortens the parser's same-cycle decisions, which B0 missed by 18.87 ps at 870 ps in
run 029 (``u_parser_rot/rot_valid`` to ``u_parser/pr_need_end[4]``, 103 endpoints). Commit e139fc4
adds the proof of its outputs against commit f27b482's. The layout is ``make b0`` of commit
e139fc4 (whose RTL, constraints and flow scripts equal 20ba856's), started at 06:54.

The change
----------

Every register and output of the parser keeps its value cycle for cycle; the decisions stay in
the cycles of run 029's RTL.

- The copy of the rotated beat (``tso_rot_copy``) holds the parser's byte count and end flag with
  its beat counted (``rot_have``, ``rot_ended``), in place of the beat's end and last flag, so that
  ``have_next`` and ``ended_next`` are register outputs and the beat's valid no longer selects
  them. The parser's ``ended`` register is gone.
- The copy works out the write enables of header bytes 12 to 31 a cycle ahead from the packer's
  next values (``rot_hdr0_we``, 20 flops). The network checks read those bytes through one mux
  from registers (``hdr_dec``), in place of the decode of the beat's offset, mask and valid; the
  header register's own enables of those bytes are ``pr_busy & rot_hdr0_we``.
- The data offset nibble is picked by one-hot registers loaded at the network step
  (``doff_lane``, 8 flops, and ``doff_at``, 13 flops), in place of the 32-to-1 and 128-to-1
  muxes on ``lk_doff_pos``, which is gone; the nibble comes from the rotated beat while
  ``have < lk_need``.
- The first cut and the header end add the nibble itself (the transport step is their only load),
  not the step's mux of it, and the cut's bits [16:6] pick between the base and its increment.
- Each step's loads read that step's drop alone (``net_drop``, ``tcp_drop``, ``wait_drop``), since
  the network, transport and wait steps exclude one another.

Checks on the RTL
-----------------

- ``signoff run signoff/tso.toml --only design,bench,coverage,mutants -j 4``: bench 16 of 16
  (2,180 and 2,214 cycles), coverage 99.9% of lines and 99.6% of branches, mutants 29 of 30 over
  all modules and 17 of 20 in control logic. The control survivors are release 1.0's three. The
  new survivor is number 9: ``u_pack.mask_16[16]`` stuck at 1 in the copy's early write enable of
  header byte 16. It writes a byte of the rotated beat beyond the beat's end into header byte 16
  while a busy parser takes a beat that ends below it. By reasoning no output shows it: the
  beat's end is below 17, so no network decision reads byte 16 in that cycle (the check needs 21
  bytes, and a frame that ends there is dropped with reason 5 whatever the byte), and the byte is
  written again by the beat that brings it before any decision or template reads it. No proof of
  this was run, and the bench has no test that kills it.
- ``scripts/turnaround.sh``: 10 cycles worst over 5,435 segments (bound 10). ``scripts/four_state.sh``
  passes.
- ``scripts/parser_equiv.sh f27b482``: the name-matched induction leaves 230 matches unproven
  (new registers); the induction over the relations of ``scripts/formal/parser_relations.v``
  passes: 789 registers, 390 pairs tied, 9 related, step, all-zero base and a state that meets the
  relations, 3 min 49 s in all. Before the relations were written, ABC's ``dprove`` and ``pdr``
  each ran out of 1,200 s on the same pair. Two bad copies fail: drop reason 6 reading 7 (the step
  check fails; ``pdr`` then finds the difference in frame 3), and the early write enables set also
  for beats at offsets 128 to 159 (the step check fails; ``dprove`` finds it in frame 2).

Synthesis and placement trials
------------------------------

Each variant was synthesised and placed by the flow in a scratch folder. Timing with OpenSTA at SS
and 870 ps, functional constraints, ideal clocks; at synthesis without wires, after placement with
the flow's placement estimate. Worst slack of each group of parser registers, ps.

.. list-table::
   :header-rows: 1

   * - reading
     - f27b482 (run 029's RTL, built again)
     - first step (copy registers, early enables, per-step drops)
     - with one-hot picks, ``lk_doff_pos`` kept
     - commit 20ba856
   * - cell area at synthesis, um2
     - 29,573.07
     - 29,571.96
     - 29,590.33
     - 29,549.99
   * - synthesis: ``pr_need_end`` / ``pr_cut_at`` / ``decided`` / ``rec_fields``
     - +130.4 / +86.8 / +147.7 / +103.0
     - +216.6 / +51.1 / +95.6 / +31.4
     -
     - +259.7 / +140.5 / +168.4 / +89.6
   * - placed: worst setup, failing endpoints
     - -37.5 ps, 1,004
     - -39.4 ps, 1,806
     - -36.8 ps, 342
     - -37.3 ps, 282
   * - placed: ``pr_need_end`` / ``pr_cut_at`` / ``decided`` / ``pr_busy``
     - -27.1 / -20.5 / +14.5 / -22.4
     - +59.0 / +5.0 / +4.5 / -2.1
     - +27.1 / +32.8 / +58.6 / +14.8
     - +28.2 / +59.0 / +16.3 / -1.1
   * - placed: ``rec_fields`` / ``rec_a0`` / ``lk_rest`` / ``lk_cut_base``
     - -32.0 / -23.8 / -27.3 / -24.2
     - -13.5 / -39.4 / -14.6 / +20.1
     - -5.4 / -36.7 / +8.8 / +10.4
     - -20.5 / -13.7 / +35.2 / +30.7

In the first step the one-hot picks were missing: the data offset's position register drove the
32-to-1 and 128-to-1 muxes through four or five buffers (150 ps at synthesis), and ``pr_cut_at``'s
increment came back as a ripple. The placed block's worst path of commit 20ba856 is in the
segmenter's header context (``l4_code`` to ``u_unpack``, unchanged logic with a 126 ps wire); the
worst decision path left, ``rec_fields`` at -20.5 ps, starts at the copy's ``rot_data[181]`` with
113 ps of buffered wire to the network checks. ``rec_a0`` and ``hs_a0_sum`` (unchanged sum logic)
move by 10 to 15 ps between syntheses, as in run 030.

Layout of commit e139fc4
------------------------

``make b0`` from an empty flow folder; the flow's timing is its estimate at SS and 909 ps, where each
repair aims at 40 ps of margin. The run was stopped with the machine at about 10:21, and its flow folder did not
survive it, so no round, sign-off or view was made of it.

.. list-table::
   :header-rows: 1

   * - step
     - run 029 (f27b482)
     - this run
   * - synthesis
     - 29,573 um2
     - 29,550 um2
   * - starting utilization (``scripts/check_floorplan.tcl``)
     - 56.86% (58.71% after placement repair)
     - 56.82% (58.57% after placement repair)
   * - placement repair, end
     - +3.73 ps
     - +12.20 ps
   * - tree step repair
     - -131.16 ps before, -28.87 ps after
     - -52.15 ps before (``u_csum`` info entry scan input), +11.20 ps after (``u_parser/rec_k2[15]``);
       hold +6.00 ps
   * - global route
     - no overflow after extra iterations, 1,385,249 um
     - no overflow after extra iterations, 1,360,761 um, 27.04% of the resources used
   * - global-route repair
     - -85.80 ps before, -1.47 ps after
     - -62.31 ps before (``u_egress/m_axis_tdata[198]``), +23.69 ps after
       (``u_csum/g_entry[31].info_q[1]``), hold +6.02 ps, 186 hold buffers
   * - detailed route
     - 1 h 40 min on 14 threads, 0 violations after 8 iterations
     - started at 08:13, 12,807 violations after its second iteration and 11,062 after its third;
       the run was stopped before the closing rounds
