B0 round at 870 ps on the second closing round's block
======================================================

Run: the B0 round (``make eco-round`` with the settings of ``make b0``: 870 ps, 5 ps of setup
margin, B0's constraints from ``eco/tso_b0_flow.sdc``) on the routed block of the second closing
round (run 015, commit 026b499), then ``signoff/tso_b0.toml`` and the own checks on its block.
Four attempts were needed before the round reached its route, each stopped by the flow and
fixed in ``flow/eco.tcl`` or ``eco/b0.mk``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped by
     - cause and change
   * - 1
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '.../wire27693/Y' ...
       found route to 82 pins, expected 88``
     - ``flow/eco.tcl`` timed every net on its global route, so that the repair would see the
       nets that it creates. On a routed block the incremental router does not hold a route for
       every net, and the estimate read -192.6 ps where the SPEF read -103.1 ps. Taken out again;
       ``BUFx2`` and ``BUFx3`` are kept out of the slew and setup repair instead.
   * - 2
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21252/Y' and net
       'net21243' ... found route to 1 pins, expected 2``
     - The rebuffering move builds its trees from the same global routes. ``B0_SETUP_SEQUENCE``
       is now threshold swaps, sizing and pin swaps.
   * - 3
     - ``[ERROR GRT-0116] Global routing finished with congestion.``
     - The repair resized 520 instances (182 up, 338 to SLVT) and swapped pins on 115, and the
       incremental global route of the 1,129 changed nets ended with overflow. The round now
       leaves the overflow to the detailed router (``-allow_congestion``, with a congestion
       report), whose own violations still stop the round.

In attempt 3 the repair took the flow's reading at 870 ps from -103.1 ps on 950 endpoints to
-13.1 ps on 13, with its 5 ps margin, without a new buffer:

::

    worst slack max -103.09
    [INFO RSZ-0094] Found 950 endpoints with setup violations.
        final |       0 |     520 |        0 |      0 |   115 |    +0.0% |  -13.119 |   -27208.5 |      -74.1 |     13 | u_parser/u_fields_gate/u_icg_clone_2/ENA
    [INFO RSZ-0051] Resized 520 instances: 182 up, 0 up match, 0 down, 338 VT
    [INFO RSZ-0043] Swapped pins on 115 instances.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0950] eco: 416 instances added, resized or moved; wires taken off 1129 nets

The fourth attempt
------------------

With the overflow left to it, the detailed router stopped once more on a pin without an access
point (``u_buffer/entry[2].data_q[70]$_DFF_P_/SI``, DRT-1231, in its second iteration), and the
second attempt, with that cell's nets freed, routed with 0 violations after 7 iterations (11,014
violations after the first pass in the first attempt, 8,546 in the second). The two attempts took
16:56 to 18:55.

Sign-off at 870 ps
------------------

``signoff run signoff/tso_b0.toml`` (the B0 design file at 870 ps, B0's constraints, the
``[frozen]`` table against the second closing round's database):

::

    FAIL  electrical   7 of 13 items passed, 307 s
            fail slew/func/SS: 1 pins over; worst place20993/A 0.3497 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 311 s
            fail setup/func/SS: -0.02983 ns (at least 0), u_pack/rot_q[140]$_DFFE_PP_/QN to u_parser/u_fields_gate/u_icg_clone_2/ENA; 54 of 30791 endpoints miss, by 0.4611 ns in all
    PASS  ir           2 of 2 items passed, 796 s

The verdict is ``SIGNOFF FAIL tso_b0 (not signed off): 27 passed; failed: slack, electrical,
record``; ``record`` fails because ``runs/signoff.csv`` had no row for ``tso_b0`` yet. Every
other class passes, among them frozen (the netlist function, ports, pins, pin
order and outline of A0), equiv, sdc and constrained (with the 27.3 ps setup uncertainty), power
at 870 ps (240.8 mW, against 235.8 mW for A0) and IR drop at B0's power (2.47% on VDD and 2.67% on VSS, against 2.41% and 2.56% for
A0). Hold is met at every corner. The worst path now runs through ``place21289``, a ``BUFx12f``
driving 27.2 fF for 108.9 ps; the flow's timer read the round's result at -13.1 ps against its
5 ps margin, so with its own SPEF on resized cells it was 12 ps optimistic here, where it had
been 20 to 30 ps pessimistic on the unrepaired block.

The B0 round started from the second closing round's block, which was not itself judged at
870 ps; the table compares it with the best A0 block, which was.

.. list-table::
   :header-rows: 1

   * - block at 870 ps
     - setup at SS
     - hold at FF
     - slew misses
     - IR drop VDD, VSS
     - SLVT share
   * - first closing round (A0)
     - -51.4 ps, 389 endpoints
     - -0.9 ps
     - 5 pins (at 909 ps)
     - 2.41%, 2.56% (at 909 ps)
     - not measured
   * - B0 round
     - -29.8 ps, 54 endpoints
     - met
     - 1 pin
     - 2.47%, 2.67%
     - 14.50% (17.01% of logic cells)

The own checks on the B0 block: ``scripts/b0_changes.py`` passes (416 logic instances changed,
4 added and 412 resized or re-thresholded, 0.43% of A0's 97,419; the 23 macros and the clock pin
and its three trunk buffers as in A0), ``scripts/vt_share.tcl`` passes at 14.50% against 28%,
``scripts/scan_shift.py`` passes on all 8 chains, and ``scripts/clock_tree.sh`` fails as on A0
(419.5 ps, 92.6 ps and 128.9 ps at SS). The B0 views were written and compared with flat timing
with the same differences as A0's (largest +321.9 ps setup at ``rst_n``, +48.1 ps hold at
``desc_ready`` at SS).

B0 is a single round that changes 0.43% of the instances, so the budget leaves room for
further rounds; what limits it is the same as for A0: the repair does not see the wires of the
nets it changes, and every routing attempt costs about an hour, with a new DRT-1231 in about
half of them.
