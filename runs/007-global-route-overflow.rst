Global route overflow at the template block
===========================================

Run: ``make final`` at commit 1915496 from the placement of run 004, with the clock tree of
run 006's last trial. The clock tree step and its repair completed. Global routing did not
converge and was stopped at its 19th of 30 extra iterations, so detailed routing was never
started.

Clock tree step
---------------

The repair after the tree started from setup misses at the clock gates' enables. A gate now sits
at leaf depth, so its clock arrives a leaf level earlier than its registers' clock, and its enable
has that much less time::

    [INFO RSZ-0094] Found 2053 endpoints with setup violations.
       0* | ... | -208.956 | ... | u_egress/entry\[2\].slice\[2\].u_gate/u_icg_clone_4/ENA
    [INFO RSZ-0046] Found 7041 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2133 hold buffers.
    worst slack max -2.87
    worst slack min -20.34

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, SS with placement parasitics
     - Run 005 (stock tree)
     - Run 007
   * - Setup WNS after repair (ps)
     - -13.9
     - -2.9
   * - Hold WNS after repair (ps)
     - -14.6
     - -20.3
   * - Hold buffers
     - 12,105
     - 2,133
   * - Cells after the tree
     - 107,680
     - 104,405

The remaining hold misses are on scan inputs of the payload buffer's write queue
(``u_buffer/entry[3].data_q[176]/SI``).

Global route
------------

::

    [INFO GRT-0053] Routing resources analysis:
    M6         Horizontal    1371961        928129          32.35%
    [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Extra iterations
     - Congested gcells in the report
   * - 5
     - 7,199
   * - 10
     - 4,673
   * - 15
     - 2,733

Of the 2,733 gcells left at iteration 15, all lie at x = 260 to 320 um and y = 70 to 170 um, over
and beside the four template macros, and 2,732 name the template's read and write nets
(``u_segmenter/tmpl_rdata``, ``u_segmenter/template``). Most have a capacity of 6 tracks. A second
global route from the same database, with the layer adjustment lowered from 0.25 to 0.10, gave a
byte-identical congestion report at iteration 5, so the reserve for the detailed router was not
the cause.

Diagnosis
---------

The four templates bring 2,084 signal pins to one 8 um channel, against 556 for each 14 um bank
channel. Macro pins are on M4 along the channel edge. M2 and M4 are blocked over the macros, so
M6 is the only horizontal layer on which a pin can leave sideways to reach vertical tracks over
the macro, and the channel itself has about 350 vertical tracks. The gcells over the macros run
out of M6 tracks.

Fix
---

The template channel is widened to 52 um, the bank channels' pin density, and the block moves
west into the space left beside the bank row (``flow/floorplan.tcl``). The flow's own global route
settings now stand in ``flow/global_route_setup.tcl``, because the floorplan step stores the
platform's settings in the database and a later change of ``MIN_CLK_ROUTING_LAYER`` or of the
adjustment is otherwise ignored. The next record gives the result.

Not run: detailed routing, GDS, ``signoff`` on a routed database and IR drop.
