Second closing round, the routed clock tree read in full, and the A0 margin at 870 ps
======================================================================================

Run: the whole ``signoff`` run and ``scripts/clock_tree.sh`` on the second closing ECO of run 014
(commit 9ff4bc3, variant ``eco``), then ``make eco2`` at commit 026b499 (8 threads): a second
closing round on that block, with 20 ps of setup margin and 10 ps of hold margin, and its
sign-off. The RTL is that of the freeze (commit af1e8b1).

Sign-off of run 014's second closing ECO
----------------------------------------

``signoff run signoff/tso.toml -D variant=eco -j 8`` (27 minutes):

::

    OPEN  electrical   7 of 13 items passed, 455 s
    OPEN  slack        33 of 36 items passed, 456 s
            fail setup/func/SS: -0.012419 ns (at least 0), u_pack/rot_q[148]$_DFFE_PP_/QN to u_parser/u_fields_gate/u_icg_clone_2/ENA; 13 of 30791 endpoints miss, by 0.09986 ns in all
            fail hold/func/FF: -0.00091 ns (at least 0), u_parser/rec_k2[15]$_SDFF_PN0_/QN to u_segmenter/record[2].u_sram/u_macro/wd_in[20]; 3 of 30783 endpoints miss, by 0.001397 ns in all
    PASS  ir           2 of 2 items passed, 1240 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: -0.012419, recorded as -0.23745 (within 0.0182)
    SIGNOFF FAIL tso (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other class passes: lock, placement, size, structure, design, grid, equiv, crossings,
bench, coverage, lvs, parasitics, corners, macros, gatesim, power (235.6 mW), routing, ir
(2.41% on VDD at ``record[2]``, 2.56% on VSS at ``u_buffer/place15660``), drc, mutants,
exceptions, clocks, constrained, sdc, rtl and goals. ``record`` fails only because
``runs/signoff.csv`` holds the first ECO's figures. The slew misses are 5 pins at SS, worst
``place21251/A`` at 360.7 ps.

The worst setup path runs through a chain of wire repeaters that the first round built:
``wire27698`` is a ``BUFx2`` driving 36.1 fF (153 ps of slew, then 162.5 ps in ``place21251``).
The first round's repair saw that net without a wire: its log reads ``[WARNING EST-0027] no
estimated parasitics. Using wire load models.`` after every change, so every net that it creates
or changes is timed as a point until the next extraction.

The routed clock tree, read in full
-----------------------------------

``scripts/clock_tree.sh`` on the same block gives at SS in both modes:

::

    SS  func   clk        13476   7674     418.4 FAIL     92.7 FAIL    128.8 FAIL    354.7    358.6    349.5
    clock_tree: SS func: 16 clock pins over 60.0 ps of slew, on 6 nets
        over slew  128.8 ps  clk_tree_buf_0_3_2_0/A, driven by clk_tree_rep_0_3_0 BUFx24_ASAP7_75t_SL, fanout 4, 4 pins over
        over slew   81.0 ps  clk_tap_buf_74/A, driven by clk_tree_buf_0_2_3_0 BUFx24_ASAP7_75t_SL, fanout 4, 4 pins over
        over slew   66.1 ps  clk_tap_buf_63/A, driven by clk_tree_buf_0_2_1_0 BUFx24_ASAP7_75t_SL, fanout 6, 3 pins over
        over slew   65.5 ps  u_buffer/entry[4].slice[5].u_gate/u_icg_clone_5/CLK, driven by clk_tap_buf_75 BUFx24_ASAP7_75t_SL, fanout 8, 1 pins over
        over slew   61.4 ps  clk_tree_buf_0_1_0/A, driven by clk_tree_rep_0_0 BUFx24_ASAP7_75t_SL, fanout 3, 3 pins over
        over slew   60.6 ps  clk_tap_buf_115/A, driven by clk_tree_buf_1_0_3_1 BUFx24_ASAP7_75t_SL, fanout 5, 1 pins over

Run 014 recorded 347.1 ps, 58.5 ps and 80.6 ps for the flow's block, whose tree wires are the
same: the DEF routes of ``clk_tree_rep_0_3_0`` are equal segment for segment in both blocks, and
both SPEFs give the net 26.5 fF. The difference is the name. In the flow's block the repeater's
output net is named after the repeater (``clk_tree_rep_0_3_0``), and OpenSTA's SPEF reader takes
the net's internal nodes for pins of that cell and drops them:

::

    [WARNING STA-1652] build/flow/results/asap7/tso/base/6_final.spef line 359706, pin clk_tree_rep_0_3_0:185 not found.

It gave 1,000 such warnings on the flow's block (on the repeater nets and the clock gates' scan
enable nets), and the repeater nets were timed without their wires. The closing round renames
those nets (``_net``), so its block is read in full. The insertion figure of run 014 was
therefore 71 ps optimistic; so were the flow's final report and the first closing round, which
read the flow's SPEF. ``scripts/clock_tree.sh`` now fails a session whose SPEF reader warns; on
the flow's block of run 014 it fails with ``CLOCK_TREE FAIL SS func: 1000 warnings from the
SPEF reader``, and on the closing round's block it reads no warning.

