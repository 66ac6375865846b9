Release 1.0
===========

Run: ``make signoff`` of commit 059df3a from a clean checkout (``git clone`` of the repository)
with an empty ``build/`` folder under ``/var/cache``, in two parts on the same checkout and build
folder, because the whole run is longer than one working session of this machine:

- part 1, ``make b0``: the A0 database from the RTL (the full pass, the two routed closing rounds
  and the threshold round) and the B0 round on it; 2026-12-26, 17:05 to 21:52 UTC, 4 h 47 min;
- part 2, ``make signoff SIGNOFF_ARGS=--record`` on the same checkout: the A0 sign-off, the own
  checks, B0's sign-off and its own checks, and the hand-off views, with every build result of
  part 1 up to date by its content stamps. Part 2 has not run yet.

This record holds part 1 only. The release's verdicts are those of part 2, and the README takes
its figures from part 2 once it has run.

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
