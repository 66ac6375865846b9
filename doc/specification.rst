Bequia-TSO specification
========================

Bequia-TSO is the transmit checksum and segmentation offload engine of the DPU's host-emulation
tile. It sits between the virtqueue DMA engine and the port MAC, and the chip carries two of them,
one for each 200G port. For every virtio-net transmit packet the engine inserts the checksum that
the driver asked for, and it cuts TCP sends larger than the MSS into segments with rewritten
headers (GSO). Without GSO it only inserts the checksum.

The block is built in ASAP7 as one flat level named ``tso`` with the top module ``tso_top``. It
holds 87,784 cells after synthesis and 23 SRAM macros, against a planned size of 87,000 cells
(see `Planned size`_). The A0
stepping runs at 1.10 GHz (909 ps). The B0 stepping runs at 1.15 GHz (870 ps) after timing ECO
rounds on the routed A0 database, which keep the netlist function, the macro placement, the pins
and the clock root of A0.

Everything that you can observe at the ports and registers, including the outcome for every
input, is specified in *Bequia-TSO interface*. This document describes how the block meets those
rules, and how it is floorplanned and clocked.

Data flow
---------

A 128-bit valid/ready descriptor link brings each packet's 12-byte virtio-net header and its
length. The frame follows on a 256-bit AXI4-Stream as gathered fragments with byte keeps, and it
leaves on a 256-bit AXI4-Stream to the MAC, packed from lane 0. The engine sustains one beat per
cycle in both directions.

Each accepted input beat is held in the input register (a two-entry FIFO) and has two consumers.
The checksum tree sums the beat itself under its keep mask, so a segment's sum never waits for
bytes of a later input beat. The packer compacts the fragment bytes into dense 32-byte beats in
frame byte order. Its beats go to the write queue of the payload buffer, and the first four of
each frame also go to the header parser.

The parser finds Ethernet (with up to two VLAN tags), IPv4 (with options) or IPv6, and TCP. It
writes the frame's header template and its parsed record, and it hands both to the segmenter
directly (the parser bypass) for the frame's first segment. The checksum unit splits the running
sum at segment boundaries and pushes one sum per segment. The segmenter schedules the segments
and owns the header rewrite contexts. A context loads a segment's template and record, rewrites
the header fields, and forms the final checksum when the segment's payload sum arrives. The
egress realigner reads the payload from the buffer, merges it with the header bytes from the
context, inserts the checksum, and hands the beats to the egress register on ``m_axis_``.

A segment leaves only when all of its payload is in the buffer and its sum is known. A segment is
at most 9,216 bytes with its header, which always fits the 32 KB buffer, so store-and-forward
cannot deadlock.

Units
-----

The planned cell counts are those used to size the block. The synthesized counts come from the
first synthesis, with two header contexts. The buffer is counted without its 16 banks and the
segmenter without its contexts and macros.

.. list-table::
   :header-rows: 1
   :widths: 18 18 44 10 10

   * - Unit
     - Module
     - Job
     - Planned cells
     - First synthesis
   * - Descriptor ingress
     - ``tso_desc_in``
     - Accepts and checks descriptors and assigns a packet slot (0 to 63).
     - 1,500
     - 4,118
   * - Ingress realigner
     - ``tso_pack``
     - Compacts fragment bytes into dense 32-byte beats in frame byte order.
     - 5,000
     - 6,126
   * - Rotated beat copy
     - ``tso_rot_copy``
     - The parser's own copy of the packer's rotated beat registers, loaded with the same values
       in the same cycles, so that it can sit between the packer and the parser. In place of the
       beat's end and last flag it holds the parser's byte count and end flag with the beat
       counted, and the write enables of header bytes 12 to 31, so that the parser's same-cycle
       decisions start at registers.
     - not planned
     - not present (306 flops, run 027)
   * - Header parser
     - ``tso_parser``
     - Finds the Ethernet, IP and TCP headers, writes the template and the parsed record.
     - 4,000
     - 15,730
   * - Checksum unit
     - ``tso_csum``
     - Sums each input beat in a ones'-complement tree, splits it at segment boundaries, keeps
       the running segment sum and the info and sum FIFOs.
     - 3,500
     - 13,181
   * - Payload buffer
     - ``tso_buffer``
     - Sixteen bank wrappers, the write queue, bank-group arbitration and free space.
     - 3,000
     - 13,812
   * - Segmenter
     - ``tso_segmenter``
     - Schedules segments, owns the header rewrite contexts, forms the final checksum.
     - 3,000
     - 8,351
   * - Header rewrite context
     - ``tso_hdr_context`` (``HEADER_CONTEXTS`` copies)
     - Holds one segment's 128-byte header and rewrites the sequence number, the lengths, the
       IPv4 ID and header checksum, FIN, PSH and CWR, and the pseudo-header sum.
     - 7,500 each
     - 8,553 each
   * - Egress realigner
     - ``tso_unpack``
     - The 32-byte crossbar from the banks. Merges header and payload bytes and inserts the
       checksum.
     - 8,000
     - 12,168
   * - Egress
     - ``tso_egress``
     - Output register and skid buffer on ``m_axis_``.
     - 1,000
     - 4,738
   * - Register ring node
     - ``tso_ring_node``
     - The ring protocol in the ``ring_clk`` domain.
     - 1,000
     - 396
   * - Registers
     - ``tso_regs``
     - Control, status and counters in the core domain, and the core side of the register
       access handshake.
     - 2,500
     - 1,097
   * - Wrappers
     - ``tso_sram_256x64``, ``tso_sram_64x256``, ``tso_sram_64x28``, ``tso_clock_gate``,
       ``tso_sync``, ``tso_reset_sync``
     - One kit cell or macro each.
     -
     - 366 (the rest of the total, with the top level)
   * - Total
     -
     - With two contexts.
     - about 48,000
     - 97,189

Sizing of the header contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HEADER_CONTEXTS`` sets the number of header rewrite contexts, from 1 to 3, and moves the size
more than any other choice. Two contexts let one segment's header be prepared while the previous
segment is sent.

The value is the one from 1 to 3 whose total comes nearest to 50,000 cells, the larger one on a
tie, because it removes bubbles. The planned counts (32,500 without contexts and 7,500 for each)
gave totals of 40,000, 47,500 and 55,000 and planned two contexts. The first synthesis counts
80,083 cells without contexts and 8,553 for each, so the totals are about 88,600, 97,200 and
105,700, and ``HEADER_CONTEXTS`` is 1. Synthesized with one context, the block has 87,784 cells
and 28,300 um2 of cell and macro area.

