Bequia-TSO integration notes
============================

Bequia-TSO is a hardened flat block (top module ``tso_top``) for the DPU's host-emulation tile. It
sits between the virtqueue DMA engine and the port MAC, and the chip carries two instances, one
for each 200G port. The ports, the processing rules and the register map are specified in
*Bequia-TSO interface*, and the design, floorplan and clocking in *Bequia-TSO specification*.
These notes collect what you need to place the block in the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Functional period
     - Shift period
     - Notes
   * - ``clk``
     - 909 ps for A0, 870 ps for B0
     - 10 ns
     - Core clock of the descriptor link and both streams. Enters at the southwest corner, where
       the tile spine drops it next to the DMA engine. Insertion delay at most 350 ps and skew at
       most 80 ps inside the block are the targets; the routed A0 block of run 029 (commit
       f27b482) has 343.4 ps (mean 314.2 ps) and 57.5 ps at SS, 284.5 ps at TT and 255.1 ps at
       FF, and its B0 block 343.3 ps (mean 314.4 ps) at SS, which your tree must match.
   * - ``ring_clk``
     - 4 ns
     - 10 ns
     - Register ring clock, asynchronous to ``clk``. Enters on the south edge with the ring pins.

The two clocks have no phase relation, and you need not align them. Only the request and
acknowledge of the register access handshake cross between them, each through a two-flop
synchronizer, with held address, data and read data. The clock root is frozen from A0 on, so B0
uses the same clock entry.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - Active low, asynchronous, synchronized inside. Resets the core domain. It must also reset
       the DMA engine's and the MAC's side of the descriptor link and both streams, so that both
       streams restart at a frame boundary. The MAC must discard a frame that a reset cut short.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with both clocks running
     - Active low, asynchronous, synchronized inside into both domains. Resets the ring node and
       both sides of the register access handshake. Traffic continues.

Either reset may be asserted alone, and the two may be released in any order. After ``rst_n``
rises, ``desc_ready`` and ``s_axis_tready`` rise within 5 ``clk`` cycles. After ``ring_rst_n``
rises, the node takes a request 5 ``ring_clk`` cycles later at the latest. In test
(``scan_mode`` = 1) the reset synchronizers are bypassed and the reset pins act directly, so the
tester holds both resets steady through shift.

Port timing budgets
-------------------

Each budget is the share of the period that the logic outside the block may use, in both
directions, measured from the mean clock arrival at the block's registers. The block meets hold
with no external delay. Every hold path inside the block keeps at least 6 ps of slack at FF on
top of the 8 ps hold uncertainty, because hold inside a block reads a few ps worse in flat timing
at the chip than in the block alone. Run flat timing at the chip, and repair there any path into
or inside the block that reads worse than that. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and every
output sees a load of 4 fF. Port registers sit within 5% of the period of the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Descriptor link
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - ``clk``
     - 35%
   * - Payload stream
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - ``clk``
     - 40%
   * - MAC stream
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - ``clk``
     - 50%
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 45%
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (chain 7 on ``ring_clk``)
     - ``clk``, ``ring_clk``
     - 30%
   * - Every port in shift mode
     - All
     - both at 10 ns
     - 30%

The ready outputs (``desc_ready``, ``s_axis_tready``) carry their interface's budget like the
other ports of that interface. At 909 ps the descriptor link leaves the block 591 ps, the payload
stream 545 ps and the MAC stream 455 ps of each cycle, and at 870 ps 566, 522 and 435 ps.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Edge
     - Ports
     - Pins
   * - West
     - ``desc_``, ``s_axis_``
     - 421
   * - East
     - ``m_axis_``
     - 291
   * - South
     - ``ring_``, ``scan_``
     - 86
   * - Southwest corner
     - ``clk``, ``rst_n``
     - 2

