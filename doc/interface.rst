Bequia-TSO interface
====================

Bequia-TSO takes virtio-net transmit packets from the virtqueue DMA engine and hands Ethernet
frames to the port MAC. Each packet arrives as a descriptor on a 128-bit valid/ready link and a
frame on a 256-bit AXI4-Stream, and it leaves as one or more frames on a 256-bit AXI4-Stream. The
registers are reached through a daisy-chained register ring on its own clock. This document
specifies everything that you can observe at these ports, fully enough to verify the block from.

Ports
-----

The descriptor link and both streams belong to the ``clk`` domain. The ring ports belong to the
``ring_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps (870 ps for B0).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous, synchronized inside.
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - 1
     - Descriptor ready.
   * - ``desc_data``
     - in
     - 128
     - Descriptor (see `Descriptor`_).
   * - ``s_axis_tdata``
     - in
     - 256
     - Input frame bytes. Lane i is bits 8i + 7 to 8i, and lower lanes come first in frame order.
   * - ``s_axis_tkeep``
     - in
     - 32
     - Lanes that carry frame bytes.
   * - ``s_axis_tlast``
     - in
     - 1
     - The beat holds the frame's last byte.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat ready.
   * - ``m_axis_tdata``
     - out
     - 256
     - Output frame bytes, packed from lane 0.
   * - ``m_axis_tkeep``
     - out
     - 32
     - Lanes that carry frame bytes.
   * - ``m_axis_tlast``
     - out
     - 1
     - The beat holds the output frame's last byte.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat ready.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 4 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous, synchronized inside.
   * - ``ring_in_valid``
     - in
     - 1
     - Ring word valid, from the previous node.
   * - ``ring_in_data``
     - in
     - 32
     - Ring word, from the previous node.
   * - ``ring_out_valid``
     - out
     - 1
     - Ring word valid, to the next node.
   * - ``ring_out_data``
     - out
     - 32
     - Ring word, to the next node.
   * - ``scan_mode``
     - in
     - 1
     - 1 in test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock-gate test enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are in the ``clk`` domain, chain 7 in the ``ring_clk``
       domain.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied low in the RTL, driven by the chains after stitching.

Hold ``scan_mode`` and ``scan_en`` low in functional operation.

Descriptor
----------

``desc_data[95:0]`` carries the 12-byte virtio-net header, byte j in bits 8j + 7 to 8j, with its
fields little-endian. ``desc_data[127:96]`` carries the frame length in bytes (len).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Use
   * - 7:0
     - flags
     - Bit 0 is NEEDS_CSUM. The other bits are ignored.
   * - 15:8
     - gso_type
     - Bits 6:0 select 0 NONE, 1 TCPV4, 3 UDP, 4 TCPV6 or 5 UDP_L4. Bit 7 (ECN) is ignored.
   * - 31:16
     - hdr_len
     - Ignored.
   * - 47:32
     - gso_size
     - Segment payload size G for GSO frames.
   * - 63:48
     - csum_start
     - Start of the summed region of a plain frame.
   * - 79:64
     - csum_offset
     - Offset of the checksum field from ``csum_start`` in a plain frame.
   * - 95:80
     - num_buffers
     - Ignored.
   * - 127:96
     - length
     - Frame length in bytes.

A frame with ``gso_type`` bits 6:0 equal to 1 or 4 is a GSO frame, and one with 0 is a plain frame.

Streams
-------

The input frame is the whole Ethernet frame without FCS, headers first, delivered as fragments.
These rules hold on ``s_axis_``:

- Each beat's ``s_axis_tkeep`` is one contiguous run of 1 to 32 ones, at any offset.
- A beat belongs to one frame, and ``s_axis_tlast`` marks the beat that holds the frame's last
  byte.
- A frame's first beat is offered only after its descriptor has been accepted. Descriptors may
  run ahead of their frames, and frames arrive in descriptor order. At most three accepted
  descriptors wait for their frames' ``tlast`` beats: the frame being received and two more.
- ``s_axis_tvalid`` may be low for any number of cycles between beats.

The block sends one output frame for each segment that leaves, in descriptor order and, within a
GSO frame, in segment order. These rules hold on ``m_axis_``:

- Frames are packed from lane 0. ``m_axis_tkeep`` is all ones except in a frame's last beat,
  where it covers lanes 0 to n - 1 for the n bytes of that beat.