Planned size
~~~~~~~~~~~~

The first plan of about 50,000 cells rested on the unit estimates in the table above. The planned
size is now the first synthesis of the full-size RTL with one context, about 87,000 cells, and the
specification's limits allow at most twice that (174,000). The first synthesis splits it by unit
as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Share
   * - ``tso_parser``
     - 15,730
     - 18%
   * - ``tso_buffer`` (without the banks)
     - 13,812
     - 16%
   * - ``tso_csum``
     - 13,181
     - 15%
   * - ``tso_unpack``
     - 12,168
     - 14%
   * - ``tso_hdr_context`` (one)
     - 8,553
     - 10%
   * - ``tso_segmenter`` (without the context and macros)
     - 8,351
     - 9%
   * - ``tso_pack``
     - 6,126
     - 7%
   * - ``tso_egress``
     - 4,738
     - 5%
   * - ``tso_desc_in``
     - 4,118
     - 5%
   * - ``tso_regs``, ``tso_ring_node`` and the wrappers
     - 1,859
     - 2%
   * - Total
     - 88,636
     - 100%

The second synthesis, with ``HEADER_CONTEXTS`` fixed at 1, gave 87,784 cells. The units that grew
furthest beyond the first estimates hold wide flop arrays: the checksum unit's two 32-entry FIFOs,
which take two entries a cycle (about 5,000 cells), the parser's 1,024-bit header register with a
write multiplexer on every byte and its masked sum stage, the buffer's 8-entry write queue of two
256-bit beats, and the egress's 5-entry credit buffer of 289-bit beats. The synthesis also maps
each Yosys gate to a cell without logic restructuring (``-noabc``), which raises every count.

With one context, the next segment of a frame is prepared while the current one is sent, and its
first beat follows the current segment's first beat 7 cycles later at the earliest. A segment of
n < 7 beats (192 bytes or less) therefore leaves 7 - n idle cycles, and segments of 7 beats or more
follow each other without one. The workload's segments are far longer, so its figures are
unaffected (see `Throughput`_).

Pipeline
--------

Cycles are counted as ``clk`` edges. Let edge *a* be the ``s_axis_`` handshake of a beat, which
loads the beat into the input FIFO. When the beat is consumed from the FIFO head in the next
cycle, the units see it at these edges:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - a
     - The beat enters the input FIFO (the input register).
   * - a+1
     - Tree stage 1 is registered, and the segment info entry of a segment end in this beat is
       written. The packer registers its write requests and the rotated beat, and the parser's
       copy of the rotated beat loads the same values, the byte count and end flag with the beat
       counted, and the write enables of header bytes 12 to 31.
   * - a+2
     - Tree stage 2 is registered. With an empty write queue and no read on the bank group, the
       buffer performs the write.
   * - a+3
     - The accumulator is updated, and the unfolded sum of a finished segment is written to the
       sum FIFO, or passed to the segmenter when the FIFO is empty.

The checksum pipeline never stalls once a beat is consumed. A segment's sum is written exactly
2 edges after its info entry.

The segmenter issues one command per output beat. From a command at edge *E*, the buffer read
takes place at E+1, the read data are registered at E+2, the merged beat enters the egress output
register at E+3, and it handshakes on ``m_axis_`` at E+4 when ``m_axis_tready`` is high. The
segmenter starts a segment once its record is known, its info entry is present, its commit token
is present or being produced in that cycle, the previous segment's last command has been issued,
and the egress has credit. It does not wait for the sum. The finish stages have the checksum
ready before the beat that holds it is merged. Once a segment's first beat is issued, its beats
are issued on consecutive cycles while credit allows, and credit runs out in the middle of a
segment only when ``m_axis_tready`` is low.

Segment turnaround
~~~~~~~~~~~~~~~~~~

The header beat that holds a segment's TCP checksum must leave at most 10 cycles after the
segment's last payload beat is accepted, that is at edge a+10 at the latest, for every supported
header shape and payload length. The limit applies when every earlier output frame has left by
the handshake of the last payload beat and ``m_axis_tready`` stays high until the checksum beat.

Two paths lead to that beat. The checksum itself passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Stage
     - Work
   * - a
     - Input register
     - The last payload beat enters the input FIFO.
   * - a+1
     - Tree, first half
     - Lane pairs summed under the keep mask. The info entry is written.
   * - a+2
     - Tree, second half
     - Two masked sums, lanes before and after the cut.
   * - a+3
     - Accumulate
     - One 32-bit add. The unfolded sum enters the sum FIFO or its bypass.
   * - a+4
     - Finish, combine
     - Fold to 16 bits, swap for an odd start, add the segment's constant and rewritten words.
   * - a+5
     - Finish, fold
     - Fold and complement, and 0x0000 becomes 0xFFFF.
   * - a+6
     - Egress, merge
     - The checksum is merged into the beat in the egress output register.
   * - a+7
     - Egress, output
     - The beat handshakes on ``m_axis_``.

The checksum alone would let the beat leave at a+7. The command path usually decides. The TCP
checksum lies at byte l4 + 16, which is byte 50 for the smallest header and byte 98 for the
largest l4 (82), so it falls in output beat *j* = 1, 2 or 3. Beat *j* leaves at E+4+j.

For segments after the first, the info entry is written at a+1 and the commit token is produced
by the buffer write at a+2, so the first command is registered at E = a+2 and beat *j* leaves at
a+6+j.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Checksum in output beat
     - Checksum ready for
     - Command path
     - Beat leaves
   * - 1
     - a+7
     - a+7
     - a+7
   * - 2
     - a+7
     - a+8
     - a+8
   * - 3
     - a+7
     - a+9
     - a+9

A beat that is accepted while the input FIFO still holds another beat is consumed one cycle
late. After a hold at the ingress this delay can persist while the input runs without a gap, and
the table's spare cycles cover it (a+10 for beat 3).

For the frame's first segment (segment 0) the context loads the header and record from the parser
bypass, so that the macro round trip is saved. Let edge *d* be the ``s_axis_`` handshake of the
input beat that carries the TCP data offset (byte l4 + 12). The beat is consumed at d+1, and the
parser decides on the transport header in the next cycle, from the rotated beat and the per-frame
terms that it registered with the network decision. The record reaches the segmenter in three
steps.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Signal
     - Carries
     - Edge
   * - ``pr_byp_early``
     - Every record field except the sums A0, K1 and K2
     - d+2
   * - ``pr_byp_sums``
     - A0 and K2 as well. Segment 0 can start one edge earlier.
     - d+3
   * - ``pr_byp_valid``
     - K1 as well. The context takes K1 when it arrives.
     - after ``pr_byp_sums``

