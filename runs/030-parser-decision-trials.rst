Parser decision paths regrouped: trial syntheses and placements
==============================================================

Runs of 30 December 2026 on a machine whose flow folder was empty, so every stage was built anew.
They try RTL changes to the parser's step decisions, which B0 missed by 18.87 ps at 870 ps in run
029 (``u_parser_rot/rot_valid`` to ``u_parser/pr_need_end[4]``, 103 endpoints in the parser's
decision paths), and judge them at synthesis, placement and the tree step against commit
f27b482's RTL. No variant was routed or signed off. Commit 2ca7f65 holds variant A; commit
b1ba16f returns the RTL to f27b482's, since no variant placed better. The A0 and B0 layout and
sign-off figures of the README stay run 029's.

Variants
--------

All keep every register and every output of the parser of commit f27b482, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - where
   * - first version
     - every step decision that reads the byte count, the end flag or the header bytes (network
       checks included) worked out twice, for a cycle without and with a rotated beat, and
       picked by ``pk_rot_valid`` last; the network step's loads take only the network and wait
       drop terms, the transport step's pass only its own and the wait terms; ``pr_cut_at``
       picks its upper bits between the cut base and its increment by the carry of bits [8:2];
       one distance from the cut base in place of 16 adders for the cut-short compares
     - not committed
   * - A
     - the first version with the network checks read once from the header bytes as they stand
       (smaller), the increment written as XORs (synthesis had turned the carry-select back into
       a ripple adder), and the small adders, compares and the data offset's source select as
       parallel-prefix logic
     - commit 2ca7f65
   * - B
     - A with a second copy of the rotated beat's control registers (``tso_beat_copy``: valid,
       mask, offset, end, last; 50 flops) that drives only the step decisions
     - not committed
   * - C
     - A with the whole decision cone in a module of its own (``tso_parse_decide``)
     - not committed

Checks
------

- ``scripts/parser_equiv.sh f27b482``, with its new stage of Yosys's name-matched equivalence
  (``equiv_make``, ``equiv_simple``, ``equiv_induct``), passes on A (9,734 matches proven in about
  two minutes), on B with its second-copy inputs tied to their ``pk_rot_`` twins, and on C. ABC's
  ``dprove``, the script's earlier method, left the first version undecided after 20 minutes. A
  copy of the changed parser whose ``pr_drop`` also follows ``pr_busy`` fails (``dprove``: output
  asserted in frame 2), and one whose drop reason 6 reads 7 fails by ``dprove`` time-out (600 s).
- On A: the bench passes 16 of 16 (2,180 and 2,214 cycles), ``scripts/turnaround.sh`` reads 10
  cycles worst over 5,435 segments, ``scripts/four_state.sh`` passes, and ``signoff run
  --only lock,design,bench,coverage,mutants`` passes with 99.87% of lines, 99.65% of branches and
  30 of 30 mutants (16 of 20 in control logic). On B the bench and four-state pass.

Synthesis
---------

The flow's synthesis of each variant, timed with OpenSTA at SS and 870 ps without wires (ideal
clocks, the functional constraints): the worst slack of each group of parser registers, ps.

.. list-table::
   :header-rows: 1

   * - registers
     - f27b482
     - first version
     - A
     - B
     - C
   * - cell area, um2
     - 29,573
     - 29,597
     - 29,511
     - 29,611
     - 29,833
   * - ``pr_need_end``
     - +130.4
     - +74.0
     - +173.5
     - +133.9
     - +173.8
   * - ``pr_cut_at``
     - +86.8
     - +33.6
     - +142.3
     - +68.7
     - +132.9
   * - ``decided``
     - +147.7
     - +19.9
     - +137.3
     - +62.8
     - +74.4
   * - ``rec_fields``
     - +103.0
     - -21.4
     - +116.6
     - +31.2
     - +54.8
   * - ``rec_a0``
     - +79.8
     - -3.4
     - +90.2
     - +22.5
     - +7.2
   * - ``lk_cut_base``
     - +103.6
     - -12.1
     - +119.6
     - +40.4
     - +149.3
   * - ``acc_ip`` (unchanged logic)
     - +72.7
     - -63.3
     - +97.6
     - +27.0
     - +146.1
   * - ``fr_len_size_14_down`` (unchanged logic)
     - +71.1
     - -57.6
     - +86.9
     - +50.8
     - +122.4