- The data in lanes outside ``m_axis_tkeep`` have no meaning, and a checker must mask them.
- Once a frame's first beat has been sent, its beats follow with no gap while ``m_axis_tready``
  is high, so the MAC never underruns.
- Gaps may occur between frames.

Processing rules
----------------

These rules give what leaves the block for every input. Checksums are Internet ones'-complement
sums of 16-bit big-endian words, fold() adds the carries back until 16 bits remain, and a sum over
an odd number of bytes pads the last byte with zero.

Descriptor checks
~~~~~~~~~~~~~~~~~

Every accepted descriptor is checked in this order, and the first check that fails gives the drop
code:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Code
     - The descriptor is dropped when
     - Applies to
   * - 1
     - len is below 14, or above 9,216 for a frame that is not a GSO frame, or above 65,557 for a
       GSO frame
     - all frames
   * - 4
     - ``gso_type`` bits 6:0 are not 0, 1 or 4 (UDP, UDP_L4 or unknown)
     - all frames
   * - 2
     - NEEDS_CSUM is clear
     - GSO frames
   * - 3
     - ``gso_size`` is below 64
     - GSO frames
   * - 9
     - NEEDS_CSUM is set and ``csum_start`` + ``csum_offset`` + 2 is above len
     - plain frames

A dropped descriptor gets no slot. Its frame's beats are accepted and discarded up to
``s_axis_tlast``, and nothing leaves for it.

Header parse
~~~~~~~~~~~~

A GSO frame's headers are parsed from its first bytes. The parser sees only bytes below both the
``tlast`` byte and len.

- The ethertype is at byte 12. While it is 0x8100 or 0x88A8 and fewer than two VLAN tags have been
  taken, a tag of 4 bytes is skipped and the ethertype read again. l3 = 14 + 4 * tags (14, 18 or
  22).
- TCPV4 needs ethertype 0x0800, IP version 4, IHL of 5 or more, protocol 6, and the MF flag and
  fragment offset both zero. l4 = l3 + 4 * IHL.
- TCPV6 needs ethertype 0x86DD, IP version 6 and next header 6. l4 = l3 + 40.
- The TCP data offset (doff) must be 5 or more. The parsed header end is H = l4 + 4 * doff.

The first of these conditions that applies gives the drop code:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Code
     - The frame is dropped when
   * - 5
     - A requirement above fails, or the visible bytes end before the bytes needed to decide.
   * - 6
     - H is above 128.
   * - 7
     - H is above len, or ``tlast`` comes before byte H.
   * - 8
     - H + ``gso_size`` is above 9,216, or len - l3 is above 65,535.

The rest of a dropped frame is discarded up to ``tlast``, and nothing leaves for it. ``hdr_len``
is never used. ``csum_start`` and ``csum_offset`` are ignored for GSO frames.

Plain frames
~~~~~~~~~~~~

A plain frame leaves unchanged as one output frame, except when NEEDS_CSUM is set. The block then
sums the bytes from ``csum_start`` to len - 1 as words starting at ``csum_start``, with the
checksum field's contents included, and writes c = ~fold(sum) big-endian at bytes
``csum_start`` + ``csum_offset`` and the next one. A c of 0x0000 is sent as 0xFFFF.

GSO frames
~~~~~~~~~~

Let G = ``gso_size`` and P = len - H be the payload bytes. The frame leaves as
n = max(1, ceil(P / G)) segments. Segment k (0 to n - 1) carries L_k = G payload bytes, and the
last one P - (n - 1) * G. A frame with P = 0 leaves as one header-only segment with L_0 = 0.
Output frame k is the header bytes 0 to H - 1, rewritten, followed by frame bytes H + k * G to
H + k * G + L_k - 1.

The header is rewritten for segment k as follows. Every other byte is sent as received.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Offset
     - Value in segment k
   * - IPv4 total length
     - l3 + 2
     - (H - l3) + L_k
   * - IPv4 ID
     - l3 + 4
     - ID + k, modulo 2^16
   * - IPv4 header checksum
     - l3 + 10
     - ~fold(sum of the IPv4 header words with the new length and ID and a checksum of 0). A
       result of 0x0000 is sent as it is.
   * - IPv6 payload length
     - l3 + 4
     - (H - l3 - 40) + L_k
   * - TCP sequence number
     - l4 + 4
     - seq + k * G, modulo 2^32
   * - TCP flags
     - l4 + 13
     - FIN (0x01) and PSH (0x08) are kept only in the last segment, CWR (0x80) only in the first.
       The other flags are unchanged.
   * - TCP checksum
     - l4 + 16
     - c as below