``pr_byp_early`` comes at d+2 when the header's last byte has arrived by then, and otherwise at
the edge after the beat that brings it. A0 and K2 follow one edge after the accept, once the
prefix [0, l4) is summed. After the network decision the parser sums one header-register beat a
cycle, each in the cycle that its last prefix byte arrives, and takes the bytes that are not yet
in the header register from the rotated beat. When the prefix's last beat completes in the same
cycle as the beat before it, the two are summed together. The prefix is therefore summed by the
cycle in which the data offset arrives. The segmenter takes the fields and starts segment 0 in
the cycle in which the parser signals that the sums follow at the next edge, so the first command
is registered with the sums.
The context takes A0 and K2 from the bypass a cycle later, its IPv4 header checksum reads K2 from
the bypass in that cycle, and the segment's checksum waits for A0.

Segment 0's checksum beat *j* must leave by a+10, so the first command must be registered by
E = a+6-j. With the data offset and the header end in beat d, E is d+3, so the beat leaves by
d+10 for every j, and a is at least d. When the header ends in a later beat, that beat's
handshake is at most a, and E is at most three edges after it. The context has the edges from E
to E+3 to rewrite beat 0.

Frames that leave nothing delay no later frame past these limits. A descriptor is judged in the
cycle that it reaches the head of its queue. A frame starts while the parser still works on the
frame before, and its start message and first beat go to the parser in the first cycle in which
the parser is free. The parser decides a frame that leaves nothing in the cycle that the frame's
last beat reaches it, or in the next cycle when the frame's network step falls on that beat. A
frame that ends short of its data offset is dropped in the network step, and a frame that ends
inside its first segment short of len is found in the cycle of its accept. The record is written
at the next edge, which frees the parser, so such a frame holds the parser for two or three
cycles. A later frame's last payload beat is therefore consumed late only when it is the frame's
second beat and waited in the input FIFO behind such a frame's beat, and then by one or two
cycles. That frame is at most 64 bytes long, so its checksum lies in output beat 1, which leaves
at d+8 when the beat is consumed at d+1 and by d+10 = a+10 when it is consumed two cycles late.
The segmenter takes a dropped frame from its slot's drop mark and the next frame's record from a
read ahead, so that such frames retire one a cycle.

These rules follow from the derivation and must hold in the RTL:

- The transport decision is made in the cycle that the data offset arrives, and segment 0 starts
  in the cycle before its sums arrive. One more edge on either path puts the cases above at a+11.
- A frame that leaves nothing is decided in the cycle that its last beat reaches the parser, or
  in the next when its network step falls on that beat, and its record is written at the next
  edge, when the next frame's start message goes out.
- A beat that starts below the parser's next needed byte is never held for the parser's report
  (see `Which bytes are summed`_). Otherwise the beat that carries the data offset can wait for a
  report that needs it, and the ingress deadlocks. A frame that ends before its first possible cut
  is never held either.

Throughput
~~~~~~~~~~

The workload run sends two 64 KB TCP sends with a ``gso_size`` of 1,448. Each frame's header is
its own fragment, starting at lane 0, and the payload follows in 4 KB fragments that start at an
odd lane (lane 1 in the counts below). A 4 KB fragment that starts at lane 1 takes 129 input
beats. Each figure counts the cycles from the descriptor handshake to the handshake of the
frame's last output beat.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 54-byte header (``gso64k_cycles``)
     - 66-byte header with TCP timestamps (``gso64k_ts_cycles``)
   * - Frame length
     - 65,536 bytes
     - 65,226 bytes
   * - Payload
     - 65,482 bytes
     - 65,160 bytes
   * - Segments
     - 46 (45 of 1,448 bytes and one of 322)
     - 45 of 1,448 bytes
   * - Output beats of a full segment
     - 1,502 bytes, 47 beats
     - 1,514 bytes, 48 beats
   * - Output beats of the last segment
     - 376 bytes, 12 beats
     - 48 beats
   * - Output beats in total
     - 45 x 47 + 12 = 2,127
     - 45 x 48 = 2,160
   * - Input beats in total
     - 2 + 15 x 129 + 127 = 2,064
     - 3 + 15 x 129 + 117 = 2,055
   * - Input beats until segment 0 is complete
     - 2 + 46 = 48
     - 3 + 46 = 49
   * - Estimated cycles (segment 0, turnaround, output beats)
     - about 48 + 10 + 2,127 = 2,185
     - about 49 + 10 + 2,160 = 2,219
   * - Measured (``workload`` run)
     - 2,180
     - 2,214
   * - Bound
     - 2,200
     - 2,230

The send is bound by the output. A segment takes 1,448 / 32 = 45.25 input beats. The 16 fragment
starts add one beat each over the frame (0.35 a segment), and the bank conflict of each segment
costs about one input cycle, so a segment takes about 46.6 input cycles against 47 or 48 output
beats. The input therefore stays ahead once segment 0 has left, and the output runs without a
bubble. Only beats ahead of the parser's report can be held at the ingress, so any hold falls in
segment 0.

Checksum method
---------------

Checksums are Internet ones'-complement sums of 16-bit big-endian words. The IPv4, UDP and
Ethernet header layouts and the checksum method agree with the thesis "Utilizando SNMP para
Asserções em Hardware", sections 5.1.1 (IP), 5.1.2 (UDP) and 6.1 (checksum), which serves as a
cross-check for the reference model.

The tree pairs bytes by their absolute frame offset. A byte at an even offset is the high byte of
its word and a byte at an odd offset the low byte, whichever lane it arrives in. The tree is
pipelined over two stages and forms two masked sums a beat, for the lanes before a cut and the
lanes from it. The running segment sum is an unfolded 32-bit accumulator, so the single-cycle loop
is one 32-bit add. The longest region that is ever summed is 65,557 bytes (32,779 words), whose
sum stays below 2^32. Each finished segment pushes its unfolded sum (``cs_sum``) into a 32-entry
flop FIFO. Folding, the odd-start swap and the complement happen in the finish stages.

Which bytes are summed
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame or segment
     - Summed region
   * - GSO frame, segment 0
     - From byte 0 to the end of segment 0, header included.
   * - GSO frame, segment k of 1 or more
     - Its payload, from the cut at H + k * ``gso_size``.
   * - Plain frame with NEEDS_CSUM
     - From ``csum_start`` to the frame end, with the checksum field's contents.
   * - Plain frame without NEEDS_CSUM
     - Any bytes, in one entry at the frame end (unused).
   * - Frame dropped by the parser
     - One entry at the end of the forwarded bytes (unused).

