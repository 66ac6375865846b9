Turnaround behind frames that leave nothing, and prefixes that complete with the data offset
==========================================================================================

Bench runs of 29 December 2026 on this machine, with Verilator 5.046 and one header context unless
stated. No layout was run for this record.

The turnaround run (``+test=turnaround``) gained two groups. The first sends, at every header
shape, a short GSO frame, one or two frames that leave nothing (a parse drop at ``tlast`` before
the data offset, a header cut at ``tlast`` before H, and a frame that ends inside its first
segment), and a GSO frame of 1 to 32 payload bytes whose last beat holds its data offset and is
taken 1 to 3 cycles after the short frame's last output beat. The second sends lone frames from an
idle engine whose prefix [0, l4) completes only in the beat that brings the data offset, at every
header shape with l4 of 66 to 82 and, with a first beat shorter than 32 bytes, of 34 to 50.

Before the change
-----------------

On the RTL of commit 449749c the run fails:

.. code-block:: text

   tso_tb: turnaround miss: frame 1928 segment 0 is 12 cycles (input beat 11306 at cycle 82887, checksum beat at cycle 82899), limit 10
   tso_tb: turnaround miss: frame 7065 segment 0 is 11 cycles (input beat 28421 at cycle 344031, checksum beat at cycle 344042), limit 10
   BENCH FAIL 346 segments over the turnaround limit of 10 cycles

The first group misses 246 times (163 at 11 cycles, 83 at 12), every miss with a frame of two
input beats behind the frames that leave nothing. Each such frame held the parser for four cycles:
its start waited for ``pr_busy`` to clear, its start message came one edge later, the parse drop
of a frame that ended before its data offset was decided one cycle after the network step, and a
frame cut inside its first segment was found one cycle after its accept and wrote its record two
edges later. The next frame's beats waited in the input FIFO meanwhile.

The second group misses 100 times, every one at 11 cycles, all with two tags and IHL 15 (l4 = 82,
checksum in output beat 3) and the header split at byte 64. The parser summed header-register beat
2 a cycle after it completed, because a beat was summed from the header register only once the
registered byte count covered it, and only header beats 1 and 2 could be summed together.

The change
----------

- ``tso_desc_in`` starts a frame while the parser works on the one before. The start message is
  held in ``fs_pend`` and goes out (``fs_valid = fs_pend & ~pr_busy``) in the first cycle that the
  parser is free, with the frame's first beat. The parser's ``pr_done`` and ``pr_drop`` count only
  after the message.
- ``tso_parser`` drops a frame that has ended short of its data offset in the network step,
  finds a frame cut inside its first segment in the cycle of its accept, from the first cut of
  each data offset, and writes the record of either at the next edge.
- The parser takes each prefix beat in the cycle that its last prefix byte arrives, with the bytes
  not yet in the header register from the rotated beat, and sums the prefix's last beat with the
  one before when both complete together (beats 0 and 1 as well as 1 and 2).
- The record of a frame cut short keeps the sums that stand in place of zeros, since it leaves
  nothing, which keeps the accept off the sums' load enables.

After the change
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 449749c
     - After the change
   * - turnaround, behind frames that leave nothing
     - 246 misses, worst 12 cycles
     - none, worst 10 cycles over the whole run
   * - turnaround, prefix completing with the data offset
     - 100 misses at 11 cycles
     - none
   * - turnaround, whole run (5,435 segments)
     - worst 12 cycles
     - worst 10 cycles
   * - ``gso64k_cycles``, ``gso64k_ts_cycles``
     - 2,180, 2,214
     - 2,180, 2,214
   * - every other bench run, and ``ipv4_fields``, ``slot_reuse``, ``late_record``
     - pass
     - pass

With ``HEADER_CONTEXTS`` 3 the turnaround run checks the same 5,435 segments at worst 10 cycles. Its
segment rate check, which the bench sets for one context, reports 20 segment starts over its limit,
as it does on commit 449749c.

A first version that changed only the start message and the two decisions left 12 misses at 11
cycles, each a frame of two input beats whose first beat held 27 to 31 bytes, behind a frame of two
or three beats. Such a frame's last beat is taken one cycle after the beat of the frame in front
leaves the input FIFO, and its start message comes one cycle after that, so its last beat is
consumed one cycle late. Its prefix then completed two header beats at once, of which the parser
summed one a cycle. Summing both together, as above, closes them.

``make proofs`` was run on the change. The slot count proof of ``scripts/prove_pend_empty.sh``
failed its induction at first, because the start message can now wait for several cycles: the count
is now held to the frames in flight plus ``fs_pend``, with ``fs_pend`` implying an active frame, and
the task assumes that the segmenter releases a slot only while a started frame is in flight, which
the segmenter's record lap proof now asserts.

Mutants
-------

The sign-off command's mutant step on commit f27b482 (a clean clone, ``-j 8``) caught 30 of 30
mutants over all modules, 3 more proved equivalent, and 16 of 20 in control logic. Besides the
three survivors that ``scripts/prove_bypass_stale.sh`` and ``scripts/prove_sum_head.sh`` prove
unreachable, one new survivor kept the parser's registered ``ended`` flag at 0. Since frames that
end early are now decided with their last beat, the bench reached no case that needs the flag. The
errors case gained GSO frames whose last beat brings both the IPv4 protocol byte and the data
offset, so that the transport step comes a cycle after the last beat: eight header cuts (code 7)
and four frames that end at or just past H inside their first segment, each followed by a measured
frame of two beats. With the flag held at 0 the first header cut is never decided and the run
stops on its watchdog. The mutant step then caught 17 of 20 in control logic, with the three known
survivors. The followers leave at most 10 cycles after their last payload beat, where a frame
behind a header cut whose network step falls on its first beat leaves at 9.