The driver seeds the TCP checksum field with the folded pseudo-header sum over the unsegmented TCP
length Lt = len - l4. For segment k, with the TCP length Ls = (H - l4) + L_k, the seed is adjusted
to seed' = fold(seed + ~Lt + Ls), where ~Lt is the 16-bit complement. Then c = ~fold(sum over the
rewritten TCP header with seed' in the checksum field, plus the segment's payload). A c of 0x0000
is sent as 0xFFFF.

Length mismatch
~~~~~~~~~~~~~~~

For a frame that is not dropped, let B be the number of bytes delivered up to and including the
``tlast`` beat. Segment lengths, flags and n are always computed from len.

- B = len is the normal case.
- With ``tlast`` early (B below len), every segment whose bytes all lie below B is sent, and the
  segment in progress at ``tlast`` is discarded. A frame that ends exactly at a cut loses only the
  segments after it. A plain frame is discarded whole.
- With ``tlast`` late (no ``tlast`` within the first len bytes), the bytes from len onwards are
  discarded up to ``tlast``, and the frame's last segment, which ends at len, is discarded too.

Either case counts one length error. A frame counted as a drop is never also counted as a length
error.

Outcome for every input
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Input
     - Leaves the block
     - Counters
   * - Descriptor fails a check
     - Nothing
     - FRAMES_IN, DROPS, DROP_REASON
   * - GSO frame fails the parse
     - Nothing
     - FRAMES_IN, DROPS, DROP_REASON
   * - Plain frame, B = len
     - One frame, checksum inserted when NEEDS_CSUM is set
     - FRAMES_IN, SEGMENTS_OUT + 1, FRAMES_OUT
   * - Plain frame, B different from len
     - Nothing
     - FRAMES_IN, LENGTH_ERRORS
   * - GSO frame, B = len
     - n segments
     - FRAMES_IN, SEGMENTS_OUT + n, FRAMES_OUT
   * - GSO frame, ``tlast`` early at H or later
     - The segments that end at or below B
     - FRAMES_IN, SEGMENTS_OUT for each, LENGTH_ERRORS
   * - GSO frame, ``tlast`` late
     - Segments 0 to n - 2
     - FRAMES_IN, SEGMENTS_OUT + (n - 1), LENGTH_ERRORS

Timing at the ports
-------------------

The engine sustains one beat per cycle in both directions within a frame. With one header
context, ``m_axis_tready`` high and the input ahead, each segment of a GSO frame after the first
starts 7 cycles after the first beat of the segment before it, or in the cycle after that
segment's last beat when that is later. The idle cycles between output frames, and with two or
three contexts between the segments of a frame, are free.

The header beat that holds a GSO segment's TCP checksum handshakes on ``m_axis_`` at most 10
``clk`` cycles after the ``s_axis_`` handshake of the beat that holds the segment's last payload
byte, for every supported header shape and payload length. The limit applies when every earlier
output frame has left by that handshake and ``m_axis_tready`` stays high until the checksum beat.
A header-only segment has no payload beat. Its last beat handshakes at most 14 ``clk`` cycles
after the handshake of the header's last beat, under the same conditions.

The workload run sends two 64 KB TCP sends with a ``gso_size`` of 1,448, each with its header as
its own fragment and its payload in 4 KB fragments that start at odd lanes, with
``m_axis_tready`` held high. Each send starts from an idle block, with its descriptor handshake
as the first cycle. Each figure counts the ``clk`` cycles from the descriptor handshake to the
handshake of the frame's last output beat.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Figure
     - Frame
     - Output beats
     - Bound
   * - ``gso64k_cycles``
     - 65,536-byte IPv4 frame, 54-byte header, 46 segments
     - 2,127
     - 2,200
   * - ``gso64k_ts_cycles``
     - 65,226-byte IPv4 frame, 66-byte header with timestamps, 45 segments
     - 2,160
     - 2,230

Registers
---------

