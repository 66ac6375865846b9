Clock tree of the project's own
===============================

Run: nineteen tree-only trials of an H-tree built by the project's own script, on the placed
database of run 013 (``3_place.odb``, the flow of commit 0446377 through placement),
each in one OpenROAD session with four threads: the SRAM clock pins off, the clock gates sized and
cloned, a trunk, the H-tree with its leaf level, the SRAM clock buffers, and detailed placement,
with no timing repair. Each was measured by ``scripts/clock_tree.sh --corners SS --modes func
--dump FILE`` with clock wires estimated on M5 (v1 to v6) or M6 (v7 on). Such figures compare
trees before routing; they are not sign-off figures. The trial scripts were kept in the build
folder; the last one became ``flow/cts_tree.tcl`` and the changes to ``flow/cts_setup.tcl``.

Why a tree of the project's own
-------------------------------

Runs 009 and 010 found no setting of the flow's tree builder within 350 ps of insertion and
80 ps of skew: its binary tree needs six or seven levels from the tap, it builds the clock gates a
tree of their own, and one branch crosses the macros west of the payload buffer. An H-tree puts
each region's buffers at the region's centre, so every path from the root to a tap region has the
same length and the same number of stages, and the macros do not bend it.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 10 16

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Slew (ps)
     - Mean (ps)
     - Wires on
   * - v1: binary H-tree of depth 7 from the tap at the register centroid, clock gates on the tap
       nets, free registers on leaf buffers of 16
     - 481.6
     - 84.3
     - 110.1
     - 432.3
     - M5
   * - v2: trunk to the centre of the sinks' box, splits 2, 2, 4, 4
     - 437.9
     - 110.6
     - 155.7
     - 377.1
     - M5
   * - v3: taps with more than 20 loads split into parallel buffers, SRAMs fed from a tap's
       parent net
     - 406.9
     - 78.6
     - 122.7
     - 366.3
     - M5
   * - v4: v3 with ``INVx13`` in place of ``BUFx24`` in the tree
     - 435.4
     - 118.5
     - 192.8
     - 385.3
     - M5
   * - v5: v3, at most 8 registers a clock gate clone, 12 loads a tap buffer
     - 401.8
     - 65.9
     - 115.9
     - 370.3
     - M5
   * - v6: v3 with ``ICGx8DC`` clock gates
     - 413.5
     - 79.8
     - 164.1
     - 369.8
     - M5
   * - v5 read with wires on M6, and on M7
     - 368.9, 356.5
     - 56.8, 57.6
     - 95.0, 96.2
     - 343.7, 330.5
     - M6, M7
   * - v7: parallel buffers at every level, at most 8 loads each
     - 358.6
     - 46.3
     - 73.4
     - 334.2
     - M6
   * - v9: splits 2, 4, 4 (32 tap regions), SRAM groups within 12 um
     - 348.8
     - 58.9
     - 77.5
     - 319.4
     - M6
   * - v12: buffers of their own for each arm, trunk of two spans of at most 120 um
     - 346.6
     - 60.1
     - 91.0
     - 325.9
     - M6
   * - v14: v12 with the first trunk buffer at the pin
     - 341.1
     - 60.1
     - 74.2
     - 320.5
     - M6
   * - v16: v14 with each tap buffer at the centre of its own loads
     - 336.3
     - 51.5
     - 62.5
     - 317.0
     - M6
   * - v19: v16 with at most 4 loads a tree buffer
     - 328.7
     - 43.8
     - 59.7
     - 308.8
     - M6
   * - v19 read with wires on M5
     - 375.4
     - 56.0
     - 84.0
     - 347.5
     - M5

Rows v8, v10, v11, v13, v15, v17 and v18 changed one limit of their neighbour (gate clone size,
tap and fanout limits, trunk spacing) and fell between the rows shown.

What each step showed
---------------------

The path to the latest register of v3, read with ``report_checks -format full_clock_expanded``,
shows where the time goes:

::

     1   15.4   56.0   32.7   32.7 ^ clk (in)
     1   15.4   20.6   33.8   66.5 ^ clk_trunk_buf_1/Y (BUFx24_ASAP7_75t_SL)
     1   14.6   18.0   42.2  108.7 ^ clk_trunk_buf_2/Y (BUFx24_ASAP7_75t_SL)
     2   34.0   27.1   43.2  151.9 ^ clk_trunk_buf_3/Y (BUFx24_ASAP7_75t_SL)
     2   19.4   22.6   48.9  200.8 ^ clk_tree_buf_0/Y (BUFx24_ASAP7_75t_SL)
     4   33.2   30.3   36.9  237.6 ^ clk_tree_buf_0_1/Y (BUFx24_ASAP7_75t_SL)
     5   37.2   32.8   45.5  283.1 ^ clk_tree_buf_0_1_3/Y (BUFx24_ASAP7_75t_SL)
    18   52.6   31.4   44.4  327.6 ^ clk_tap_buf_48/Y (BUFx24_ASAP7_75t_SL)
    16   11.6   38.5   78.0  405.5 ^ u_buffer/group[0].slice[6].u_gate/u_icg_clone_3/GCLK (ICGx4_ASAP7_75t_SL)

A stage of ``BUFx24`` costs 34 to 49 ps at SS, so the tree must have few levels. A clock gate with
16 registers takes 78 ps, against 29 ps for a ``BUFx12f`` leaf buffer with 14, so the gate clones
drive at most 8 registers (v5). The ``ICGx8DC`` gate loads its tap with 5.9 fF against 2.1 fF and
was slower (v6), and inverters in place of buffers raised the slew (v4). The wire estimate moves
the tree by 47 ps: clock nets on M6 and M7, at 12 ohm/um against 19 on M5, are worth a level, so
the flow now routes clock nets on M6 and M7 only.

The slew limit decided the fanout. Parallel tap buffers at one point overloaded their parent net
(32 loads, 95 ps in v5), so every level gets parallel buffers (v7), each arm of a node gets buffers
of its own (v12), and a tree buffer drives at most four loads (v19). The port's driver took 30 ps
and 91 ps of slew into the first trunk span, so the first trunk buffer stands at the pin (v14).
Tap buffers at the centre of their region left 74 ps at the farthest clock gates of the dense
buffer entries, so each tap buffer stands at the centre of its own loads (v16).

The committed tree
------------------

v19 is the committed tree. In the flow, with the clock tree stage's timing repair after it (run
013), it gives the same clock figures, as the repair does not touch clock nets:

::

    SS  func   clk        13476   7674     328.7 pass     43.8 pass     59.7 pass    308.8    311.5    305.2
    TT  func   clk        13476   7674     273.1 pass     37.6 pass     58.4 pass    255.2    257.2    252.5
    FF  func   clk        13476   7674     244.6 pass     34.9 pass     60.4 FAIL    227.7    229.3    225.5

The tree has 3 trunk buffers, 276 tree and tap buffers, 499 leaf buffers and 1,119 clock gate
clones, against 2 trunk buffers and 473 clones in run 009. The FF
slew of 60.4 ps is 0.4 ps over the limit on a pin of this estimate. Not checked by these trials:
the routed tree, and timing with the tree; both are in run 013.
