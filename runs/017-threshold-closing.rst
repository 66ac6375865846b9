Closing rounds again, and threshold swaps timed with sign-off's extraction
==========================================================================

Run: ``make eco2`` at commit e2bb20a (8 threads), which redid both routed closing rounds on run
014's block with ``BUFx2`` and ``BUFx3`` kept out of their slew and setup repair, the whole
``signoff`` run on the second round's block, then ``make eco3`` and ``make b0``: threshold swaps
on the routed block, timed with sign-off's own extraction. The RTL is that of the freeze.

The routed rounds
-----------------

.. list-table::
   :header-rows: 1

   * - round
     - flow's reading before
     - repair
     - route attempts
   * - first
     - -45.4 ps (flow SPEF of run 014's block)
     - +10.3 ps with 10 ps of margin: 49 cells resized, 1 cloned, 7 pin swaps, 11 slew buffers,
       568 hold buffers, 609 instances changed
     - 2 (DRT-1231 on ``u_pack/pk_wr_data0[46]`` and ``u_buffer/group[0].read_q[21]``, pin SE)
   * - second
     - -41.7 ps (flow SPEF of the first round's block)
     - +20.0 ps with 20 ps of margin: 129 resized, 6 cloned, 28 pin swaps, 1 slew buffer, 1,324
       hold buffers, 1,421 instances changed
     - 3 (DRT-1231 on ``read_q[21]/SE``, then ``u_egress/entry[3].entry_q[256]/D``)

The second round stopped on the same two pins, in the same order, as run 015's second round: the
rounds repeat exactly, and each stop costs 20 to 50 minutes of routing. Each round took a little
over an hour of routing in all.

Sign-off of the second round's block (``signoff run signoff/tso.toml -D variant=eco2 -j 8
--record``, 28 minutes):

::

    OPEN  electrical   7 of 13 items passed, 504 s
            fail slew/func/SS: 1 pins over; worst place20993/A 0.3422 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst u_segmenter/header_context[0].u_context/_12049_/A 0.3322 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 507 s
            fail setup/func/SS: -0.020349 ns (at least 0), u_pack/rot_q[148]$_DFFE_PP_/QN to u_parser/u_fields_gate/u_icg_clone_2/ENA; 31 of 30791 endpoints miss, by 0.2309 ns in all
    SIGNOFF OPEN tso (not signed off): 26 passed; open: slack, electrical

Hold is met (+5.5 ps), and every other class passes, power at 235.8 mW among them. The worst path
is the one that run 015 missed on. It now runs through ``wire28272``, a ``BUFx4f`` driving 35.7 fF,
after which ``place21251`` takes 120.1 ps:

::

         1   16.2323    0.0455    0.0387    0.5436 v wire27698/Y (BUFx4f_ASAP7_75t_L)
         1   35.7234    0.0903    0.0640    0.6076 v wire28272/Y (BUFx4f_ASAP7_75t_L)
         2    5.4691    0.0236    0.1201    0.7278 v place21251/Y (BUFx12f_ASAP7_75t_SL)

``wire28272`` is the slew buffer that the second round itself added, and its repair timed that
net without a wire (EST-0027), so it read the path at +20 ps where sign-off reads -20.3 ps. With
the weak buffers out, the rounds no longer chain ``BUFx2``, but any net that a round creates stays
unseen until the next extraction.

Threshold swaps with sign-off's extraction
------------------------------------------

``make eco3`` (``flow/eco_vt.tcl``) runs ``signoff --only parasitics`` on the second round's block
(3.5 minutes) and reads its SPEF for each corner. The flow's timing then reads the block as
sign-off does: -20.35 ps against sign-off's -20.349 ps. The round swaps thresholds only, with
``repair_timing -sequence vt_swap``, and gives the drivers of pins within 5% of the slew limit
their SLVT twin. A threshold twin has the same layout, so no cell moves and no wire changes, and
the round ends with the flow's final report and GDS, 15 minutes in all.

::

    worst slack max -20.35
    [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
    [INFO FLW-0961] eco_vt: 4 drivers of pins over 304 ps of slew, 3 swapped to SLVT
    [INFO FLW-0960] eco_vt: 12 instances swapped to another threshold, none added or moved
    worst slack max 6.97

The first attempt stopped on a signal 11 in ``GlobalRouter::addDirtyNet`` at the first swap,
because a master swap reaches the global router's callbacks. The second opened the router's
incremental mode first and closed it after the swaps, which rerouted the swapped cells' nets
globally and took their routed wires off: sign-off's extraction of that block found 29 nets
without parasitics. The round now leaves the incremental mode open, and checks that every net on
a swapped cell still has its wire.

Sign-off of the threshold-swap block (``signoff run signoff/tso.toml -D variant=eco3 -j 8
--record``, 26 minutes):

::

    OPEN  electrical   7 of 13 items passed, 289 s
            fail slew/func/SS: 1 pins over; worst place20993/A 0.3347 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst u_segmenter/header_context[0].u_context/_12049_/A 0.3307 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 292 s
            fail pending/*: nothing fails under the pending row tso:slack: remove the row
    figures: ... setup_slack_ns=0.006968 hold_slack_ns=0.005451 ...
    SIGNOFF FAIL tso (not signed off): 26 passed; failed: slack; open: electrical

Setup at SS is met by 7.0 ps, exactly the flow's reading with sign-off's SPEF, and hold by 5.5 ps.
The slack class fails only because ``signoff/pending`` still listed setup as open, and the row is
now removed. The slew misses remain: the round gave the drivers of both nets their SLVT twin,
which took ``place20993/A`` from 342.2 to 334.7 ps, and the nets need a larger driver or a
buffer, which takes a route. Every other class passes, and so do the own checks but the clock
tree, the ring reset window and the slot reuse case (threshold share 14.23%, scan shift on all 8
chains, four-state, the two proofs).

.. list-table::
   :header-rows: 1

   * - A0 block
     - setup at SS
     - hold at FF
     - slew pins (SS, FF)
     - changed
   * - run 014's first round (commit 9ff4bc3)
     - -12.4 ps, 13 endpoints
     - -0.9 ps, 3 endpoints
     - 5, -
     - 
   * - run 015's second round (commit 026b499)
     - -47.2 ps, 37 endpoints
     - +5.2 ps
     - 1, -
     - 
   * - this run's second round (``eco2``)
     - -20.3 ps, 31 endpoints
     - +5.5 ps
     - 1, 22
     - 2,030 instances over two rounds
   * - threshold swaps (``eco3``)
     - +7.0 ps
     - +5.5 ps
     - 1, 22
     - 12 instances

The B0 round
------------

B0 is now a threshold-swap round of the same kind on the A0 block that sign-off judges, at 870 ps
with B0's constraints and 5 ps of margin. Run 016's routed round also sized cells and swapped
pins against the flow's own extraction and read 16.7 ps better than sign-off did.

The flow's reading with sign-off's extraction of the A0 block went from -32.0 ps to -24.6 ps at
870 ps with 280 threshold swaps, and sign-off (``make signoff-b0 SIGNOFF_ARGS=--record``) reads the
same:

::

    OPEN  slack        35 of 36 items passed, 314 s
            fail setup/func/SS: -0.024649 ns (at least 0), u_pack/rot_q[138]$_DFFE_PP_/QN to u_parser/u_fields_gate/u_icg_clone_2/ENA; 55 of 30791 endpoints miss, by 0.5136 ns in all
    SIGNOFF OPEN tso_b0 (not signed off): 27 passed; open: slack, electrical
    b0_changes: 280 logic instances changed over 1 rounds, 0.29% of the A0 block's 97423 (limit 4.0%)
    B0_CHANGES PASS

Equivalence, the frozen A0 function and layout, power (240.8 mW) and IR drop (2.47% on VDD, 2.67%
on VSS) pass, as do the SLVT share (14.35%) and scan shift. Threshold swaps alone do not reach B0:
the worst paths run to the enable of a clock gate clone across the die, where the wire needs a
larger driver or a buffer, and so a routed round with sign-off's extraction.

Clock tree estimates
--------------------

The routed tree of run 015 spends its insertion in buffer stages more than in wire. Each of the nine
``BUFx24`` stages from the pin to a leaf buffer takes 25 to 30 ps at SS, and the wires between them 6 to
17 ps (the timing report of ``u_buffer/entry[4].data_q[170]``, run 015's latest register, on the
routed SPEF):

::

    clk_trunk_buf_2/A        slew 33.9  wire 10.1   39.3
    clk_trunk_buf_3/A        slew 56.5  wire 17.4   85.2
    clk_trunk_buf_3/Y                   cell 32.6  117.8
    clk_tree_buf_0_1/Y                  cell 25.1  144.4
    clk_tree_rep_0_1/Y                  cell 26.2  176.5
    clk_tree_buf_0_1_2/A     slew 49.1  wire 14.7  191.2
    ...
    clk_tap_buf_52/Y                    cell 29.4  323.1
    clk_leaf_buf_156/Y                  cell 18.9  344.7

The head buffers of the first arms (``clk_tree_buf_0_*``) stand at the trunk's tap and drive only
their repeater, so their stage adds about 20 ps and no reach. The other stages carry wire: an arm
of 84 um driven from one buffer to four loads read 84 ps of slew in the placement estimate, against
the 60 ps limit.

Trees were built from run 014's placed block with ``flow/cts_setup.tcl`` alone and timed with the
placement estimate and the flow's own wire figures (``scripts/clock_tree.sh --wire-rc
flow/wire_rc.tcl``, SS, functional mode). These figures compare trees only. The same estimate of
run 014's own clock-tree database reads 411.6 ps where its routed block read 419.9 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - tree buffers
     - insertion, ps
     - skew, ps
     - mean, ps
     - worst tree slew, ps
   * - run 014's tree, rebuilt
     - 302
     - 401.8
     - 59.4
     - 373.5
     - 65.3
   * - without the head buffers
     - 297
     - 381.4
     - 59.4
     - 354.5
     - 65.3
   * - without the head buffers, tap buffers with 8 loads
     - 471
     - 380.1
     - 54.4
     - 355.1
     - 61.9
   * - the same with ``ICGx5`` clock gates
     - 471
     - 380.3
     - 54.7
     - 355.6
     - 61.9
   * - without the head buffers, second arms unrepeated
     - 281
     - 369.0
     - 60.3
     - 342.2
     - 83.8
   * - head buffers kept, no arm repeated
     - 281
     - 378.3
     - 61.6
     - 348.3
     - 84.7

The trunk's slew reads 71.4 ps in every row, where the routed trunk read 56.5 ps, so the estimate
is pessimistic on long single-load spans and that column is left out of the worst tree slew.

The head buffers are now off the first arms (``flow/cts_tree.tcl``), 20.4 ps less insertion in the
estimate. Tap buffers with 8 loads and larger clock gates gain about 1 ps and add 174 buffers, so
they are not taken. Unrepeated arms gain another 12 ps but break the slew limit at their loads.
None of these trees meets 350 ps with the margin that routing takes, so the arms need less
resistance: M6 and M7 at the kit's next width (0.16 um, five times the minimum, with 0.072 um of
spacing) would let one buffer drive an arm of 84 um. That rule has not been routed yet. A route of the clock nets alone on run 014's clock-tree block,
to test it, grew past 17 GB beside a sign-off run and was ended by the kernel's out-of-memory
killer, so it needs a window of its own.

Scan chains by clock driver
---------------------------

``flow/scan_restitch.tcl`` runs in the tree step's repair hook. It traces each chain from its scan
input, groups its flops by the net on their clock pins (a leaf buffer or a clock gate clone), in the
order in which each group first appears, with the chain's first and last flops and each
synchronizer pair kept in place, and rewrites ``scan_chains.txt``. Shift paths inside a group see
no skew. On the tree above it cut the shift paths that change clock net from 1,100 to 1,515 a core
chain to 299 to 378, with chains between 12% shorter and 33% longer, and freed 111 buffers that had driven scan
inputs alone. The flow's own hold repair and ``scripts/scan_shift.py`` have not run on it yet.

Hand-off views
--------------

On run 015's A0 block, the Liberty views read back in OpenSTA gave 18.8 to 34.3 ps more setup
slack than flat timing at the inputs and 49.1 to 59.6 ps less at the MAC stream outputs at SS.
Two causes were found. OpenSTA's ``write_timing_model`` leaves out ``set_timing_derate`` (its
file was byte-identical with derates of 1.0, 0.95/1.05 and 1.5), so the checks lacked the 5% OCV,
and the comparison took an output budget at its reference pin's early arrival for setup, where
OpenSTA takes the late one (347.6 against 300.4 ps at SS). ``scripts/write_views.tcl`` now sets the
model's arcs from the block's flat timing in the same session: check tables over the input
transition with the derates, and late and early output arcs over the load at nominal delay. The
comparison also runs at 30 ps of input transition and 12 fF of load, between the characterized
points, and fails beyond 1.0 ps.

.. list-table::
   :header-rows: 1

   * - view less flat timing, ps
     - SS
     - TT
     - FF
   * - before, inputs (setup)
     - +18.8 to +34.3
     - +15.5 to +28.7
     - +13.8 to +26.0
   * - before, MAC outputs (setup)
     - -49.1 to -59.6
     - -39.8 to -46.7
     - -35.5 to -40.1
   * - after, at the constraints' own conditions
     - 0.00
     - 0.00
     - 0.00
   * - after, at 30 ps and 12 fF, largest
     - -0.38
     - +0.28
     - +0.19

``make views`` on the threshold-swap A0 block and on the B0 block of this run passes at every corner
(``views: PASS, 9 views``). A scratch folder with three bad views (the raw model, a table off by 3 ps at two points, a missing
flat-timing file) made the comparison fail on each. The limits that remain are in the integration
notes: a long input wire modelled as a lumped load (up to 10.9 ps at ``desc_data[64]`` with a
``BUFx4`` driver) and an ideal clock edge at the clock ports.

The slot reuse fault
--------------------

Proving the ``pend_empty`` mutant found a fault in the segmenter. Its ``rec_written`` write wins
over the clear, so a GSO record written in the cycle that its frame is retired stays marked, and
64 frames later the segmenter takes it for the slot's next frame. ``tests/cases/slot_reuse.hex``
sends the traffic that sets it up, and ``scripts/slot_reuse.sh`` fails on the frozen RTL:

::

    SLOT_REUSE FAIL output mismatch in frame 65 segment 0 beat 0 (case line 575), first differing lane 6

``scripts/prove_pend_empty.sh`` is now an assume-guarantee chain: the parser's bypass comes two
edges after a frame's end at the earliest (abc pdr, 85 to 127 s, with a counterexample at three
edges), and under that, and under the assumption that a frame with a cut has a record that is not
dropped, the mutant's guarded state is unreachable (k-induction, about 10 s). The slot reuse fault
breaks that assumption, so the script fails and says so (review rows 29 and 51).

What was not done
-----------------

The wide-wire rule for the clock arms was not routed: a detailed route of the clock nets alone on
run 014's clock-tree block sat in the router's pin query at 23 GB for 20 minutes and was stopped.
No full pass ran with the tree, scan chain, outline and RTL changes that followed this run, so
the clock tree check still reads run 014's tree, and the slew misses and B0's setup remain for a
routed round that reads sign-off's extraction.