Place the DMA engine on the west side and the MAC on the east. Signals use M1 to M7 inside the
block. The block's supply pins are its M7 straps (VDD and VSS), which you connect from the chip
grid above them. The outline is a rectangle of 2:1 with its long side east-west. Its size comes
from the first placement and is fixed at RTL freeze (declared with the first full pass to GDS,
runs 009 and 011).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Die, width x height (um)
     - 335.731 x 169.866
   * - Core, width x height (um)
     - 331.668 x 165.510, 2.0 um inside the die on each side

Power and IR drop
-----------------

The static drop allowed on each rail is 3% of the supply at any cell of the block, shared between
the two grids. The block takes at most 2%, measured from its M7 supply pins, and your grid may lose
at most 1% between the chip's bumps and the block's M7 pins. The
block's M7 supply pins stand 5.4 um apart for each net (2.7 um over the record SRAMs), and the
chip's M8 grid must cross them with a VDD and a VSS strap at least every 27 um, as the
specification's feed table gives. The block's analysis uses these macro powers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x64``
     - 5 mW
     - 16
     - 80 mW
   * - ``fakeram7_64x256``
     - 8 mW
     - 4
     - 32 mW
   * - ``fakeram7_64x28``
     - 2 mW
     - 3
     - 6 mW
   * - All macros
     -
     - 23
     - 118 mW

The macros stand along the north edge, so most of the block's current is drawn there. With the
standard cells' power from the sustained workload run, the A0 block of run 029 (commit f27b482)
draws 236.1 mW at SS, with a worst static drop of 2.41% on VDD and 2.30% on VSS, and its B0
block draws 241.0 mW at 870 ps, with 2.47% on VDD and 2.37% on VSS. Both are over the block's 2%
share, so the block is not yet signed off against it.

Register ring
-------------

The block is one node of a daisy-chained register ring. Connect ``ring_in_valid`` and
``ring_in_data`` to the previous node (or the master) and ``ring_out_valid`` and ``ring_out_data``
to the next node. A request addressed to the node at position i after the master carries HOP = i,
and each node forwards a request with HOP - 1 one ``ring_clk`` cycle later. HOP has 5 bits, so a
ring can hold up to 32 nodes.

The master must follow these rules:

- Keep at most one request outstanding on the whole ring, and send the next request only after
  the previous response has returned. A passing message that reaches a node while that node
  sends its response is lost.
- After releasing ``ring_rst_n``, wait 5 ``ring_clk`` cycles before sending a request.
- Time out a request that gets no response and send it again. A ring reset during an access can
  still let a whole response leave in the first 3 ``ring_clk`` edges after ``ring_rst_n`` falls,
  and otherwise loses the access. Every writable register can be written again safely.
- Treat a response with ERR set as an access that was not performed. It comes from an address that
  is not a register, or from a request that reached the block while its core domain was in reset.

A response's first word leaves the node 5 or 6 ``ring_clk`` cycles after the request's first word
arrived, plus one cycle for every node between the master and the node in each direction.

The chip's two engines, one for each 200G port, stand as two consecutive nodes of the tile's
ring. Connect the first engine's ``ring_out_valid`` and ``ring_out_data`` to the second engine's
``ring_in_valid`` and ``ring_in_data``, so that if the first engine is node i after the master, the
second is node i + 1. Both engines take the same ``ring_clk`` and ``ring_rst_n``, and each takes
the core clock and ``rst_n`` of its own port. The wires between the two engines' ring pins must
meet the ring's budget of 45% of the ``ring_clk`` period, which a chip route of a few hundred um
meets with a large margin.

Test
----

The block has 8 scan chains. Chains 0 to 6 belong to the ``clk`` domain and chain 7 to the
``ring_clk`` domain, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Shift runs at 100 MHz on both
clocks. The chain lengths are entered here after scan stitching.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Use
   * - ``scan_mode``
     - 1 throughout test. Bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act
       directly. 0 in functional operation.
   * - ``scan_en``
     - Shift enable. Also the test enable of every clock gate, so gated flops shift. 0 in
       functional operation.

