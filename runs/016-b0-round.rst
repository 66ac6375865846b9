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
