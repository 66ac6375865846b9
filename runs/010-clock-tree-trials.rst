Clock tree trials on the 52 um channel placement
================================================

Run: twelve tree-only trials, the baseline included, on the placed database of run 008 (``3_place.odb``, commit 8708d5f),
each in one OpenROAD session at SS with four threads: a variant of ``flow/cts_setup.tcl``,
``clock_tree_synthesis``, detailed placement and the placement of the SRAM and gate clocks, with no
timing repair. Each result was measured by ``scripts/clock_tree.sh --corners SS --modes func
--clock-layer M5 --dump FILE``: clock wires estimated on M5, as the flow estimates them while it
builds the tree, and each sink's latency written out. Such figures compare trees before routing;
they are not sign-off figures. The routed figures of the committed tree are in run 009.

The trial scripts were kept in the build folder and are not committed; each row below says what
the variant changed.

Baseline
--------

The committed tree (``base``, identical to the tree of run 009) measures 453.1 ps of insertion,
102.4 ps of skew and 162.6 ps of clock slew. Its sinks fall in three groups:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15

   * - Sinks
     - Count
     - 1st percentile (ps)
     - Median (ps)
     - 99th percentile (ps)
   * - Ungated registers
     - 5,802
     - 377
     - 387
     - 406
   * - Registers behind a clock gate
     - 7,674
     - 358
     - 390
     - 447
   * - SRAM clock pins
     - 23
     - 411 (first)
     -
     - 444 (last)

The ungated register tree is tight: 30 ps from the 1st to the 99th percentile. The spread is in
the gated registers and the SRAMs. The clock path of the latest sink, read with
``report_checks -format full_clock_expanded``:

::

     1   18.6   65.6   37.0   37.0 ^ clk (in)
     1   23.4   23.8   33.3   70.4 ^ clk_trunk_buf_1/Y (BUFx24_ASAP7_75t_SL)
     2    9.1   20.3   54.6  125.0 ^ clk_trunk_buf_2/Y (BUFx24_ASAP7_75t_SL)
     2   17.5   19.4   28.7  169.9 ^ clkbuf_0_clk_tap/Y (BUFx24_ASAP7_75t_SL)
     ...
     1   14.4   16.1   30.0  293.6 ^ clkbuf_4_4_0_clk_tap/Y (BUFx24_ASAP7_75t_SL)
    16   55.1   40.5   37.7  331.3 ^ wire19193/Y (BUFx16f_ASAP7_75t_SL)
     4   17.0   28.6   88.6  419.9 ^ clkbuf_leaf_59_clk_tap/Y (BUFx24_ASAP7_75t_SL)
     7    6.0   21.6   32.7  452.5 ^ u_buffer/entry[4].slice[5].u_gate/u_icg_clone_4/GCLK (ICGx4_ASAP7_75t_SL)

