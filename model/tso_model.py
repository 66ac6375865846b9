"""Bequia-TSO reference model"""

import struct
from dataclasses import dataclass, field

NEEDS_CSUM = 0x01

GSO_NONE = 0
GSO_TCPV4 = 1
GSO_UDP = 3
GSO_TCPV6 = 4
GSO_UDP_L4 = 5
GSO_ECN = 0x80

MIN_LENGTH = 14
MAX_PLAIN_LENGTH = 9216
MAX_GSO_LENGTH = 65557
MAX_SEGMENT_LENGTH = 9216
MAX_IP_PACKET = 65535
MAX_HEADER = 128
MIN_GSO_SIZE = 64

DROP_LENGTH = 1
DROP_NO_CSUM = 2
DROP_GSO_SIZE = 3
DROP_GSO_TYPE = 4
DROP_PARSE = 5
DROP_HEADER_SIZE = 6
DROP_HEADER_CUT = 7
DROP_SEGMENT_SIZE = 8
DROP_CSUM_RANGE = 9

DESCRIPTOR_DROPS = (DROP_LENGTH, DROP_NO_CSUM, DROP_GSO_SIZE, DROP_GSO_TYPE, DROP_CSUM_RANGE)
PARSE_DROPS = (DROP_PARSE, DROP_HEADER_SIZE, DROP_HEADER_CUT, DROP_SEGMENT_SIZE)

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
VLAN_TPIDS = (0x8100, 0x88A8)
IPPROTO_TCP = 6

TCP_FIN = 0x01
TCP_PSH = 0x08
TCP_CWR = 0x80


# Internet checksum arithmetic

