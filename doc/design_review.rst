Bequia-TSO design review
========================

The specification was reviewed before any design work by working concrete cases through it and
recomputing its budgets. Each fault below was shown with a failing case and is fixed in the
specification. The first thirteen rows come from the first review, rows 14 to 18 from a second
review of the revised specification, and rows 19 to 22 from working the revised pipeline timing,
the header-end wait and the ring handshake cycle by cycle. The covering test is a bench run
(``+test=`` name), one of the project's own scripts, or a flow run in the run table. Rows 23 to 26
are faults found in the RTL by the bench and the sign-off's checks, and rows 27 to 29 are open
weaknesses with no fix. Rows 30 to 34 come from a review of two changes made during physical
design: the template channel widened from 8 to 52 um, and clock gates clocked at the leaf level
with clones by location instead of standing at a leaf buffer's depth. Rows 35 to 37 come from
working the clock tree of the project's own and the revised power grid through their trials and
the first full pass. Rows 38 to 44 come from a review of the changes made for the third
full pass: repeaters on the long H-tree arms, buffers on the clock gate clones' scan enable, the
hold margin of 6 ps, the wire RC fitted to extraction, and the record SRAMs' own grid with three
more M7 pairs. Row 45 is a fault in the RTL, found by a formal probe of a surviving mutant and
shown by a bench run that sweeps a ring reset over a ring access. Row 46 is a fault in the flow's
naming that hid most of the routed tree's insertion delay from the timer, found by reading the
same wires before and after the closing ECO renamed the nets. Rows 47 to 50 are findings 14, 15,
17 and 18 of the plan's review of the closure and B0 plan; its finding 16 is row 44. Row 51 is a
fault in the RTL, found while working the proof of the fourth mutant of row 29 and shown by a
bench case. Rows 52 to 55 come from a review of the changes made for the next full pass: the
H-tree's first arms without head buffers, the tree and scan enable nets named apart from their
cells, and the scan chains ordered by clock net after the tree. Rows 56 to 61 are findings 19 to
24 of the review of the release 1.1 plan (a new clock tree, planned buffering of the MAC ready
logic, and B0 on the rebuilt A0), and rows 62 and 63 are faults found by that plan's trial route of
the tree. Rows 64 to 67 come from reading run 021's routed tree and run 022's flow. Rows 68 to 70
are faults in the RTL's timing at the ports, shown by bench cases written for them, which failed
before the fix. Row 71 comes from a formal probe of a surviving mutant of the repaired RTL. Row
72 is B0's miss on the parser's decisions. Row 73 is a gap in the bench, shown by a one-line fault
in the segmenter's buffer release that every bench run passed.