H is the parsed header end, l4 plus four times the TCP data offset. The virtio ``hdr_len`` is
only a hint and never sets a cut. Bytes beyond the descriptor's length are never forwarded.

Segment 0 is summed from byte 0 because the tree does not know H while the first beats pass. The
Ethernet and IP header bytes are removed again by the constant A0, and the TCP header bytes stay
in the sum, where they belong. A header that arrives in many small beats therefore needs no held
lane sums. Only the first cut, at H + ``gso_size``, needs H. Because H is at least 54 and
``gso_size`` at least 64, no cut lies below offset 118.

The descriptor ingress therefore holds a beat of a GSO frame that reaches offset 118 or beyond
until the parser reports the header end, unless the beat starts below the parser's next needed
byte (``pr_need_end``). ``pr_need_end`` is 32 until the network header is parsed and l4 + 13
after, so the beat that carries the data offset is never held. A beat taken on this rule ends at
least 40 bytes ahead of the first cut. A held beat stops the whole ingress, the packer and the
parser's feed included. A beat such as bytes 90 to 121 of a frame with two VLAN tags and 40 bytes
of IPv4 options carries the TCP data offset (byte 94) and reaches offset 118. It starts below
``pr_need_end`` (95), and if it were held the frame would never be parsed. A frame whose len is
at most the smallest first cut that its known offsets allow, the larger of 54 and l4 + 20 plus
``gso_size``, has no cut before its end, so none of its beats is held.

Because ``gso_size`` is at least 64, a 32-byte beat holds at most one cut, and it can also hold the
frame end. The info and sum FIFOs therefore take two entries a cycle. The ingress accepts a beat
only while both FIFOs have at least 8 free entries, which keeps room for two entries from every
beat still in the pipeline.

A GSO frame shorter than its parsed header (H greater than the length, or ``tlast`` before byte
H) is dropped and counted. A GSO frame with no payload is one header-only segment with one sum.

Constants
~~~~~~~~~

The parser computes three 16-bit constants into each GSO record. In ones'-complement arithmetic,
where + is the end-around add and -x is ~x:

- A0 = -S[0, l4) - Lt + Ls_0 - fw + fw_0
- K1 = the sum of the TCP header words in [l4, H) except the two sequence words (l4 + 4 and
  l4 + 6) and fw, with the driver's seed at l4 + 16 included, - Lt
- K2 = the sum of the IPv4 header words except the total length (l3 + 2), the ID (l3 + 4) and the
  checksum (l3 + 10)

S[x, y) is the sum of frame bytes x to y - 1 as words at even offsets. Lt = len - l4 is the
unsegmented TCP length, and Ls_k = (H - l4) + L_k is the TCP length of segment k with L_k payload
bytes. fw is the received word at l4 + 12 (data offset and flags), and fw_k its rewritten value
for segment k. The driver seeds the TCP checksum field with the folded pseudo-header sum over Lt,
as Linux does, and the constants replace Lt by the segment's own length.

The finish stages form these results:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checksum
     - Value
   * - TCP, segment 0
     - ~fold(A0 + cs_sum_0)
   * - TCP, segment k of 1 or more
     - ~fold(K1 + seq_k high word + seq_k low word + fw_k + Ls_k + pay_k)
   * - IPv4 header, segment k
     - ~fold(K2 + total length_k + ID_k)
   * - Plain frame
     - ~fold(cs_sum), with the folded sum byte-swapped first when ``csum_start`` is odd

pay_k is fold(cs_sum_k), byte-swapped when k * ``gso_size`` is odd. H is always even (l3, 4 * IHL,
40 and 4 * doff are even), so segment k starts at an odd offset exactly when k * ``gso_size`` is
odd, and a sum weighted by absolute offset is then the byte swap of the segment's own sum. A TCP
or plain checksum of 0x0000 is sent as 0xFFFF, as Linux does, because a zero UDP checksum means
that there is none. The IPv4 header checksum is sent as computed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 24 10 46

   * - Use
     - Macro
     - Count
     - Organisation
   * - Payload buffer, 32 KB
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 16
     - 4 bank groups of 4 banks. A group stores one 256-bit beat. Beat address a (0 to 1023)
       lies in group a mod 4, row a / 4.
   * - Header templates
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 4
     - Macro i holds beat i (bytes 32i to 32i + 31) of the template of slot s, at address s.
   * - Parsed records
     - ``fakeram7_64x28`` (14.63 x 6.0 um)
     - 3
     - One 84-bit record a slot, spread over the three macros.

Every macro is single-port, so each bank group takes one access a cycle. Each frame starts at a
fresh beat address. When a write and a read want the same group in one cycle, the read is
performed, because a frame in flight cannot gap, and the write waits in its queue. The queue holds
at least 8 entries and performs writes in order. This recurs about once per segment and costs
only input cycles, which the output-bound send can spare. The packer writes its partial dense beat
at each segment end at once, and writes the whole beat again when it fills, because the banks
have no byte mask.

The parser writes all four template macros of a slot in one cycle and the record of a slot in one
cycle. These writes have priority and always happen at the next edge. Records are written in slot
order, one for every frame that got a slot, plain frames included. A read that meets such a write
waits one cycle.

A frame can be retired before its record is written, or in the same cycle. A GSO frame of one segment starts on
``pr_byp_sums`` and can leave before K1 is known, and a one-beat plain frame or a parse drop can
be retired in the cycle of its record write. A slot's record is therefore valid only in the lap
that wrote it. Each slot has a lap bit, which is 1 after a core reset and flips with every record
write to the slot, and the segmenter's frame count has a seventh bit above its slot number. The
segmenter reads the record of its current slot only while the two bits are equal. A record
written in or after the cycle that its frame is retired is never taken for the slot's next frame,
which waits for its own record or for the bypass.

The macros read before they write. Their read data appear after the clock edge and are registered
in the next cycle before any logic, and a wrapper never relies on the read data holding while the
macro is not enabled. The kit gives the macros typical timing only. Their clock-to-output of
218 ps and setup and hold of 50 ps each are estimates, and sign-off applies a 10% derate to them.
Expect hold buffers on every macro input.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - gso
   * - 1
     - drop (parse drop). The segmenter skips the frame, pops its entries and releases its beats
       and slot.
   * - 2
     - needs_csum (plain frames)
   * - 3
     - v6
   * - 5:4
     - Number of VLAN tags (l3 = 14 + 4 * tags)
   * - 9:6
     - IHL (IPv4, 0 for IPv6)
   * - 13:10
     - TCP data offset (doff)
   * - 27:14
     - ``gso_size`` for a GSO frame, the insert position ``csum_start`` + ``csum_offset`` for a
       plain frame
   * - 28
     - Bit 0 of ``csum_start`` for a plain frame (the sum must be byte-swapped)
   * - 44:29
     - A0 (GSO)
   * - 60:45
     - K1 (GSO)
   * - 76:61
     - K2 (GSO, IPv4)
   * - 83:77
     - Zero