The latest capture path shows where the insertion delay goes. From the pin, three trunk buffers
take 116.7 ps; then the depth-0 buffer and its repeater, the depth-1 buffer and its repeater, the
depth-2 buffer, the tap buffer and the clock gate or leaf buffer: eleven ``BUFx24``-class stages
of 22 to 69 ps each at SS. The slowest stage is ``clk_tree_buf_0_3_0_0`` at 69.4 ps, at the end
of ``clk_tree_rep_0_3_0``'s net, which the router took 130.9 um (56.1 on M7, 41.5 on M6, 32.2 on
M5) for a bounding box of 61.8 um. Of the tree's 100 nets above the taps, the median is routed
at 1.04 times its bounding box, and the two worst are repeater nets at 2.12 and 2.02:

::

    ratio net driver fanout hpwl_um routed_um by_layer
    2.12 clk_tree_rep_0_3_0_net clk_tree_rep_0_3_0 4 61.8 130.9 {'M2': 0.2, 'M3': 0.8, 'M4': 0.0, 'M5': 32.2, 'M6': 41.5, 'M7': 56.1}
    2.02 clk_tree_rep_0_0_net clk_tree_rep_0_0 3 41.6 83.9 {'M2': 0.2, 'M3': 0.8, 'M4': 0.0, 'M5': 2.2, 'M6': 41.5, 'M7': 39.2}
    1.56 clk_tree_rep_0_1_net clk_tree_rep_0_1 4 42.7 66.7 {'M3': 2.2, 'M4': 0.3, 'M5': 0.2, 'M6': 42.8, 'M7': 21.3}

The repeater ``clk_tree_rep_0_3_0`` also stands 19.4 um from its driver and 61.8 um from its
loads, not at the midpoint (row 38: ``free_point`` moves it off the macros). The tree's mean
insertion is 354.7 ps, so the limit of 350 ps is missed by the tree's depth as a whole, not by
one arm: even a tree with every sink at the mean would miss it. This needs a tree with two
stages fewer, which means a new clock tree stage and a full pass; it is not an ECO change.

A0's margin at 870 ps
---------------------

``signoff run signoff/tso_b0.toml -D variant=eco --only slack``: the same block judged at 870 ps
with B0's constraints reads -51.4 ps of setup at SS on 389 of 30,791 endpoints (5.09 ns in all),
worst on the same path, and hold -0.9 ps at FF. These are the endpoints that the B0 round starts
from.

The second closing round
------------------------

``make eco2`` (commit 026b499) repaired the first round's routed block against that block's
extraction, to 20 ps of setup margin and 10 ps of hold margin. The flow's timer read the block
at -41.66 ps and -2.82 ps before the repair, where the sign-off reads -12.4 ps and -0.9 ps: with
its own SPEF it stays 20 to 30 ps pessimistic on setup, as on the flow's block (-45.4 against
-24.6 ps).

::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    [INFO RSZ-0094] Found 274 endpoints with setup violations.
    [INFO RSZ-0051] Resized 137 instances: 45 up, 0 up match, 0 down, 92 VT
    [INFO RSZ-0046] Found 1383 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1323 hold buffers.
    [INFO FLW-0950] eco: 1440 instances added, resized or moved; wires taken off 2886 nets

