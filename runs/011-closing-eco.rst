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

In the third attempt the router passed the point where it had stopped, but it did not converge:

::

    [INFO DRT-0199]   Number of violations = 63898.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 22664.   (iteration 1)
    [INFO DRT-0199]   Number of violations = 20884.   (iteration 2)
    [INFO DRT-0199]   Number of violations = 10633.   (iteration 3, and every iteration to 64)
    [INFO DRT-0267] cpu time = 09:00:33, elapsed time = 01:12:44, memory = 36520.11 (MB), peak = 41425.93 (MB)

Of the 10,633 markers in ``6_0_eco_drc.rpt``, 5,040 are shorts, 4,021 end-of-line keep-outs and
771 metal spacing; all lie at x below 30 um, between y = 0 and 180 um, mostly on M2: the strip
along the west edge where the descriptor and payload input pins and their input buffers stand.
Run 009's full route of the same block ended clean, so the incremental route of 8,587 freed nets
in that dense strip is what fails, not the block. The flow's final report then ran on the
database and was stopped with the session: this run has no usable routed database, no GDS and no
sign-off, and ``make signoff`` still reads the flow's routed block of run 009. The pending rows
for slack, electrical and clocks keep run 009's figures.

Next: free only the changed nets and the cells named by the router, move a cell whose pin has no
access point by a site, keep the west pin strip's wires, and judge the route after its first
three iterations before letting it run on.
