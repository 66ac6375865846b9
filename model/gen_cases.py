#!/usr/bin/env python3
"""Bench case generator"""

import argparse
import os
import random
import sys
from bisect import bisect_right

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frames import (IPV4_MF, QINQ, TCP_ACK, TCP_CWR, TCP_ECE, TCP_FIN, TCP_PSH, TCP_URG, VLAN,
                    Frame, gso_descriptor, plain_descriptor, tcp_frame, timestamp_option, udp_frame,
                    zero_checksum_udp_frame)
from tso_model import (DESCRIPTOR_DROPS, DROP_GSO_SIZE, DROP_GSO_TYPE, DROP_HEADER_CUT,
                       DROP_LENGTH, DROP_NO_CSUM, DROP_PARSE, Descriptor, Engine, GSO_ECN,
                       GSO_TCPV4, GSO_TCPV6, GSO_UDP, GSO_UDP_L4, MAX_HEADER, MAX_PLAIN_LENGTH,
                       MIN_GSO_SIZE, NEEDS_CSUM, PARSE_DROPS, fold, get16)

KIND_DESCRIPTOR = 0x01
KIND_BEAT = 0x02
KIND_OUTPUT = 0x03
KIND_COUNTERS = 0x04
KIND_FIGURE = 0x05
KIND_BACKPRESSURE = 0x06
KIND_RESET = 0x07
KIND_END = 0xFF

FLAG_LAST = 0x01
FLAG_CHECKSUM_BEAT = 0x02
FLAG_FRAME_END = 0x04
FLAG_HEADER_ONLY = 0x08
FLAG_MEASURED = 0x10

RESET_CORE = 1
RESET_RING = 2
RESET_BOTH = 3
CORE_RESET_CYCLES = 8
RING_RESET_CYCLES = 4

FIGURE_GSO64K = 1
FIGURE_GSO64K_TS = 2

BEAT_BYTES = 32
MEMORY_LINES = 65536

TS = timestamp_option(0x01020304, 0x0A0B0C0D)
SACK_OPTIONS = bytes([1, 1, 5, 18]) + bytes(range(16))
MAX_TCP_OPTIONS = TS + bytes([1, 1, 5, 26]) + bytes(range(24))
ROUTER_ALERT = bytes([0x94, 4, 0, 0])
RECORD_ROUTE = bytes([7, 39, 4]) + bytes(36) + bytes([0])


# Input beat plans: each beat is (lane, byte count, idle cycles before it)

def fragment(length, lane, idle=0):
    """Beats of one DMA fragment: from lane to the end of the beat, then whole beats"""
    beats = []
    while length:
        count = min(length, BEAT_BYTES - lane)
        beats.append((lane, count, idle))
        length -= count
        lane = 0
        idle = 0
    return beats