The scan flops (``SDFHx*``) shift from their inverting output. A chain with an odd number of flops
ends in an inverter ahead of its ``scan_out``, so every chain returns its pattern unchanged. Each
stage inside a chain still holds the inverse of its neighbour's value, which matters when you load
or read a capture state.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/views/a0`` and those of B0 into
``build/views/b0``, from the routed blocks that sign-off judges. Each Liberty view is written in
a session of its own for its corner, from the functional constraints without the driving cells,
so that the clock port's driver is yours. The B0 folder also holds the ECO scripts that make B0
from the A0 database (``eco/``).

The repository holds the LEF, Liberty and SDC views of run 029 (commit f27b482) in ``views/a0``
and ``views/b0``. ``views/README.rst`` gives each Liberty view's largest difference from flat
timing, and the sizes and MD5 sums of the netlist, SPEF and GDS of that run, which ``make views``
rebuilds. B0's views are those of a block that misses setup (see the README). Each sign-off run compares the committed LEF, Liberty and SDC views with the ones just
built (its ``rebuilt`` check).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``tso_top.gds``
     - Final layout.
   * - ``tso_top.lef``
     - Abstract with the outline, pins, supply pins and routing blockages.
   * - ``tso_top_ss.lib``, ``tso_top_tt.lib``, ``tso_top_ff.lib``
     - Timing model of the block at each sign-off corner, functional mode.
   * - ``tso_top.v``
     - Final netlist, with the scan chains stitched and without fill, decap and tap cells.
   * - ``tso_top.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the one file serves every
       corner.
   * - ``tso_top_func.sdc``, ``tso_top_shift.sdc``
     - The block's constraints in each mode, as the block was signed off with them. B0's
       functional file holds the 870 ps clock and its 27.3 ps setup uncertainty.

OpenSTA's ``write_timing_model`` gives each view its pins and arcs, and the values of the arcs
are then set from the block's own flat timing in the same session. Each check becomes a table over
the input transition (0 to 320 ps), with the block's 5% OCV in it, because no reader derates a
check. Each output gets a late and an early clock-to-output arc over its load (the pin capacitance
plus 0 to 128 fF) at nominal delay, which your reader derates by the block's 5% as sign-off does.
``rst_n`` and ``ring_rst_n`` get setup checks without the block's clock latency, as their
``set_max_delay -ignore_clock_latency`` bounds ask. Time the views with a 5% cell derate and no
check derate.

Each view is then read back in OpenSTA and its ports' slack compared with flat timing, rise and
fall, setup and hold, at the constraints' own input transition and load and again at 30 ps and
12 fF, between the characterized points (``logs/compare_*.log`` in each folder, summed up by
corner and interface in ``compare.rst``). The step fails
when any port differs by more than 1.0 ps. Note that the first comparison checks the writing and
reading of the values more than the model, since the values come from the same flat timing. The
second comparison tests the tables between their points.

The model has these limits, measured on the A0 block of run 015 outside the comparison:

- A data input with a long wire inside the block (4.5 to 24 fF of pin capacitance) is modelled as
  a lumped load on your driver. With a ``BUFx4`` driving each input, 64 inputs differ from flat
  timing by more than 1 ps, at most 10.9 ps of setup and 10.1 ps of optimistic hold
  (``desc_data[64]`` at SS, 7.0 ps at FF). Keep that margin at the descriptor and payload inputs,
  or time them flat.
- The tables assume an ideal edge at ``clk`` and ``ring_clk``. A ``BUFx4`` clock driver moves the
  outputs by 4.6 ps (7.0 ps for the ring) at SS.
- Between the 32 and 64 fF load points, interpolation is off by up to 1.6 ps
  (``ring_out_data[23]`` at 40 fF).

Estimates
---------

The kit's SRAM macros have typical timing views only, and sign-off applies a 10% derate to them
at every corner. Every figure that rests on those views is an estimate:

- The macros' clock-to-output of 218 ps and setup and hold of 50 ps.
- Slack, hold repair and insertion delay on every path that starts or ends at a macro pin,
  including the macro clock pins.
- The Liberty model's arcs and the port timing of the block wherever they pass through a macro.

The macro powers above are the specification's figures and do not come from the views.