From the record, l4 = l3 + 40 for IPv6 and l3 + 4 * IHL for IPv4, and H = l4 + 4 * doff.

Flow control
------------

The ingress accepts an input beat only while all of these hold:

- The buffer has at least 2 free beat addresses (1024 less the addresses allocated and not yet
  released, a frame's partial beat included).
- The info and sum FIFOs both have at least 8 free entries.
- The buffer's write queue has at least 4 free entries.

A descriptor is accepted only while a packet slot is free and ENABLE is set. Slots are released in
order as frames finish. Each of these stalls holds ``s_axis_tready`` low. The output
never gaps within a segment, because a segment starts only when all of its payload is in the
buffer.

Errors and drops
----------------

A descriptor that fails a check, and a GSO frame whose parse fails, are dropped whole. The frame's
beats are accepted and discarded up to ``tlast``, the drop is counted, and its reason is kept.
The check order, the codes and the counters are listed under Processing rules in
*Bequia-TSO interface*. If ``tlast`` and the descriptor's length disagree, the segments already
complete stand, the rest of the frame is discarded up to ``tlast``, and the event is counted as a
length error. A frame counted as a drop is never also counted as a length error.

The limits have these reasons:

- A plain frame, and each GSO segment with its header, is at most 9,216 bytes, so one segment
  always fits the 32 KB buffer (codes 1 and 8).
- A GSO frame is at most 65,535 bytes of IP packet plus its link header of up to 22 bytes (two
  VLAN tags), 65,557 bytes in all (codes 1 and 8).
- ``gso_size`` must be at least 64, so that a beat holds at most one cut (code 3).
- The parsed header must fit the 128-byte template (code 6), and the frame must hold it (code 7).
- UDP segmentation (``gso_type`` UDP and UDP_L4) is not supported (code 4), and a GSO frame must
  carry NEEDS_CSUM (code 2), because its checksum is always inserted.
- A GSO frame must parse as the IPv4 or IPv6 TCP frame that its ``gso_type`` names (code 5), and a
  plain frame's checksum field must lie inside the frame (code 9).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 20 20

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 909 ps (870 ps for B0)
     - 10 ns
     - 3% of the period
     - 8 ps
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns
     - 3% of the period
     - 8 ps

Every flop has a synchronous reset or, in the datapath, none, because ASAP7's scan flops have no
asynchronous reset. Each reset enters through a ``tso_reset_sync`` of the domain that it resets.
The three synchronizers bring ``rst_n`` into ``clk``, ``ring_rst_n`` into ``ring_clk``, and
``ring_rst_n`` into ``clk`` for the core side of the register access handshake. A synchronizer has
two synchronizer flops (``stage1``, ``stage2``) and a third register (``held``), whose output is
the reset seen by the logic (``rst``). Its second output, ``rst_any``, is ``stage2`` or ``held``.
The first stage feeds only the second, as the crossing check requires. ``scan_mode`` bypasses all
three, so that the reset pins act directly in test.

``desc_ready`` and ``s_axis_tready`` are each their register ANDed with the inverse of the core
domain's ``rst_any``. The readies therefore fall one ``clk`` edge before the logic's reset takes
effect, and they rise at the first edge at which the logic is out of reset, when their registers
are loaded. No port accepts a transfer in the cycle in which reset takes effect, or while the
logic behind it is in reset. The synchronized reset is ORed into the enable of every clock gate
whose registers take a reset, so gated registers reset too.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Leaves untouched
   * - ``rst_n`` alone
     - Every core-domain flop except the core side of the register access handshake. This covers
       the ingress, the pipeline, the FIFOs, the slots, the buffer pointers, the contexts, the
       egress and all registers. Frames in flight are abandoned.
     - The ring node and the core side of the handshake, which keeps answering requests with the
       error flag set. The contents of the macros, which no pointer reaches after reset.
   * - ``ring_rst_n`` alone
     - The ring node and both sides of the register access handshake. An access in progress is
       lost.
     - All traffic and the core registers.
   * - Both
     - The union of the two. The order in which they are released is free.
     -

``rst_n`` is also the reset of the DMA engine's and the MAC's side of the descriptor link and
the two streams, so after a core reset both streams restart at a frame boundary and the MAC
discards a frame that the reset cut short.

The core side of the handshake never takes ``rst_n``. Its acknowledge is cleared only by the ring
reset synchronized into the core domain. Its error flag and held read data have no reset and are
loaded only by an access, so they keep the last access's values through a ring reset. This matters
because the core side enters a ring reset before the ring side stops, and a response that the ring
side starts in between must carry its own access's answer. While the core domain is in reset it
answers every request with the error flag set and read data 0 and performs no write. Held data
therefore never change while the ring side samples them, and a core reset alone cannot hang or
fool the ring. A ring reset alone clears both sides of the handshake, so no stale request is seen.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

An asynchronous edge can be missed by the first synchronizer stage once through metastability, so
a reset is held by the first stage at most 2 edges after it is asserted. The second stage follows
at the next edge, which raises ``rst_any`` and drops the readies, and the third register at the
edge after that, which raises ``rst``. The flops take their reset value at the next edge, gated
flops included.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - ``rst_n`` (``clk`` cycles)
     - ``ring_rst_n`` (``ring_clk`` cycles)
   * - First stage holds the reset
     - 2
     - 2
   * - Second stage, ``rst_any`` high, readies low
     - 1
     - 1
   * - Third register, ``rst`` high
     - 1
     - 1
   * - Every flop of the domain reset
     - 1
     - 1
   * - Sum
     - 5
     - 5
   * - Specified minimum
     - 8
     - 4

``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk`` running, which keeps 3 cycles
of margin over the sequence. No handshake has to be cleared by it, because the core side of the
register access handshake does not take it. The testbench checks the readies low from the third
``clk`` edge of a core reset, because simulation misses no edge.

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles with both clocks running. That
is one cycle less than the sequence, which is enough because the chain carries a reset on once the
first stage holds it. A reset held for 4 cycles is held by the first stage for at least 2 edges,
so ``rst`` is high for at least 2 edges and every flop of the domain resets. The same sequence in
the core domain takes 5 ``clk`` cycles (4.5 ns), while the ring side needs at least 3 ``ring_clk``
edges (8 ns) to raise its ``rst``, so the core side is in reset first and both sides of the
handshake are in reset together. The ring node starts no response once its second synchronizer
stage holds the reset, one edge before ``rst`` rises, so a response already started sends its
second word at that edge and leaves whole. A response can therefore still leave in the first 3
``ring_clk`` edges after ``ring_rst_n`` falls, or 4 when the first stage misses an edge, and so
no later than a reset of the minimum length ends. On release the core side leaves reset within
4 ``clk`` cycles and the ring side within 4 ``ring_clk`` cycles, so the core side is idle before
the ring side can raise a new request.

After ``rst_n`` rises, ``desc_ready`` and ``s_axis_tready`` rise within 5 ``clk`` cycles (up to
4 edges for the synchronizer and one for the ready register), or within 4 when the first edge
after the release is not missed, as in simulation. After ``ring_rst_n`` rises, the node takes a
request 5 ``ring_clk`` cycles later at the latest, or 4 without a missed edge.

Register ring
-------------

The registers (ID, CONTROL, STATUS, SCRATCH, five counters and DROP_REASON) live in the core
domain and are reached through a daisy-chained register ring on ``ring_clk``. The register map and
the message format are specified in *Bequia-TSO interface*.

A request carries a hop count. The node that receives it at zero takes it, and the others
decrement the count and forward the request one ``ring_clk`` cycle later. Responses are marked by
their RESP bit and are forwarded unchanged. The master keeps one request outstanding on the whole
ring until its response returns, so a node never has to forward a message while it sends its
response. A passing message that arrives anyway while a node sends its response is lost. A request
for the node that arrives before its previous response has returned is lost while the node holds
the previous request, and is taken and answered from the edge at which the node launches its
response. The master rule excludes both.

A node crosses into the core domain with a four-phase request and acknowledge handshake with held
address and data. The ring side raises the request, the core side performs the access and raises
the acknowledge with the error flag and the read data held, the ring side sends the response and
drops the request, and the core side drops the acknowledge. A request that arrives while the
previous acknowledge is still high waits in the held registers until the acknowledge has fallen.

Scan and clock gating
---------------------

Scan replaces every flop with ``SDFHx*`` cells and stitches 8 chains by location. Chains 0 to 6
belong to the ``clk`` domain and chain 7 to the ``ring_clk`` domain, on ``scan_in[7:0]`` and
``scan_out[7:0]``. ``SDFHx*`` shifts from its QN output, so each stage inverts the data. A
chain with an odd number of flops gets an inverter ahead of its ``scan_out``, so every chain returns
its pattern unchanged. No chain ends on the first stage of
a synchronizer, so that no output port is driven from a flop that samples another clock domain.
In the RTL the scan ports are present, ``scan_in`` is unused and ``scan_out`` is tied low until the
flow stitches the chains. ``scan_en`` is the shift enable and ``scan_mode`` is 1 throughout test.

Once the clock tree is built, each chain is put in a new order (``flow/scan_restitch.tcl``): its
flops are grouped by the net on their clock pins, a leaf buffer's or a clock gate clone's, in the
order in which each group first appears, with the chain's first and last flop and every
synchronizer pair kept in place. A shift path inside a group sees no clock skew and needs no hold
buffer. The stitch's own order is kept in ``scan_chains_stitched.txt`` and the final order in
``scan_chains.txt``, which the scan shift check reads.

Clock gates are ``tso_clock_gate`` around ``ICGx1_ASAP7_75t_L``. They sit on the header contexts,
the parser's header register, the template and record staging registers, the held read data and
the counters. A gate drives at most 32 flops, so a wide register is split among several gates with
the same enable. Every gate stands at the same tree depth as an ungated leaf buffer. The gate's
test enable is ``scan_en``, and the synchronized reset is ORed into its enable, except on the held
read data, which no reset clears. The parser's record fields and sums load through plain enables
instead, because their enables settle late in the cycle and a gate needs its enable a whole gated
branch earlier than a register does.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 2:1 with its long side east-west. The starting utilization is 54%,
counted as the flow's ``CORE_UTILIZATION`` counts it (standard cells, taps and macros over the core
area at the floorplan, before the clock tree and repair). The macros cover 17,724 um2. The figures
below come from the first placement, on the RTL with one header context, which reached 55% after
placement and repair.