The registers are 32 bits wide, in the core domain, at byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x54534F01
     - Constant.
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 ENABLE. Bit 1 CLEAR (write 1 to clear every counter, reads 0). Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - Bit 0 IDLE (no frame in flight and the output empty). A frame is in flight from its
       descriptor's handshake until its ``tlast`` beat has been taken and everything that it sends
       has left, dropped frames included. Bits 14:8 slots in use (0 to 64). A frame takes its slot
       when its descriptor leaves the descriptor queue, and gives it back when its last segment
       starts to leave. Bits 26:16 buffer beats in use (0 to 1024). A segment's buffer beats are
       counted until its last beat has been read from the buffer, which is before it has left the
       port. Other bits read 0.
   * - 0x00C
     - SCRATCH
     - RW
     - 0x00000000
     - 32 bits of storage.
   * - 0x010
     - FRAMES_IN
     - RO
     - 0x00000000
     - Accepted descriptors, dropped or not, counted in the cycle after the descriptor's
       handshake.
   * - 0x014
     - FRAMES_OUT
     - RO
     - 0x00000000
     - Frames whose every segment has been sent. A frame with a length error never counts.
   * - 0x018
     - SEGMENTS_OUT
     - RO
     - 0x00000000
     - Output frames (a plain frame counts one).
   * - 0x01C
     - DROPS
     - RO
     - 0x00000000
     - Dropped frames, by descriptor check or parse.
   * - 0x020
     - LENGTH_ERRORS
     - RO
     - 0x00000000
     - Frames with a length mismatch.
   * - 0x024
     - DROP_REASON
     - RO
     - 0x00000000
     - Bits 3:0 hold the code of the drop recorded last. A parse drop is recorded when the parser
       decides it, which can come after the descriptor drop of the next frame. Other bits read 0.

These access rules apply:

- Every register resets with ``rst_n``, and STATUS reads 0x00000001 after reset.
- A write of CONTROL sets ENABLE from bit 0 every time. To clear the counters and keep the engine
  enabled, write 0x00000003.
- With ENABLE clear, ``desc_ready`` stays low. Frames whose descriptors were already accepted are
  processed and sent in full.
- A write to a RO register is ignored and answered without error.
- Any other address, including one that is not word-aligned, answers with the error flag. A read
  returns 0 and a write is ignored.
- The counters are 32 bits wide and wrap.
- Read the counters after STATUS shows IDLE to see every event of the traffic before it.

Register ring
-------------

A message is two consecutive words with ``ring_*_valid`` high in both cycles. Messages may follow
each other without a gap.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word 0 bits
     - Field
     - Meaning
   * - 31
     - RESP
     - 0 for a request, 1 for a response.
   * - 30
     - WRITE
     - 1 for a write. A response repeats the request's value.
   * - 29
     - ERR
     - Error flag of a response. 0 in a request.
   * - 28:24
     - HOP
     - Hop count of a request. 0 in a response.
   * - 23:12
     - zero
     - Sent as zero.
   * - 11:0
     - address
     - Register byte address, bits 1:0 zero. A response echoes it.

Word 1 carries the write data of a write request and the read data of a read response, and zero
otherwise.

The node handles each message as follows:

- A request with HOP other than 0 is forwarded, both words, with HOP - 1, one ``ring_clk`` cycle
  later.
- A request with HOP 0 is taken by the node and not forwarded. The node performs the access in the
  core domain and then sends a response with RESP 1, WRITE as requested, ERR, HOP 0, the address
  echoed, and word 1 holding the read data or 0.
- A response is forwarded unchanged, one ``ring_clk`` cycle later.
- The node sends its own response only while no message passes through it, so a forwarded message
  goes first and the response waits.

With no message passing through and ``clk`` at its functional period, the first word of the
response leaves 5 or 6 ``ring_clk`` cycles after the first word of the request arrived, counted
from the ``ring_clk`` edge that samples the request's first word to the edge that launches the
response's first word on ``ring_out_data``. The error
flag is set when the address is not one of the registers or when the core domain was in reset, and
in both cases no write was performed and the read data are 0.

The master must keep at most one request outstanding on the whole ring, and it sends the next
request only after the response to the previous one has returned.

Resets at the ports
-------------------

