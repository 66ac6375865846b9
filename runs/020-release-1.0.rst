Release 1.0
===========

Run: ``make signoff`` of commit 059df3a from a clean checkout (``git clone`` of the repository)
with an empty ``build/`` folder under ``/var/cache``, in two parts on the same checkout and build
folder, because the whole run is longer than one working session of this machine:

- part 1, ``make b0``: the A0 database from the RTL (the full pass, the two routed closing rounds
  and the threshold round) and the B0 round on it; 2026-12-26, 17:05 to 21:52 UTC, 4 h 47 min,
  exit 0;
- part 2, ``make signoff SIGNOFF_ARGS='-j 8 --record'`` on the same checkout: the A0 sign-off, the
  own checks, B0's sign-off and its own checks, and the hand-off views, with every build result of
  part 1 up to date; 2026-12-26 22:26 to 2026-12-27 00:44 UTC, 2 h 18 min, exit 2, because two own
  checks fail and B0's sign-off is open (below);
- part 3, after the release run: ``signoff run --release`` of each level on part 1's blocks, each
  with its own ``--out`` outside the build folder, to read the release bars.

The release took 7 h 5 min of machine time in parts 1 and 2. Part 2 rebuilt nothing of part 1:
the flow's make found every stage up to date, and each ECO round reported ``up to date`` by its
content stamps. The one step that ran again was the flow's GDS merge of the full pass
(``6_1_merge``, 16 s), which writes the full pass's GDS from the same DEF; no round reads it. Why make found it out of date
was not traced.

Verdicts
--------

::

    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tso_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

A0 passes the sign-off command at 909 ps and is not signed off: its own clock tree check fails
(372.2 ps of insertion and 79.2 ps of clock slew at SS against 350 and 60 ps) and so did the ring
reset window check (96 of 288), so ``make signoff`` exited non-zero for A0 too. B0 is open on one
item of its ``slack`` check: setup at SS at 870 ps
misses by 0.125 ps on 1 of 30,792 endpoints (``m_axis_tready`` to
``u_egress/entry[2].slice[4].u_gate/u_icg/ENA``), which is the pending row ``tso_b0:slack`` (narrowed since to ``tso_b0:slack:setup/func/SS``).
Every other class of B0 passes, among them ``frozen`` (logic, ports, pins, pin order and outline
against the A0 database), ``equiv``, hold, ``electrical``, ``ir`` at B0's own power, ``drc`` and
``lvs``.

Part 1: the build
-----------------

