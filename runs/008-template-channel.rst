Wider template channel
======================

Run: ``make final`` with the template channel widened from 8 to 52 um (``flow/floorplan.tcl``)
and the flow's own global route settings in ``flow/global_route_setup.tcl``. The floorplan,
placement and scan stitch were redone. The run was stopped during the repair after the clock
tree, so global routing on this placement has not been judged.

Placement
---------

::

    [INFO GPL-0042] Number of overflowed tiles: 7910 (4.51%)
    worst slack max 40.01

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 004 (8 um channel)
     - Run 008 (52 um channel)
   * - Placer's overflowed tiles
     - 7%
     - 4.51%
   * - Setup WNS at SS, ideal clocks (ps)
     - +22.7
     - +40.0
   * - Starting utilization
     - 54.49%
     - 54.48%
   * - SLVT share
     - 13.1%
     - 12.1%

``make check-floorplan`` passes every item, the template position now against 52 um, and
``signoff --early`` passes lock, placement, exceptions, constrained and sdc on this database.
The first clock-tree repair reported 2,457 setup and 7,148 hold endpoints before it was stopped.

A review of the change (design review rows 30 to 34) found the template clock pins 52 um apart,
which the SRAM clock buffers now handle with one buffer a column (``sram_clkbuf_5`` and
``sram_clkbuf_6`` drive two pins each), and faults in the clock gate plan that are still open.

Not run: the end of the clock tree step, global and detailed routing, GDS and ``signoff`` on a
routed database.