RTL freeze
    The RTL is frozen at commit af1e8b1, which records the first full pass to GDS (runs/009 and 011),
    and it has not changed since commit 1915496. From then on every RTL change needs a reason
    from a report, a review or a failing test. The outline that the first synthesis and the 54%
    starting utilization gave is fixed with it: die 335.731 x 169.866 um, core 331.668 x
    165.510 um, with the core 2.0 um inside the die on every side. The locked sign-off limits
    are kept outside this repository, so the outline stands here and in the integration notes
    rather than in the limits file.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Die, width x height (um)
     - 335.8 x 169.9
   * - Core, width x height (um)
     - 331.7 x 165.5 (2.00:1)
   * - Standard cell area after synthesis (um2)
     - 10,576 (28,300 with the macros)
   * - Standard cell area after placement and repair (um2)
     - 12,650 (30,374 with the macros)
   * - Macro area (um2)
     - 17,724
   * - Starting utilization
     - 54% at the floorplan, 55% after placement and repair

Placement
~~~~~~~~~

::

   north +--------------------------------------------------------------+
         | P P | P P | P P | P P   payload banks, row A   |  T  |  T     |
         | P P | P P | P P | P P   payload banks, row B   |  T  |  T     |
   desc  |            egress realigner (crossbar)   contexts   D        | m_axis
   s_axis| input regs, packer, parser, checksum      segmenter   egress | (east)
   (west)|  clk trunk                 ring node, registers               |
         clk --------------- ring and scan pins (south) ---------------+

The 16 banks stand in two rows of eight along the north edge. Each bank group is a 2 x 2 block
whose pin edges face one shared channel of about 14 um, so one 256-bit bus leaves each group. The
upper row (row A) is flipped north-south, so the four clock pins of a group, which sit at the top
of a bank's pin edge, meet mid-channel beside one clock buffer. The four template macros form a
2 x 2 block in the northeast corner, flipped the same way, with their pins toward a shared channel
of 52 um. The templates bring 2,084 signal pins to that channel (256 read bits, 256 write bits,
address and controls on each), against 556 for a bank group, so the channel is wide enough to
carry them south at a bank channel's density. Over the macros only M6 runs east-west, so the pins
cannot escape sideways there, and an 8 um channel overflowed global routing (run 007). A bank
group is 16.72 + 14 + 16.72 = 47.4 um wide and the template block 33.25 + 52 + 33.25 = 118.5 um.
Four groups and the template block come to 308 um of the core's 331.7 um.