def fragments(*specs):
    beats = []
    for spec in specs:
        beats += fragment(*spec)
    return beats


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.lines = []
        self.beats = 0
        self.frames = 0
        self.frame_beats = range(0)
        self.phase_start = 0
        self.phase_base = 0
        self.backpressure_mode = (0, 0)
        self.last_descriptor_drop = None
        self.last_parse_drop = None

    def add(self, kind, frame=0, aux0=0, aux1=0, flags=0, keep=0, data=0):
        assert 0 <= aux0 < 1 << 16 and 0 <= aux1 < 1 << 16
        self.lines.append("%02x%04x%04x%04x%02x%08x%08x%064x"
                          % (kind, frame, aux0, aux1, flags, 0, keep, data))

    def payload(self, count):
        return self.rng.randbytes(count)

    def send(self, desc, stream, beats=None, desc_idle=0, figure=None, hold=None, measured=False,
             desc_with_input=False):
        """Write one frame's descriptor, input beats and expected output beats

        With desc_with_input set, the descriptor waits until every input beat of the earlier
        frames is accepted, and desc_idle counts from there. hold is (beat number, frame, cycles):
        that beat of this frame is offered so that it is accepted cycles (1 or more) after the
        handshake of an earlier frame's last output beat, or later while s_axis_tready is low.
        With measured set, the bench fails if it cannot measure this frame's turnaround and
        header-only beats."""
        if isinstance(stream, Frame):
            stream = stream.data
        if beats is None:
            beats = fragment(len(stream), 0)
        assert sum(count for lane, count, idle in beats) == len(stream)
        held_beat, awaited_frame, held_cycles = hold if hold is not None else (None, 0, 0)
        assert hold is None or (0 < awaited_frame <= self.frames and held_cycles >= 1
                                and 0 <= held_beat < len(beats))
        self.frames += 1
        frame_id = self.frames
        result = self.engine.run(desc, stream)

        self.add(KIND_DESCRIPTOR, frame_id, desc_idle, int(desc_with_input), data=desc.pack())
        if figure:
            self.add(KIND_FIGURE, frame_id, figure)

        # Write input beats with filler in the lanes outside keep
        starts = []
        offset = 0
        first_beat = self.beats
        for number, (lane, count, idle) in enumerate(beats):
            assert count >= 1 and lane + count <= BEAT_BYTES
            lanes = bytearray(self.rng.randbytes(BEAT_BYTES))
            lanes[lane:lane + count] = stream[offset:offset + count]
            keep = ((1 << count) - 1) << lane
            flags = FLAG_LAST if number == len(beats) - 1 else 0
            awaited = 0
            if number == held_beat:
                idle, awaited = held_cycles, awaited_frame
            self.add(KIND_BEAT, frame_id, idle, awaited, flags=flags, keep=keep,
                     data=int.from_bytes(lanes, "little"))
            starts.append(offset)
            offset += count
        self.beats += len(beats)
        self.frame_beats = range(first_beat, self.beats)

        # Write expected output, marking each checksum beat with the beat that completes its segment
        for segment in result.segments:
            completing = first_beat + bisect_right(starts, segment.end - 1) - 1
            checksum_beat = None
            # A header-only segment has no payload beat, so its last beat is held to its own bound
            # from the header's last beat instead of the turnaround
            header_only = segment.payload_length == 0
            if segment.tcp_checksum_at is not None and segment.payload_length:
                checksum_beat = segment.tcp_checksum_at // BEAT_BYTES
            data = segment.data
            for beat_start in range(0, len(data), BEAT_BYTES):
                chunk = data[beat_start:beat_start + BEAT_BYTES]
                flags = 0
                aux0 = 0
                if beat_start + BEAT_BYTES >= len(data):
                    flags |= FLAG_LAST
                    if segment.last:
                        flags |= FLAG_FRAME_END
                    if header_only:
                        flags |= FLAG_HEADER_ONLY
                        aux0 = completing
                if beat_start // BEAT_BYTES == checksum_beat:
                    flags |= FLAG_CHECKSUM_BEAT
                    aux0 = completing
                if measured and flags & (FLAG_CHECKSUM_BEAT | FLAG_HEADER_ONLY):
                    flags |= FLAG_MEASURED
                self.add(KIND_OUTPUT, frame_id, aux0, flags=flags, keep=(1 << len(chunk)) - 1,
                         data=int.from_bytes(chunk, "little"))

        # Record drops for the drop reason check
        if result.drop_reason in DESCRIPTOR_DROPS:
            self.last_descriptor_drop = (frame_id, result.drop_reason)
        elif result.drop_reason in PARSE_DROPS:
            self.last_parse_drop = (frame_id, result.drop_reason)
        return result

    def backpressure(self, percent, seed=0):
        self.backpressure_mode = (percent, seed)
        self.add(KIND_BACKPRESSURE, 0, percent, seed)

    def reset(self, domain, cycles, after_beat=None, randomize=True, delay=0, backpressure=None):
        """Reset once input beat after_beat (file numbering, default the last one) is accepted"""
        if after_beat is None:
            after_beat = self.beats - 1
        assert self.phase_start <= after_beat < self.beats

        # Count from the previous core reset's trigger, because the beats it abandoned were
        # never accepted
        trigger = self.phase_base + after_beat + 1 - self.phase_start
        assert trigger < 1 << 16 and delay < 1 << 16
        self.add(KIND_RESET, 0, domain, cycles, 1 if randomize else 0, data=(delay << 16) | trigger)

        # Start a new phase with cleared counters after a core reset
        if domain & RESET_CORE:
            self.phase_base = trigger
            self.phase_start = self.beats
            self.engine.reset()
            self.last_descriptor_drop = None
            self.last_parse_drop = None

        # Restate the MAC mode after a core reset, because the sink restarts with it
        if backpressure is not None:
            self.backpressure(*backpressure)
        elif domain & RESET_CORE:
            self.backpressure(*self.backpressure_mode)

    def finish(self):
        # Refuse an uncertain DROP_REASON. Descriptors of later frames can be checked before an
        # earlier frame's parse drop, so the last drop must be a parse drop if there is one.
        descriptor, parse = self.last_descriptor_drop, self.last_parse_drop
        assert descriptor is None or parse is None or parse[0] > descriptor[0], self.name
        self.add(KIND_COUNTERS, data=self.engine.counters.pack())
        self.add(KIND_END)

    def write(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        assert len(self.lines) <= MEMORY_LINES
        with open(path, "w") as out:
            out.write("// Generated by model/gen_cases.py (case %s, seed %d); do not edit\n"
                      % (self.name, self.seed))
            out.write("\n".join(self.lines) + "\n")
        return len(self.lines) + 1


# Common frame plans

def header_then_payload(case, frame, sizes=(100, 1500)):
    """Header as its own fragment, payload as fragments of random size at random lanes"""
    rng = case.rng
    beats = fragment(frame.header_end, rng.randrange(BEAT_BYTES))
    remaining = frame.length - frame.header_end
    while remaining:
        size = min(remaining, rng.randint(*sizes))
        beats += fragment(size, rng.randrange(BEAT_BYTES))
        remaining -= size
    return beats


def random_beats(case, length, header_end=0):
    """One fragment, random fragments, or random single beats, with random idle cycles"""
    rng = case.rng
    style = rng.random()
    if style < 0.2:
        beats = fragment(length, 0)
    elif style < 0.8 or length > 400:
        beats = fragment(header_end, rng.randrange(BEAT_BYTES)) if header_end else []
        remaining = length - header_end
        while remaining:
            size = min(remaining, rng.choice([rng.randint(1, 64), rng.randint(1, 1024)]))
            beats += fragment(size, rng.randrange(BEAT_BYTES))
            remaining -= size
    else:
        beats = []
        remaining = length
        while remaining:
            lane = rng.choice([0, rng.randrange(BEAT_BYTES)])
            room = BEAT_BYTES - lane
            count = min(remaining, rng.choice([room, rng.randint(1, room)]))
            beats.append((lane, count, 0))
            remaining -= count

    # Add idle cycles before some beats
    idled = []
    for lane, count, idle in beats:
        roll = rng.random()
        if roll < 0.1:
            idle = rng.randint(1, 4)
        elif roll < 0.12:
            idle = rng.randint(5, 30)
        idled.append((lane, count, idle))
    return idled


def parse_drop(case):
    """An IPv4 frame sent as TCPV6, dropped with code 5"""
    frame = tcp_frame(case.payload(200))
    case.send(gso_descriptor(frame, 100, gso_type=GSO_TCPV6), frame)


def payload_for(case, gso_size, segments, short=None):
    """Payload of the given segment count, the last one short bytes (random if None)"""
    if short is None:
        short = case.rng.randint(1, gso_size)
    return case.payload((segments - 1) * gso_size + short)


# Workload

def workload_case():
    case = Case("workload", 1001)
    case.backpressure(0)

    # Send 64 KB with the header as its own fragment and 4 KB fragments at odd lanes
    frame = tcp_frame(case.payload(65536 - 54), seq=0x7A000000, ident=0x4321)
    beats = fragment(54, 0)
    remaining = frame.length - 54
    lane = 1
    while remaining:
        size = min(remaining, 4096)
        beats += fragment(size, lane)
        remaining -= size
        lane = (lane + 2) % BEAT_BYTES
    case.send(gso_descriptor(frame, 1448), frame, beats, figure=FIGURE_GSO64K)

    # Hold the second descriptor back until the first frame has left, so its figure is its own
    stamped = tcp_frame(case.payload(45 * 1448), tcp_options=TS, tcp_flags=TCP_ACK | TCP_PSH,
                        seq=0x7B000000, ident=0x4400)
    beats = fragment(66, 0)
    remaining = stamped.length - 66
    while remaining:
        size = min(remaining, 4096)
        beats += fragment(size, 0)
        remaining -= size
    case.send(gso_descriptor(stamped, 1448), stamped, beats, desc_idle=2400,
              figure=FIGURE_GSO64K_TS)
    case.finish()
    return case


# Header shapes

def headers_case():
    case = Case("headers", 1002)
    case.backpressure(0)
    qinq = [(QINQ, 0x0064), (VLAN, 0x2005)]
    vlan = [(VLAN, 0x600A)]
    shapes = [
        (dict(), 64, 4),
        (dict(vlans=vlan, tcp_options=TS), 100, 4),
        (dict(vlans=qinq), 536, 3),
        (dict(tcp_options=TS), 1448, 3),
        (dict(tcp_options=SACK_OPTIONS), 333, 3),
        (dict(tcp_options=MAX_TCP_OPTIONS), 97, 4),
        (dict(vlans=vlan, tcp_options=MAX_TCP_OPTIONS), 128, 2),
        (dict(ip_options=ROUTER_ALERT), 64, 5),
        (dict(ip_options=ROUTER_ALERT * 2, tcp_options=TS), 201, 3),
        (dict(vlans=vlan, ip_options=RECORD_ROUTE), 150, 3),
        (dict(vlans=qinq, ip_options=RECORD_ROUTE, tcp_options=TS), 64, 4),
        (dict(ipv6=True), 64, 4),
        (dict(ipv6=True, tcp_options=TS), 1220, 3),
        (dict(ipv6=True, vlans=vlan), 1440, 2),
        (dict(ipv6=True, vlans=vlan, tcp_options=TS), 65, 5),
        (dict(ipv6=True, vlans=qinq), 200, 3),
        (dict(ipv6=True, vlans=qinq, tcp_options=TS), 1000, 3),
        (dict(ipv6=True, vlans=qinq, tcp_options=MAX_TCP_OPTIONS), 64, 3),
    ]
    for shape, gso_size, segments in shapes:
        frame = tcp_frame(payload_for(case, gso_size, segments), ident=case.rng.randrange(1 << 16),
                          seq=case.rng.randrange(1 << 32), **shape)
        case.send(gso_descriptor(frame, gso_size), frame, header_then_payload(case, frame))

    # Send a payload of exactly four segments and one shorter than gso_size
    frame = tcp_frame(case.payload(4 * 300), tcp_options=TS)
    case.send(gso_descriptor(frame, 300), frame, header_then_payload(case, frame))
    frame = tcp_frame(case.payload(700), ipv6=True)
    case.send(gso_descriptor(frame, 1448), frame, header_then_payload(case, frame))

    # Vary hdr_len, which is only a hint
    for hint in (128, 200, 0, 54):
        frame = tcp_frame(payload_for(case, 500, 3), tcp_options=TS)
        case.send(gso_descriptor(frame, 500, hdr_len=hint), frame, header_then_payload(case, frame))

    # Set FIN, PSH and CWR on frames of several segments and of one
    every_flag = TCP_ACK | TCP_PSH | TCP_FIN | TCP_CWR | TCP_ECE | TCP_URG
    frame = tcp_frame(payload_for(case, 100, 4), tcp_flags=every_flag)
    case.send(gso_descriptor(frame, 100), frame, header_then_payload(case, frame))
    frame = tcp_frame(payload_for(case, 128, 3), ipv6=True, tcp_flags=TCP_ACK | TCP_FIN | TCP_CWR)
    case.send(gso_descriptor(frame, 128), frame, header_then_payload(case, frame))
    frame = tcp_frame(case.payload(90), tcp_flags=every_flag)
    case.send(gso_descriptor(frame, 100), frame, header_then_payload(case, frame))

    # Wrap the IPv4 ID and the sequence number
    frame = tcp_frame(payload_for(case, 64, 4), ident=0xFFFE)
    case.send(gso_descriptor(frame, 64), frame, header_then_payload(case, frame))
    frame = tcp_frame(payload_for(case, 100, 5), seq=0xFFFFFF00, tcp_options=TS)
    case.send(gso_descriptor(frame, 100), frame, header_then_payload(case, frame))
    frame = tcp_frame(payload_for(case, 999, 3), ipv6=True, seq=0xFFFFFC00)
    case.send(gso_descriptor(frame, 999), frame, header_then_payload(case, frame))

    # Set the ECN bit of gso_type
    frame = tcp_frame(payload_for(case, 256, 2))
    case.send(gso_descriptor(frame, 256, gso_type=GSO_TCPV4 | GSO_ECN), frame,
              header_then_payload(case, frame))
    frame = tcp_frame(payload_for(case, 256, 2), ipv6=True)
    case.send(gso_descriptor(frame, 256, gso_type=GSO_TCPV6 | GSO_ECN), frame,
              header_then_payload(case, frame))

    # Send whole frames as one fragment at lane 0 and at lane 31
    frame = tcp_frame(payload_for(case, 700, 3), tcp_options=TS)
    case.send(gso_descriptor(frame, 700), frame)
    frame = tcp_frame(payload_for(case, 640, 3), ipv6=True, vlans=vlan)
    case.send(gso_descriptor(frame, 640), frame, fragment(frame.length, 31))

    # Send the largest segment the specification allows
    frame = tcp_frame(case.payload(9150 + 100), tcp_options=TS)
    case.send(gso_descriptor(frame, 9150), frame, header_then_payload(case, frame, (2000, 5000)))

    # Vary every IPv4 word that the header checksum covers, as the ipv4_fields case does, so that
    # a run of the design's own bench carries these frames too
    ipv4_field_frames(case, random.Random(IPV4_FIELDS_SEED), IPV4_FIELD_FRAMES)

    # Carry the IPv4 word sum out of bit 15 and around through the low byte of K2
    k2_carry_frames(case, K2_CARRY_FRAMES)
    case.finish()
    return case


# IPv4 header fields

IPV4_FIELDS_SEED = 4004
IPV4_FIELD_FRAMES = 300

# Timestamp option with room for two entries, padded to a word
TIMESTAMP_OPTION = bytes([0x44, 12, 5, 0])


def ipv4_field_frames(case, rng, count):
    """Send count IPv4 GSO frames with random addresses, IDs, options and VLAN tags, each as one
    fragment at a random lane; rng draws the fields and case.payload the payload bytes"""
    for _ in range(count):
        options = rng.choice([b"", ROUTER_ALERT, TIMESTAMP_OPTION + rng.randbytes(8)])
        vlans = rng.choice([[], [(VLAN, rng.randrange(4096))]])
        gso_size = rng.randint(64, 100)
        frame = tcp_frame(case.payload(rng.randint(gso_size + 1, 2 * gso_size)),
                          vlans=vlans, ip_options=options, src=rng.randbytes(4),
                          dst=rng.randbytes(4), ident=rng.randrange(1 << 16),
                          seq=rng.randrange(1 << 32))
        case.send(gso_descriptor(frame, gso_size), frame,
                  fragment(frame.length, rng.randrange(BEAT_BYTES)))


# K2 end-around carries

K2_CARRY_FRAMES = 16

# K2 words in the first beat of a 54-byte header. The second beat holds one more, the
# destination's low word at byte 32.
K2_FIRST_BEAT_WORDS = (14, 20, 22, 26, 28, 30)


def k2_carry_frames(case, count):
    """Send count IPv4 GSO frames whose K2 words sum to 0x1NNFF, so that the end-around carry
    ripples through the whole low byte"""
    rng = case.rng
    sent = 0
    while sent < count:
        # Sum the first beat's K2 words with random addresses
        src = rng.randbytes(4)
        dst_high = rng.randbytes(2)
        template = tcp_frame(b"", src=src, dst=dst_high + bytes(2))
        first = fold(sum(get16(template.data, offset) for offset in K2_FIRST_BEAT_WORDS))

        # Choose the low word so that the two add to 0x1NNFF. With NN from 7 to 16 the carry
        # reaches the parser's final adder, past its carry-save stages, in most frames.
        low = 0x100FF + (rng.randint(7, 16) << 8) - first
        if low > 0xFFFF:
            continue

        # Send the frame as one fragment at a random lane
        gso_size = rng.randint(64, 100)
        frame = tcp_frame(case.payload(rng.randint(gso_size + 1, 2 * gso_size)), src=src,
                          dst=dst_high + low.to_bytes(2, "big"), ident=rng.randrange(1 << 16),
                          seq=rng.randrange(1 << 32))
        assert fold(first + get16(frame.data, 32)) & 0xFF == 0
        case.send(gso_descriptor(frame, gso_size), frame,
                  fragment(frame.length, rng.randrange(BEAT_BYTES)))
        sent += 1


# Plain frames

def plain_case():
    case = Case("plain", 1003)
    case.backpressure(0)
    vlan = [(VLAN, 0x0123)]
    qinq = [(QINQ, 0x0010), (VLAN, 0x0020)]

    def send(frame, desc, beats=None):
        if beats is None:
            beats = random_beats(case, len(frame.data) if isinstance(frame, Frame) else len(frame))
        case.send(desc, frame, beats)

    # Insert TCP and UDP checksums over IPv4 and IPv6
    built = [
        tcp_frame(case.payload(6)),
        tcp_frame(case.payload(536)),
        tcp_frame(case.payload(1460)),
        tcp_frame(case.payload(1000), ipv6=True, vlans=vlan, tcp_options=TS),
        tcp_frame(case.payload(333), ipv6=True),
        udp_frame(case.payload(92)),
        udp_frame(case.payload(1201), vlans=qinq),
        udp_frame(case.payload(1400), ipv6=True, vlans=qinq),
        udp_frame(case.payload(17), ipv6=True),
    ]
    for frame in built:
        send(frame, plain_descriptor(frame))

    # Pass frames without NEEDS_CSUM unchanged
    for frame in (tcp_frame(case.payload(700), checksum_mode="full"),
                  udp_frame(case.payload(301), ipv6=True, checksum_mode="full"),
                  udp_frame(case.payload(64), checksum_mode="zero")):
        send(frame, plain_descriptor(frame, needs_csum=False))

    # Use odd csum_start values and insert positions across beat boundaries
    raw = case.payload(400)
    for start, offset in ((15, 16), (25, 6), (33, 6), (1, 0), (47, 16), (40, 23), (0, 31),
                          (63, 0), (201, 197)):
        send(raw, Descriptor(len(raw), NEEDS_CSUM, 0, 0, 0, start, offset))

    # Send a computed checksum of zero as 0xFFFF
    for ipv6 in (False, True):
        frame = zero_checksum_udp_frame(case.payload(128), ipv6=ipv6)
        send(frame, plain_descriptor(frame))

    # Send the minimum and maximum lengths
    send(case.payload(14), Descriptor(14, NEEDS_CSUM, 0, 0, 0, 0, 12))
    send(case.payload(14), Descriptor(14))
    send(case.payload(15), Descriptor(15, NEEDS_CSUM, 0, 0, 0, 1, 11))
    frame = tcp_frame(case.payload(9216 - 54))
    send(frame, plain_descriptor(frame), header_then_payload(case, frame, (1000, 4096)))
    raw = case.payload(9216)
    send(raw, Descriptor(9216, NEEDS_CSUM, 0, 0, 0, 9201, 13), fragment(9216, 7))

    # Ignore the fields that only GSO frames use
    frame = udp_frame(case.payload(77))
    desc = plain_descriptor(frame)
    desc.gso_type = GSO_ECN
    desc.gso_size = 10
    desc.hdr_len = 999
    send(frame, desc)

    checksum_behind_short_frames(case)
    frames_filling_the_buffer(case)
    case.finish()
    return case


def checksum_behind_short_frames(case):
    """Checksum frames with the field in output beat 0, right behind a one-beat or dropped frame"""
    shorts = ("plain", "checksum", "parse", "header cut")
    checksum_frames = ((80, 0, 2, 10), (33, 20, 5, 26), (300, 7, 1, 30))

    def send_short(kind):
        if kind == "plain":
            case.send(Descriptor(20), case.payload(20), fragment(20, 0))
        elif kind == "checksum":
            case.send(Descriptor(20, NEEDS_CSUM, 0, 0, 0, 3, 4), case.payload(20), fragment(20, 0))
        else:
            desc, stream, drop = empty_frame(case, kind, int(kind == "parse"))
            result = case.send(desc, stream, fragment(len(stream), 0))
            assert not result.segments and result.drop_reason == drop

    awaited = case.frames
    for kind in shorts:
        for length, lane, start, offset in checksum_frames:
            beats = fragment(length, lane)
            for delay in range(9):
                # Send a long frame to an idle engine
                raw = case.payload(32 * (len(beats) + 6))
                case.send(Descriptor(len(raw)), raw, hold=(0, awaited, 2))
                send_short(kind)

                # Delay the checksum frame's last beat by 0 to 8 cycles. At one delay its segment
                # end reaches the segmenter in the cycle after the short frame starts behind the
                # long one, two cycles ahead of its own sum, while the short frame's sum is still
                # queued. A start that takes that sum for its own merges a stale checksum.
                raw = case.payload(length)
                held = beats[:-1] + [(beats[-1][0], beats[-1][1], delay)]
                case.send(Descriptor(length, NEEDS_CSUM, 0, 0, 0, start, offset), raw, held)
                awaited = case.frames


def frames_filling_the_buffer(case):
    """Frames of the maximum length while m_axis_tready is low in 85% of cycles

    The input runs about six times faster than the output, so the payload buffer fills and the
    ingress waits for free beat addresses while each frame is read out. The input then writes each
    address again as soon as its release allows, and a frame whose beats were released before
    they were read leaves with later frames' bytes in them."""
    case.backpressure(85, 0x2C6B)
    for number in range(6):
        raw = case.payload(MAX_PLAIN_LENGTH)
        if number % 2:
            desc = Descriptor(len(raw))
        else:
            desc = Descriptor(len(raw), NEEDS_CSUM, 0, 0, 0, 7 * number + 1, 10)
        case.send(desc, raw, random_beats(case, len(raw)))


# Drops and length errors

def errors_case():
    case = Case("errors", 1004)
    case.backpressure(0)
    qinq = [(QINQ, 0x0001), (VLAN, 0x0002)]

    def send(desc, stream, beats=None):
        length = len(stream.data) if isinstance(stream, Frame) else len(stream)
        if beats is None:
            beats = random_beats(case, length)
        return case.send(desc, stream, beats)

    def expect(result, drop=0, segments=None, length_error=False):
        assert result.drop_reason == drop, (result.drop_reason, drop)
        assert result.length_error == length_error
        if segments is not None:
            assert len(result.segments) == segments, len(result.segments)

    # Check code 1 at the plain and GSO length limits
    frame = tcp_frame(case.payload(9216 - 54))
    expect(send(plain_descriptor(frame), frame, fragment(frame.length, 3)), segments=1)
    frame = tcp_frame(case.payload(9217 - 54))
    expect(send(plain_descriptor(frame), frame, fragment(frame.length, 3)), drop=1)
    expect(send(Descriptor(14), case.payload(14)), segments=1)
    expect(send(Descriptor(13), case.payload(13)), drop=1)
    big = tcp_frame(case.payload(65557 - 74), vlans=qinq, tcp_options=TS)
    expect(send(gso_descriptor(big, 1448), big, header_then_payload(case, big, (4096, 4096))),
           segments=46)
    bigger = tcp_frame(case.payload(65558 - 74), vlans=qinq, tcp_options=TS)
    beats = header_then_payload(case, bigger, (4096, 4096))
    expect(send(gso_descriptor(bigger, 1448), bigger, beats), drop=1)

    # Check code 8 by IP packet size with 65,550 bytes behind a 14-byte link header
    wide = tcp_frame(case.payload(65550 - 54))
    expect(send(gso_descriptor(wide, 1448), wide, fragment(wide.length, 0)), drop=8)

    # Check code 4 with UDP, UDP_L4 and unknown types
    small = udp_frame(case.payload(300))
    for gso_type in (GSO_UDP, GSO_UDP_L4, 2, 6, GSO_UDP | GSO_ECN):
        expect(send(Descriptor(small.length, NEEDS_CSUM, gso_type, 42, 100, 34, 6), small), drop=4)

    # Check codes 2 and 3 next to their passing values
    frame = tcp_frame(payload_for(case, 64, 3))
    expect(send(gso_descriptor(frame, 64), frame), segments=3)
    expect(send(gso_descriptor(frame, 64, flags=0), frame), drop=2)
    expect(send(gso_descriptor(frame, 63), frame), drop=3)

    # Check code 9 with the checksum field ending at len and one byte beyond
    raw = case.payload(200)
    expect(send(Descriptor(200, NEEDS_CSUM, 0, 0, 0, 100, 98), raw), segments=1)
    expect(send(Descriptor(200, NEEDS_CSUM, 0, 0, 0, 100, 99), raw), drop=9)
    expect(send(Descriptor(200, NEEDS_CSUM, 0, 0, 0, 250, 0), raw), drop=9)

    # Discard a dropped frame's beats up to tlast, whatever their number
    expect(send(gso_descriptor(frame, 32), frame.data[:10]), drop=3)
    expect(send(Descriptor(13), case.payload(100)), drop=1)

    # Check code 5 with headers that the parser refuses
    v4 = tcp_frame(payload_for(case, 100, 2))
    v6 = tcp_frame(payload_for(case, 100, 2), ipv6=True)
    expect(send(gso_descriptor(v6, 100, gso_type=GSO_TCPV4), v6), drop=5)
    expect(send(gso_descriptor(v4, 100, gso_type=GSO_TCPV6), v4), drop=5)

    def patched(frame, offset, value):
        data = bytearray(frame.data)
        data[offset] = value
        return bytes(data)

    desc4 = gso_descriptor(v4, 100)
    expect(send(desc4, patched(v4, 14, 0x55)), drop=5)
    expect(send(desc4, patched(v4, 14, 0x44)), drop=5)
    expect(send(desc4, v4), segments=2)
    expect(send(desc4, patched(v4, 23, 17)), drop=5)
    expect(send(desc4, patched(v4, 20, 0x60)), drop=5)
    expect(send(desc4, patched(v4, 21, 0x01)), drop=5)
    expect(send(desc4, patched(v4, 46, 0x40)), drop=5)
    expect(send(desc4, patched(v4, 46, 0x50)), segments=2)
    expect(send(gso_descriptor(v6, 100), patched(v6, 20, 0)), drop=5)
    expect(send(gso_descriptor(v6, 100), patched(v6, 14, 0x45)), drop=5)
    fragmented = tcp_frame(payload_for(case, 100, 2), ip_flags=IPV4_MF)
    expect(send(gso_descriptor(fragmented, 100), fragmented), drop=5)
    three = tcp_frame(payload_for(case, 100, 2), vlans=qinq + [(VLAN, 3)])
    expect(send(gso_descriptor(three, 100), three), drop=5)
    two = tcp_frame(payload_for(case, 100, 2), vlans=qinq)
    expect(send(gso_descriptor(two, 100), two), segments=2)
    expect(send(desc4, v4.data[:46]), drop=5)

    # Check code 6. The header end is always 2 mod 4, so 126 is the largest that passes.
    fits = tcp_frame(payload_for(case, 64, 2), ip_options=RECORD_ROUTE,
                     tcp_options=MAX_TCP_OPTIONS[:32])
    assert fits.header_end == 126
    expect(send(gso_descriptor(fits, 64), fits), segments=2)
    over = tcp_frame(payload_for(case, 64, 2), ip_options=RECORD_ROUTE,
                     tcp_options=MAX_TCP_OPTIONS[:36])
    assert over.header_end == 130
    expect(send(gso_descriptor(over, 64), over), drop=6)

    # Check code 7 with the header beyond len or tlast, next to a header-only frame
    stamped = tcp_frame(payload_for(case, 64, 2), tcp_options=TS)
    expect(send(gso_descriptor(stamped, 64, length=65), stamped.data[:65]), drop=7)
    header_only = tcp_frame(b"", tcp_options=TS)
    expect(send(gso_descriptor(header_only, 64), header_only), segments=1)
    expect(send(gso_descriptor(stamped, 64), stamped.data[:60]), drop=7)
    expect(send(gso_descriptor(stamped, 64), stamped.data[:65]), drop=7)
    short = bytearray(tcp_frame(b"").data)
    short[46] = 0xF0
    expect(send(Descriptor(54, NEEDS_CSUM, GSO_TCPV4, 54, 64, 34, 16), bytes(short)), drop=7)

    # Check code 8 by segment size, 66 + 9150 being the largest segment
    frame = tcp_frame(case.payload(9150 + 50), tcp_options=TS)
    beats = header_then_payload(case, frame, (4096, 4096))
    expect(send(gso_descriptor(frame, 9150), frame, beats), segments=2)
    expect(send(gso_descriptor(frame, 9151), frame, beats), drop=8)

    # End the stream early in a segment, at a segment end and right after the header
    frame = tcp_frame(payload_for(case, 100, 4), tcp_options=TS)
    desc = gso_descriptor(frame, 100)
    expect(send(desc, frame.data[:66 + 250]), segments=2, length_error=True)
    expect(send(desc, frame.data[:66 + 200]), segments=2, length_error=True)
    expect(send(desc, frame.data[:66]), segments=0, length_error=True)
    expect(send(desc, frame.data[:66 + 1]), segments=0, length_error=True)

    # End the stream late in the last beat and several beats later
    expect(send(desc, frame.data + case.payload(1)), segments=3, length_error=True)
    expect(send(desc, frame.data + case.payload(100)), segments=3, length_error=True)
    single = tcp_frame(case.payload(50), ipv6=True)
    expect(send(gso_descriptor(single, 100), single.data + case.payload(40)), segments=0,
           length_error=True)

    # Discard plain frames with early and late tlast whole
    frame = udp_frame(case.payload(500))
    expect(send(plain_descriptor(frame), frame.data[:-1]), segments=0, length_error=True)
    expect(send(plain_descriptor(frame), frame.data[:100]), segments=0, length_error=True)
    expect(send(plain_descriptor(frame, needs_csum=False), frame.data + case.payload(3)),
           segments=0, length_error=True)
    expect(send(plain_descriptor(frame), frame), segments=1)

    # End GSO frames in the beat of their network header, before the data offset, so that the
    # transport decision rests on the ended flag alone
    for length in (30, 32):
        frame = tcp_frame(case.payload(100))
        expect(send(gso_descriptor(frame, 64, length=length), frame.data[:length],
                    fragment(length, 0)), drop=5)

    # Bring the network header and the data offset in one beat that starts at byte 23 or 24, so
    # that the first cut, at byte 118, lies two beats later, before the parser's report can arm it
    for start in (23, 24):
        frame = tcp_frame(case.payload(3 * 64 + 10))
        beats = fragment(start, BEAT_BYTES - start) + fragment(frame.length - start, 0)
        expect(send(gso_descriptor(frame, 64), frame, beats), segments=4)

    # End frames in the beat that brings both the IPv4 protocol byte and the data offset. The
    # network decision then falls in the last beat and the transport decision in the cycle after
    # it, where it must rest on the frame's end as registered.
    network_steps_in_last_beat(case)

    # Finish on a parse drop to make the last drop reason certain
    expect(send(desc4, patched(v4, 23, 17)), drop=5)
    case.finish()
    return case


def network_steps_in_last_beat(case):
    """GSO frames whose last beat brings both the IPv4 protocol byte and the data offset, cut
    before H or ending inside the first segment, each followed by a measured frame of two beats"""
    vlan = [(VLAN, 0x0071)]
    qinq = [(QINQ, 0x0081), (VLAN, 0x0082)]

    def send(shape, beats):
        frame = tcp_frame(payload_for(case, 64, 3), **shape)
        head = sum(count for lane, count, idle in beats[:-1])
        end = head + beats[-1][1]
        assert head <= frame.l3 + 9 and frame.l4 + 12 < end < frame.length
        result = case.send(gso_descriptor(frame, 64), frame.data[:end], beats,
                           desc_idle=GROUP_IDLE, desc_with_input=True)

        # Measure the next frame's turnaround, which counts every cycle that the parser keeps for
        # the frame in front
        follower = tcp_frame(case.payload(case.rng.randint(1, 10)))
        behind = case.send(gso_descriptor(follower, 1448), follower, fragment(follower.length, 0),
                           measured=True)
        assert len(behind.segments) == 1
        return result

    # Cut the header after the data offset, 2 to 19 bytes short of H
    cuts = [(dict(), [(12, 20, 0), (0, 32, 0)]),
            (dict(tcp_options=TS), [(17, 15, 0), (0, 32, 0)]),
            (dict(tcp_options=TS), [(12, 20, 0), (0, 30, 3)]),
            (dict(tcp_options=TS), [(22, 10, 0), (4, 13, 0), (0, 32, 0)]),
            (dict(tcp_options=TS), [(16, 16, 0), (1, 31, 0)]),
            (dict(ip_options=ROUTER_ALERT, tcp_options=TS), [(9, 23, 0), (0, 32, 0)]),
            (dict(vlans=vlan, tcp_options=TS), [(5, 27, 0), (0, 32, 0)]),
            (dict(vlans=qinq, tcp_options=SACK_OPTIONS), [(1, 31, 0), (0, 32, 0)])]
    for shape, beats in cuts:
        result = send(shape, beats)
        assert result.drop_reason == DROP_HEADER_CUT and not result.length_error

    # End at H or one byte after it, inside the first segment
    shorts = [(dict(), [(10, 22, 0), (0, 32, 0)]),
              (dict(), [(9, 23, 0), (0, 32, 2)]),
              (dict(vlans=vlan), [(6, 26, 0), (0, 32, 0)]),
              (dict(vlans=qinq), [(20, 12, 0), (13, 19, 0), (0, 32, 0)])]
    for shape, beats in shorts:
        result = send(shape, beats)
        assert not result.drop_reason and result.length_error and not result.segments


# Segment turnaround

def turnaround_case():
    case = Case("turnaround", 1005)
    case.backpressure(0)
    gap = 24

    def spaced(beats, ends):
        """Idle before each beat that completes a segment, so the egress is idle by then"""
        out = []
        offset = 0
        for lane, count, idle in beats:
            if any(offset < end <= offset + count for end in ends):
                idle = max(idle, gap)
            out.append((lane, count, idle))
            offset += count
        return out

    def segment_ends(frame, gso_size):
        ends = list(range(frame.header_end + gso_size, frame.length, gso_size))
        return ends + [frame.length]

    def send(frame, gso_size, beats, **desc_kw):
        first = beats[0]
        beats = [(first[0], first[1], max(first[2], gap))] + beats[1:]
        case.send(gso_descriptor(frame, gso_size, **desc_kw), frame, beats, desc_idle=gap)

    # Send the header as its own fragment and the payload in one-beat pieces at odd lanes
    for gso_size, segments, ipv6 in ((64, 6, False), (100, 4, True), (65, 5, False)):
        frame = tcp_frame(payload_for(case, gso_size, segments), ipv6=ipv6)
        beats = fragment(frame.header_end, 0)
        remaining = frame.length - frame.header_end
        while remaining:
            lane = case.rng.randrange(1, BEAT_BYTES, 2)
            count = min(remaining, case.rng.randint(1, BEAT_BYTES - lane))
            beats.append((lane, count, case.rng.randint(1, 8)))
            remaining -= count
        send(frame, gso_size, spaced(beats, segment_ends(frame, gso_size)))

    # Send 4 KB fragments at odd lanes with pauses between them
    frame = tcp_frame(case.payload(3 * 1448 + 700))
    beats = fragment(54, 0)
    remaining = frame.length - 54
    lane = 1
    while remaining:
        size = min(remaining, 4096)
        beats += fragment(size, lane, 12)
        remaining -= size
        lane += 2
    send(frame, 1448, spaced(beats, segment_ends(frame, 1448)))

    # End last segments of 1 to 31 bytes in the same input beat as the segment before
    for short in range(1, 32):
        placements = {(0, 1), (0, BEAT_BYTES - short), (BEAT_BYTES - 1 - short, 1)}
        for lane, before in sorted(placements):
            frame = tcp_frame(payload_for(case, 64, 3, short))
            payload = frame.length - 54
            head = payload - short - before
            beats = fragment(54, 0) + fragment(head, case.rng.randrange(BEAT_BYTES))
            beats.append((lane, before + short, gap))
            send(frame, 64, beats)

    # Follow a 54-byte header with full payload beats
    frame = tcp_frame(case.payload(32))
    send(frame, 64, fragment(54, 0) + fragment(32, 0, gap))
    frame = tcp_frame(case.payload(96))
    send(frame, 64, fragment(54, 0) + [(0, 32, gap), (0, 32, 0), (0, 32, gap)])

    # Split the 66-byte header into fragments at lanes 25, 20 and 10
    frame = tcp_frame(payload_for(case, 64, 4), tcp_options=TS)
    beats = fragments((14, 25), (20, 20), (32, 10))
    beats += [(3, 29, 0)] + fragment(frame.length - 66 - 29, 0)
    send(frame, 64, spaced(beats, segment_ends(frame, 64)))

    # Place checksums in output beat 2 (IPv6, two tags) and 3 (IPv4, two tags, 40 option bytes)
    qinq = [(QINQ, 0x0007), (VLAN, 0x0008)]
    for shape in (dict(ipv6=True, vlans=qinq), dict(ipv6=True, vlans=qinq, tcp_options=TS),
                  dict(vlans=qinq, ip_options=RECORD_ROUTE),
                  dict(vlans=qinq, ip_options=RECORD_ROUTE, tcp_options=TS)):
        frame = tcp_frame(payload_for(case, 64, 4), **shape)
        beats = fragment(frame.header_end, case.rng.randrange(BEAT_BYTES))
        remaining = frame.length - frame.header_end
        while remaining:
            lane = case.rng.randrange(1, BEAT_BYTES, 2)
            count = min(remaining, BEAT_BYTES - lane)
            beats.append((lane, count, 2))
            remaining -= count
        send(frame, 64, spaced(beats, segment_ends(frame, 64)))

    # Cut segments at odd offsets behind a large header
    frame = tcp_frame(payload_for(case, 97, 4), vlans=qinq, ip_options=RECORD_ROUTE,
                      tcp_options=TS)
    send(frame, 97, spaced(header_then_payload(case, frame, (1, 40)), segment_ends(frame, 97)))

    # End an IPv6 single segment one or two beats after the beat with the data offset, some with
    # the last bytes before l4 in that beat too
    for lane, payload in ((15, 18), (18, 57), (9, 30), (27, 40)):
        frame = tcp_frame(case.payload(payload), ipv6=True)
        beats = fragment(frame.length, lane)
        send(frame, 1448, [(beats[0][0], beats[0][1], 64)] + beats[1:])
    for options, payload in ((b"", 33), (b"", 50), (TS, 21), (TS, 53)):
        frame = tcp_frame(case.payload(payload), ipv6=True, tcp_options=options)
        beats = fragments((13, 0), (10, 2), (2, 29), (4, 28), (12, 20), (11, 0))
        beats += fragment(frame.length - 52, 0, 30)
        send(frame, 536, [(0, 13, 64)] + beats[1:])

    # Bring the flags byte in the beat after the data offset, with FIN and PSH to clear on segment 0
    frame = tcp_frame(payload_for(case, 64, 2), ipv6=True, tcp_flags=TCP_ACK | TCP_PSH | TCP_FIN)
    beats = fragment(67, 0, 64) + fragment(frame.length - 67, 3)
    send(frame, 64, spaced(beats, segment_ends(frame, 64)))

    # Follow frames that leave nothing, run segments of 256 bytes and more back to back, end first
    # segments shorter than gso_size near the data offset at every header shape, end them in the
    # data offset's beat right behind a short frame and frames that leave nothing, and complete
    # the bytes before l4 in the data offset's beat of a lone frame
    behind_empty_frames(case)
    segment_rate_frames(case)
    short_first_segments(case, gap)
    short_segments_behind_empty_frames(case)
    prefixes_completed_with_data_offset(case)

    # End on a parse drop to make the last drop reason certain
    descriptor, parse = case.last_descriptor_drop, case.last_parse_drop
    if descriptor and parse and parse[0] < descriptor[0]:
        parse_drop(case)
    case.finish()
    return case


# Frames that leave nothing

ETHERTYPE_ARP = 0x0806
EMPTY_KINDS = ("parse", "header cut", "descriptor", "length error")

# Idle cycles from the last input beat to the next group's descriptor, long enough for the engine
# to empty
GROUP_IDLE = 100


def empty_frame(case, kind, variant):
    """Descriptor, stream and expected drop code of a frame that leaves nothing"""
    if kind == "parse":
        if variant % 2:
            frame = tcp_frame(case.payload(10))
            data = bytearray(frame.data)
            data[12:14] = ETHERTYPE_ARP.to_bytes(2, "big")
            return gso_descriptor(frame, 64), bytes(data), DROP_PARSE
        # Ends at byte 40, before the data offset at byte 46
        frame = tcp_frame(case.payload(1000 - 54))
        return gso_descriptor(frame, 1448), frame.data[:40], DROP_PARSE

    if kind == "header cut":
        frame = tcp_frame(case.payload(64), tcp_options=TS)
        if variant % 2:
            return gso_descriptor(frame, 64, length=65), frame.data[:65], DROP_HEADER_CUT
        return gso_descriptor(frame, 64), frame.data[:60], DROP_HEADER_CUT

    if kind == "descriptor":
        frame = tcp_frame(case.payload(100))
        choices = [(gso_descriptor(frame, 64, flags=0), frame.data, DROP_NO_CSUM),
                   (gso_descriptor(frame, 63), frame.data, DROP_GSO_SIZE),
                   (gso_descriptor(frame, 64, gso_type=GSO_UDP), frame.data, DROP_GSO_TYPE),
                   (Descriptor(13), case.payload(13), DROP_LENGTH)]
        return choices[variant % len(choices)]

    # Cut in segment 0, late tlast on a single segment, and a plain frame ended early and late
    frame = tcp_frame(payload_for(case, 64, 3))
    single = tcp_frame(case.payload(50))
    choices = [(gso_descriptor(frame, 64), frame.data[:frame.header_end + 40]),
               (gso_descriptor(single, 1448), single.data + case.payload(20)),
               (plain_descriptor(frame), frame.data[:100]),
               (plain_descriptor(frame), frame.data + case.payload(7))]
    desc, stream = choices[variant % len(choices)]
    return desc, stream, 0


def behind_empty_frames(case):
    """Header-only and payload segments behind 1 to 4 frames that leave nothing"""
    vlan = [(VLAN, 0x0005)]
    qinq = [(QINQ, 0x0031), (VLAN, 0x0032)]
    header_only_shapes = [dict(vlans=vlan), dict(tcp_options=TS), dict(ipv6=True, vlans=qinq),
                          dict(vlans=qinq, ip_options=RECORD_ROUTE)]

    def send_empty(kind, variant, first):
        desc, stream, drop = empty_frame(case, kind, variant)
        result = case.send(desc, stream, fragment(len(stream), 0),
                           desc_idle=GROUP_IDLE if first else 0, desc_with_input=first)
        assert not result.segments and result.drop_reason == drop
        assert result.length_error == (kind == "length error")

    def send_empty_frames(kind, count, first=True):
        for variant in range(count):
            send_empty(kind, variant, first and variant == 0)

    def send_long_frame(segments):
        frame = tcp_frame(case.payload(segments * 64))
        result = case.send(gso_descriptor(frame, 64), frame, desc_idle=GROUP_IDLE,
                           desc_with_input=True)
        assert len(result.segments) == segments
        return case.frames

    def send_full_segment(payload, hold=None):
        frame = tcp_frame(case.payload(payload))
        beats = fragment(frame.length, 0)
        if hold is not None:
            hold = (len(beats) - 1, hold, 2)
        result = case.send(gso_descriptor(frame, payload), frame, beats, hold=hold, measured=True)
        assert len(result.segments) == 1

    # Hold a 1,448-byte segment's last beat until 2 cycles after the last of 22 segments has
    # left, with 1 to 4 frames of ethertype 0x0806 between them
    for count in range(1, 5):
        long_frame = send_long_frame(22)
        for _ in range(count):
            send_empty("parse", 1, False)
        send_full_segment(1448, long_frame)

    for kind in EMPTY_KINDS:
        for count in range(1, 5):
            # Send a header-only frame one idle cycle after the frames in front
            send_empty_frames(kind, count)
            frame = tcp_frame(b"", **header_only_shapes[count - 1])
            beats = fragment(frame.length, 0)
            beats[0] = (0, beats[0][1], 1)
            result = case.send(gso_descriptor(frame, 1448), frame, beats, measured=True)
            assert result.segments[0].payload_length == 0

            # Send a full first segment right behind them
            send_empty_frames(kind, count)
            send_full_segment(128)

            # Hold the segment's last beat until 2 cycles after a frame of 8 segments has left
            long_frame = send_long_frame(8)
            send_empty_frames(kind, count, False)
            send_full_segment(128, long_frame)


# Segment rate

def segment_rate_frames(case):
    """GSO frames of segments of 256 bytes and more, with the input far ahead of the output"""
    vlans = [(VLAN, 0x0041), (VLAN, 0x0042)]
    shapes = [dict(), dict(tcp_options=TS), dict(ipv6=True), dict(ipv6=True, tcp_options=TS),
              dict(vlans=vlans, ip_options=RECORD_ROUTE),
              dict(vlans=vlans, ip_options=RECORD_ROUTE, tcp_options=MAX_TCP_OPTIONS[:24])]

    def send(frame, gso_size):
        case.send(gso_descriptor(frame, gso_size), frame, desc_idle=GROUP_IDLE,
                  desc_with_input=True)

    # Count 256 bytes with the 54-byte header and as gso_size, twelve segments each
    for gso_size in (202, 256):
        send(tcp_frame(case.payload(12 * gso_size)), gso_size)

    # Count it both ways behind headers of 66 to 126 bytes
    for shape in shapes[1:]:
        header_end = tcp_frame(b"", **shape).header_end
        for gso_size in (256 - header_end, 256):
            send(tcp_frame(payload_for(case, gso_size, 6), **shape), gso_size)

    # Grow the segment from 257 to 512 bytes behind the 54-byte header
    for length in (257, 288, 289, 320, 352, 353, 512):
        send(tcp_frame(payload_for(case, length - 54, 6)), length - 54)


# Short first segments

def header_shapes():
    """Every supported header: 0 to 2 tags, IPv4 with IHL 5 to 15 or IPv6 (IHL None), and every
    TCP data offset from 5 to 15 up to a header end of 128"""
    for tags in range(3):
        for ihl in list(range(5, 16)) + [None]:
            l4 = 14 + 4 * tags + (40 if ihl is None else 4 * ihl)
            for data_offset in range(5, min(15, (MAX_HEADER - l4) // 4) + 1):
                yield tags, ihl, data_offset


def shaped_frame(payload, tags, ihl, data_offset):
    vlans = [[], [(VLAN, 0x0051)], [(QINQ, 0x0061), (VLAN, 0x0062)]][tags]
    ip_options = b"" if ihl is None else bytes([1]) * (4 * (ihl - 5))
    option_bytes = 4 * (data_offset - 5)
    if option_bytes >= len(TS):
        tcp_options = TS + bytes([1]) * (option_bytes - len(TS))
    else:
        tcp_options = bytes([1]) * option_bytes
    return tcp_frame(payload, ipv6=ihl is None, vlans=vlans, ip_options=ip_options,
                     tcp_options=tcp_options)


def beats_ending_after(case, length, offset_byte, later):
    """Beats whose last one holds the frame's last byte and comes later beats after the beat that
    holds offset_byte"""
    rng = case.rng
    last = length - 1
    reach = BEAT_BYTES - 1
    start = rng.randint(max(0, offset_byte - reach, last - reach - BEAT_BYTES * later), offset_byte)
    end = rng.randint(max(offset_byte, last - BEAT_BYTES * later), min(start + reach, last - later))
    beats = fragment(start, rng.randrange(BEAT_BYTES))
    count = end + 1 - start
    beats.append((rng.randint(0, BEAT_BYTES - count), count, 0))
    remaining = last - end
    for number in range(later):
        left = later - 1 - number
        count = rng.randint(max(1, remaining - BEAT_BYTES * left),
                            min(BEAT_BYTES, remaining - left))
        beats.append((rng.randint(0, BEAT_BYTES - count), count, 0))
        remaining -= count
    assert remaining == 0
    return beats


def dense_beats_ending_after(case, length, offset_byte, later):
    """Whole beats from one lane where that lane gives the spacing, else beats_ending_after"""
    lanes = [lane for lane in range(BEAT_BYTES)
             if (length - 1 + lane) // BEAT_BYTES - (offset_byte + lane) // BEAT_BYTES == later]
    if lanes:
        return fragment(length, case.rng.choice(lanes))
    return beats_ending_after(case, length, offset_byte, later)


def short_first_segments(case, gap):
    """GSO frames of one segment shorter than gso_size, whose last payload byte lies in the beat
    with the TCP data offset or one or two beats after it"""

    # Send every other frame's descriptor just before its first beat, the rest ahead of it
    def send(frame, beats, idle=gap):
        payload = frame.length - frame.header_end
        gso_size = case.rng.choice([1448, 536, max(MIN_GSO_SIZE, payload + 1)])
        with_input = case.frames % 2 == 1
        beats = [(beats[0][0], beats[0][1], 0 if with_input else idle)] + beats[1:]
        result = case.send(gso_descriptor(frame, gso_size), frame, beats, desc_idle=idle,
                           measured=True, desc_with_input=with_input)
        assert len(result.segments) == 1 and result.segments[0].payload_length == payload

    # Send 16 and 1 payload bytes behind two 0x8100 tags, IHL 15 and doff 5, in beats from lane 0
    for payload in (16, 1):
        frame = tcp_frame(case.payload(payload), vlans=[(VLAN, 0x0071), (VLAN, 0x0072)],
                          ip_options=RECORD_ROUTE)
        assert frame.l4 == 82 and frame.header_end == 102
        send(frame, fragment(frame.length, 0), GROUP_IDLE)

    # End the payload in each reachable beat at every header shape
    for tags, ihl, data_offset in header_shapes():
        probe = shaped_frame(b"", tags, ihl, data_offset)
        offset_byte = probe.l4 + 12
        for later in range(3):
            # The last payload byte lies span bytes after the data offset
            span_low = probe.header_end - offset_byte
            span_high = BEAT_BYTES * (later + 1) - 1
            if span_high < span_low:
                continue
            span = case.rng.randint(span_low, span_high)
            frame = shaped_frame(case.payload(span + 1 - span_low), tags, ihl, data_offset)
            send(frame, beats_ending_after(case, frame.length, offset_byte, later))

    # Sweep the payload until its last byte lies 100 bytes after the data offset, for the
    # checksum in output beats 1, 2 and 3
    for shape in ((0, 5, 5), (0, None, 5), (2, 15, 5), (2, 15, 11)):
        probe = shaped_frame(b"", *shape)
        offset_byte = probe.l4 + 12
        for payload in range(1, offset_byte + 101 - probe.header_end + 1):
            frame = shaped_frame(case.payload(payload), *shape)
            span = frame.length - 1 - offset_byte
            spacings = [later for later in range(3) if span < BEAT_BYTES * (later + 1)]
            for later in spacings:
                send(frame, dense_beats_ending_after(case, frame.length, offset_byte, later))
            if not spacings:
                send(frame, fragment(frame.length, case.rng.randrange(BEAT_BYTES)))


def short_segments_behind_empty_frames(case):
    """First segments of 1 to 32 payload bytes at every header shape, whose last beat holds the TCP
    data offset and is held until 1 to 3 cycles after a short GSO frame has left, with one or two
    frames between them that leave nothing once their tlast is in"""
    rng = case.rng
    kinds = ("parse", "header cut", "length error")
    singles = [((kind,), hold) for hold in (1, 2, 3) for kind in kinds]
    pairs = [((first, second), hold) for hold in (1, 2, 3) for first in kinds for second in kinds]

    # Lengthen the short frame in front of two frames that leave nothing, so that the input can
    # reach the held beat by the time that the short frame has left
    def send_short_frame(empty_count):
        payload = rng.randint(1, 48) if empty_count == 1 else rng.randint(80, 112)
        frame = shaped_frame(case.payload(payload), rng.randrange(3), 5, 5)
        gso_size = rng.choice([1448, 536, max(MIN_GSO_SIZE, payload + 1)])
        result = case.send(gso_descriptor(frame, gso_size), frame, fragment(frame.length, 0),
                           desc_idle=GROUP_IDLE, desc_with_input=True)
        assert len(result.segments) == 1
        return case.frames

    def send_empty(kind):
        desc, stream, drop = empty_frame(case, kind, 0)
        result = case.send(desc, stream, fragment(len(stream), 0))
        assert not result.segments and result.drop_reason == drop
        assert result.length_error == (kind == "length error")

    def send_held_segment(shape, leader, hold):
        probe = shaped_frame(b"", *shape)
        offset_byte = probe.l4 + 12
        offset_beat_start = offset_byte // BEAT_BYTES * BEAT_BYTES
        room = offset_beat_start + BEAT_BYTES - probe.header_end

        # End the payload in the data offset's beat. Where a lane 0 fragment leaves room in that
        # beat, split the frame anywhere that keeps its beat count, else start the last beat at the
        # data offset. A header that runs a whole beat past the data offset (data offset 11 and
        # up) pushes the payload into the next beat.
        if room >= 1:
            payload = rng.randint(1, min(32, room))
            frame = shaped_frame(case.payload(payload), *shape)
            start = rng.randint(frame.length - BEAT_BYTES, offset_beat_start)
            count = frame.length - start
            beats = fragment(start, 0) + [(rng.randint(0, BEAT_BYTES - count), count, 0)]
        else:
            span = probe.header_end - offset_byte
            payload = rng.randint(1, min(32, BEAT_BYTES * (1 + span // BEAT_BYTES) - span))
            frame = shaped_frame(case.payload(payload), *shape)
            beats = fragment(offset_byte, 0) + fragment(frame.length - offset_byte, 0)

        # Hold the last beat until hold cycles after the short frame's last output beat
        gso_size = rng.choice([1448, 536, max(MIN_GSO_SIZE, payload + 1)])
        result = case.send(gso_descriptor(frame, gso_size), frame, beats,
                           hold=(len(beats) - 1, leader, hold), measured=True)
        assert len(result.segments) == 1 and result.segments[0].payload_length == payload

    # Send one and two frames that leave nothing at each shape, cycling their kinds and the hold.
    # Send every kind, count and hold where the frame fits in two beats, because only such a
    # frame's last beat can be accepted while the frames in front still hold the parser.
    for number, shape in enumerate(header_shapes()):
        if shaped_frame(b"", *shape).header_end < 2 * BEAT_BYTES:
            plans = singles + pairs
        else:
            plans = [singles[number % len(singles)], pairs[number % len(pairs)]]
        for empties, hold in plans:
            leader = send_short_frame(len(empties))
            for kind in empties:
                send_empty(kind)
            send_held_segment(shape, leader, hold)


# Prefix completed by the data offset's beat

def prefixes_completed_with_data_offset(case):
    """Lone GSO frames of one segment whose bytes before l4 complete in the input beat with the
    TCP data offset, while the header beat that holds byte l4 - 1 starts in the beat before"""
    rng = case.rng

    # Bring the bytes before split in whole beats from lane 0, or end them with a full beat
    def head_beats(split, dense):
        if split < BEAT_BYTES:
            return [(rng.randint(0, BEAT_BYTES - split), split, 0)]
        if dense:
            whole = split // BEAT_BYTES * BEAT_BYTES
            return fragment(whole, 0) + [(0, split - whole, 0)]
        return fragment(split, -split % BEAT_BYTES)

    # Start the data offset's beat at split and send the rest in whole beats from lane 0
    def send(frame, split, dense):
        beats = head_beats(split, dense) + fragment(frame.length - split, 0)
        payload = frame.length - frame.header_end
        result = case.send(gso_descriptor(frame, 1448), frame, beats, desc_idle=GROUP_IDLE,
                           measured=True, desc_with_input=True)
        assert len(result.segments) == 1 and result.segments[0].payload_length == payload

    for shape in header_shapes():
        probe = shaped_frame(b"", *shape)
        l4 = probe.l4
        header_end = probe.header_end

        # Split inside header beat 2 behind a long network header, else inside header beat 0, so
        # that header beats 0 and 1 both complete in the data offset's beat. An l4 of 51 to 64
        # puts the data offset out of reach of a beat that starts in header beat 0, so it is left
        # out.
        if l4 > 2 * BEAT_BYTES:
            splits = range(max(2 * BEAT_BYTES + 1, l4 + 13 - BEAT_BYTES), l4)
        else:
            splits = range(max(1, l4 + 13 - BEAT_BYTES), BEAT_BYTES)
        if not splits:
            continue

        # Sweep every payload that ends in the data offset's beat, at every split
        covered = False
        for split in splits:
            room = split + BEAT_BYTES - header_end
            for payload in range(1, room + 1):
                send(shaped_frame(case.payload(payload), *shape), split, True)
                covered = True

            # Repeat one payload with a full input beat in front of the split
            if room >= 1 and split > BEAT_BYTES:
                payload = rng.randint(1, room)
                send(shaped_frame(case.payload(payload), *shape), split, False)

        # End the payload in the header end's beat, or the next one where the header fills its
        # beat, for a header too long for the data offset's beat at every split
        if not covered:
            split = rng.choice(splits)
            room = (split - header_end) % BEAT_BYTES or BEAT_BYTES
            frame = shaped_frame(case.payload(rng.randint(1, room)), *shape)
            send(frame, split, rng.random() < 0.5)


# Random traffic

def random_gso_frame(case):
    rng = case.rng
    ipv6 = rng.random() < 0.4
    vlans = rng.choice([[], [(VLAN, rng.randrange(4096))],
                        [(QINQ, rng.randrange(4096)), (VLAN, rng.randrange(4096))]])
    ip_options = b"" if ipv6 else rng.choice([b"", b"", ROUTER_ALERT, ROUTER_ALERT * 3,
                                              RECORD_ROUTE])
    l4 = 14 + 4 * len(vlans) + (40 if ipv6 else 20 + len(ip_options))
    room = min(40, 128 - l4 - 20)
    tcp_options = rng.choice([b"", TS, TS, bytes([1]) * (4 * rng.randint(0, room // 4))])
    gso_size = rng.choice([rng.randint(64, 128), rng.randint(64, 600), 536, 1448])
    segments = rng.choice([1, 1, 2, 2, 3, 4, 6])
    while segments > 1 and (segments - 1) * gso_size > 2500:
        segments -= 1
    flags = TCP_ACK | rng.choice([0, TCP_PSH, TCP_PSH | TCP_FIN, TCP_CWR, TCP_ECE | TCP_CWR])
    frame = tcp_frame(payload_for(case, gso_size, segments), ipv6=ipv6, vlans=vlans,
                      ip_options=ip_options, tcp_options=tcp_options, tcp_flags=flags,
                      seq=rng.randrange(1 << 32), ident=rng.randrange(1 << 16))
    return frame, gso_size


def random_plain_frame(case):
    rng = case.rng
    size = rng.choice([rng.randint(0, 200), rng.randint(0, 1500), rng.randint(1500, 3000)])
    ipv6 = rng.random() < 0.4
    vlans = rng.choice([[], [(VLAN, 5)], [(QINQ, 1), (VLAN, 2)]])
    if rng.random() < 0.5:
        return tcp_frame(case.payload(size), ipv6=ipv6, vlans=vlans)
    return udp_frame(case.payload(size), ipv6=ipv6, vlans=vlans)


def random_error(case):
    """A frame that is dropped or has a length error"""
    rng = case.rng
    frame, gso_size = random_gso_frame(case)
    desc = gso_descriptor(frame, gso_size)
    stream = frame.data
    choice = rng.randrange(10)
    if choice == 0:
        length = rng.randint(1, 13)
        desc = Descriptor(length)
        stream = case.payload(length)
    elif choice == 1:
        desc.flags = 0
    elif choice == 2:
        desc.gso_size = rng.randint(1, 63)
    elif choice == 3:
        desc.gso_type = rng.choice([GSO_UDP, GSO_UDP_L4])
    elif choice == 4:
        desc = plain_descriptor(frame)
        desc.csum_offset = frame.length - frame.l4 - 1
    elif choice == 5:
        desc.gso_type ^= GSO_TCPV4 ^ GSO_TCPV6
    elif choice == 6:
        desc.gso_size = 9216 - frame.header_end + 1
    elif choice == 7:
        cut = rng.randint(frame.l4 + 13, frame.header_end - 1)
        desc.length = cut
        stream = stream[:cut]
    elif choice == 8 and frame.length > frame.header_end:
        stream = stream[:rng.randint(frame.header_end, frame.length - 1)]
    else:
        stream = stream + case.payload(rng.randint(1, 64))
    return desc, stream, frame.header_end


def random_case(seed, name="random"):
    case = Case(name, seed)
    sections = [(80, 0), (80, 25), (60, 60), (80, 5)]
    for count, percent in sections:
        case.backpressure(percent, case.rng.randrange(1, 1 << 16))
        for _ in range(count):
            roll = case.rng.random()
            if roll < 0.45:
                frame, gso_size = random_gso_frame(case)
                hint = case.rng.choice([frame.header_end, 128, 0])
                desc = gso_descriptor(frame, gso_size, hdr_len=hint)
                stream = frame.data
                header_end = frame.header_end
            elif roll < 0.88:
                frame = random_plain_frame(case)
                desc = plain_descriptor(frame, needs_csum=case.rng.random() < 0.7)
                stream = frame.data
                header_end = 0
            else:
                desc, stream, header_end = random_error(case)
                header_end = min(header_end, len(stream))
            desc_idle = case.rng.choice([0, 0, 0, case.rng.randint(1, 40)])
            case.send(desc, stream, random_beats(case, len(stream), header_end), desc_idle)

    # End on a parse drop if needed to make the last drop reason certain
    descriptor, parse = case.last_descriptor_drop, case.last_parse_drop
    if descriptor and parse and parse[0] < descriptor[0]:
        parse_drop(case)
    case.finish()
    return case


# Slot reuse

def slot_reuse_case():
    """Reuse slot 0 after its first frame was retired in the cycle that its record was written"""
    case = Case("slot_reuse", 1011)
    case.backpressure(0)

    # Send a one-beat plain frame without NEEDS_CSUM to an idle engine
    raw = case.payload(20)
    case.send(Descriptor(20), raw, fragment(20, 0), desc_idle=50)

    # Fill slots 1 to 63
    for _ in range(63):
        raw = case.payload(100)
        case.send(Descriptor(100, NEEDS_CSUM, 0, 0, 0, 3, 5), raw)

    # Reuse slot 0 once the engine is idle, with a checksum to insert
    raw = case.payload(80)
    case.send(Descriptor(80, NEEDS_CSUM, 0, 0, 0, 2, 4), raw, fragment(80, 0, 400), desc_idle=400)
    case.finish()
    return case


def late_record_case():
    """Reuse slot 0 after its first frame was retired before its record was written"""
    case = Case("late_record", 1012)
    case.backpressure(0)

    # Send a GSO frame of one segment to an idle engine, which starts it before K1 is known
    frame = tcp_frame(case.payload(100), ident=0x0100, seq=0x11110000)
    case.send(gso_descriptor(frame, 1448), frame, desc_idle=50)

    # Fill slots 1 to 63
    for _ in range(63):
        raw = case.payload(100)
        case.send(Descriptor(100, NEEDS_CSUM, 0, 0, 0, 3, 5), raw)

    # Reuse slot 0 once the engine is idle, with other addresses and a different ID
    frame = tcp_frame(case.payload(100), ident=0x0200, seq=0x22220000, src=bytes([10, 1, 2, 3]),
                      dst=bytes([10, 4, 5, 6]))
    case.send(gso_descriptor(frame, 1448), frame, desc_idle=400)
    case.finish()
    return case


# Resets

def long_gso_frame(case, payload_length=2600, ipv6=False):
    frame = tcp_frame(case.payload(payload_length), ipv6=ipv6, tcp_options=TS,
                      seq=case.rng.randrange(1 << 32))
    return frame, fragment(frame.header_end, 0) + fragment(payload_length, 5)


def mixed_traffic(case, count):
    """Ordinary frames: GSO, plain with NEEDS_CSUM and plain without"""
    for number in range(count):
        if number % 3 == 0:
            frame, gso_size = random_gso_frame(case)
            case.send(gso_descriptor(frame, gso_size), frame,
                      random_beats(case, frame.length, frame.header_end))
        elif number % 3 == 1:
            frame = random_plain_frame(case)
            case.send(plain_descriptor(frame), frame, random_beats(case, frame.length))
        else:
            frame = udp_frame(case.payload(case.rng.randint(20, 600)))
            case.send(plain_descriptor(frame, needs_csum=False), frame,
                      random_beats(case, frame.length))


def reset_mid_frame(case, domain, cycles, frame_kind="gso", backpressure=None):
    """Send a long frame and reset in the middle of its beats"""
    if frame_kind == "gso":
        frame, beats = long_gso_frame(case)
        case.send(gso_descriptor(frame, 536), frame, beats)
    elif frame_kind == "plain":
        frame = tcp_frame(case.payload(3000))
        case.send(plain_descriptor(frame), frame, fragment(frame.length, 9))
    else:
        frame = tcp_frame(case.payload(2600))
        case.send(gso_descriptor(frame, 40), frame, fragment(frame.length, 0))
    middle = case.frame_beats[len(case.frame_beats) // 2]
    case.reset(domain, cycles, after_beat=middle, backpressure=backpressure)


def core_reset_case(name, seed, domain, cycles, backpressure_phase=False, single_frame_phase=False):
    case = Case(name, seed)
    case.backpressure(0)

    # Reset an idle engine, then offer a descriptor and a beat in the first cycle after it
    mixed_traffic(case, 5)
    case.reset(domain, cycles, randomize=False, delay=800)
    frame = tcp_frame(case.payload(300))
    case.send(plain_descriptor(frame), frame)

    # Reset in the middle of a GSO frame, a plain frame and a dropped frame
    mixed_traffic(case, 4)
    if backpressure_phase:
        reset_mid_frame(case, domain, cycles, backpressure=(50, 0x5A5A))
    else:
        reset_mid_frame(case, domain, cycles)
    mixed_traffic(case, 3)
    reset_mid_frame(case, domain, 2 * cycles, "plain", backpressure=(0, 0))
    mixed_traffic(case, 3)
    reset_mid_frame(case, domain, cycles, "dropped")

    # Reset while the parser works on a header
    mixed_traffic(case, 4)
    frame, beats = long_gso_frame(case, 1200, ipv6=True)
    case.send(gso_descriptor(frame, 300), frame, beats)
    case.reset(domain, cycles, after_beat=case.frame_beats[1])

    # Reset after a phase of one frame, so that slot 0 is taken again by a frame whose first
    # segment ends two beats after its header and needs the parser bypass to meet the turnaround
    if single_frame_phase:
        mixed_traffic(case, 3)
        case.reset(domain, cycles, randomize=False, delay=200)
        frame = udp_frame(case.payload(100))
        case.send(plain_descriptor(frame), frame)
        case.reset(domain, cycles, randomize=False, delay=200)
        frame = tcp_frame(payload_for(case, 64, 3))
        case.send(gso_descriptor(frame, 64), frame, fragment(frame.length, 0, 40), desc_idle=40)

    # Finish with traffic and a drop after the last reset
    mixed_traffic(case, 6)
    parse_drop(case)
    case.finish()
    return case


def reset_core_case():
    return core_reset_case("reset_core", 1007, RESET_CORE, CORE_RESET_CYCLES,
                           backpressure_phase=True, single_frame_phase=True)


def reset_both_case():
    return core_reset_case("reset_both", 1009, RESET_BOTH, CORE_RESET_CYCLES)


def reset_ring_case():
    case = Case("reset_ring", 1008)
    case.backpressure(0)
    mixed_traffic(case, 4)
    reset_mid_frame(case, RESET_RING, RING_RESET_CYCLES)
    mixed_traffic(case, 4)
    reset_mid_frame(case, RESET_RING, RING_RESET_CYCLES, "plain")
    mixed_traffic(case, 4)
    case.reset(RESET_RING, RING_RESET_CYCLES, randomize=False, delay=200)
    mixed_traffic(case, 4)
    reset_mid_frame(case, RESET_RING, 2 * RING_RESET_CYCLES)
    mixed_traffic(case, 4)
    parse_drop(case)
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random case")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # random_b keeps seed 12, whose traffic once deadlocked the engine
    builders = [workload_case, headers_case, plain_case, lambda: random_case(args.seed),
                lambda: random_case(12, "random_b"), errors_case, turnaround_case,
                reset_core_case, reset_ring_case, reset_both_case, slot_reuse_case,
                late_record_case]
    total = 0
    for build in builders:
        case = build()
        lines = case.write(args.out)
        total += lines
        print("%-12s %5d frames %6d input beats %6d lines" % (case.name, case.frames, case.beats,
                                                             lines))
    print("total %d lines" % total)


if __name__ == "__main__":
    main()
