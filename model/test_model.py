"""Reference model self-test"""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames
from frames import (IPPROTO_UDP, QINQ, TCP_ACK, TCP_CWR, TCP_ECE, TCP_FIN, TCP_PSH, TCP_URG, VLAN,
                    gso_descriptor, plain_descriptor, tcp_frame, timestamp_option, udp_frame)
from tso_model import (Counters, Descriptor, Engine, GSO_ECN, GSO_TCPV4, GSO_TCPV6, GSO_UDP,
                       GSO_UDP_L4, MAX_IP_PACKET, NEEDS_CSUM, fold, ones_sum, process_frame)


# Figures typed in from the thesis "Utilizando SNMP para Asserções em Hardware".
# Section 5.1.1: IPv4 header fields as (name, bit offset, bit width).
THESIS_IPV4_FIELDS = [
    ("version", 0, 4),
    ("ihl", 4, 4),
    ("tos", 8, 8),
    ("total_length", 16, 16),
    ("identification", 32, 16),
    ("flags", 48, 3),
    ("fragment_offset", 51, 13),
    ("ttl", 64, 8),
    ("protocol", 72, 8),
    ("header_checksum", 80, 16),
    ("source", 96, 32),
    ("destination", 128, 32),
]
THESIS_IPV4_HEADER_WORDS = 5
THESIS_IPV4_MAX_DATAGRAM = 65535
IPV4_BYTE = {name: offset // 8 for name, offset, width in THESIS_IPV4_FIELDS}

# Section 5.1.2: UDP header fields as (name, byte offset, byte width).
THESIS_UDP_FIELDS = [
    ("source_port", 0, 2),
    ("destination_port", 2, 2),
    ("length", 4, 2),
    ("checksum", 6, 2),
]
UDP_BYTE = {name: offset for name, offset, width in THESIS_UDP_FIELDS}

# Section 5.2 (figure 5.5): byte offsets in the generated frame, which begins with an
# 8-byte preamble.
THESIS_PREAMBLE = 8
THESIS_FRAME_OFFSETS = {
    "ethernet_type": 20,
    "ip_version": 22,
    "ip_checksum": 32,
    "ip_source": 34,
    "udp_source_port": 42,
    "udp_checksum": 48,
}

# Section 6.1: the code stores the finished checksum at 16-bit word 12 of the frame.
THESIS_CHECKSUM_WORD = 12

# Section 7.3 (table 7.2): the IPv4 header of the example frame and its listed checksum.
THESIS_EXAMPLE = {
    "tos": 0x00,
    "total_length": 0x006E,
    "identification": 0x0000,
    "flags_fragment": 0x0000,
    "ttl": 0x64,
    "protocol": 0x11,
    "source": bytes.fromhex("C0A80002"),
    "destination": bytes.fromhex("C0A80001"),
    "udp_port": 0x00A2,
    "udp_length": 0x005A,
}
THESIS_EXAMPLE_CHECKSUM = 0x2AD4


# Independent arithmetic for the checks

def carry_sum(data):
    """16-bit word sum that adds each carry back at once, as the thesis' section 6.1 loop does"""
    if len(data) % 2:
        data = bytes(data) + b"\0"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
        if total > 0xFFFF:
            total = (total & 0xFFFF) + 1
    return total


def field_value(data, bit_offset, width):
    value = int.from_bytes(data, "big")
    return (value >> (8 * len(data) - bit_offset - width)) & ((1 << width) - 1)


def word(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def verify_ipv4(segment, l3):
    ihl = segment[l3] & 0xF
    return carry_sum(segment[l3:l3 + 4 * ihl]) == 0xFFFF


def verify_transport(segment, l3, l4, ipv6, protocol=6):
    """Receiver's check of a TCP or UDP checksum against the real pseudo-header"""
    if ipv6:
        addresses = segment[l3 + 8:l3 + 40]
    else:
        addresses = segment[l3 + 12:l3 + 20]
    length = len(segment) - l4
    pseudo = bytes(addresses) + bytes([0, protocol]) + length.to_bytes(2, "big")
    return carry_sum(pseudo + segment[l4:]) == 0xFFFF


def payload_bytes(count, seed):
    return random.Random(seed).randbytes(count)


# Thesis cross-checks

def test_ipv4_layout_matches_thesis():
    header = frames.ipv4_header(bytes([1, 2, 3, 4]), bytes([5, 6, 7, 8]), 0x1234, 0xBEEF,
                                IPPROTO_UDP, ttl=0x77, tos=0x2C, flags_fragment=0x2000 | 0x0ABC)
    expected = {
        "version": 4, "ihl": 5, "tos": 0x2C, "total_length": 0x1234, "identification": 0xBEEF,
        "flags": 0b001, "fragment_offset": 0x0ABC, "ttl": 0x77, "protocol": IPPROTO_UDP,
        "source": 0x01020304, "destination": 0x05060708,
    }
    end = 0
    for name, offset, width in THESIS_IPV4_FIELDS:
        assert offset == end, name
        end = offset + width
        if name in expected:
            assert field_value(header, offset, width) == expected[name], name
    assert end == 32 * THESIS_IPV4_HEADER_WORDS == 8 * len(header)
    assert frames.ipv4_header(bytes(4), bytes(4), 0, 0, 6, options=bytes(8))[0] & 0xF == 7
    assert MAX_IP_PACKET == THESIS_IPV4_MAX_DATAGRAM

    # Check that the parser reads protocol, MF and fragment offset at these places
    frame = tcp_frame(payload_bytes(300, 30))
    desc = gso_descriptor(frame, 100)
    assert process_frame(desc, frame.data).segments
    for offset, value in ((IPV4_BYTE["protocol"], IPPROTO_UDP), (IPV4_BYTE["flags"], 0x60),
                          (IPV4_BYTE["fragment_offset"] + 1, 0x01)):
        data = bytearray(frame.data)
        data[frame.l3 + offset] = value
        assert process_frame(desc, bytes(data)).drop_reason == 5, offset


def test_udp_layout_matches_thesis():
    frame = udp_frame(payload_bytes(37, 1), sport=0x1111, dport=0x2222)
    udp = frame.data[frame.l4:frame.l4 + 8]
    values = {name: int.from_bytes(udp[offset:offset + width], "big")
              for name, offset, width in THESIS_UDP_FIELDS}
    assert values["source_port"] == 0x1111 and values["destination_port"] == 0x2222
    assert values["length"] == 8 + 37
    assert plain_descriptor(frame).csum_offset == UDP_BYTE["checksum"]


def test_frame_offsets_match_thesis():
    frame = udp_frame(payload_bytes(20, 2))
    offsets = {name: offset - THESIS_PREAMBLE for name, offset in THESIS_FRAME_OFFSETS.items()}
    assert offsets["ethernet_type"] == 12 and word(frame.data, 12) == 0x0800
    assert offsets["ip_version"] == frame.l3 and frame.data[frame.l3] >> 4 == 4
    assert offsets["ip_checksum"] == frame.l3 + 10
    assert offsets["ip_source"] == frame.l3 + 12
    assert offsets["udp_source_port"] == frame.l4
    assert offsets["udp_checksum"] == frame.l4 + 6
    assert 2 * THESIS_CHECKSUM_WORD == frame.l3 + 10


def test_checksum_method_matches_thesis():
    example = THESIS_EXAMPLE
    header = frames.ipv4_header(example["source"], example["destination"], example["total_length"],
                                example["identification"], example["protocol"], ttl=example["ttl"],
                                tos=example["tos"], flags_fragment=example["flags_fragment"])
    zeroed = header[:10] + b"\0\0" + header[12:]
    assert example["ttl"] == 100 and example["protocol"] == IPPROTO_UDP

    # The table lists the folded sum with the field at zero, as the section 6.1 code sends it
    assert carry_sum(zeroed) == THESIS_EXAMPLE_CHECKSUM
    assert fold(ones_sum(zeroed)) == THESIS_EXAMPLE_CHECKSUM

    # A valid header carries the complement, and the receiver's sum then folds to 0xFFFF
    assert word(header, 10) == THESIS_EXAMPLE_CHECKSUM ^ 0xFFFF
    assert carry_sum(header) == 0xFFFF
    as_listed = zeroed[:10] + THESIS_EXAMPLE_CHECKSUM.to_bytes(2, "big") + zeroed[12:]
    assert carry_sum(as_listed) != 0xFFFF


def test_thesis_example_udp_checksum_insertion():
    example = THESIS_EXAMPLE
    payload_length = example["udp_length"] - 8
    frame = udp_frame(payload_bytes(payload_length, 3), src=example["source"],
                      dst=example["destination"], sport=example["udp_port"],
                      dport=example["udp_port"], ident=example["identification"])
    assert word(frame.data, frame.l3 + IPV4_BYTE["total_length"]) == example["total_length"]
    assert word(frame.data, frame.l4 + UDP_BYTE["length"]) == example["udp_length"]
    result = process_frame(plain_descriptor(frame), frame.data)
    out = result.segments[0].data
    assert verify_transport(out, frame.l3, frame.l4, False, IPPROTO_UDP)
    assert out[:frame.l4 + 6] == frame.data[:frame.l4 + 6]


# Descriptor and checks

def test_descriptor_packing():
    desc = Descriptor(0x12345, 0x01, 0x81, 0x0042, 0x05A8, 0x0022, 0x0010, 0x0001)
    bits = desc.pack()
    assert bits & 0xFF == 0x01
    assert bits >> 8 & 0xFF == 0x81
    assert bits >> 16 & 0xFFFF == 0x0042
    assert bits >> 32 & 0xFFFF == 0x05A8
    assert bits >> 48 & 0xFFFF == 0x0022
    assert bits >> 64 & 0xFFFF == 0x0010
    assert bits >> 80 & 0xFFFF == 0x0001
    assert bits >> 96 == 0x12345
    assert Descriptor.unpack(bits) == desc


def check_drop(desc, stream, code):
    result = process_frame(desc, stream)
    assert result.drop_reason == code, (result.drop_reason, code)
    assert not result.segments and not result.length_error


def test_descriptor_drops_at_limits():
    small = udp_frame(payload_bytes(10, 4))
    check_drop(Descriptor(13), bytes(13), 1)
    assert process_frame(Descriptor(14), bytes(14)).segments
    check_drop(Descriptor(9217), bytes(9217), 1)
    assert process_frame(Descriptor(9216), bytes(9216)).segments

    big = tcp_frame(payload_bytes(65557 - 22 - 52, 5), vlans=[(QINQ, 1), (VLAN, 2)],
                    tcp_options=timestamp_option(1, 2))
    assert big.length == 65557
    assert len(process_frame(gso_descriptor(big, 1448), big.data).segments) == 46
    check_drop(gso_descriptor(big, 1448, length=65558), big.data + b"\0", 1)

    for gso_type in (2, GSO_UDP, GSO_UDP_L4, 6, GSO_UDP | GSO_ECN):
        check_drop(Descriptor(small.length, NEEDS_CSUM, gso_type, 0, 100), small.data, 4)
    tcp = tcp_frame(payload_bytes(300, 6))
    check_drop(gso_descriptor(tcp, 100, flags=0), tcp.data, 2)
    check_drop(gso_descriptor(tcp, 63), tcp.data, 3)
    assert len(process_frame(gso_descriptor(tcp, 64), tcp.data).segments) == 5

    length = tcp.length
    good = Descriptor(length, NEEDS_CSUM, 0, 0, 0, length - 18, 16)
    assert process_frame(good, tcp.data).segments
    check_drop(Descriptor(length, NEEDS_CSUM, 0, 0, 0, length - 17, 16), tcp.data, 9)
    check_drop(Descriptor(length, NEEDS_CSUM, 0, 0, 0, length + 3, 0), tcp.data, 9)

    # A dropped descriptor is never a length error, whatever the stream holds
    check_drop(gso_descriptor(tcp, 40), tcp.data[:10], 3)


def patched(data, offset, value):
    out = bytearray(data)
    out[offset] = value
    return bytes(out)


def test_parse_drops():
    v4 = tcp_frame(payload_bytes(200, 7))
    v6 = tcp_frame(payload_bytes(200, 8), ipv6=True)
    desc4 = gso_descriptor(v4, 64)
    desc6 = gso_descriptor(v6, 64)
    check_drop(gso_descriptor(v6, 64, gso_type=GSO_TCPV4), v6.data, 5)
    check_drop(gso_descriptor(v4, 64, gso_type=GSO_TCPV6), v4.data, 5)
    check_drop(desc4, patched(v4.data, 14, 0x55), 5)
    check_drop(desc4, patched(v4.data, 14, 0x44), 5)
    check_drop(desc4, patched(v4.data, 23, 17), 5)
    check_drop(desc4, patched(v4.data, 20, 0x60), 5)
    check_drop(desc4, patched(v4.data, 21, 0x01), 5)
    assert process_frame(desc4, patched(v4.data, 20, 0x00)).segments
    check_drop(desc4, patched(v4.data, 46, 0x40), 5)
    check_drop(desc6, patched(v6.data, 20, 0), 5)
    check_drop(desc4, v4.data[:46], 5)
    check_drop(desc4, v4.data[:47], 7)
    assert process_frame(desc4, v4.data[:54]).length_error

    three_tags = tcp_frame(payload_bytes(100, 9), vlans=[(QINQ, 1), (VLAN, 2), (VLAN, 3)])
    check_drop(gso_descriptor(three_tags, 64), three_tags.data, 5)

    # The parsed header end is 2 mod 4, so 126 passes and 130 is over the 128-byte limit
    fits = tcp_frame(payload_bytes(100, 10), ip_options=bytes([1]) * 40,
                     tcp_options=bytes([1]) * 32)
    assert fits.header_end == 126
    assert process_frame(gso_descriptor(fits, 64), fits.data).segments
    over = tcp_frame(payload_bytes(100, 11), ip_options=bytes([1]) * 40,
                     tcp_options=bytes([1]) * 36)
    assert over.header_end == 130
    check_drop(gso_descriptor(over, 64), over.data, 6)

    stamped = tcp_frame(payload_bytes(200, 12), tcp_options=timestamp_option(5, 6))
    check_drop(gso_descriptor(stamped, 64, length=65), stamped.data[:65], 7)
    check_drop(gso_descriptor(stamped, 64), stamped.data[:60], 7)
    check_drop(gso_descriptor(stamped, 64), stamped.data[:65], 7)
    assert process_frame(gso_descriptor(stamped, 64), stamped.data[:66]).length_error
    header_only = stamped.data[:66]
    result = process_frame(gso_descriptor(stamped, 64, length=66), header_only)
    assert len(result.segments) == 1 and len(result.segments[0].data) == 66
    short = patched(v4.data[:54], 46, 0xF0)
    check_drop(gso_descriptor(v4, 64, length=54), short, 7)

    check_drop(gso_descriptor(stamped, 9151), stamped.data, 8)
    assert process_frame(gso_descriptor(stamped, 9150), stamped.data).segments
    wide = tcp_frame(payload_bytes(65550 - 54, 13))
    check_drop(gso_descriptor(wide, 1448), wide.data, 8)
    assert len(process_frame(gso_descriptor(wide, 1448, length=65549), wide.data[:65549]).segments)


# Segmentation

def check_segments(frame, desc, result):
    gso_size = desc.gso_size
    l3, l4, header_end = frame.l3, frame.l4, frame.header_end
    payload = frame.data[header_end:]
    count = max(1, -(-len(payload) // gso_size))
    assert len(result.segments) == count
    original_flags = frame.data[l4 + 13]
    joined = b""
    for index, segment in enumerate(result.segments):
        data = segment.data
        size = min(gso_size, len(payload) - index * gso_size) if payload else 0
        assert len(data) == header_end + size
        joined += data[header_end:]
        assert data[:l3] == frame.data[:l3]
        if frame.ipv6:
            assert word(data, l3 + 4) == header_end - l3 - 40 + size
        else:
            total_length = l3 + IPV4_BYTE["total_length"]
            ident = l3 + IPV4_BYTE["identification"]
            assert word(data, total_length) == header_end - l3 + size
            assert word(data, ident) == (word(frame.data, ident) + index) & 0xFFFF
            assert verify_ipv4(data, l3)
        seq = int.from_bytes(frame.data[l4 + 4:l4 + 8], "big")
        assert int.from_bytes(data[l4 + 4:l4 + 8], "big") == (seq + index * gso_size) % (1 << 32)
        flags = original_flags
        if index < count - 1:
            flags &= ~(TCP_FIN | TCP_PSH)
        if index > 0:
            flags &= ~TCP_CWR
        assert data[l4 + 13] == flags
        assert verify_transport(data, l3, l4, frame.ipv6)
        assert word(data, l4 + 16) != 0
        assert segment.tcp_checksum_at == l4 + 16
        assert segment.last == (index == count - 1)
    assert joined == payload


def test_gso_segments_verify():
    shapes = [
        dict(),
        dict(vlans=[(VLAN, 5)], tcp_options=timestamp_option(7, 8)),
        dict(vlans=[(QINQ, 5), (VLAN, 6)]),
        dict(ip_options=bytes([1, 1, 1, 0]) * 2, tcp_options=timestamp_option(1, 2)),
        dict(vlans=[(QINQ, 5), (VLAN, 6)], ip_options=bytes([1]) * 40),
        dict(ipv6=True),
        dict(ipv6=True, vlans=[(VLAN, 9)], tcp_options=timestamp_option(3, 4)),
        dict(ipv6=True, vlans=[(QINQ, 1), (VLAN, 2)], tcp_options=bytes([1]) * 40),
        dict(ident=0xFFFE, tcp_flags=TCP_ACK | TCP_PSH | TCP_FIN | TCP_CWR | TCP_ECE | TCP_URG),
        dict(seq=0xFFFFFF00, tcp_flags=TCP_ACK | TCP_CWR),
    ]
    sizes = [64, 65, 97, 536, 1448]
    for number, shape in enumerate(shapes):
        for gso_size in sizes:
            for payload_length in (0, 1, gso_size - 1, gso_size, 3 * gso_size, 3 * gso_size + 31):
                frame = tcp_frame(payload_bytes(payload_length, number), **shape)
                desc = gso_descriptor(frame, gso_size)
                result = process_frame(desc, frame.data)
                assert not result.dropped and not result.length_error
                check_segments(frame, desc, result)
                assert result.frame_out


def test_hdr_len_is_only_a_hint():
    frame = tcp_frame(payload_bytes(1000, 14), tcp_options=timestamp_option(9, 9))
    assert frame.header_end == 66
    reference = process_frame(gso_descriptor(frame, 300), frame.data).segments
    for hint in (0, 54, 128, 200, 0xFFFF):
        result = process_frame(gso_descriptor(frame, 300, hdr_len=hint), frame.data)
        assert [s.data for s in result.segments] == [s.data for s in reference]


def test_ecn_bit_is_ignored():
    frame = tcp_frame(payload_bytes(500, 15), ipv6=True)
    plain = process_frame(gso_descriptor(frame, 200), frame.data)
    marked = process_frame(gso_descriptor(frame, 200, gso_type=GSO_TCPV6 | GSO_ECN), frame.data)
    assert [s.data for s in plain.segments] == [s.data for s in marked.segments]


def test_workload_shapes():
    plain_header = tcp_frame(payload_bytes(65536 - 54, 16))
    result = process_frame(gso_descriptor(plain_header, 1448), plain_header.data)
    assert plain_header.length == 65536 and len(result.segments) == 46
    assert sum(-(-len(s.data) // 32) for s in result.segments) == 2127

    stamped = tcp_frame(payload_bytes(45 * 1448, 17), tcp_options=timestamp_option(1, 1))
    result = process_frame(gso_descriptor(stamped, 1448), stamped.data)
    assert stamped.header_end == 66 and len(result.segments) == 45
    assert sum(-(-len(s.data) // 32) for s in result.segments) == 2160


# Plain frames

def test_plain_checksums():
    cases = [
        tcp_frame(payload_bytes(6, 18)),
        tcp_frame(payload_bytes(1460, 19), vlans=[(VLAN, 3)]),
        tcp_frame(payload_bytes(777, 20), ipv6=True),
        udp_frame(payload_bytes(1, 21)),
        udp_frame(payload_bytes(1001, 22), ipv6=True, vlans=[(QINQ, 1), (VLAN, 2)]),
    ]
    for frame in cases:
        result = process_frame(plain_descriptor(frame), frame.data)
        out = result.segments[0].data
        assert verify_transport(out, frame.l3, frame.l4, frame.ipv6, frame.protocol)
        passed = process_frame(plain_descriptor(frame, needs_csum=False), frame.data)
        assert passed.segments[0].data == frame.data


def test_odd_checksum_start():
    data = payload_bytes(200, 23)
    for start, offset in ((15, 16), (1, 0), (33, 6), (25, 6), (101, 97), (40, 23), (0, 198)):
        result = process_frame(Descriptor(200, NEEDS_CSUM, 0, 0, 0, start, offset), data)
        out = result.segments[0].data
        expected = (0xFFFF - carry_sum(data[start:])) or 0xFFFF
        assert word(out, start + offset) == expected
        assert out[:start + offset] == data[:start + offset]
        assert out[start + offset + 2:] == data[start + offset + 2:]


def test_zero_checksum_sent_as_ffff():
    frame = udp_frame(payload_bytes(64, 24))
    data = bytearray(frame.data)
    data[-2:] = b"\0\0"
    remainder = carry_sum(data[frame.l4:])
    data[-2:] = (0xFFFF - remainder).to_bytes(2, "big")
    assert carry_sum(data[frame.l4:]) == 0xFFFF
    result = process_frame(plain_descriptor(frame), bytes(data))
    assert word(result.segments[0].data, frame.l4 + UDP_BYTE["checksum"]) == 0xFFFF


# Length mismatch and counters

def test_length_mismatch():
    frame = tcp_frame(payload_bytes(400, 25))
    desc = gso_descriptor(frame, 100)
    early = process_frame(desc, frame.data[:54 + 250])
    assert early.length_error and [s.index for s in early.segments] == [0, 1]
    boundary = process_frame(desc, frame.data[:54 + 200])
    assert boundary.length_error and [s.index for s in boundary.segments] == [0, 1]
    header_only = process_frame(desc, frame.data[:54])
    assert header_only.length_error and not header_only.segments
    late = process_frame(desc, frame.data + bytes(40))
    assert late.length_error and [s.index for s in late.segments] == [0, 1, 2]
    single = tcp_frame(payload_bytes(50, 26))
    assert not process_frame(gso_descriptor(single, 100), single.data + b"\0").segments
    for stream in (frame.data[:-1], frame.data + b"\0"):
        result = process_frame(plain_descriptor(frame), stream)
        assert result.length_error and not result.segments and not result.dropped


def test_counters():
    engine = Engine()
    frame = tcp_frame(payload_bytes(400, 27))
    engine.run(gso_descriptor(frame, 100), frame.data)
    engine.run(gso_descriptor(frame, 63), frame.data)
    engine.run(gso_descriptor(frame, 100), frame.data[:200])
    engine.run(plain_descriptor(frame), frame.data)
    engine.run(gso_descriptor(frame, 100, gso_type=GSO_TCPV6), frame.data)
    assert engine.counters == Counters(5, 2, 4 + 1 + 1, 2, 1, 5)
    bits = engine.counters.pack()
    assert [bits >> (32 * i) & 0xFFFFFFFF for i in range(6)] == [5, 2, 6, 2, 1, 5]


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception:
            failures += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