The three record macros sit beside the segmenter, south of the templates. The egress realigner
sits south of the bank rows and west of the contexts, and the egress registers sit at the east
edge beside the ``m_axis_`` pins. The ingress occupies the west and south, and the ring node and
registers sit by the ring pins on the south edge. Macro pins are on M4 at the macro's west edge
(east when mirrored), and M5 to M7 route over the macros. Soft blockages keep logic out of the
channel mouths.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Ports
     - Count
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

On the 169.9 um west edge, 421 pins come to one every 0.40 um, several tracks of the kit's
horizontal pin layers apart.

Clock tree
~~~~~~~~~~

The tile spine drops the clock at the southwest corner, far from most of its loads. An H-tree of
the project's own is built over the registers' bounding box (``flow/cts_tree.tcl``). The tree
halves the box across its long side and then quarters each half twice, which gives 32 tap regions
of about 41 by 41 um. The buffers at each half's centre drive the arms to its four quarters, whose
82 um spans each get a repeater, since a routed arm with four loads takes a 55 ps slew no further
than about 75 um. The repeater stands at the free point, off the macros and their halos, that
makes the longer of its two spans shortest: the one from the arm's head and the one to its
farthest load. Buffers whose point falls on a macro move to the nearest free point, found by a
search in rings of 1 um, since the banks abut in pairs and the nearest edge of one bank can lie
inside the next. Those arms have the same length and the same number of stages,
wherever the registers are. In each quarter, the last level's buffers stand at the centre of their
own loads, as the tap buffers do, because tap buffers can stand 40 um beyond their region's
centre, which gave an arm of run 018 78 ps of slew. Each arm gets buffers of its own, at most four
loads each, and the SRAM clock buffers count among the loads of the last level.

A trunk of placed ``BUFx24`` cells in four stages carries the clock from the pin through the
centre toward each half's first-level buffers, which it drives directly. The longest path, to the
east half's buffers, is cut into four spans of about 80 um: the second and third stages stand on
the line to the centre, and each half's fourth stage three spans along its own path. The trunk
fans out on its way, to two loads on each of its first three nets and two or three on the fourth,
two where the first-level buffers stand over 75 um away. With three stages, the east half's last
span of about 100 um read up to 79 ps of slew routed. A first-level buffer whose arm runs on from
the fourth stage without turning back stands at the free point on that path that cuts it into two
equal spans, which keeps the path's length. The halves have no buffers of their own.

In a tap region, the free registers are grouped by position into leaf buffers of at most 16, and
the clock gates stand beside the leaf buffers as loads of the tap buffers, at most 12 loads a tap
buffer. A gated register therefore sits one gate below the tap and a free register one leaf
buffer below it. Where placement spreads a gate's registers, the gate is cloned once for every
25 um tile that they occupy, with at most 8 registers a clone, and each clone is placed among its
registers, because an ``ICGx4`` with 16 registers took 78 ps at SS against 29 ps for a leaf buffer.
The SRAM clock pins are taken off before the tree is built and hung on buffers of their own, which
join the tree beside the tap buffers, so that they are clocked at the tap buffers' depth. The tree
builder of the flow builds only the ring clock's tree.

The trunk, the tree, the clock gates and the SRAM clock buffers use SLVT cells, because in LVT the
path to the farthest register alone would take most of the 350 ps. Clock nets route on M6 and M7,
whose resistance is about 12 ohm/um against 19 on M5, and the trunk and tree nets carry a
double-spacing rule. The global router charges a net with that rule about 200 tracks on an edge of 22 to
27, so it never removed the overflow at the trunk's third stage and the east half's centre with
the rule on the trunk and the first-level arms alone, and stops on the wide rule (GRT-0228). The
flow takes the rule off for every global route and puts it back for the detailed router. A wider wire gains
nothing in sign-off: the kit's width tables allow nothing between the minimum and 0.16 um on M6
and M7, and its extraction rules hold one width on each layer, so a 0.16 um wire reads the
minimum width's 11.9 ohm/um. Every clock pin, macros included, must meet the kit's 60 ps clock
slew. Port registers must sit within 5% of the period (45 ps for A0) of the mean clock arrival.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the whole core including the macros, whose
supply pins are on M4, and M7 straps that form the block's supply pins. Over each macro the M5
straps stand five times as dense (a VDD and a VSS strap every 1.08 um), because a macro's
current leaves its thin M4 rails only where an M5 strap crosses them, and each macro has M6
straps of its own every 2.7 um that join the M7 straps. The three record SRAMs are stacked
0.48 um apart, so their grid keeps a halo of only 0.2 um above and below, and its M5 straps reach
every rail of each macro. Signals use M1 to M7.

The 3% static drop allowed on each rail is shared, because the drops of the chip's grid and the
block's add. The block keeps at most 2%, from its M7 supply pins to every cell and macro pin, and
the chip's grid at most 1%, from its bumps to those pins. The block's analysis uses these macro
powers:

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

The standard-cell power comes from the activity of the workload run. Two thirds of the macro
power sits in the bank rows along the north edge, where the M5 and M6 straps run over the macros.

The block's supply pins are its M7 straps, 64 for VDD and 65 for VSS, 0.544 um wide (the widest
M7 width of the kit), running north-south over the whole core. Each net has a strap every 5.4 um,
and over the record SRAMs every 2.7 um, because those three macros draw about 24 mA a net from a
column 15 um wide. You
feed them from the chip's M8 grid. A VDD and a VSS strap of M8 must cross the block at least every
27 um, and each crossing must join the M7 strap of its net through a V7 array across the full
strap width.

Static IR drop is judged at the SS corner, with the workload's power and the macro powers
above. The block is fed only where seven M8 rows of each net cross its M7 straps of that net,
which gives 448 feed points on VDD and 455 on VSS, in block coordinates:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Net
     - M7 strap centres, x (um)
     - M8 rows, y (um)
   * - VDD
     - 4.852 + 5.4 k, k = 0 to 60, and 218.152, 223.552, 228.952
     - 3 + 27 j, j = 0 to 6
   * - VSS
     - 4.052 + 5.4 k, k = 0 to 61, and 217.352, 222.752, 228.152
     - 5 + 27 j, j = 0 to 6

