Closing ECO on the routed block
===============================

Run: ``make eco`` (``flow/eco.tcl`` in the commit that adds this record) on the routed database of
run 009, with 8 threads: the block read with its extracted parasitics at the slow and fast
corners, fillers removed, the repairs below, legalization of the new and resized cells only,
wires taken off the changed nets and their row neighbours, incremental global route, detailed
route, fill. The first attempt stopped at once on an argument that this version of the router
no longer takes (``DRT-0509 -bottom_routing_layer is deprecated``); the second and third are
recorded below.

Repairs
-------

The session read the same worst slacks as sign-off did on run 009:

::

    worst slack max -34.43
    worst slack min -11.42
    [INFO FLW-0951] eco: split 100 clock drivers with register clock pins over 55 ps
    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
    [INFO RSZ-0051] Resized 56 instances: 9 up, 0 up match, 0 down, 47 VT
        final | ... |   10.395 | ... |      0 | (setup, 10 ps margin met on every endpoint)
    [INFO RSZ-0032] Inserted 296 hold buffers.
        final | ... |    8.010 | ... | (hold, 8 ps margin met)
    [INFO FLW-0952] eco: 3863 cells stand within 3 um of a changed cell in its row
    [INFO FLW-0950] eco: 465 instances added, resized or moved; wires taken off 8587 nets

The 16 nets with slew violations are the scan enable branch nets of the clock gate clones,
which the flow's repairs had skipped under the functional case analysis on ``scan_en``. These
figures rest on extracted parasitics for the old nets and on wire-load estimates for the new
ones (``EST-0027``); they are the ECO session's, not sign-off's.

Detailed route
--------------

The second attempt took the wires off the 452 changed nets only. The router stopped ten minutes in:

::

    [ERROR DRT-1231] Pin u_egress/entry\[1\].entry_q\[236\]$_DFF_P_/SE does not have access point

The third attempt also took the wires off every net of the 3,863 cells within 3 um of a changed cell in
its row (8,587 nets), and retries the route after freeing the nets around a pin named by
DRT-1231. The router stopped on the same pin, and the first retry freed 30 nets around it:

::

    [WARNING FLW-0954] eco: detailed route stopped on 1 pins without an access point; wires taken off 30 nets around them, attempt 2

Result
------

In the third attempt the router passed the point where it had stopped, and ended its first
iteration with 63,898 violations, against 53,883 in the first iteration of run 009's full route;
its later iterations were still running when this record was committed, so this run has no
routed database, no GDS and no sign-off. ``make signoff`` therefore still reads the flow's routed
block of run 009, and the pending rows for slack, electrical and clocks keep run 009's figures.

Not yet known: whether the route converges, and whether the repairs hold at sign-off once the
new nets are extracted. If the access-point stop returns, the next step is to move the cell by a
site before the route, as well as freeing its neighbours.
