Clock tree trials
=================

Run: eight tree-only trials on the placed database of run 004 (netlist of commit 7bf0e79, which
synthesizes identically at 1915496), each in one OpenROAD session at SS with 8 or fewer threads:
the hook ``flow/cts_setup.tcl`` in the version under test, ``clock_tree_synthesis``, detailed
placement, ``flow/cts_balance.tcl``, and then ``report_clock_latency`` with propagated clocks,
clock wires estimated on M5 and no timing repair. The own script ``scripts/clock_tree.sh`` was run
on some of the results at SS in ``func``. It estimates clock wires with the platform's figures,
which are about 2.7 times as resistive as M5, so its figures read higher than the session's.

Run 005, the stock tree, was the starting point. The own script gave it 634 ps of insertion,
126 ps of skew and 201 ps of clock slew at SS, with gated registers 39 ps later than ungated ones
on average.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Tree
     - Latency (ps)
     - Skew (ps)
     - Finding
   * - Trunk of four LVT buffers, gates lifted to their leaf buffer's input
     - 188 to 928
     - 740
     - ``CTS-0105 Net "clk_tap" already has clock buffer clk_trunk_buf_4. Skipping...``: a buffer
       marked as a timing buffer stops the tree builder, so no tree was built
   * - Same, trunk buffers left unmarked
     - 351 to 565
     - 214
     - lifted gates pile onto long branch nets: 540 ps of slew at a gate's clock pin
   * - Gated nets listed for the tree builder, ``-balance_levels``
     - 379 to 584
     - 205
     - the builder hangs a tree of up to three levels below each gate
   * - Same with SLVT trunk, tree and gates
     - 331 to 519
     - 188
     - SLVT saves about 45 ps; the late registers sit below gates whose registers are spread
   * - Same with larger clusters and fewer branch buffers, with and without ``-balance_levels``
     - 327 to 519
     - 192
     - no change
   * - Same with a two-buffer trunk (110 um apart)
     - 315 to 504
     - 189
     - the trunk takes 13 ps less
   * - Gates cloned per 25 um tile, no tree below gates, SLVT, two-buffer trunk
     - 317 to 455
     - 138
     - gated and ungated means 18 ps apart; the latest sink is a template SRAM

Diagnosis
---------

Placement spreads one clock gate's registers over up to 140 um (193 of 241 gates span more than
20 um, 45 more than 80 um). Any tree below such a gate adds two or three buffer levels, so the
gated registers of the payload buffer's write queue came out 150 ps or more after the rest,
whatever the tree builder's options. Cloning each gate once for every 25 um tile of its registers,
with the clone placed among them, removes the tree below the gates: 241 gates became 794, and each
drives a compact group directly.

The remaining spread is the tree itself. From the corner pin, the trunk takes 60 to 70 ps to the
tap at (176, 46) um and the tree builder then adds six to eight levels of two-way branches of
about 30 ps each, so the earliest register already sits near 315 ps. The SRAM clock buffers hang
on the nearest leaf buffer's input, which is still 50 to 90 um from the macro channels.

Result
------

The last row went into the flow (commit 1915496). Insertion, skew and clock slew are still over
their limits at SS in every trial. The routed figures, read from extracted parasitics, are in the
next record. Not tried: an own H-tree with fan-out above two, and register clustering in placement,
which would shorten both the tree and the gated groups.
