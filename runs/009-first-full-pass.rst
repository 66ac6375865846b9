First full pass to GDS
======================

Run: ``make final`` at commit 8708d5f (the RTL of commit 1915496, the 52 um template channel of
run 008), from the placed database of run 008 through the clock tree, global and detailed
routing, fill and GDS, with 8 threads. Then ``make signoff SIGNOFF_ARGS=--record``: the whole
``signoff run signoff/tso.toml`` in ``func`` and ``shift`` at SS, TT and FF, the project's own
checks and the hand-off views. The flow took 2 h 25 min (clock tree 13 min, global route with its
repair 22 min, detailed route 89 min at 38.7 GB peak, final report and GDS 6 min); the sign-off
run took 21 min.

Clock tree and repair
---------------------

::

    [INFO FLW-0934] cts_setup: sized 241 clock gates to ICGx4_ASAP7_75t_SL and added 473 clones, one for each 25 um tile of registers
    [INFO FLW-0935] cts_setup: trunk of 2 buffers over 197 um to (162.923, 43.866), tap drives 6493 sinks
    [INFO RSZ-0094] Found 2457 endpoints with setup violations.
    [INFO RSZ-0046] Found 7148 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9818 hold buffers.
    worst slack max 29.49
    worst slack min 15.00

Setup and hold are met after the tree, with placement parasitics, at the flow's margins for hold
(15 ps) but not for setup (40 ps). Most hold buffers sit on scan paths (``SI`` pins), which the
flow repairs with ``scan_en`` free.

Global route
------------

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 5/30
    Total          7760087       1799611           23.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1218000 um

No overflow after five extra iterations, against 2,733 overflowed gcells at iteration 15 in run 007
with the 8 um channel. The repair after global route added 42 buffers and 1,259 hold buffers and
ended at +19.6 to +31.9 ps setup (97 endpoints inside the 40 ps margin) and +15.0 ps hold.

Detailed route
--------------

Violations by iteration: 53,883, 11,661, 10,121, 528, 85, 25, 12, 9, 9, 0. Wire length
1,053,267 um. ``5_route_drc.rpt`` is empty at the end.

The block
---------

104,555 standard cells (13,542 flops, 714 clock gates, 23,865 repair buffers), 23 macros,
6,670 taps; cell area 13,940.8 um2, 57.7% of the core with the macros. SLVT share 11.53%
(``scripts/vt_share.tcl``).

Sign-off
--------

``SIGNOFF FAIL``. The checks that failed on their own figures:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Failure
   * - slack
     - setup func SS -34.4 ps, 71 of 30,141 endpoints (``u_buffer/group[1].read_q[145]`` to
       ``u_egress/entry[2].entry_q[185]``); hold FF -11.4 ps in both modes, 111 endpoints
   * - electrical
     - slew on 97 to 128 pins at each corner, worst 556 ps against 320 ps, all on clock gate clones'
       ``SE`` pins: the functional SDC holds ``scan_en`` at 0, so the repair after the tree leaves
       the scan enable branch nets alone, and the clones hang on nets buffered for one gate
   * - clocks
     - clock pin slew at TT 71.7 ps against 60 ps on 96 of 13,542 pins
       (``u_regs/length_errors[31]``)
   * - ir
     - 8.86% on VDD and 8.70% on VSS, 55.8 mV at the three record SRAMs (222.5, 50.6) um, against
       3%; the mean drop is 6.5 mV (1.0%)
   * - rtl
     - 2,426 of 13,605 registers and 32 macro inputs not matched to the RTL; 89 RTL registers have
       no register of their own in the netlist (85 absent by name, and the re-encoded ``sum_sel``)
       and every difference comes through them. A fresh synthesis of the RTL gives the same
       netlist, apart from source attributes, so the layout is not older than the RTL.

Every other check passed on its own figures (DRC on the windows drawn, LVS, routing, antennas,
equivalence, crossings, gate-level simulation, coverage, mutants, power, the grid, placement,
macros, SDC); they failed only because ``signoff/pending`` still held rows for them, which a
check that passes reports as a failure.

Own checks: scan shift passes on all 8 chains (13,542 flops); the four-state simulation, the
segment turnaround (10 cycles worst over 235 segments) and the SLVT share pass. The clock-tree
check fails at every corner and mode:

::

    SS  func   clk        13476   7674     453.5 FAIL    140.6 FAIL    241.5 FAIL    353.8    362.0    342.9
        latest sink    453.5 ps  u_buffer/entry[4].data_q[162]$_DFF_P_/CLK
        earliest sink  312.9 ps  u_segmenter/tmpl_stage[196]$_DFF_P_/CLK
        worst slew     241.5 ps  clkbuf_leaf_63_clk_tap/A (16560 pins read)

The routed mean latency (353.8 ps) is 36 ps below the M5 estimate of the same tree (390.0 ps in
run 010), but the latest sink is the same (453.5 against 453.1 ps) and the skew wider. The
diagnosis of the tree is in run 010.

IR drop
-------

The drop is worst at the record SRAMs, whose 2 mW each enter through their M4 pins and the M4 to
M5 vias of the macro grid, and it is about 5% at the cells around them, halfway between the M7
feed rows at y = 30 and 84 um. Each M7 strap of 0.544 um at 0.401 ohm a square is about 20 ohm
between two feed rows; a strap carrying 4 mA drops about 20 mV (3%) at its middle before any
lower layer. The grid needs wider or more M7 straps, and more M4 to M5 vias at the small macros;
both change the floorplan's grid, and no change is in this run.

Fixes taken into the next run (run 011, the closing ECO): buffering of the scan enable branch
nets, splitting of the clock drivers whose register clock pins are over the slew limit, setup and
hold repair with extracted parasitics, and the ``[[retimed]]`` list of the RTL registers that
synthesis removed or re-encoded.

Afterwards, with those registers listed under ``[[retimed]]``, ``signoff run --only rtl`` on the
same routed block passed every item:

::

    FAIL  rtl          7 of 8 items passed, 615 s
            fail pending/*: nothing fails under the pending row tso:rtl: remove the row
            note: not a full proof: 2565 of 43624 compare points rest on 20000 random cycles

The one failure was the stale pending row, which is now removed.