The minimum lengths are 8 ``clk`` cycles for ``rst_n``, with ``clk`` running, and 4 ``ring_clk``
cycles for ``ring_rst_n``, with both clocks running. Edges below are rising edges of the named
clock after the reset input changed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - ``rst_n``
     - ``ring_rst_n``
   * - ``desc_ready``, ``s_axis_tready``
     - Low after the third ``clk`` edge at the latest, one edge before the logic's reset takes
       effect. Rise within 5 ``clk`` cycles after ``rst_n`` rises, or within 4 when the first edge
       after the release is not missed.
     - Unaffected.
   * - ``m_axis_tvalid``
     - Low after the fifth ``clk`` edge at the latest, until the next frame leaves. A frame in
       progress ends without ``m_axis_tlast``.
     - Unaffected.
   * - ``ring_out_valid``, ``ring_out_data``
     - Unaffected. Responses to requests that reach the core side while it is in reset carry ERR.
     - Low after the fifth ``ring_clk`` edge at the latest. A response can still leave in the
       first 3 ``ring_clk`` edges after ``ring_rst_n`` falls (4 when the first edge is missed),
       whole and with its access's own answer, and a message that arrives in those edges may still
       be forwarded, whole or cut. After them nothing is taken or forwarded, and no response
       returns.

``rst_n`` also resets the DMA engine's and the MAC's side of the descriptor link and both streams.
After a core reset, the descriptor link and both streams restart at a frame boundary, and the MAC
discards a frame that the reset cut short. Every counter and register returns to its reset value.

After ``rst_n`` rises, a descriptor or beat offered in the first cycle is accepted once the ready
rises. A register access whose request reaches the core side before the core reset has ended is
answered with ERR, and the core side leaves reset within 4 ``clk`` cycles after ``rst_n`` rises.
After ``ring_rst_n`` rises, the node takes a request 5 ``ring_clk`` cycles later at the latest, or
4 when the first edge after the release is not missed. The master must send nothing to the node
in the first 5 ``ring_clk`` cycles after ``ring_rst_n`` rises. A message that arrives earlier can
be lost, or cut to its second word, which the node may forward alone.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A CLEAR write and a counter increment in the same cycle
     - Clear wins. The counter reads 0 and the event is not counted.
   * - A counter read in the cycle the counter increments
     - The read returns the value before the increment, and the increment is kept.
   * - A counter read in the cycle the counter wraps
     - The read returns 0xFFFFFFFF, and the counter continues from 0.
   * - A descriptor drop and a parse drop in the same cycle
     - DROPS increases by 2. DROP_REASON takes the descriptor's code, because that frame is the
       later one.
   * - A CONTROL write that clears ENABLE and a descriptor offered at the same time
     - The order is free. The descriptor is accepted or not, and an accepted one is processed
       normally. ``desc_ready`` is low before the write's response leaves the node.
   * - A buffer read and a buffer write on the same bank group in one cycle
     - The read is performed and the write waits in the write queue. The output is unaffected,
       and the input at most sees ``s_axis_tready`` low for a cycle. No data at the ports change.
   * - A template or record write and a read of the same macros in one cycle
     - The write is performed and the read waits a cycle. Nothing changes at the ports.
   * - A frame retired in the cycle that its record is written, or before it
     - The record is used for no later frame. The slot's next frame takes its own record or the
       bypass, and nothing changes at the ports.
   * - A segment end and the frame end in one input beat
     - Both are handled in that cycle. Nothing changes at the ports.
   * - A descriptor offered in the cycle a core reset takes effect
     - Not accepted, because ``desc_ready`` is low. A descriptor accepted before it is discarded
       with its frame.
   * - An input beat offered in the cycle a core reset takes effect
     - Not accepted, because ``s_axis_tready`` is low.
   * - A passing message arriving while the node sends its response
     - Lost.
   * - A request for the node arriving before its previous response has returned
     - Lost while the node holds the previous request, and taken and answered from the edge at
       which the node launches its response. The master rule excludes both.
   * - A request arriving while the previous access's acknowledge has not yet fallen
     - The request waits in the node and is performed once the acknowledge has fallen, and it is
       answered within the latency given under Register ring.
   * - A core reset during a ring access
     - A response always returns, so the ring never hangs. An access performed before the reset
       reached the core side answers normally. One that reaches the core side during the reset
       answers with ERR and read data 0, and no write is performed.
   * - A ring reset during a ring access
     - A response can still leave in the first 3 ``ring_clk`` edges after ``ring_rst_n`` falls
       (4 when the first edge is missed), whole and with its access's own answer, and a message
       that arrives in those edges may still be forwarded, whole or cut. After them nothing is
       taken or forwarded, and no response returns. A write may or may not have been performed.
       The master retries after its time-out. Every writable register can be written again safely.
   * - A core reset and a ring reset together
     - Each has its own effect. The order in which they are released is free.