Logic that no variant touches moves by up to 130 ps between syntheses, and so do the unchanged
modules' areas (``tso_unpack`` from -45 to +39 um2). The flow maps each module with ABC's speed
script, whose ``&nf`` calls have no delay target (``-D`` defaults to the best possible delay):
ABC maps a module's critical path for delay and recovers area on the other paths up to that
delay. A copy of the script with ``&nf -D 650`` gave f27b482's synthesis the same 29,573.07 um2,
so the 650 ps target does not bind there; a copy with ``&nf -F 0`` (no area-flow rounds) stopped
ABC with status 6 on f27b482's RTL, so mapping without area recovery was not measured. That would explain the variation: each variant moves
the parser's critical delay in ABC's model, and with it the mapping of every other parser path;
it was not shown path by path. C keeps the decisions out of the parser's relaxation and grows
the area by 260 um2.

Placement and tree step
-----------------------

f27b482's RTL, built again on this machine, gave run 029's figures exactly: 29,573.07 um2 at
synthesis, +3.731 ps at the end of the placement repair at 909 ps (``u_egress/m_axis_tdata[253]``),
-131.16 ps before and -28.87 ps after the tree step's repair, and -85.80 ps before and -1.47 ps
after the global-route repair with 1,385,249 um of wire.

.. list-table::
   :header-rows: 1

   * - reading
     - f27b482
     - A
     - B
   * - starting utilization (``scripts/check_floorplan.tcl``)
     - 56.86%
     - 56.75%
     - 56.92%
   * - placement repair at 909 ps, start and end
     - -180.70 to +3.73 ps
     - -189.93 to -21.40 ps (``u_parser/lk_rest[15]``)
     - -238.15 to -5.14 ps (``u_parser/lk_rest[13]``)
   * - placed block at 870 ps, placement estimate: worst setup, failing endpoints
     - -37.5 ps, 1,056
     - -57.7 ps, 2,863
     - -44.8 ps, 1,442
   * - the same, ``pr_need_end`` / ``pr_cut_at`` / ``decided``
     - -27.1 / -20.5 / +14.5
     - -47.0 / -22.2 / -36.6
     - -3.9 / +12.4 / -1.2
   * - the same, ``rec_fields`` / ``rec_a0`` / ``lk_rest``
     - -32.0 / -23.8 / -27.3
     - -46.2 / -40.5 / -53.8
     - -28.5 / -44.8 / -36.8
   * - the same, ``hs_a0_sum`` (unchanged logic)
     - -23.7
     - -52.7
     - -35.9
   * - after the tree step at 870 ps, propagated clocks: worst setup, failing endpoints
     - -55.8 ps, 2,017
     -
     - -60.9 ps, 1,843
   * - the same, ``pr_need_end`` / ``pr_cut_at`` / ``rec_a0``
     - -13.5 / -55.8 / -50.4
     -
     - -39.5 / -31.3 / -60.9

The worst ``pr_need_end`` path of f27b482's and A's placed blocks starts at the parser's copy
of the rotated beat (``rot_off``) and passes the header byte write enables into the network
checks and the network step's load enable, about 25 cells. On A's block the worst ``pr_busy`` path has two
buffered wires of 70 and 100 ps, and on B's the worst ``lk_rest`` path two of 59 ps; the copy's
cells spread from x = 38 to 275 um, while the parser's centre lies at x = 272 um (f27b482's
block). A moved every parser group by
20 to 30 ps, unchanged ones too; B gained 23 ps on ``pr_need_end`` and 33 ps on ``pr_cut_at`` at
placement, lost them again on ``pr_need_end`` after the tree step, and fills 0.06 points more of
the core than f27b482's RTL. A was stopped in the tree step's repair, which read -52.09 ps at 909 ps after 2,000
iterations where f27b482's ended at -28.87 ps; B was stopped after the tree step, C after
synthesis.

Reading
-------

One trial of each variant does not separate its logic from the variation that synthesis and
placement add: unchanged logic moves by as much as the changed decisions gain. No variant reads
the block better than f27b482's RTL at placement or after the tree step, so the RTL stays
f27b482's and B0 stays at run 029's -18.87 ps. What was not tried: a delay target that reaches
ABC's mapper (the speed script's ``&nf -D`` below the parser's critical delay, with its area
cost measured), the second copy of the beat's control registers with fewer flops, and placement
that keeps the copy of the rotated beat and the decision logic together.

The detailed route of f27b482's RTL was started again at 04:45 from the global-route block above,
in a scratch flow folder, to give the next session a routed block if the machine keeps it.