The route took three attempts of about 55 minutes each (13:20 to 15:52). The first stopped on
``u_buffer/group[0].read_q[21]$_DFF_P_/SE`` (DRT-1231), the same pin as in both attempts of the
first round, and the second in its third iteration on ``u_egress/entry[3].entry_q[256]$_DFF_P_/D``.
The third routed with 0 violations after 7 iterations (6,691 violations after the first).

The sign-off (``signoff run signoff/tso.toml -D variant=eco2 -j 8``) gives ``SIGNOFF FAIL tso
(not signed off): 26 passed; failed: record; open: slack, electrical``. Hold is met (+5.2 ps at
FF), one pin misses the slew limit (``place20993/A``, 342.9 ps at SS), and setup is worse:
-47.2 ps at SS on 37 endpoints, on the same path. The slew repair split the long wire that the
first round left behind ``wire27698`` (a ``BUFx2``) with a second ``BUFx2``, ``wire28274``:

::

     1   19.3637    0.0861    0.0437    0.5485 v wire27698/Y (BUFx2_ASAP7_75t_SL)
     1   28.2715    0.1272    0.0920    0.6405 v wire28274/Y (BUFx2_ASAP7_75t_SL)
     2    5.4691    0.0235    0.1140    0.7545 v place21251/Y (BUFx12f_ASAP7_75t_SL)

From ``wire26900`` to ``place21251`` the path took 212 ps after the first round and takes 250 ps
now. The repair timed the new net as a point (EST-0027), so it saw neither the slew nor the
delay of the wire that the new ``BUFx2`` drives. ``flow/eco.tcl`` now keeps ``BUFx2`` and
``BUFx3`` out of the slew and setup repair (commit bdf648e); hold repair may still use them.
Timing every net on its global route instead, which the flow does before routing, does not
serve on a routed block: in a trial of the B0 round the estimate read -192.6 ps where the SPEF
read -103.1 ps, and the repair stopped on a net whose route the incremental router could not
give (``[ERROR RSZ-0074] Failed to build tree from global routes ... found route to 82 pins,
expected 88``).

.. list-table::
   :header-rows: 1

   * - block
     - setup at SS
     - hold at FF
     - slew misses
     - IR drop VDD, VSS
     - power
   * - flow (run 014)
     - -24.6 ps, 21 endpoints
     - met
     - 92 pins
     - not read
     - not read
   * - first round (run 014, commit 9ff4bc3)
     - -12.4 ps, 13 endpoints
     - -0.9 ps, 3 endpoints
     - 5 pins
     - 2.41%, 2.56%
     - 235.6 mW
   * - second round (commit 026b499)
     - -47.2 ps, 37 endpoints
     - +5.2 ps
     - 1 pin
     - 2.41%, 2.56%
     - 235.8 mW

The own checks on the second round's block: ``scripts/clock_tree.sh`` fails (insertion 419.9 ps
at SS, 353.0 at TT and 319.6 at FF; skew 93.1, 85.3 and 81.9 ps; slew 128.8, 129.8 and
134.2 ps, in both modes), ``scripts/vt_share.tcl`` passes (SLVT 14.27% of all standard cells,
16.72% of logic cells), and ``scripts/scan_shift.py`` passes on all 8 chains (13,542 flops, 182 s)
once the round carries the flow's chain report forward, which it now does.

Hold buffers by the pin that they serve
---------------------------------------

``scripts/hold_buffers.tcl`` follows every chain of hold buffers to the pins that it drives:

.. list-table::
   :header-rows: 1

   * - block
     - hold buffers
     - serving scan shift (SI)
     - serving flop D pins
     - serving logic
   * - flow (run 014)
     - 2,441
     - 1,837
     - 73
     - 639
   * - first round
     - 3,004
     - 2,184
     - 77
     - 852
   * - second round
     - 4,158
     - 2,955
     - 89
     - 1,278

