First synthesis and context sizing
==================================

Run: ``make synth`` (ORFS, platform asap7, ``CORNER = WC``, ``SYNTH_ARGS = -noabc``, empty
``ADDER_MAP_FILE``, ``SYNTH_HIERARCHICAL = 1``, ``ASAP7_USE_VT = LVT SLVT``), on the full-size RTL
with ``HEADER_CONTEXTS = 2``, then again with ``HEADER_CONTEXTS = 1``.

The first synthesis counted 97,189 cells with two header contexts, against the plan's 48,000. The
synthesis report (``synth_stat.txt``) gives these counts by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - ``tso_parser``
     - 4,000
     - 15,730
   * - ``tso_buffer`` (without the 16 banks)
     - 3,000
     - 13,812
   * - ``tso_csum``
     - 3,500
     - 13,181
   * - ``tso_unpack``
     - 8,000
     - 12,168
   * - ``tso_hdr_context`` (each)
     - 7,500
     - 8,553
   * - ``tso_segmenter`` (without contexts and macros)
     - 3,000
     - 8,351
   * - ``tso_pack``
     - 5,000
     - 6,126
   * - ``tso_egress``
     - 1,000
     - 4,738
   * - ``tso_desc_in``
     - 1,500
     - 4,118
   * - ``tso_regs``
     - 2,500
     - 1,097
   * - ``tso_ring_node``
     - 1,000
     - 396

Each context costs 8,553 cells, so one context (about 88,600 cells) comes nearest the planned
50,000, and ``HEADER_CONTEXTS`` was set to 1. The second synthesis gave 87,784 cells and
28,300 um2 of cell and macro area. The bench passes with one context, and both throughput figures
are unchanged (2,181 and 2,215 cycles), because the workload's segments are far longer than the 256
bytes below which one context costs a bubble.

The units over their plan are the ones that hold wide flop arrays: the two 32-entry FIFOs of the
checksum unit with two pushes a cycle (about 5,000 cells), the parser's 1,024-bit header register
with per-byte write muxes and its masked sum stage, the buffer's 8-entry write queue of two
256-bit beats, and the egress's 5-entry credit buffer of 289-bit beats. ``-noabc`` maps each
Yosys gate to a cell without logic restructuring, which also raises the count. The block is
therefore about 1.8 times the planned size. This is listed as open in the README.
