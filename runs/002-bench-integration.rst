Bench on the integrated RTL
===========================

Runs: the eleven bench runs of ``tb/runs.txt`` under Verilator, first on the integrated RTL of
commit e1a5fed, then after the fixes of commit 07e3df5 (``signoff run signoff/tso.toml --only
lock,design,bench``).

On e1a5fed, ``workload``, ``headers``, ``plain``, ``reset_core`` and ``ring`` passed. The others
failed::

    BENCH FAIL output mismatch in frame 68 segment 0 beat 0 (case line 4113), first differing lane 12
    tso_tb: turnaround miss: frame 54 segment 0 is 11 cycles (input beat 655 at cycle 4273, checksum beat at cycle 4284), limit 10
    tso_tb: turnaround miss: frame 1 segment 0 is 13 cycles (input beat 4 at cycle 250, checksum beat at cycle 263), limit 10

The mismatch came from a header context left ready for a frame already discarded: a template
fetch in the same cycle as a discard (a length error on frame 65) moved the context to its
loading state, and frame 68 later started from it and sent frame 65's header. The fetch is now
gated by the discard, as the bypass and held paths already were.

Every turnaround miss was segment 0 of a frame whose header ends one to three input beats before
the segment's last payload beat, so the first segment waited for the parser's record constants.
The parser gave A0, K1 and K2 together seven edges after the beat that completed the header. It
now sums bytes below l4 (A0, K2) in a first pass, which needs only the network parse and usually
runs while the TCP header arrives, and the TCP header (K1) in a second pass. The segmenter starts a
first segment on A0 and K2 and takes K1 when it comes. The first command moved from three edges
to one edge after the first pass.

Header-only GSO segments (zero payload) were also marked for the turnaround check. They have no
payload beat, so the bound does not apply to them, and the case generator no longer marks them.
They leave up to 14 cycles after the header's last beat, which is listed as a weakness in the
design review.

.. list-table::
   :header-rows: 1

   * - Run
     - e1a5fed
     - After the fixes (worst turnaround, cycles)
   * - workload
     - pass, 7
     - pass, 7 (gso64k_cycles 2181, gso64k_ts_cycles 2215)
   * - headers
     - pass, 10
     - pass, 9
   * - plain, ring
     - pass
     - pass
   * - random +seed=1, +seed=2
     - fail (mismatch, 12)
     - pass, 9
   * - errors
     - fail (14 header-only, 11)
     - pass, 9
   * - turnaround
     - fail, 11
     - pass, 10
   * - reset_core
     - pass, 8
     - pass, 8
   * - reset_ring
     - fail, 11
     - pass, 9
   * - reset_both
     - fail, 13
     - pass, 10

Two runs sit exactly at the limit, so the first-segment path has no margin left. Coverage after the
fixes is 99.8% of lines and 99.3% of branches, and the mutant bars are met with five survivors.