Three causes show in it. The trunk takes 125 ps to the tap against the plan's 100 ps. The tree
builder treats the clock gates as macros and builds them a tree of their own (``Clock net
"clk_tap"``, 714 sinks, 179 leaf buffers), whose last level drives up to 16 leaf buffers across
the macros west of the payload buffer: ``wire19193`` is the buffer that ``repair_clock_nets``
adds to that long net (``RSZ-0047 Found 2 long wires``), and the leaf after it takes 88.6 ps.
The gate itself adds 20 to 45 ps below the leaf.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 28

   * - Change from the baseline
     - Insertion (ps)
     - Skew (ps)
     - Slew (ps)
     - Finding
   * - v1: tree over ungated registers only, each gate hung afterwards on its nearest leaf buffer's
       output
     - 730.9
     - 390.4
     - 924.0
     - more than half the registers are gated; up to a dozen gates pile onto one leaf net
   * - v2: ``-macro_clustering_size 8 -macro_clustering_max_diameter 40`` and
       ``set_max_transition -clock_path 45`` before the tree
     - 442.7
     - 112.5
     - 157.9
     - the gate tree gets 4 to 5 levels; ``repair_clock_nets`` does not act on the slew limit
   * - v3: a trunk buffer at the pin, three in all
     - 453.1
     - 102.4
     - 162.6
     - the pin's own delay falls from 37 to 4 ps, and the third buffer takes it back: 124 ps
   * - v4: ``-branching_point_buffers_distance 400 -distance_between_buffers 120``
     - 472.0
     - 150.1
     - 277.3
     - register path depth 3 to 4 instead of 6 to 7; ungated mean 348 ps, but long nets
   * - v5: ``-sink_clustering_size 40 -sink_clustering_max_diameter 50
       -sink_buffer_max_cap_derate 1.0``
     - 441.7
     - 97.5
     - 163.7
     - ungated mean 363 ps
   * - v6: v4 and v5, each gate standing in the tree as one placeholder register, then moved
       onto its placeholder's net (leaf output)
     - 456.9
     - 160.8
     - 211.7
     - no gate tree; ungated 299 to 344 ps, but a placeholder loads 0.47 fF against the gate's
       2.2 fF, so leaf nets with gates are overloaded
   * - v6, gates moved onto their leaf buffer's input net instead
     - 726.4
     - 426.8
     - 1037.3
     - with few branch buffers the leaf input nets are long branch nets
   * - v7: v6 with four placeholders a gate (1.9 fF)
     - 418.4
     - 118.9
     - 173.0
     - the lowest insertion; ungated 302 to 350 ps, gated 347 to 417 ps: the gate's own delay
       stays as skew
   * - v7, then up to two or four gates a net lifted to their leaf buffer's input within 40 um
     - 423.2, 426.4
     - 123.8, 126.5
     - 183.0, 190.8
     - only 28 and 54 of 714 gates qualify
   * - v8: v7 with the default branching
     - 494.0
     - 159.6
     - 190.3
     - worse on both sides; on leaf inputs 748.2 ps
   * - v9: an own leaf level (a BUFx12f for each group of at most 16 ungated registers in a
       20 um tile, gate clones split to at most 16 registers, one BUFx24 a SRAM group), each leaf
       driver standing as five placeholders (2.4 fF, its input's load), trunk of three
     - 520.7
     - 136.7
     - 199.4
     - ungated 391 to 410 ps, gated 392 to 469 ps at the 90th percentile; the tail is again the
       long net west of the payload buffer (``wire19193``, 94 ps leaf)
   * - v9 with the branching of v4
     - 553.5
     - 184.2
     - 199.5
     - no gain
   * - baseline and v9 with ``-obstruction_aware``
     - 453.1, 520.7
     - 102.4, 136.7
     - 162.6, 199.4
     - identical: it is the default

Diagnosis
---------

No setting of the tree builder brings the tree within its limits on this floorplan. Its binary
tree costs 25 to 33 ps a level at SS, and from the tap it needs six or seven levels to reach
6,000 sinks; fewer branch buffers cut the levels but leave nets too long for the 60 ps slew limit.
Three parts of the tree do not follow from the builder's options and need a tree of the project's
own:

- The trunk takes 124 to 147 ps on M5 (the plan allows 100). BUFx24 stages about 100 um apart are
  near the best spacing for this wire, so only upper layers or wider wire would shorten it.
- Gated registers trail by the gate's delay wherever the gate hangs below a leaf, and the gate
  cannot hang one level higher on the builder's nets, whose leaf inputs carry 16 to 20 loads.
  Leaf drivers of the project's own (v9) make the ungated registers tight (19 ps from the 1st to
  the 99th percentile) at the cost of one level.
- One branch serves leaves on both sides of the macros west of the payload buffer, and its
  repair buffer and long leaf add 90 to 130 ps to that branch in every trial.

The committed tree stays as it is for run 009. Not tried: an H-tree of the project's own with
fan-out four from the tap to leaf drivers, with the region west of the payload buffer fed from its
own branch, and the trunk on M6 and M7.