def ones_sum(data, start=0, end=None):
    """Unfolded sum of the big-endian words of data[start:end], an odd last byte padded with zero"""
    chunk = bytes(data[start:end])
    if len(chunk) % 2:
        chunk += b"\0"
    return sum(struct.unpack(">%dH" % (len(chunk) // 2), chunk))


def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def checksum(value):
    return ~fold(value) & 0xFFFF


def get16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def get32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


def put32(data, offset, value):
    data[offset:offset + 4] = (value & 0xFFFFFFFF).to_bytes(4, "big")


# Descriptor

@dataclass
class Descriptor:
    length: int
    flags: int = 0
    gso_type: int = GSO_NONE
    hdr_len: int = 0
    gso_size: int = 0
    csum_start: int = 0
    csum_offset: int = 0
    num_buffers: int = 0

    def pack(self):
        header = struct.pack("<BBHHHHH", self.flags, self.gso_type, self.hdr_len, self.gso_size,
                             self.csum_start, self.csum_offset, self.num_buffers)
        return int.from_bytes(header, "little") | (self.length << 96)

    @classmethod
    def unpack(cls, bits):
        fields = struct.unpack("<BBHHHHH", (bits & ((1 << 96) - 1)).to_bytes(12, "little"))
        return cls(bits >> 96 & 0xFFFFFFFF, *fields)

    @property
    def kind(self):
        return self.gso_type & 0x7F

    @property
    def is_gso(self):
        return self.kind in (GSO_TCPV4, GSO_TCPV6)

    @property
    def needs_csum(self):
        return bool(self.flags & NEEDS_CSUM)


# Results

@dataclass
class Layout:
    l3: int
    l4: int
    header_end: int
    ipv6: bool


@dataclass
class Segment:
    data: bytes
    index: int
    end: int
    last: bool
    tcp_checksum_at: int = None
    payload_length: int = None


@dataclass
class FrameResult:
    segments: list = field(default_factory=list)
    drop_reason: int = 0
    length_error: bool = False
    layout: Layout = None

    @property
    def dropped(self):
        return self.drop_reason != 0

    @property
    def frame_out(self):
        return not self.dropped and not self.length_error and any(s.last for s in self.segments)


@dataclass
class Counters:
    frames_in: int = 0
    frames_out: int = 0
    segments_out: int = 0
    drops: int = 0
    length_errors: int = 0
    drop_reason: int = 0

    def record(self, result):
        self.frames_in += 1
        self.segments_out += len(result.segments)
        if result.frame_out:
            self.frames_out += 1
        if result.dropped:
            self.drops += 1
            self.drop_reason = result.drop_reason
        if result.length_error:
            self.length_errors += 1

    def pack(self):
        words = (self.frames_in, self.frames_out, self.segments_out, self.drops, self.length_errors,
                 self.drop_reason & 0xF)
        return sum((value & 0xFFFFFFFF) << (32 * i) for i, value in enumerate(words))


# Descriptor checks

def check_descriptor(desc):
    limit = MAX_GSO_LENGTH if desc.is_gso else MAX_PLAIN_LENGTH
    if not MIN_LENGTH <= desc.length <= limit:
        return DROP_LENGTH
    if desc.kind not in (GSO_NONE, GSO_TCPV4, GSO_TCPV6):
        return DROP_GSO_TYPE
    if desc.is_gso and not desc.needs_csum:
        return DROP_NO_CSUM
    if desc.is_gso and desc.gso_size < MIN_GSO_SIZE:
        return DROP_GSO_SIZE
    if not desc.is_gso and desc.needs_csum and desc.csum_start + desc.csum_offset + 2 > desc.length:
        return DROP_CSUM_RANGE
    return 0


# Header parse

class _Truncated(Exception):
    pass


def parse_headers(desc, stream):
    """Return (drop reason, layout) of a GSO frame from the bytes below both tlast and len"""
    visible = stream[:desc.length]

    def byte(offset):
        if offset >= len(visible):
            raise _Truncated
        return visible[offset]

    def word(offset):
        return (byte(offset) << 8) | byte(offset + 1)

    try:
        l3 = 14
        ethertype = word(12)
        while ethertype in VLAN_TPIDS and l3 < 22:
            l3 += 4
            ethertype = word(l3 - 2)

        if desc.kind == GSO_TCPV4:
            version_ihl = byte(l3)
            ihl = version_ihl & 0xF
            if ethertype != ETHERTYPE_IPV4 or version_ihl >> 4 != 4 or ihl < 5:
                return DROP_PARSE, None
            if byte(l3 + 9) != IPPROTO_TCP or word(l3 + 6) & 0x3FFF:
                return DROP_PARSE, None
            l4 = l3 + 4 * ihl
        else:
            if ethertype != ETHERTYPE_IPV6 or byte(l3) >> 4 != 6 or byte(l3 + 6) != IPPROTO_TCP:
                return DROP_PARSE, None
            l4 = l3 + 40

        data_offset = byte(l4 + 12) >> 4
        if data_offset < 5:
            return DROP_PARSE, None
    except _Truncated:
        return DROP_PARSE, None

    layout = Layout(l3, l4, l4 + 4 * data_offset, desc.kind == GSO_TCPV6)
    header_end = layout.header_end
    if header_end > MAX_HEADER:
        return DROP_HEADER_SIZE, layout
    if header_end > desc.length or len(stream) < header_end:
        return DROP_HEADER_CUT, layout
    if header_end + desc.gso_size > MAX_SEGMENT_LENGTH or desc.length - l3 > MAX_IP_PACKET:
        return DROP_SEGMENT_SIZE, layout
    return 0, layout


# Plain frames

def plain_frame(desc, stream):
    result = FrameResult()
    if len(stream) != desc.length:
        result.length_error = True
        return result

    frame = bytearray(stream)
    if desc.needs_csum:
        value = checksum(ones_sum(frame, desc.csum_start, desc.length))
        put16(frame, desc.csum_start + desc.csum_offset, value or 0xFFFF)
    result.segments.append(Segment(bytes(frame), 0, desc.length, True))
    return result


# GSO frames

def rewrite_header(header, layout, desc, index, count, payload_length):
    """Return segment header bytes [0, H) for segment index with payload_length bytes"""
    out = bytearray(header)
    l3, l4, header_end = layout.l3, layout.l4, layout.header_end

    if layout.ipv6:
        put16(out, l3 + 4, header_end - l3 - 40 + payload_length)
    else:
        put16(out, l3 + 2, header_end - l3 + payload_length)
        put16(out, l3 + 4, (get16(header, l3 + 4) + index) & 0xFFFF)
        put16(out, l3 + 10, 0)
        put16(out, l3 + 10, checksum(ones_sum(out, l3, l4)))

    put32(out, l4 + 4, get32(header, l4 + 4) + index * desc.gso_size)

    tcp_flags = out[l4 + 13]
    if index != count - 1:
        tcp_flags &= ~(TCP_FIN | TCP_PSH)
    if index != 0:
        tcp_flags &= ~TCP_CWR
    out[l4 + 13] = tcp_flags

    # Replace the unsegmented TCP length in the driver's seed by this segment's
    frame_tcp_length = desc.length - l4
    segment_tcp_length = header_end - l4 + payload_length
    seed = fold(get16(header, l4 + 16) + (~frame_tcp_length & 0xFFFF) + segment_tcp_length)
    put16(out, l4 + 16, seed)
    return out


def gso_frame(desc, stream):
    code, layout = parse_headers(desc, stream)
    result = FrameResult(layout=layout)
    if code:
        result.drop_reason = code
        return result

    header_end = layout.header_end
    gso_size = desc.gso_size
    payload = desc.length - header_end
    count = max(1, -(-payload // gso_size))
    delivered = len(stream)
    result.length_error = delivered != desc.length

    header = stream[:header_end]
    for index in range(count):
        start = header_end + index * gso_size
        end = min(start + gso_size, desc.length)
        last = index == count - 1

        # Drop the segment cut by an early tlast and the last one after a late tlast
        if end > delivered or (last and delivered > desc.length):
            break

        segment = rewrite_header(header, layout, desc, index, count, end - start)
        segment += stream[start:end]
        tcp = layout.l4
        put16(segment, tcp + 16, checksum(ones_sum(segment, tcp)) or 0xFFFF)
        result.segments.append(Segment(bytes(segment), index, end, last, tcp + 16, end - start))
    return result


# Engine

def process_frame(desc, stream):
    """Run one frame: desc is a Descriptor, stream the bytes delivered up to and including tlast"""
    stream = bytes(stream)
    code = check_descriptor(desc)
    if code:
        return FrameResult(drop_reason=code)
    if desc.is_gso:
        return gso_frame(desc, stream)
    return plain_frame(desc, stream)


class Engine:
    def __init__(self):
        self.counters = Counters()

    def reset(self):
        self.counters = Counters()

    def run(self, desc, stream):
        result = process_frame(desc, stream)
        self.counters.record(result)
        return result