Every bench run passes on the current RTL: ``workload``, ``headers``, ``plain``, ``random``
(``+seed=1`` and ``+seed=2``), ``errors``, ``turnaround``, ``reset_core``, ``reset_ring``,
``reset_both``, ``ring``, ``random_b`` (``+seed=1``), ``ipv4_fields``, ``slot_reuse`` and
``late_record``; the last three are ``[[extra_bench]]`` runs, since the design file holds twelve
runs at most, and the ``headers`` case ends with the frames of ``ipv4_fields``. In the sign-off
run of commit f0abb34 the bench passes, coverage reaches 99.8% of
lines and 99.6% of branches, and the benches catch 29 of 30 mutants over all modules and 19 of 20
in control logic; the earlier mutant runs are in row 29.
The block has been routed and run through the sign-off in runs 009 and 013, and a row stays
open while its check fails on the latest routed block.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With the 54-byte header as its own fragment and the payload starting at lane 1, segment 1
       ends at byte 2,949, whose dense beat (bytes 2,944 to 2,975) completes only with the next
       input beat. The turnaround was 11 cycles, and unbounded if the DMA engine pauses between
       fragments.
     - High
     - The checksum tree sums each accepted input beat under its keep mask, pairing bytes by
       frame offset. The packer writes a partial dense beat at each segment end and writes it
       again when it fills.
     - ``turnaround``, with odd fragment offsets and gaps between fragments, at most 10 cycles on
       every segment
     - passes (``turnaround``)
   * - 2
     - The segment sum was folded before the FIFO write, so the segmenter saw it one cycle late
       and the turnaround came to 11 cycles.
     - High
     - The sum FIFO takes the unfolded 32-bit sum at the accumulate edge, with a bypass when
       empty, and folding moves to the finish stages. The checksum is ready for a beat that leaves
       at a+7.
     - ``turnaround``, and the turnaround check of every bench run where every earlier output
       frame has left and ``m_axis_tready`` stays high
     - passes (``turnaround`` and every bench run)
   * - 3
     - With a ``gso_size`` of 16, one beat holds three segment pieces, but the tree forms only two
       masked sums a beat, so the segment checksums are wrong.
     - High
     - A ``gso_size`` below 64 is dropped and counted (code 3), so a beat holds at most one cut.
     - ``errors`` (``gso_size`` 63), ``headers`` (``gso_size`` 64, checked against the model)
     - passes (``errors``, ``headers``)
   * - 4
     - ``hdr_len`` was trusted as the header length. A 66-byte header with ``hdr_len`` 128
       replicated 62 payload bytes into every segment with wrong sequence numbers, and
       ``hdr_len`` 200 dropped a valid frame.
     - High
     - The cut, the template length and the summed region come from the parsed header end.
       ``hdr_len`` is ignored, and a parsed header over 128 bytes is dropped (code 6).
     - ``headers`` (``hdr_len`` 128 and 200 on a 66-byte header)
     - passes (``headers``)
   * - 5
     - A core reset alone in mid-frame paired every later frame with the wrong descriptor,
       because the DMA engine resumed the old frame's tail, and the MAC saw a frame without
       ``tlast``.
     - High
     - ``rst_n`` also resets the DMA engine's and the MAC's side of the three links, so both
       streams restart at a frame boundary. The testbench resets its stream models with it.
     - ``reset_core`` (``rst_n`` alone in mid-frame, the frames after it, and a transfer in the
       first cycle after reset ends)
     - passes (``reset_core``)
   * - 6
     - A ring read returned cleared data as good. The core side acknowledged at 0 ns, ``rst_n``
       fell at 1.0 ns and cleared the held data at 3.6 ns, and the ring side used the data at
       8.5 ns, before the core-reset indication reached it at 12.5 ns.
     - High
     - The core side of the handshake is reset only by the synchronized ring reset, and it
       answers with the error flag while the core is in reset.
     - ``reset_core`` (``rst_n`` asserted in each cycle of a ring read and a ring write, every
       response checked)
     - passes (``reset_core``)
   * - 7
     - A 1,024-flop context behind one clock gate lands about 130 to 160 ps after ungated flops,
       against 80 ps of skew.
     - High
     - A gate drives at most 32 flops, gates stand at the leaf level of the tree, and the gated
       nets are listed for the tree builder.
     - Own clock tree script (skew and insertion over every register and macro clock pin, at
       every corner)
     - open: block placed, not yet routed
   * - 8
     - Row A's clock pins sat 84 to 94 um up a flop-free channel at 25 fF each, giving 72 to 83 ps
       of slew against 60 ps and 366 to 371 ps of insertion against 350 ps.
     - Medium
     - Row A of the banks and templates is flipped north-south, so the clock pins meet
       mid-channel beside a clock buffer, hung at the mean register latency.
     - Own clock tree script (slew at every macro clock pin, insertion at every corner)
     - open: block placed, not yet routed
   * - 9
     - B0 removes 38 ps. One 256-lane path group with that shortfall already touches about 1,280
       of the 2,000 cells that 4% allows, and an A0 above 24% SLVT leaves no room under the 28%
       cap.
     - Medium
     - The A0 flow repairs to a setup margin of 40 ps and keeps SLVT at or under 24%.
     - Run table (placed and routed slack against 870 ps and the SLVT share of each run)
     - open: block placed, not yet routed (placement: 12.7% SLVT, -71.1 ps at 909 ps)
   * - 10
     - 200 um of macros plus five channels sized for their nets and halos came to about 108 um of
       the 100 um left in the north row.
     - Medium
     - The template read buses run south over the templates on M5 to M7 to the contexts below,
       and each channel has a set width (banks about 14 um, templates about 8 um).
     - Floorplan run (congestion map and global-route overflow in the run table)
     - open: block placed, not yet routed
   * - 11
     - A UDP frame whose sum folds to 0xFFFF got a checksum of 0x0000, which means no checksum.
     - Medium
     - An inserted TCP or plain checksum of 0x0000 is sent as 0xFFFF.
     - ``plain`` (a UDP frame built to fold to zero)
     - passes (``plain``)
   * - 12
     - The 64 KB figure's 54-byte header did not match its MSS of 1,448, which usually comes with
       TCP timestamps and a 66-byte header.
     - Medium
     - The bound of 2,200 stays on the 54-byte frame, and the 66-byte burst is measured as a
       second figure with a bound of 2,230.
     - ``workload`` (prints both figures)
     - passes (``workload``, 2,180 and 2,214 cycles)
   * - 13
     - A ready register still at 1 accepted a transfer in the cycle in which all flops reset, and
       gated registers got no clock to reset.
     - Medium
     - Each ready is ANDed with the inverse of the synchronized reset (either stage), and the
       reset is ORed into every clock gate enable.
     - Own four-state reset simulation, ``reset_core`` (a transfer offered in the cycle reset
       takes effect)
     - ``reset_core`` passes. The four-state reset simulation has not been run.
   * - 14
     - With the header delivered in 1-byte beats, the first four input beats hold only 4 bytes,
       so lane sums held for those beats cannot remove the header and segment 0's checksum is
       wrong.
     - High
     - GSO segment 0 is summed from byte 0 and the header part is removed by the constant A0.
       Input at offsets of 118 bytes or more waits for the parsed header end.
     - ``headers`` (a header in 1-byte beats)
     - passes (``headers``)
   * - 15
     - With a 54-byte header and a ``gso_size`` of 64, a 190-byte frame has its cut at byte 182
       and its end at byte 190 in one beat (bytes 160 to 189), which needs two FIFO entries in
       one cycle from a pipeline that never stalls.
     - High
     - The info and sum FIFOs take two entries a cycle, and the ingress accepts a beat only while
       both have at least 8 free entries, room for two from every beat in the pipeline.
     - ``headers``, ``random``
     - passes (``headers``, ``random``)
   * - 16
     - A GSO frame of 60 bytes with a parsed 66-byte header has a negative payload, and a frame
       with no payload has no segment, so its slot is never released.
     - Medium
     - A GSO frame shorter than its parsed header is dropped and counted (code 7). A frame with no
       payload is one header-only segment with one sum.
     - ``errors`` (code 7), ``headers`` (no payload)
     - passes (``errors``, ``headers``)
   * - 17
     - Loading segment 0's context by writing the template and reading it back through the
       macros adds three edges, so the checksum beat of a segment with a one-beat payload leaves
       after a+10.
     - High
     - The context loads segment 0's header and record from the parser bypass, and the
       turnaround is measured on one-beat payloads too.
     - ``turnaround`` (one-beat payloads)
     - passes (``turnaround``)
   * - 18
     - With two requests in flight, a response with HOP 0 reaching another node reads as a
       request for that node unless it is marked, and a node sending its response can meet a
       forwarded message.
     - Medium
     - The master keeps one request outstanding on the whole ring. Responses are marked by RESP
       and forwarded unchanged. A message that arrives while a node sends its response is lost.
     - ``ring``
     - passes (``ring``)
   * - 19
     - A beat holding bytes 90 to 121 of a frame with two VLAN tags and 40 bytes of IPv4 options
       carries the TCP data offset (byte 94) and reaches offset 118. If the whole input register
       waits for the header end, the parser never receives byte 94 and the ingress hangs.
     - High
     - The ingress never holds a beat that starts below the parser's next needed byte
       (``pr_need_end``, 32 before the network header is parsed and l4 + 13 after, 95 here), so
       the beat that carries the data offset always reaches the parser.
     - ``headers`` (that beat layout), ``random_b``
     - passes (``headers``, ``random_b``)
   * - 20
     - Segment 0 of an IPv4 frame with two VLAN tags and 40 bytes of options (l4 = 82, H = 102,
       checksum in output beat 3) and 10 payload bytes, in dense beats, ends in the beat that
       completes the parse. With the early report 2 edges after the packer's beat, the first
       command is registered at a+4 and the checksum beat leaves at a+11.
     - High
     - The parser reports in steps. ``pr_byp_sums`` (A0 and K2) comes at d+4, d being the
       handshake of the beat that carries the data offset, and segment 0 starts on it. The first
       command is registered at d+5, no later than a+3, and the beat leaves at a+10.
     - ``turnaround`` (that shape, one-beat payload)
     - passes (``turnaround``)
   * - 21
     - The same header with 20 payload bytes (a 122-byte frame) puts bytes 96 to 121 in the last
       beat, which reaches offset 118. With a wait on every beat from offset 118, the beat is
       summed only after the header end is known, the first command moves to a+4 and the
       checksum beat leaves at a+11.
     - High
     - The beat (96 to 121) starts past ``pr_need_end`` and is held at the ingress only until the
       parser's report, which the rework of row 25 brings early enough for the limit.
     - ``turnaround`` (that shape)
     - passes (``turnaround``)
   * - 22
     - On a one-node ring, a request sent right after the previous response reaches the node
       while the previous acknowledge is still high, because REQ takes 2 to 3 ``clk`` cycles to
       fall at the core side and ACK 2 to 3 ``ring_clk`` cycles to fall at the ring side. A node
       that raised the new REQ at once would take the old acknowledge and data as its answer.
     - Medium
     - The node holds the new request and raises REQ only after it has seen ACK low.
     - ``ring`` (back-to-back requests)
     - passes (``ring``)
   * - 23
     - The ``pr_need_end`` port was left unconnected between the parser and the descriptor
       ingress. A beat that carried the TCP data offset and also reached offset 118 was held for
       the parser's report, which needed that beat, and the ingress deadlocked.
     - High
     - ``pr_need_end`` is connected, so a beat that starts below the parser's next needed byte is
       never held.
     - ``random_b`` (the case that deadlocked)
     - passes
   * - 24
     - A template fetch in the same cycle as a discard (a length error on frame 65) moved the
       header context to its loading state. Frame 68 later started from it and sent frame 65's
       header.
     - High
     - The fetch is gated by the discard, as the bypass and held paths already were.
     - ``random`` (frame 68)
     - passes
   * - 25
     - Segment 0 of a frame whose header ends one to three input beats before the segment's last
       payload beat missed the turnaround by 1 to 3 cycles, because the parser gave A0, K1 and K2
       together seven edges after the beat that completed the header.
     - High
     - The parser sums the bytes below l4 (A0, K2) in a first pass and the TCP header (K1) in a
       second, and reports sooner: ``pr_byp_early`` at d+3 and ``pr_byp_sums`` at d+4. Segment 0
       starts on ``pr_byp_sums`` and the context takes K1 when ``pr_byp_valid`` arrives.
     - ``turnaround``, ``reset_ring``, ``reset_both``, ``random_b``
     - passes
   * - 26
     - The first stage of the reset synchronizer fed the ready outputs through ``rst_any``, which
       the crossing check rejects.
     - Medium
     - A third register (``held``) gives the reset seen by the logic, and ``rst_any`` is the
       second stage or ``held``, so the first stage feeds only the second. The readies still fall
       one edge before the logic resets. Release takes one edge more, so the readies rise within
       5 ``clk`` cycles and the node takes a request 5 ``ring_clk`` cycles after release at the
       latest. The testbench checks 4, which simulation meets because it misses no edge.
     - ``reset_core``, ``reset_ring``, ``reset_both``, sign-off crossing check
     - passes
   * - 27
     - Header-only GSO segments (zero payload) have no payload beat and are not held to the
       turnaround bound. They leave up to 14 cycles after the header's last beat.
     - Low
     - None.
     - ``errors``, ``headers`` (output checked, turnaround not)
     - open
   * - 28
     - The block is about 1.8 times the planned cell count (87,784 cells with one header context
       against 48,000 planned), mostly in wide flop arrays of the checksum unit, parser, buffer and
       egress.
     - Medium
     - The planned size is corrected to about 87,000 cells, the first synthesis with one context,
       and the specification's limits allow at most 174,000. The specification gives the size by
       unit.
     - Run table (cell count of each run), sign-off size check
     - closed
   * - 29
     - Four mutants survived the sign-off's mutant check in run 013: a carry term dropped from
       the parser's IPv4 header sum (``tso_parser.v`` line 658), the bypass-stale guard of the
       segmenter held at 1 (``tso_segmenter.v`` line 176), the ring reset no longer clearing
       ``rg_err`` (``tso_regs.v`` line 90), and the ``pend_empty`` guard dropped for plain frames
       that ask for a checksum (``tso_segmenter.v`` line 271).
     - Medium
     - The bench run ``ipv4_fields`` (300 IPv4 GSO frames with random addresses, IDs, options
       and VLAN tags) kills the first. ``scripts/prove_bypass_stale.sh`` proves the second
       equivalent: after a core reset the guard never reads 0, from any input sequence at the
       segmenter's ports (``abc pdr``); run against a killable mutant of line 181 it gives a
       counterexample at step 3. ``scripts/prove_ring_error.sh`` proved the third equal to the
       RTL in every response loaded while ``ring_rst_n`` is high, and found a difference in a
       response loaded while it is low, which the interface says cannot return. So the RTL could
       send a response after a ring reset during an access, with ERR 0 and read data 0 (row 45).
       The fix of row 45 keeps ``rg_err`` through a ring reset, as that mutant did, so the mutant
       no longer exists, and the script now proves that every response carries the error flag
       of its own access. Given the ``tso_regs.v`` of before the fix, it fails at step 128. The
       fourth was proved equivalent on release 1.0's segmenter, and is killed since the
       turnaround repair (row 71).
     - ``ipv4_fields``, ``make proofs``, ``make prove-pend-empty``, sign-off mutant check (28 of
       30 over all modules, 19 of 20 in control logic, with ``ipv4_fields``; 29 of 30 and 19 of
       20 on commit f0abb34 with ``slot_reuse`` and ``late_record`` as well, where the second
       mutant, now at line 189, and the fourth survive; release 1.0 (run 020) reads 29 of 30 and
       19 of 20, and 28 of 30 at the release bars, which count the design's own bench alone and
       so leave out the ``[[extra_bench]]`` run ``ipv4_fields``; since then the ``headers`` case
       ends with the same IPv4 frames, with which the design's own bench alone catches 29 of 30)
     - open: the ring reset window
   * - 30
     - Each template column's two clock pins are 0.2 um apart, but the columns are now 52 um
       apart. One buffer mid-channel would drive four 25 fF pins and 52 um of wire, about 95 ps
       of slew at the pins against the 60 ps limit.
     - Medium
     - The SRAM clock buffers group pins within 12 um, so each template column and each pair of
       banks gets a buffer of its own, fed from the parent net of the nearest tap buffer.
     - ``scripts/clock_tree.sh``, slew at every macro clock pin
     - open; sign-off's clock pin slew passes at TT (run 013), and the own check fails on a tree arm, not at a macro pin
   * - 31
     - The three descriptor macros in a row are 43.9 um wide under a 33.25 um template column, so
       they reach 10.6 um under the channel mouth, which carries 2,084 nets.
     - Low
     - None yet. Stacking them under the west column would clear the mouth.
     - Global route congestion report (run 008)
     - open
   * - 32
     - An ICGx4 reaches the 60 ps slew limit at about 22 fF. A gate whose 32 flops fill one
       25 um tile needs about 59 um of wire and reaches 64 to 78 ps, so the flop count and the
       tile do not bound the load.
     - High
     - Each tile's clones drive at most 8 registers, and each clone stands among its registers
       (runs/012-own-clock-tree.rst, v5).
     - ``scripts/clock_tree.sh``, slew at every gate output
     - closed for sign-off's clock pin slew at TT (run 013); the own check's slew fails on tree arms (row 35)
   * - 33
     - A gate adds 25 to 45 ps at SS, so gated registers are clocked up to 45 ps after ungated
       ones. With the planned 330 ps of trunk and tree they arrive at 355 to 377 ps, over the
       350 ps limit, and the ungated tree keeps only 35 ps of the 80 ps skew. The mean gap of
       18 ps measured in run 006 does not show the worst case.
     - High
     - An H-tree of the project's own, in which the clock gates hang on the tap buffers beside the
       leaf buffers, so gated and free registers stand at the same depth
       (runs/012-own-clock-tree.rst).
     - ``scripts/clock_tree.sh``, worst insertion and skew
     - skew 63.0 ps passes; insertion 351.2 ps at SS is 1.2 ps over (run 013)
   * - 34
     - The trunk's two buffers are about 113 um apart. The slew at the second buffer is 40 to
       43 ps on M6 or M7 but 62 ps on M5 and 70 ps on M4.
     - Medium
     - The first trunk buffer stands at the pin, the others at most 120 um apart, and clock nets
       route on M6 and M7 only.
     - ``scripts/clock_tree.sh``, slew at the trunk buffers
     - closed: trunk stages of 24 to 45 ps and slews under 20 ps at SS, routed (run 013)
   * - 35
     - In the own H-tree, parallel tap buffers standing at one point load their parent net with up
       to 32 inputs: 95 ps of slew at the tap buffers (run 012, v5). A buffer that drives several
       arms at once carries all their wire: 77 ps (v9).
     - High
     - Each arm of a node has buffers of its own, each with at most four loads, and each tap
       buffer stands at the centre of its own loads (v12 to v19).
     - ``scripts/clock_tree.sh``, slew at every tree pin
     - open: routed, two arm stages took 69 ps and the worst tree slew is 98.1 ps at SS (run 013)
   * - 36
     - The M7 supply pairs 10.8 um apart, fed only where M8 rows cross them every 54 um, give
       about 20 ohm of strap between two feed rows. With the block's 4 W/mm2 at SS, run 009
       dropped 8.86% on VDD against 3%.
     - High
     - M7 pairs every 5.4 um, and the chip's M8 grid crosses the block every 27 um (a requirement
       on integration, in the specification and the integration notes).
     - ``signoff`` ir
     - open: no figure, because the run 013 grid left one macro cut off (row 37)
   * - 37
     - A record SRAM's current leaves its M4 rails only where an M5 strap crosses them. With the
       core's M5 pitch of 5.4 um it has two or three VDD crossings, and it dropped 25 mV more
       than the cells around it (run 009).
     - High
     - Over every macro a pair of M5 straps stands every 1.08 um (14 VDD crossings on a record
       SRAM), and the macro grid has M6 straps of its own every 2.7 um, because the M5 straps
       end at the macro's rails and crossed no core M6 strap over ``record[2]`` (run 013).
     - ``signoff`` grid and ir
     - open: over the 6 um record SRAMs the macro straps crossed no M6 strap, and record[2] was
       cut off in run 013; M6 straps in the macro grid connected it in a grid-only rerun, not
       yet through the flow
   * - 38
     - The repeater of the north-east depth-1 arm of the west half falls at (99.43, 104.39) um
       on ``group[2].bank[0]``. The halo boxes of bank rows A and B overlap, because the rows
       stand 0.12 um apart, so ``free_point`` moves the point back and forth between them and
       gives up after nine tries at (94.93, 104.39), on ``group[1].bank[1]``. The depth-2 centre
       at (41.67, 124.81) ends on ``group[0].bank[3]`` the same way. The legalizer then moves
       these buffers by an unknown amount. The midpoints are taken from the nominal centres,
       while the east half's centre moves 14.7 um south off ``template[0]``, so the arms of one
       level differ in length. The two depth-0 arms are 82.95 and 95.60 um, and the eight
       depth-1 arms 64.66 to 94.04 um, in segments of 24.98 to 56.13 um (run 013's sinks and
       macros).
     - Medium
     - None yet. ``free_point`` should merge abutting macro boxes and take the nearest point
       outside all of them, and warn when it fails. Each repeater should stand at the midpoint
       of the moved buffer and its moved loads.
     - ``scripts/clock_tree.sh`` (skew and insertion), and a count of tree buffers placed on a
       macro before legalization
     - open
   * - 39
     - The repeaters add two BUFx24 stages to every path. On run 013's tree with the new wire
       RC, the estimated insertion at SS rises from 377.2 to 399.1 ps (21.9 ps more), and the
       routed tree of run 013 was already at 351.2 ps against 350 ps. The worst tree slew falls
       only from 86.8 to 77.3 ps. It moves to the tap buffers at the ends of the unrepeated
       40 um depth-2 arms, which stay over the 60 ps limit.
     - High
     - None yet. The upper levels need less delay, and the depth-2 arms need a fix for slew as
       well. One option is to move each arm's buffer toward its loads instead of adding a stage.
     - ``scripts/clock_tree.sh`` (insertion and slew at every tree pin, routed, at every corner).
       Run 014's flow block read 347.1 ps at SS, but that figure lacks the wires of every
       repeater net (row 46). Read from the closing ECO's block, whose nets are renamed, the
       routed tree has 418.4 ps of insertion, 92.7 ps of skew and 128.8 ps of slew at SS, and two
       of the four repeater nets are routed at 2.0 and 2.1 times their bounding box.
     - open: insertion, skew and slew
   * - 40
     - The flow's hold margin falls from 15 to 6 ps, which is meant to cover flat timing at the
       chip, where hold inside a block reads 4 to 6 ps worse. The margin applies only to the
       flow's estimates. In run 013 the flow met 15 ps after the tree, and sign-off read
       -2.2 ps at FF, so the estimate was at least 17.2 ps optimistic on that path. At 6 ps
       nothing keeps the routed block 6 ps clear, because the sign-off limit is 0 ps. The
       integration notes say nothing about flat hold.
     - High
     - The allowance is applied to extracted timing. The closing ECO's hold margin of 8 ps
       covers it when the ECO's database is the one signed off. The integration notes then
       state that every hold path inside the block keeps at least 6 ps of slack at FF on top of
       the 8 ps uncertainty, and that flat timing at the chip must be run and any path that reads
       more than 6 ps worse must be repaired at the chip.
     - ``signoff`` slack (hold at FF, at least 6 ps on the database that sign-off reads), flat timing
       script
     - open
   * - 41
     - ``flow/wire_rc.tcl`` raises the resistance of M2 to M5 and their cuts by 1.4 on every net,
       short ones included, to match the worst 3,000 endpoints. Setup then reads pessimistic
       everywhere, so repair can upsize, buffer and re-threshold paths that meet after
       extraction, which costs area and SLVT share under the 24% A0 cap. Longer data delays
       make hold read optimistic, which adds to row 40. The clock estimate of 22 ohm/um gives
       377.2 ps of insertion on run 013's tree, which measured 351.2 ps routed.
     - Medium
     - None yet. The factor should come from a fit against each net's extracted delay, and the
       fit should be checked at FF for hold as well as at SS for setup.
     - Run table (placed, routed and extracted setup and hold at both corners, cell area and
       SLVT share of the next run against run 013)
     - open
   * - 42
     - The three extra M7 pairs are supply pins too, but the specification and the integration
       notes still give 61 VDD and 62 VSS straps, 427 and 434 feed points, and straps every
       5.4 um. A chip that joins only those straps leaves the extra pairs unfed, and the grid
       then read 2.63% on VDD and 2.59% on VSS instead of 2.40% and 2.28% (estimates). The 21
       new points per net in ``signoff/tso.toml`` are typed in for the records at x = 215.19 um,
       while ``flow/pdn.tcl`` places the pairs from the records' position, so a moved record
       column would leave the sign-off's points off the straps.
     - Medium
     - Both documents now list the extra straps (VDD at 218.152, 223.552 and 228.952 um, VSS
       at 217.352, 222.752 and 228.152 um), 64 and 65 straps, and 448 and 455 feed points. An
       own check that holds every feed point of the sign-off configuration to an M7 strap of its
       net is not written yet.
     - ``signoff`` grid and ir, a pdn-only rerun of the tapcell database (every point of both
       nets lies on a strap of its own net, every strap has seven points)
     - open
   * - 43
     - With a 2 um halo all round, each stacked record SRAM's grid gave way to its neighbour's
       halo (the records stand 0.48 um apart), so the M5 straps missed the outer rails and the
       middle SRAM kept four of its eight rails on each net.
     - High
     - The record SRAMs get a grid of their own with a halo of 0.2 um above and below. In a
       pdn-only rerun of run 013's tapcell database, each record reaches all eight rails of each
       net through 112 M4 to M5 vias and joins every M7 strap over it. No standard-cell row or
       rail comes within 2 um of the column, and the closest shapes of the two nets are the
       designed pair spacings (0.072 um on M5, 0.096 um on M6).
     - ``signoff`` grid and macros, ``check_power_grid`` on VDD and VSS (both pass in run 014)
     - closed
   * - 44
     - A0 left no IR margin for B0, which cannot touch the grid. Macro power stays fixed while
       cell power rises by 909/870, so an A0 drop of 2.95% would read about 3.08% at B0.
     - High
     - The A0 grid is closed well under 2.85% and judged at B0's power before it is frozen. A
       grid analysis of the revised grid at run 013's instance powers, on the clock tree
       database with the 448 and 455 feed points, gives 2.40% on VDD and 2.28% on VSS for A0.
       At B0's power (cell power times 909/870 and 10% more leakage, 236.3 mW) it gives the same
       worst point, at ``record[2]``, where the macro's current dominates. Both are estimates
       from a grid analysis, not sign-off. Even if the whole drop scaled with cell power, B0 would
       stay under 2.51% and 2.39%.
     - ``signoff`` ir for A0 and for B0, side by side in the run record. The sign-off reads
       2.41% on VDD and 2.56% on VSS for A0 (run 015) and 2.47% and 2.67% for B0 at its own
       power (run 016). On run 018's blocks it reads 2.41% and 2.73% for A0 at 236.4 mW and
       2.47% and 2.85% for B0 at 241.4 mW, the VSS worst point at a tree repeater,
       ``clk_tree_rep_0_3_1``. Release 1.0 (run 020) reads 2.41% and 2.73% for A0 at 236.4 mW
       and 2.47% and 2.89% for B0 at 241.3 mW, at the same points.
     - closed
   * - 45
     - A ring reset that falls during a ring access, after edge 3 to 6 of it, still lets response
       words of that access leave on ``ring_out_*`` (122 of 288 sweeps, resets at 8 phases after
       each of edges 0 to 8). The core side of the ring reset clears ``rg_ack``, ``rg_err`` and
       ``rg_rdata`` about one ring cycle before the ring side stops, so the acknowledge already
       on its way starts a response with ERR 0 and read data 0, even for a bad address or a core
       in reset. The interface says that no response returns.
     - Medium
     - The ring reset now clears only ``rg_ack``. ``rg_err`` and ``rg_rdata`` have no reset and
       change only at an access, so a response that leaves after the fall carries its own
       access's answer. The ring node starts no response once the second stage of its reset
       synchronizer is set (``rst_any``), so a response already started leaves whole before
       ``ring_rst`` clears the output. The sweep then gives 96 of 288 with words after the fall,
       for resets after edges 4 to 6, each a whole message with the answer that the access gives
       without a reset (64 wrong and 26 one-word before). No RTL within the crossing rules does
       better, because the raw reset reaches only the first synchronizer stage, so a response
       loaded at the first or second ``ring_clk`` edge after the fall was started before any
       logic can see the reset. A reset that falls between a response's two words (32 of the 96)
       defeats any design, because the second word either leaves after the fall or is cut off.
       The interface allows a whole response with its own answer in the first 3 ``ring_clk``
       edges after the fall (4 with a missed edge), and the sweep judges against that rule.
     - ``scripts/ring_reset_window.sh`` (bench run ``ring_reset_window``: 96 of 288 with a whole
       response in edges 1 to 3 after the fall), ``scripts/prove_ring_error.sh`` (passes on
       f0abb34)
     - passes
   * - 46
     - The tree hook names each arm repeater's output net after the repeater, and the clock gate
       scan enable buffers likewise. OpenSTA's SPEF reader then takes the net's internal nodes
       for pins of the cell of the same name and drops them with a warning (STA-1652, 1,000
       warnings on run 014's flow block), so the net is timed without its wire. The own clock
       tree check read 347.1 ps of insertion and 58.5 ps of skew at SS on that block, and passed
       both. The same wires, read after the closing ECO renamed the nets, give 418.4 ps and
       92.7 ps. The flow's repair after routing and the first closing round read the same
       SPEF, so they worked on a clock that was about 70 ps early at the latest sinks.
     - High
     - ``scripts/clock_tree.sh`` fails a session in which the SPEF reader warns (seen to fail on
       run 014's flow block, 1,000 warnings), and the closing rounds rename every net that shares
       a cell's name before the block is written. The tree hook and the scan enable buffering
       still give the names; they are to be fixed with the tree at the next full pass.
     - ``scripts/clock_tree.sh`` on the flow's block and on each closing round's block
     - open: the tree misses insertion, skew and slew
   * - 47
     - B0's setup uncertainty would fall below the locked value: the functional SDC derives 3%
       of the period, 26.1 ps at 870 ps, against the least value of 27.3 ps (plan review,
       finding 14).
     - High
     - B0's func mode reads ``eco/tso_b0_func.sdc`` after the A0 constraints, which sets 27.3 ps
       again, and the B0 round's repair reads the same pair through ``eco/tso_b0_flow.sdc``.
     - ``signoff`` sdc and constrained on ``tso_b0`` (``make signoff-b0``), both passing in
       runs 016 and 019
     - closed
   * - 48
     - B0's power and IR drop would be judged at A0's clock or with the wrong feeds (plan
       review, finding 15).
     - High
     - ``signoff/tso_b0.toml`` is generated from the A0 configuration by
       ``scripts/b0_config.py`` with its own design file at 870 ps, so the bench, the power
       figure and the IR drop are taken at B0's clock, and it carries A0's ``[power]`` table
       (SS corner, the 448 and 455 M8 feed points), macros and other entries.
     - ``signoff`` power and ir on ``tso_b0`` (``make signoff-b0``), beside A0's in the run record;
       both pass in run 016 (IR drop 2.47% and 2.67% at B0's power), run 019 (2.47% and 2.89%
       at 241.3 mW) and release 1.0 (run 020: 2.47% and 2.89% at 241.3 mW)
     - closed
   * - 49
     - The 4% instance budget of the B0 rounds was not defined, and fill, decap and tap cells,
       which every round removes and places again, would swamp it (plan review, finding 17).
     - Medium
     - ``scripts/b0_changes.py`` counts the logic instances (a signal pin, as
       ``scripts/vt_share.tcl`` sorts them) that the rounds add, remove, resize, re-threshold or
       move, each once, against the A0 block's logic instances, and fails over 4%. It also
       compares the macros' origins and orientations and the clock root (the ``clk`` pin and the
       trunk up to its tap) between A0 and the last round. It was seen to fail on a placed
       database against a routed one (44.49% changed, no trunk).
     - ``scripts/b0_changes.py`` in ``make signoff-b0``: 416 of 97,419 logic instances (0.43%)
       in run 016, 284 of 96,016 (0.30%) over the two blocks of run 019's round, and 299 of
       95,871 (0.31%) in release 1.0 (run 020), macros and clock root as in A0
     - closed
   * - 50
     - Only the last ECO round would be proved and signed off (plan review, finding 18).
     - Medium
     - B0 is a single round, so the round that ``signoff/tso_b0.toml`` proves equivalent to the
       A0 netlist and judges at 870 ps is every round. Since run 019 the round has two steps
       (threshold swaps and a routed repair, ``b0r``, then threshold swaps and slower clock
       buffers, ``b0``), and only the second step's block goes to sign-off;
       ``scripts/b0_changes.py`` counts the changes of both steps as those of the one round.
     - ``signoff`` equiv and frozen on ``tso_b0`` (``make signoff-b0``), both passing in runs 016,
       019 and 020 (release 1.0)
     - closed
   * - 51
     - A slot's record can outlive its frame. When the segmenter retires a frame in the cycle
       that the parser writes the frame's record, the write keeps ``rec_written`` set for the
       slot, because the write wins over the clear. A one-beat plain frame without NEEDS_CSUM
       on an idle engine does this, and so does a parse drop of a frame that has already
       ended. A GSO frame of one segment is retired on ``pr_byp_sums``, and its record follows
       with K1 two to four cycles later, which sets the flag again after the clear. When the
       slot comes round again and the segmenter reaches it before the parser starts the slot's
       next frame, it reads the old record. In ``slot_reuse`` and ``late_record`` frame 65
       leaves with a wrong checksum. In a trial case outside the tree, a dropped record taken
       this way for a GSO frame discarded the frame's first segment and the engine stopped.
     - High
     - A record is valid only in the lap that wrote it. Each slot has a lap bit (``rec_lap``)
       that every record write flips, and the segmenter reads the record of its slot only
       while that bit equals the seventh bit of its frame count (``frame_lap``). A record
       written in or after the cycle that its frame is retired then belongs to the previous
       lap. Giving the clear priority over the write instead passes ``slot_reuse`` but still
       fails ``late_record`` at frame 65.
     - ``scripts/slot_reuse.sh`` (bench cases ``slot_reuse`` and ``late_record``, also run by
       the sign-off beside ``ipv4_fields``). Both fail at frame 65 on the RTL before the fix and
       pass on commit f0abb34.
     - closed
   * - 52
     - ``flow/scan_restitch.tcl`` reads the chain order from ``scan_chains.txt`` and writes the
       new order over the same file, but the tree step always starts again from the placed
       block, whose chains keep the stitch's order. A second run of the step on one placement,
       which ``make`` starts after any change to a tree hook and which a retry after a failed
       repair needs, stops on FLW-0944. The report is opened for writing before the chains are
       compared, so that stop leaves it empty, and a third run then passes with the stitch's
       order. Run three times on run 014's placed block with the tree of the placement estimate
       without head buffers, the hook moved 8,591 scan inputs, then stopped at chain 0 with an
       empty report, then moved none.
     - High
     - The stitch also writes ``scan_chains_stitched.txt``, which only it writes and which the
       restitch reads, and the restitch writes ``scan_chains.txt`` to a temporary file that it
       renames once every chain has been checked. Run again on the same block from the
       stitched report, the hook moved the same 8,591 scan inputs.
     - The same block and report in a scratch session, and ``scripts/scan_shift.py`` on the
       next full pass
     - fixed; the full pass is open
   * - 53
     - The restitch never checks that the report lists chains 0 to 7 and every scan flop. With
       an empty report, as the second run of row 52 leaves it, the hook logs ``moved 0 scan
       inputs``, writes an empty report again and lets the tree step finish. The block then
       keeps the stitch's order, and only ``scripts/scan_shift.py`` at the end of the full pass
       fails, on a report that lists no chain.
     - Medium
     - The restitch stops unless the stitched report lists one chain for each scan input
       (FLW-0948) and the traced chains hold every scan flop of the block (FLW-0949). On an
       empty stitched report it stopped with FLW-0948.
     - The scratch session on an empty report, which stopped
     - fixed
   * - 54
     - The first arms now start on ``clk_tap``, which gets no double-spacing rule, because
       ``flow/cts_setup.tcl`` assigns the rule only to ``::trunk_nets`` (the port net and
       ``clk_trunk_*``) and ``::tree_nets`` (buffer outputs). In the tree built from run 014's
       placed block the trunk's last buffer stands at (156.6, 84.0) um and the five first-arm
       repeaters at (118.2, 84.0) and (195.0, 84.0) um. The 76.8 um of wire that carried the
       rule as the head buffers' nets now has none, where the specification says that the
       trunk and tree nets carry it. The slew limit still holds, because the placement estimate
       at SS reads 33.6 and 35.6 ps at the repeaters with the clock arms' capacitance, and 36.6
       and 38.5 ps with that of signal wire.
     - Low
     - ``flow/cts_setup.tcl`` adds ``clk_tap`` to ``::trunk_nets``, so it carries the rule.
     - A review case that lists the non-default rule of every trunk and tree net in the tree
       step's database, and ``scripts/clock_tree.sh`` (routed slew at the first-arm repeaters)
     - fixed in the script; the full pass is open
   * - 55
     - The specification still says that scan stitches the chains by location, and its closing
       ECO section says that the flow's clock repeaters and scan enable buffers give their nets
       their own names. It does not say that the tree step orders each chain by the net on its
       flops' clock pins, with both ends and every synchronizer pair kept, nor that the first
       arms start at their repeaters on the trunk's tap.
     - Low
     - The scan and clock tree sections describe the new chain order and the first arms, and
       the closing ECO section says that the hooks name their nets apart from their cells.
     - A reading of the specification's scan, clock tree and closing ECO sections against
       ``flow/scan_restitch.tcl`` and ``flow/cts_tree.tcl`` with the next full pass's record
     - fixed in the text; the full pass is open
   * - 56
     - The planned wide clock wire of 0.064 um is not a legal width: the kit's width table on M6
       and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, and its deck flags 64 nm wires
       (M6.W.3, M7.W.3).
     - High
     - The rule was built at 0.16 um with 0.072 um spacing, and the trunk and both arm levels
       routed with it alone without a violation. Their extraction then read the minimum width's
       resistance (1,717 ohm over 144 um of 0.16 um M6), because the kit's extraction rules hold
       one width on each layer, so sign-off's extraction cannot credit a wider wire (row 62).
       The tree keeps double spacing and no wide rule.
     - Run 021's trial route and extraction of the trunk and arms alone
     - the wide rule is dropped
   * - 57
     - The slew tail has no larger driver to use: every trunk, tree and tap buffer is already
       ``BUFx24`` SLVT, and the two tap-group nets over 60 ps (78.0 ps with six loads, 65.7 ps with
       four) are last-level arms whose slew comes from wire.
     - High
     - Every tree net has at most four loads, with the SRAM clock buffers among the last level's
       loads, and the last level's buffers stand at the centre of their own loads, so that no arm
       reaches 40 um past its region's centre. A repeater at the loads of each reaching arm was
       tried first, and it made those arms' registers the latest (385.8 ps in the estimate,
       against 367.5 ps without it).
     - ``scripts/clock_tree.sh`` at SS, TT and FF on run 021's routed block: the last level's
       arms stay under 60 ps, and the slew limit fails at 93.3 ps on four nets above them, two
       third-stage trunk nets and one north arm that the router detoured round the congested
       band south of the banks. On run 022's block, after rows 64 and 65, the north arm and the
       west trunk nets are within the limit, and it fails at 78.9 ps (SS), 77.8 ps (TT) and
       79.5 ps (FF) on three east third-stage trunk nets of about 100 um, which the router takes
       onto M2 to M5 for 12 to 39 um at the stacked buffers. On run 029's A0 block (commit
       f27b482, the four-stage trunk), insertion (343.4 ps) and skew (57.5 ps) pass at SS, and
       slew fails at 67.7 ps (SS), 66.9 ps (TT) and 68.9 ps (FF) on one west trunk net, 69.7 um
       on M6 and 31.0 um on M7 to three ``BUFx24`` inputs, whose driver's output reads 17.1 ps
     - open
   * - 58
     - The trunk budget rested on halving a resistance that is only 60% metal, and one clock wire
       estimate cannot serve wide and narrow nets.
     - High
     - The trial's table of estimate against extraction for each level sets the budgets. With no
       wide rule (row 56), one estimate serves every clock net, and the table shows it
       pessimistic on every level (the trunk's wire 23.3 ps against 13.6 ps). A stage is removed:
       the trunk's last stage now drives the halves' buffers directly, where release 1.0 ended
       its trunk in the centre and began each half's arm with a repeater.
     - The table in run 021, and the routed figures against it: 328.5 ps of insertion at SS on
       the flow's extraction, 321.8 ps on sign-off's, against the estimate's 357.7 ps
     - closed for insertion; slew is row 57
   * - 59
     - B0's buffers would be chosen on nets without wires: the routed repair times each net that
       it creates as a point (EST-0027), and run 019's step read +7.6 ps in the flow and -10.5 ps
       in sign-off.
     - High
     - The routed repair of B0 stays at threshold swaps and sizing. A buffer that B0 needs is
       placed by a script at a chosen place, and that round routes, extracts and runs a
       threshold-only step on the extraction.
     - Each B0 round's flow reading against sign-off's, within 2 ps. Run 029: the routed step's
       block (``b0r``) reads -21.46 ps in the flow (sign-off's extraction, before the last step)
       and -21.46 ps in ``signoff run signoff/tso_b0.toml -D variant=b0r`` (slack check; that run
       was stopped after it); its repair had read -22.75 ps before the route. The last step's
       block reads -18.87 ps in both.
     - closed
   * - 60
     - The slower-twin step judges its swaps on a stale reference register and ignores the clock
       limits, and its closing reading of release 1.0 (-1093.94 ps) was not the block's.
     - High
     - The step reads the constraints again after each trial swap, judges on those slacks, and
       rejects a swap that takes a clock pin over 60 ps or a sink beyond 350 ps of insertion or
       80 ps of skew at SS.
     - The step on release 1.0's ``b0r`` block, and B0's clock tree check on its last round.
       Run 029: the step tried 28 clock buffers and kept 23 (93 s a trial), and its closing
       reading, with the constraints read again, is -18.87 ps from ``u_parser_rot/rot_valid`` to
       ``u_parser/pr_need_end[4]``, which is sign-off's reading of the same block and path;
       B0's clock tree reads 343.3 ps of insertion and 57.5 ps of skew at SS, as A0's, and its
       slew miss is A0's trunk net (row 57)
     - closed
   * - 61
     - The MAC ready buffering would be built on the wrong loads and too early: ``m_axis_tready``
       drives no gate enable, and the enables of the 36 egress gates exist on their clones only
       after the tree is built.
     - Low
     - After cloning, the tree step's repair hook gives each egress gate enable net a buffer for
       each group of clone pins within 40 um (53 buffers on 7 nets), and stands the port's own
       buffer at the pin, where placement had drawn it 76 um in.
     - The worst ``m_axis_tready`` path at SS at 870 ps in run 021's pass, +25.8 ps on the
       routed block before its closing rounds, to an egress data register and no longer to a
       gate enable, and in B0. In run 029's B0 the worst setup paths at SS are the parser's, and
       the worst ``m_axis_tready`` path's slack there was not read
     - open
   * - 62
     - The double-spacing rule of release 1.0 was never applied: ``create_ndr -spacing
       {M5:0.048 M6:0.064}`` reads pairs of a layer range and a value, so it took ``M5:0.048`` for
       a range and dropped both values with ODB-1009, and the trunk and tree nets routed at the
       default width and spacing.
     - Medium
     - The rule is written ``{M5 0.048 M6:M7 0.064}``, and the trial's DEF lists it with its
       spacing on M6 and M7.
     - Run 021's trial, and the tree step's log of run 021
     - fixed
   * - 63
     - The global router stops on GRT-0228 (an edge usage of 65441 against 3300) with the wide
       rule on the trunk and arm nets, and with the double-spacing rule alone it routed the 278
       tree nets only after 30 extra overflow iterations (5 minutes for those nets alone).
     - Medium
     - ``flow/clock_rules.tcl`` takes the rules off for each global route, as release 1.0 routed
       them in effect, and keeps each net's rule name on the net, and the detailed route, in the
       flow and in each routed round, puts them back.
     - Run 021's trial route and full pass
     - fixed
   * - 64
     - The tree step moved a buffer off a macro to the nearest edge of that macro's halo, and the
       banks abut in pairs, so that edge can lie inside the next bank: the north arm's repeater
       of run 021 was still on the banks after eight moves, and the placer put it 44 and 39 um
       from its loads, where it read 93.3 ps.
     - High
     - A point moves to the nearest free point of the core, searched in rings of 1 um, and an
       arm's repeater stands at the free point that makes the longer of its two spans shortest.
     - Run 022's tree step (the repeater at 60.4 and 57.5 um from its head and farthest load)
       and routed block (58.7 um of wire, under 48 ps)
     - fixed
   * - 65
     - The third stage of the trunk drives the east half's first-level buffers over about 98 um,
       where three loads read 60.2 and 65.0 ps in run 021.
     - Medium
     - A third-stage buffer drives two first-level buffers where they stand over 80 um from it.
     - Run 022's routed block: the east nets with two loads read 56.2 to 78.9 ps, so the span
       leaves no margin (row 57)
     - open
   * - 66
     - Shown to the flow's global router on the trunk and first-level arms, the double-spacing
       rule cost each net about 200 tracks on edges of 22 to 27, and 17 edges still overflowed
       after 37 iterations, where scratch global routes of the same nets had converged in 21
       and 23 iterations.
     - Medium
     - The rules stay hidden from every global route (row 63), and the run record keeps the
       trial and flow figures. The cause of the difference is not known.
     - Run 022's first global route, stopped
     - open
   * - 67
     - Three trunk stages leave the east half's last span at 98 to 115 um routed, where two loads
       read 56 to 79 ps, and the east half's nine first-level buffers stand together at the mouth
       of the channel south of ``u_segmenter/template[0]``, whose pins the router reaches on M2 to
       M5.
     - High
     - The trunk has four stages in spans of about 80 um, and each first-level buffer whose arm
       runs on without turning back stands at the point of equal spans on its path, which moves
       5 of the 17 (3 of the east half's 9).
     - Run 022's trial: the placement estimate reads the latest sink 6.4 ps later (366.0 ps), and
       the trunk routed alone reads at most 37 ps on the east span and 51 ps on any. Run 023's
       routed block: the east fourth-stage nets read 42.1 to 44.5 ps, insertion 345.0 ps at SS,
       and one west fourth-stage net routed on M4 reads 114.5 ps (row 57)
     - fixed for the east span; row 57 stays open
   * - 68
     - A GSO frame whose payload is shorter than ``gso_size`` is one short segment, whose last
       payload beat can be the data offset's beat, and its checksum beat left up to 14 cycles after
       that beat (two VLAN tags, IHL 15, 16 payload bytes), against the limit of 10.
     - High
     - The parser decides on the transport header in the cycle that the data offset arrives,
       publishes A0 with the accept and sums each prefix beat in the cycle that it completes, and
       the segmenter starts the first segment in the cycle that its fields arrive, or a cycle
       before the sums when the IPv4 checksum is not in beat 0. A frame that ends before its first
       possible cut is not held at the ingress.
     - ``turnaround``: short first segments at every header shape, the payload ending in the data
       offset's beat and the two beats after it, and lone frames whose prefix completes in the
       data offset's beat
     - passes (``turnaround``, worst 10 cycles)
   * - 69
     - Frames that leave nothing (parse drops, code 7 drops, frames cut inside their first
       segment) took serial cycles on the next frame's path: a header-only segment behind one
       left 16 to 17 cycles after its header, against 14, and a segment behind four left 14
       cycles after its last payload beat.
     - High
     - A frame starts while the parser works on the one before, and its start message goes out
       in the first cycle that the parser is free. A drop and a frame cut inside its first
       segment are decided with the frame's last beat and free the parser at the next edge. The
       next descriptor is judged as it reaches the head of the queue, and the segmenter takes a
       dropped frame from its slot's drop mark and the next record from a read ahead, so that
       such frames retire one a cycle.
     - ``turnaround``: header-only and payload segments behind 1 to 4 frames that leave nothing,
       and short first segments at every header shape behind one or two, their last beat taken
       1 to 3 cycles after the frame in front has left
     - passes (``turnaround``, worst 10 cycles for both)
   * - 70
     - With one context the next segment's prepare waited for the release of the current
       segment's header, so segments started 11 cycles apart and 256-byte segments left 3 idle
       cycles each.
     - Medium
     - The context is free for the next segment of its frame from the start on, and keeps the
       rewritten fields of the segment in flight in flight copies, so segments start 7 cycles
       apart at the earliest.
     - ``turnaround``: the segment rate after segments of 8 beats and more, and the rate check
       of every bench run
     - passes (7 cycles after segments of up to 7 beats, none idle from 7 beats on)
   * - 71
     - With the same-cycle take and start of the turnaround repair, the ``pend_empty`` guard of
       plain frames that ask for a checksum decides: a plain frame can be taken and started in
       the cycle after a discarded or one-beat frame, whose sum is still at the head of the sum
       FIFO. Without the guard such a frame starts on that sum, its own sum reaches the
       combine after output beat 0 has merged, and a checksum field in beat 0 carries an earlier
       frame's checksum. The induction of the earlier equivalence proof cannot close, since the
       guarded state is reachable from reset (step 5).
     - High
     - The guard stays. The ``plain`` case holds 108 groups of a long plain frame, a short
       plain or dropped frame and a checksum frame whose field lies in beat 0, with the last
       beat delayed by 0 to 8 cycles, which kill the mutant. ``scripts/prove_pend_empty.sh``
       keeps its record guarantees and now requires a counterexample in which only the guard
       holds a start back. The sum FIFO head register's second-write term needs 31 entries,
       and ``scripts/prove_sum_head.sh`` proves that it never applies (``abc pdr``) and finds a
       counterexample without the ingress's room check.
     - ``plain``, ``make proofs``, sign-off mutant check
     - passes (30 of 30 over all modules and 17 of 20 in control logic on commit d9df04d with
       the new cases; the survivors are the two bypass-stale mutants and the head's second-write
       term, which the proofs cover)
   * - 72
     - B0 misses 870 ps by 18.87 ps on the parser's same-cycle decisions (``pr_need_end``,
       ``pr_cut_at``, ``rec_a0``): the rotated beat's valid, end and data reach the load enables
       through the network checks, the data offset's muxes and the whole drop decision, about 27
       cells.
     - High
     - Regroupings of the decisions with outputs proved equal (``scripts/parser_equiv.sh``) were
       tried: cofactors of the beat's valid, split drop terms, parallel-prefix arithmetic, a
       second copy of the beat's control registers, and a module of their own. None read the
       block better than the laid-out RTL at placement or after the tree step, since synthesis
       and placement moved unchanged parser paths by as much. The parser now starts its
       decisions at registers: the copy of the rotated beat holds the byte count, the end flag
       and the write enables of header bytes 12 to 31, one-hot registers pick the data offset,
       and each step's loads read that step's drop alone, with outputs proved equal to the
       earlier RTL by ``scripts/parser_equiv.sh``.
     - Runs 030 and 031 (trial syntheses and placements at 870 ps), B0 sign-off of run 029, the
       A0 block and B0 routed step of run 032
     - open: -18.87 ps at 870 ps in run 029's B0 sign-off; run 032's A0 block reads -24.38 ps
       at 870 ps against run 029's -30.59 ps, and its B0 routed step +1.04 ps with sign-off's
       extraction; B0 has not been signed off
   * - 73
     - No bench run filled the payload buffer: the ``workload`` case runs with ``m_axis_tready``
       always high, and the cases with backpressure send frames of at most about 3,000 bytes, so
       the ingress never waited for free beat addresses while a segment was read. A fault that
       moves the buffer's release pointer to the segment's end at every read command of the
       segment, not only at its last one (``issue_now | issue_last`` for
       ``issue_now & issue_last`` in the segmenter's release condition), passed every run.
     - Medium
     - No RTL change. The ``plain`` case ends with six frames of 9,216 bytes, three of them with
       a checksum, while ``m_axis_tready`` is low in 85% of cycles: the input fills the buffer to
       1,023 of its 1,024 beat addresses and waits for space while each frame is read. A release
       that comes only while the segment's last beat waits for credit (``issue_last`` alone in
       that term) still passes every run: the ingress keeps one beat address free, so such a
       release lets the input write up to the beat before the unread one. By this reading no
       output can show that fault; no proof of it was run.
     - ``plain``, sign-off mutant check
     - passes; with the first fault the ``plain`` run fails at the first of the six frames
       (output beat 255 differs)