No point of a strap is then more than 13.5 um from its nearest feed. The block draws about 4 W
per mm2 at SS, half of it in the macros, and with M8 rows 54 um apart and half as many M7
straps the drop reached 8.9% (run 009). The block's 2% covers the drop from these points to every
cell and macro pin, and the chip's 1% the drop from its bumps to the M8 straps and through the V7
arrays. A denser M8 grid only lowers the block's drop. If your straps
fall elsewhere, or more sparsely, the block's analysis must be run again with your crossings.

Threshold voltages and the B0 margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are LVT, with SLVT on at most 28% of cells. A0 stays at or under 24% SLVT, and its flow
repairs to a setup margin of 40 ps. B0's period is 39 ps shorter and its setup uncertainty stays
at 27.3 ps (see B0 timing ECO), so a path with 39 ps of slack at A0 still meets B0. B0's rounds
then fit in 4% of the A0 block's logic instances (the cells with a signal pin; fill, decap and tap
cells, which every round removes and places again, are neither counted nor in the base), which
is 4,425 of the 110,640 logic instances of the A0 block of run 029 (commit f27b482), and
under the same SLVT cap.

B0 timing ECO
-------------

B0 is the level ``tso_b0``, with its own sign-off configuration, a ``[frozen]`` table and its own
targets. Each ECO round is a script on the routed A0 database that sizes, re-thresholds, buffers or
moves standard cells. The rounds together touch at most 4% of the A0 block's logic instances, each
counted once whether it was added, removed, resized, re-thresholded or moved (``scripts/b0_changes.py``,
which also holds the macros' origins and orientations and the clock root, the ``clk`` pin and the
trunk up to its tap, to A0). B0 is a single round (``make b0``), so that the block that sign-off
judges is the round's only result, in two steps, each timed with the sign-off's own extraction
of the block that it starts from at both corners. The first step (``b0r``) chooses SLVT twins on
the A0 block for the cells on the setup misses at 870 ps and for the drivers of pins near the slew
limit (``flow/eco_vt.tcl``) and makes those swaps before it reads the parasitics. It then repairs
at 870 ps with threshold swaps and larger cells only (``flow/eco.tcl``, 10 ps of setup and 8 ps of
hold margin), since a resized cell keeps its nets' extracted parasitics where a buffer, a clone or
a pin swap changes a net, which the repair then times without its wire, and routes the changed nets
again, as the closing ECO does. A buffer that B0 needs is placed by a script at a chosen place
ahead of that route, never by the repair. The second step (``b0``) gives the cells on any setup
miss left in the routed block's extraction their SLVT twin (``flow/eco_vt.tcl`` and
``flow/eco_vt_apply.tcl``), and then the clock buffer of the registers on the misses that remain
its slower LVT twin, one level up from the register and then the next, below the clock trunk and
tree. Each such trial reads the constraints again, so that the port budgets take the reference
register that sign-off would choose on the slowed tree, and the swap stays only where every
register behind that buffer keeps 5 ps of setup slack on the paths that it launches and 5 ps of
hold slack at its inputs, no port path loses its margin, and the tree stays within 60 ps of clock
slew, 350 ps of insertion and 80 ps of skew at SS, read at both corners with the sign-off's
extraction. This step needs no route. A twin has the same layout, so swapped cells keep their
wires.
``B0_ROUTED=0`` makes the round the swaps on the A0 block alone, with no route. ``make
signoff-b0`` proves the round's block equivalent to A0 and signs it off at 870 ps.

B0's functional mode reads the A0 functional constraints at 870 ps (``TSO_CLK_PERIOD``) and then
``eco/tso_b0_func.sdc``, which sets the core clock's setup uncertainty back to 27.3 ps: the A0
constraints derive 3% of the period, 26.1 ps at 870 ps, below the least value of 27.3 ps. The
round's repair reads the same pair (``eco/tso_b0_flow.sdc``). The port budgets are fractions of the
period and scale with it: the external delays of the descriptor inputs, the payload stream and
the MAC stream are 35%, 40% and 50% of the period, 304.5, 348 and 435 ps at 870 ps, which leaves
the block 566, 522 and 435 ps of each cycle. B0's sign-off has its own design file at 870 ps,
so that the bench, the power figure and the IR drop are taken at B0's clock, with A0's SS power
corner and M8 feed points.

Closing ECO
-----------

The routed block of the flow is closed by three scripted ECO rounds on its database, each on the
block that the one before it wrote, and each timed with the sign-off's own extraction of that block
at both corners. The first (``make eco``, ``flow/eco.tcl`` and ``flow/eco_route.tcl``) buffers the
scan enable branch nets (the functional SDC holds ``scan_en`` at 0, so the flow's repairs skip
them) and nets within 3% of the slew limit, repairs setup to 10 ps of margin and hold to 8 ps,
legalizes only the new and resized cells, writes the repaired block, and routes the changed nets
again in a step of its own. Where the setup repair stops on a net whose global route does not
reach all its pins (RSZ-0074), the net and its driver are kept as they stand and the repair runs
on; a net named twice makes it run on without buffering, and a third stop ends the repair where it
stands, for sign-off to judge. Where the router finds a pin without an access point (DRT-1231), the
attempt records the nets of the named pins' cells and stops, and the next attempt starts again
from the repaired block with those nets freed as well. The second (``make eco2``, the same
scripts) puts a repeater halfway to the load pins that stay within 3% of the slew limit, whose
slew comes from the wire rather than the driver, and repairs with 10 ps of setup and 5 ps of hold
margin. A routed round sees the nets that it creates without wires (wire load models), so the
third (``make eco3``, ``flow/eco_vt.tcl`` and ``flow/eco_vt_apply.tcl``) reads the extraction of
the second round's block and gives the cells on any remaining setup miss, and the drivers of pins
near the slew limit, their SLVT twin. A twin has the same layout, so that round needs no route.
The rounds are part of A0, not B0 rounds. A routed round also renames any net that shares its
name with a cell, which neither a Verilog netlist nor OpenSTA's SPEF reader can hold. The tree
and scan enable hooks name their nets apart from their cells.

Sign-off and own checks
-----------------------

``signoff run signoff/tso.toml`` is the sign-off, in both modes at the SS and FF corners. The
project's own scripts measure what the command does not: the starting utilization, the SLVT share,
insertion delay, skew and slew over every register and macro clock pin, the segment turnaround,
scan shift through every chain, and a four-state reset simulation in which no control output is
unknown after reset.
