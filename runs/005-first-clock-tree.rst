First clock tree trial
======================

Run: ``make cts`` on a working tree taken at 07:36, after commit e5b87d4 and before the checksum
and context rework of ec42434 was complete, so its figures are indicative only. The hooks
``flow/cts_setup.tcl`` and ``flow/cts_repair.tcl`` estimate clock wires on M5, take the SRAM clock
pins off before the tree and hang them afterwards from one buffer per channel, read the SDC again
with ``::clock_tree_built`` set, and repair setup and hold. The step took 18 minutes, 17 of them
in repair::

    repair_timing -setup_margin 40 -hold_margin 15 -repair_tns 100 -verbose
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 8255 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12105 hold buffers.
    worst slack max -13.89
    worst slack min -14.62

The tree grew the block from 88,126 to 107,680 cells and brought SLVT to 11.6%. Hold is the
larger problem: 8,255 endpoints missed, the worst on a scan input of the buffer's write queue
(``u_buffer/entry[4].data_q[245]/SI``). The stock tree builder treats the 273 clock gates as sinks
of their own, so gated and ungated branches land 50 to 130 ps apart, which both costs hold buffers
and breaks the 80 ps skew limit. The planned trunk from the southwest corner, the balancing of the
gated branches and the project's insertion-delay and skew script are not written yet, and the
clock tree has not been judged against its limits.

Not run: routing, the own clock script, and ``signoff`` on this database.