About three quarters of the hold buffers serve scan shift paths from one flop's output to the next
flop's SI, which the chain order sets. Chains reordered within each leaf buffer's and clock gate's
registers would need a new scan stitch and a full pass. No hold buffer drives an SRAM pin
directly; those on SRAM inputs stand ahead of logic and count under it.

Views read back against flat timing
-----------------------------------

``scripts/write_views.sh`` wrote the A0 views of the second round's block, each corner's Liberty
view in a session of its own from the functional SDC without its driving cells. Each view was
then read back in OpenSTA inside a wrapper with the block's ports, under the same constraints,
and every port's worst setup and hold slack compared with the flat timing of the session that
wrote the view. The SDC times the ports against a register clock pin at the mean clock arrival,
which a view does not contain, so the comparison moves each port delay to the clock port by that
pin's arrival in the flat session (347.6 ps late and 300.4 ps early at SS). View less flat, at
SS, by interface:

.. list-table::
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - ``desc_data``, ``desc_valid``
     - +18.8 to +33.2 ps
     - +19.1 to +29.0 ps
   * - ``s_axis_*`` inputs
     - +21.7 to +34.3 ps
     - +21.6 to +25.1 ps
   * - ``m_axis_tready``
     - +28.2 ps
     - +22.9 ps
   * - ``desc_ready``, ``s_axis_tready``
     - -49.4 ps
     - +38.3 to +47.3 ps
   * - ``m_axis_*`` outputs
     - -59.6 to -49.1 ps
     - -28.3 to -20.7 ps
   * - ``ring_in_*``
     - +5.8 to +16.6 ps
     - +5.4 to +6.3 ps
   * - ``ring_out_*``
     - -19.8 to -19.7 ps
     - +7.7 to +8.5 ps
   * - ``rst_n``, ``ring_rst_n``
     - +323.0, +51.0 ps
     - not timed
   * - ``scan_in``, ``scan_out``
     - +6.4 to +24.4, -59.4 to -19.8 ps
     - +6.5 to +24.1, -24.3 to +11.1 ps

The views are optimistic by 20 to 34 ps at the core clock's inputs and pessimistic by 50 to
60 ps at its outputs, at TT and FF by less (largest setup difference +268.9 and +241.7 ps, at
``rst_n``). So they do not yet stand in for flat timing at the chip. The reset inputs carry a
``set_max_delay -ignore_clock_latency`` that the view does not keep. For the rest the cause is
not found; the translation of the reference pin is this script's own and may account for part
of it. 40 descriptor inputs drive nothing and are left out.

IR drop split, before and after the grid changes
------------------------------------------------

The grid of run 014 was chosen by trials on run 013's clock-tree database. Each trial rebuilt
the grid, ran the flow's ``analyze_power_grid`` with the kit's resistances and run 013's sign-off
instance powers (234.1 mW mapped onto the clock-tree cells) and the feed points, and a split
script followed the worst instance's drop back to its feed point along the steepest path, adding
each resistor's drop to the part of the grid that it belongs to. The trial scripts were removed
from the tree after run 015, and the figures below are theirs. Before is trial t0 (run 013's
grid and its 427 and 434 feed points); after is trial t4 (the grid that ``flow/pdn.tcl`` took
over: the record SRAMs' own grid with a 0.2 um halo above and below, and three more M7 pairs over
them, with 448 and 455 feed points). Drops in mV at the worst instance, a record SRAM in each
case:

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD before (``record[1]``)
     - VDD after (``record[2]``)
     - VSS before (``record[1]``)
     - VSS after (``record[2]``)
   * - along M7, from the feed point
     - 15.08
     - 7.24
     - 26.83
     - 8.43
   * - M7 to M6 vias
     - 1.14
     - 0.54
     - 1.58
     - 0.31
   * - along M6
     - 2.06
     - 0.57
     - 5.18
     - 0
   * - M6 to M5 vias
     - 0.36
     - 0.82
     - 1.03
     - 0.24
   * - along M5
     - 0
     - 0.98
     - 0
     - 0.28
   * - M5 to M4 vias
     - 0.72
     - 1.84
     - 2.86
     - 0.51
   * - along the macro's M4 pins
     - 8.65
     - 1.20
     - 3.22
     - 4.62
   * - M2 to M5 via stacks and M1/M2 rails
     - 0
     - 1.93
     - 0
     - 0
   * - total (share of 0.63 V)
     - 28.02 (4.45%)
     - 15.11 (2.40%)
     - 40.70 (6.46%)
     - 14.39 (2.28%)