The full pass ran on 8 threads, with the detailed router on 14 (``ROUTE_THREADS``), for the first
time from an empty folder; the rounds read their constraints after the parasitics (commit
f9fea30) for the first time in the A0 rounds.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (flow timing with sign-off's extraction where the step reads it)
   * - synthesis to placement
     - 17 min
     - the cell count and utilization come from part 2's checks
   * - clock tree and its repair
     - 12 min
     - after repair to 40 ps of margin: setup +3.52 ps, hold +6.01 ps (placement estimate)
   * - global route and its repair
     - 17 min
     - no overflow
   * - detailed route (14 threads)
     - 1 h 24 min, 42.3 GB peak
     - 0 violations after 9 iterations, 1,118,868 um of wire (run 018 on 8 threads: 2 h 11 min and
       the same wire length)
   * - final report and GDS
     - 5 min
     - full pass done at 19:20, 2 h 15 min from the start
   * - ``eco``: first routed round
     - 42 min
     - read -7.15 ps of setup and -0.46 ps of hold; 25 slew buffers, 48 resized (46 threshold
       swaps), 138 hold buffers, 215 instances in all, 454 nets rerouted in one attempt, 0
       violations
   * - ``eco2``: second routed round
     - 39 min
     - read +10.16 ps and +7.97 ps; 5 slew repeaters, 10 nets rerouted in one attempt, 0
       violations
   * - ``eco3``: threshold round, no route
     - 10 min
     - read +10.35 ps and +7.96 ps; 6 drivers of pins near the slew limit to SLVT
   * - ``b0r``: B0's routed step at 870 ps
     - 51 min
     - read -28.65 ps; 180 threshold swaps first (-8.10 ps), then the repair with threshold swaps
       and larger cells only, which ended at -3.56 ps on
       ``u_egress/entry[2].slice[4].u_gate/u_icg/ENA`` (67 up, 68 thresholds, 2 hold buffers), 323
       nets rerouted in one attempt, 0 violations
   * - ``b0``: B0's last step, no route
     - 13 min
     - read -3.32 ps; 7 tap and leaf clock buffers to their LVT twin, the first
       (``clk_tap_buf_109``, 56 registers and clock gates) taking that clock gate from -3.3 to
       +0.8 ps in the step's own reading

Part 1 took 4 h 47 min and ended with ``make`` reporting success (exit 0).

Since the routed rounds now read their constraints after the parasitics, ``b0r``'s repair saw the
``m_axis_tready`` paths to the ``u_egress`` clock gates, which run 019's routed step had not seen;
resizing alone stopped at -3.56 ps on them. Their net is ``m_axis_tready`` through a ``BUFx10``
with 54 loads, which the repair may not split, because a buffer or a clone makes a new net that
it times without its wire.

Probes of part 1's blocks
-------------------------

Before part 2, two sign-off runs with ``--only`` judged part 1's blocks, from a separate clone of
the same commit whose ``build/flow`` points at the release's flow folder, each with its own
``--out`` outside the release's build folder. They are probes, not the release's verdicts:

::

    signoff run signoff/tso.toml -D variant=eco3 --only slack,electrical
    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        36 of 36 items passed, 194 s
    figures: period_ns=0.909 setup_slack_ns=0.010346 hold_slack_ns=0.007829

    signoff run signoff/tso_b0.toml -D variant=b0 --only slack
    OPEN  slack        35 of 36 items passed, 196 s
            fail setup/func/SS: -0.000125 ns (at least 0), m_axis_tready to u_egress/entry[2].slice[4].u_gate/u_icg/ENA; 1 of 30792 endpoints miss, by 0.000125 ns in all
    figures: period_ns=0.87 setup_slack_ns=-0.000125 hold_slack_ns=0.007197

A0 reads as run 018 did (+10.3 ps of setup, +7.8 ps of hold). B0 misses by 0.13 ps on the same
endpoint as run 019, whose last step had also read it above zero: the step keeps the reference
pin that the constraints chose for the outside world when they were read, while sign-off chooses
it afresh on the slowed tree. The pending row ``tso_b0:slack`` of commit 059df3a stays in use for
part 2.

Part 2: sign-off, own checks and views
--------------------------------------

Part 2 ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` in the release checkout. Its log starts
``part2 start 2026-12-26T22:26:22Z commit 059df3a17ceab508b2eb5dca38bef3a24954b674`` and ends
``part2 end 2026-12-27T00:44:26Z rc=2 elapsed_s=8284``. The steps, with the times from the files
that each wrote:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff run signoff/tso.toml -D variant=eco3 --record``
     - 22:26 to 22:54, 27.9 min
     - ``SIGNOFF PASS tso: 28 passed``
   * - A0 own checks (``make -k own-checks``)
     - 22:54 to 23:25, 31 min
     - 7 pass, 2 fail (``clock-tree``, ``ring-reset-window``), below
   * - ``signoff run signoff/tso_b0.toml -D variant=b0 --record`` (``make signoff-b0``)
     - 23:25 to 23:59, 33.8 min
     - ``SIGNOFF OPEN tso_b0 (not signed off): 28 passed; open: slack``
   * - B0 own checks (in ``make signoff-b0``)
     - 23:59 to 00:13, 14 min
     - 3 pass, 1 fails (``clock-tree``), below
   * - ``make views`` (A0, then B0)
     - 00:13 to 00:44, 31 min
     - both pass, 9 views each

Sign-off figures (``report.json`` of each run; ``runs/signoff.csv`` holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``tso``, 909 ps)
     - B0 (``tso_b0``, 870 ps)
   * - setup slack at SS
     - +10.346 ps (``u_unpack/s1_beat[1]`` to ``u_unpack/s2_hdr[200]``)
     - -0.125 ps on 1 of 30,792 endpoints (pending ``tso_b0:slack``)
   * - hold slack at FF
     - +7.829 ps
     - +7.197 ps
   * - slew and capacitance
     - 0 pins over at every corner; worst slew 302 ps against 320
     - 0 pins over; worst slew 302.7 ps against 320
   * - power at SS, workload run
     - 236.36 mW
     - 241.30 mW
   * - static IR drop
     - 2.411% VDD (at a record SRAM), 2.734% VSS (at ``clk_tree_rep_0_3_1``)
     - 2.474% VDD, 2.893% VSS, same places
   * - wire length, vias
     - 1,118,689 um, 1,237,292
     - 1,118,726 um, 1,237,330
   * - cells after synthesis; logic cells
     - 87,885; 79,953 (buffers and ties aside)
     - 87,885; 79,953
   * - cell area; die and core
     - 13,683 um2; die 57,029 um2, core 54,894 um2
     - 13,686 um2; the same outline
   * - bench ``workload``: 64 KB send, 54-byte header; 64 KB burst, 66-byte header
     - 2,181 and 2,215 cycles
     - 2,181 and 2,215 cycles (at 870 ps)
   * - coverage by the design's own bench
     - lines 99.848% (1,314 of 1,316), branches 99.574% (702 of 705)
     - the same
   * - mutants
     - 29 of 30 over all modules, 19 of 20 in control logic (93.3% and 95.0% by the design's own
       bench alone)
     - the same
   * - equivalence
     - 325 outputs and 13,543 registers proved equal to the synthesised netlist
     - the same, and ``frozen`` logic, ports, pins, pin order and outline: 0 changes
   * - DRC, LVS, routing
     - pass: 258 rules on 116 of 578 windows, 0 shorts, 0 of 98,465 nets open, 0 violations
     - pass: 258 rules, 0 shorts, 0 of 98,467 nets open, 0 violations

The own checks of A0 (``make -k own-checks`` on ``eco3``):

::

    PASS starting utilization: 54.65% of the core (cells, taps and macros), planned 54% within a point
    INFO placed utilization: 55.87% after placement repair
    floorplan check: all passed
    VT_SHARE PASS SLVT 13.54% of standard cells, limit 24%
    SS  func   clk        13477   7674     372.2 FAIL     71.2 pass     79.2 FAIL    332.1    335.9    327.1
    TT  func   clk        13477   7674     311.5 pass     62.6 pass     77.0 FAIL    274.2    277.1    270.4
    FF  func   clk        13477   7674     281.2 pass     58.5 pass     78.9 FAIL    245.1    247.4    242.1
    CLOCK_TREE FAIL 6 of the sessions failed
    TURNAROUND PASS worst 10 cycles (frame 104 segment 0) of 235 segments, bound 10
    scan_shift [ 164.3 s] PASS: 8 chains, 13543 flops, 164 s
    four_state [1 s] PASS
    prove_bypass_stale: PASS, the guard never reads 0 after a core reset
    prove_ring_error: PASS, every response carries the error flag of its access, inside a ring reset too
    prove_pend_empty: PASS, the pend_empty guard for plain frames that ask for a checksum is never the deciding term
    RING_RESET_WINDOW FAIL ring_reset_window: 96 of 288 accesses sent response words after the ring reset was asserted (cycle 32919, 29923.370 ns)
    SLOT_REUSE PASS

The clock tree columns are insertion, skew and clock slew (ps), then the mean, latest and
earliest register arrival; the ``shift`` mode reads the same. The lines ``FAIL`` inside
``prove_pend_empty`` are its checks on bad inputs, each of which must fail for the proof to
stand. The two failing checks are pending rows ``clock_tree`` and ``ring_reset_window``.

The own checks of B0 (in ``make signoff-b0`` on ``b0``):

::

    VT_SHARE PASS SLVT 13.74% of standard cells, limit 28%
    SS  func   clk        13477   7674     372.3 FAIL     71.2 pass     79.2 FAIL    332.2    336.1    327.1
    CLOCK_TREE FAIL 6 of the sessions failed
    scan_shift [ 200.4 s] PASS: 8 chains, 13543 flops, 200 s
    b0_changes: round 1 (.../b0r/6_final.odb): 2 added, 0 removed, 290 resized, 0 moved; 95873 logic instances
    b0_changes: round 2 (.../b0/6_final.odb): 0 added, 0 removed, 7 resized, 0 moved; 95873 logic instances
    b0_changes: 299 logic instances changed over 2 rounds, 0.31% of the A0 block's 95871 (limit 4.0%)
    b0_changes: 23 SRAM macros compared by master, origin and orientation, 0 differ
    B0_CHANGES PASS

The views (``make views``): A0 and B0 each pass with 9 views (GDS, LEF, netlist, SPEF, the SDC of
``func`` and ``shift``, Liberty at SS, TT and FF), and B0 carries the ECO scripts in
``build/views/b0/eco``. Each Liberty view read back in OpenSTA differs from flat timing by at
most 0.00 ps at the constraints' own transition and load, and at most 0.38 ps at 30 ps and 12 fF
(``m_axis_tkeep[22]`` hold at SS), for A0 and for B0 alike, against the step's 1.0 ps bound.

Against run 018 (the A0 block of commits 25f205b and 24c23ec, whose rounds read their constraints
before the parasitics): setup +10.35 against +10.39 ps, hold +7.83 against +7.99 ps, power 236.36
against 236.39 mW, clock skew and slew 71.2 and 79.2 against 71.1 and 79.1 ps, insertion 372.2 ps
and IR drop 2.41% and 2.73% as in run 018. B0 reads -0.125 ps against run 019's -0.332 ps.

Part 3: the release bars
------------------------

After part 2, ``signoff run --release`` judged the same two blocks at the same commit, each with
its own ``--out`` outside the build folder (``/var/cache/tso-release/part3.sh``). At a release an
open item fails, and only the design's own bench (the runs of ``design.json``) counts for coverage
and mutants, not the ``[[extra_bench]]`` runs.

::

    signoff run signoff/tso.toml -D variant=eco3 --out .../release-tso -j 8 --release
    PASS  mutants      2 of 2 items passed, 1597 s
            note: survivor 23 (all): rtl/tso_parser.v:658: 'carry_prop[k] & carry_gen[k-span]' stuck at 0 in 'carry_gen[k] | (carry_prop[k] & carry_gen[k-span])', in the logic of u_parser.k2_value
            note: survivor 29 (all): rtl/tso_segmenter.v:284: u_segmenter.pend_empty stuck at 1 in 'pend_empty & cs_sum_valid', in the logic of u_segmenter.plain_ok
            note: survivor 103 (control): rtl/tso_segmenter.v:189: '~(bypass_stale & (pr_byp_slot == stale_slot))' stuck at 1 in '(pr_byp_slot == frame_slot) & ~(bypass_stale & (pr_byp_slot == stale_slot))', in the logic of u_segmenter.bypass_match
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    (33 min 41 s)

A0 passes the release bars, with the figures of part 2 and ``record`` now comparing them with
``runs/signoff.csv`` as part 2 wrote it. Mutants read 28 of 30 over all modules (93.3%, at least
85%) and 19 of 20 in control logic: mutant 23, a carry term of the parser's IPv4 header sum, is
caught only by the bench run ``ipv4_fields``, which the release's configuration lists as an
``[[extra_bench]]`` run (with ``slot_reuse`` and ``late_record``), so it survives at the release
bars. Mutants 29 and 103 are the two that ``make proofs`` proves equivalent in part 2.

::

    signoff run signoff/tso_b0.toml -D variant=b0 --out .../release-tso_b0 -j 8 --release
    FAIL  slack        35 of 36 items passed, 388 s
            fail setup/func/SS: -0.000125 ns (at least 0), m_axis_tready to u_egress/entry[2].slice[4].u_gate/u_icg/ENA; 1 of 30792 endpoints miss, by 0.000125 ns in all [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tso_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults
    (30 min 34 s)

B0 fails the release bars on its one open item, as a release must: the setup miss of 0.125 ps
that part 2 read as open. Its mutants read as A0's (28 of 30, the same three survivors).

Part 3 ran from 00:48 to 01:52 UTC on 2026-12-27 (1 h 4 min). It is not part of ``make signoff``.

After the release
-----------------

The hand-off views of the release are committed in ``views/a0`` and ``views/b0`` (LEF, Liberty at
SS, TT and FF, and the SDC of each mode, with the logs that compare each Liberty view with flat
timing), copied from the release's ``build/views``; ``views/README.rst`` gives the sizes and MD5
sums of the netlist, SPEF and GDS, which are not committed for their size. ``signoff/tso.toml``
and ``signoff/tso_b0.toml`` list them as ``[[rebuilt]]`` views, and ``make signoff`` now writes
each level's views before its sign-off run. From a copy of that tree whose ``build`` points at
the release's build folder, ``signoff run ... --only rebuilt`` passes 6 of 6 items for each level,
and fails (``225 entries differ``) with A0's SS Liberty view put in B0's place.

The parser's carry mutant (23) survives at the release bars because ``ipv4_fields`` is an
``[[extra_bench]]`` run. Commit 8d3c558 made ``ipv4_fields``, ``slot_reuse`` and
``late_record`` runs of ``design.json``; the sign-off's ``design`` check then failed in a run of
``.ci/run`` on a clean clone (``bench/runs: 15 runs (at most 12)``), and commit f26f489 reverted
it. The commit after this record instead puts the ``ipv4_fields`` frames (300 IPv4 GSO frames
with random addresses, IDs, options and VLAN tags, drawn from their own seed) at the end of the
``headers`` case, one of the design's twelve runs; ``ipv4_fields`` stays an
``[[extra_bench]]`` run with its case unchanged, and no other case changes. On that tree,
``signoff run signoff/tso.toml --only design,bench,coverage,mutants -j 8`` passes ``design`` (14
of 14) and ``bench`` (16 of 16), and reads mutants ``all: 96.7% by the design's own bench
alone`` (29 of 30, mutant 23 caught by ``test=headers``) and ``control: 95.0%``, with coverage as
in the release (99.8% and 99.6% by the design's own bench alone). The release bars themselves
need ``--release``, which runs every check, so they are read at the next release.