The largest term was the M7 run from the feed point to the record column, which the added M7
pairs halved, and the second the macro's own M4 pins, which the record grid's M5 straps now
reach on every rail. The worst cell (not a macro) read 13.77 mV on VDD (``sram_clkbuf_3``) and
12.88 mV on VSS in both trials, most of it along the M1/M2 rails between straps. At B0's power
(cell power times 909/870 and 10% more leakage, 236.3 mW) trial t4 gives the same figures,
since the worst point is the record SRAM, whose 2 mW does not scale. These are grid-analysis
estimates on the clock-tree database. The sign-off on the routed blocks reads 2.41% on VDD at
``record[2]`` and 2.56% on VSS at ``u_buffer/place15660`` (run 014's second closing ECO, above):
the VDD figure correlates within 0.01 point, while the VSS worst point moves to a cell once the
routed block's own powers stand in.

Timing correlation, flow estimate against extraction
----------------------------------------------------

On run 013's routed block the 20 worst setup endpoints were timed at SS with the flow's
placement estimate, its global-route estimate with the platform's wire RC, the global-route
estimate with the RC of ``flow/wire_rc.tcl``, and the extracted SPEF (the sign-off's reading).
The scripts of that analysis were run by hand in a scratch folder and are not in the
repository; the figures are theirs. Slack in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - placement, platform RC
     - global route, platform RC
     - global route, fitted RC
     - extracted
   * - ``u_egress/m_axis_tdata[51]``
     - 111.8
     - 40.9
     - -25.7
     - -62.4
   * - ``u_egress/entry[1].entry_q[51]``
     - 121.9
     - 49.1
     - -14.0
     - -52.9
   * - ``u_egress/m_axis_tdata[43]``
     - 103.6
     - 32.4
     - -39.8
     - -52.7
   * - ``u_egress/m_axis_tdata[3]``
     - 97.1
     - 35.2
     - -38.3
     - -51.8
   * - ``u_egress/m_axis_tdata[178]``
     - 46.2
     - -49.3
     - -38.2
     - -36.4
   * - ``u_egress/m_axis_tdata[49]``
     - 97.5
     - 20.2
     - -9.6
     - -37.3
   * - all 20, estimate less extraction: mean (least, most)
     - 152.3 (82.6, 175.3)
     - 80.8 (-12.9, 103.2)
     - 20.0 (-1.9, 39.5)
     - 0

With the fitted RC the global-route estimate lies 20.0 ps above extraction on average over the
20 paths (39.5 ps at most), against 80.8 ps with the platform's RC: closer, but not within the
10 ps asked. The clock arrivals carry part of the rest: on the worst path the capture clock
arrives 287.3 ps after the edge in the fitted estimate and 258.6 ps extracted, and the launch
clock 364.6 and 349.7 ps, so the estimate gives the path 13.8 ps more skew in its favour than
the routed tree has. The estimate's tree arms were shorter than the routed ones; the detours
above (up to 2.1 times the bounding box) are not in any estimate.

What the next full pass must change
-----------------------------------

- The tree: two stages fewer on every path. The depth-0 buffers stand at the trunk's tap, so the
  trunk's last buffer can drive the depth-0 repeaters itself, and the depth-1 arms (83 um between
  region centres) need either no repeater or a wire class that keeps them on M6 and M7. Each
  repeater must stand at the midpoint of its moved driver and loads (review row 38).
- The names: the tree hook's repeater nets and the scan enable buffers' nets named apart from
  their cells, so that the flow's own final report and the first closing round read the SPEF in
  full.
- The scan chains reordered within each leaf buffer's and clock gate's registers, for the three
  quarters of the hold buffers that serve shift paths.
- The closing rounds with ``BUFx2`` and ``BUFx3`` kept out of their slew and setup repair, which
  no A0 round has run with yet.
