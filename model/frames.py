"""Test frame builders"""

import struct
from dataclasses import dataclass, replace

from tso_model import (Descriptor, ETHERTYPE_IPV4, ETHERTYPE_IPV6, GSO_NONE, GSO_TCPV4,
                       GSO_TCPV6, IPPROTO_TCP, NEEDS_CSUM, checksum, fold, ones_sum)

IPPROTO_UDP = 17
VLAN = 0x8100
QINQ = 0x88A8

TCP_FIN = 0x01
TCP_PSH = 0x08
TCP_ACK = 0x10
TCP_URG = 0x20
TCP_ECE = 0x40
TCP_CWR = 0x80

IPV4_DF = 0x4000
IPV4_MF = 0x2000

HOST_MAC = bytes.fromhex("525400123401")
PEER_MAC = bytes.fromhex("525400abcd02")
HOST_IPV4 = bytes([10, 0, 0, 1])
PEER_IPV4 = bytes([10, 0, 0, 2])
HOST_IPV6 = bytes.fromhex("fd000000000000000000000000000001")
PEER_IPV6 = bytes.fromhex("fd000000000000000000000000000002")


# Headers

def ethernet_header(ethertype, vlans=(), dst=PEER_MAC, src=HOST_MAC):
    """vlans lists (tpid, tci) pairs, outer tag first"""
    header = bytes(dst) + bytes(src)
    for tpid, tci in vlans:
        header += struct.pack(">HH", tpid, tci)
    return header + struct.pack(">H", ethertype)


def ipv4_header(src, dst, total_length, ident, protocol, options=b"", ttl=64, tos=0,
                flags_fragment=IPV4_DF):
    assert len(options) % 4 == 0
    ihl = 5 + len(options) // 4
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, tos, total_length, ident,
                                   flags_fragment, ttl, protocol, 0, bytes(src), bytes(dst)))
    header += options
    struct.pack_into(">H", header, 10, checksum(ones_sum(header)))
    return bytes(header)


def ipv6_header(src, dst, payload_length, next_header, hop_limit=64, traffic_class=0, flow_label=0):
    first = (6 << 28) | (traffic_class << 20) | flow_label
    return struct.pack(">IHBB16s16s", first, payload_length, next_header, hop_limit,
                       bytes(src), bytes(dst))


def tcp_header(sport, dport, seq, ack, flags, window=0xFFFF, options=b"", checksum_field=0,
               urgent=0, data_offset=None):
    if data_offset is None:
        assert len(options) % 4 == 0
        data_offset = 5 + len(options) // 4
    return struct.pack(">HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, ack & 0xFFFFFFFF,
                       data_offset << 4, flags, window, checksum_field, urgent) + options


def udp_header(sport, dport, length, checksum_field=0):
    return struct.pack(">HHHH", sport, dport, length, checksum_field)


def timestamp_option(tsval, tsecr):
    return bytes([1, 1, 8, 10]) + struct.pack(">II", tsval, tsecr)


def pseudo_header_sum(src, dst, protocol, length):
    """Unfolded pseudo-header sum (IPv4 or IPv6 by address size)"""
    return ones_sum(bytes(src) + bytes(dst)) + protocol + (length >> 16) + (length & 0xFFFF)


def transport_seed(src, dst, protocol, length):
    """The driver's seed as Linux writes it for CHECKSUM_PARTIAL, folded and not complemented"""
    return fold(pseudo_header_sum(src, dst, protocol, length))


# Frames

@dataclass
class Frame:
    data: bytes
    l3: int
    l4: int
    header_end: int
    ipv6: bool
    protocol: int

    @property
    def length(self):
        return len(self.data)


def _finish_transport(l4_header, payload, src, dst, protocol, checksum_mode, field_offset):
    """checksum_mode: 'seed' (driver seed), 'full' (complete checksum) or 'zero'"""
    segment = bytearray(l4_header + payload)
    if checksum_mode == "seed":
        value = transport_seed(src, dst, protocol, len(segment))
    elif checksum_mode == "full":
        value = checksum(pseudo_header_sum(src, dst, protocol, len(segment)) + ones_sum(segment))
        if protocol == IPPROTO_UDP and value == 0:
            value = 0xFFFF
    else:
        value = 0
    struct.pack_into(">H", segment, field_offset, value)
    return bytes(segment)


def _ip_layer(ipv6, vlans, ip_options, ident, protocol, transport_length, src, dst, ip_flags):
    if ipv6:
        link = ethernet_header(ETHERTYPE_IPV6, vlans)
        network = ipv6_header(src, dst, transport_length, protocol)
    else:
        link = ethernet_header(ETHERTYPE_IPV4, vlans)
        # Wrap the total length of the oversized packets that drop cases use
        total = 20 + len(ip_options) + transport_length
        network = ipv4_header(src, dst, total & 0xFFFF, ident, protocol, ip_options,
                              flags_fragment=ip_flags)
    return link, network


def _addresses(ipv6, src, dst):
    if src is None:
        src = HOST_IPV6 if ipv6 else HOST_IPV4
    if dst is None:
        dst = PEER_IPV6 if ipv6 else PEER_IPV4
    return src, dst


def tcp_frame(payload, ipv6=False, vlans=(), ip_options=b"", tcp_options=b"", seq=0x10000000,
              ack=0x20000000, tcp_flags=TCP_ACK, ident=0x1000, sport=40000, dport=5201,
              window=0x01F5, checksum_mode="seed", src=None, dst=None, ip_flags=IPV4_DF):
    src, dst = _addresses(ipv6, src, dst)
    tcp = tcp_header(sport, dport, seq, ack, tcp_flags, window, tcp_options)
    link, network = _ip_layer(ipv6, vlans, ip_options, ident, IPPROTO_TCP,
                              len(tcp) + len(payload), src, dst, ip_flags)
    transport = _finish_transport(tcp, bytes(payload), src, dst, IPPROTO_TCP, checksum_mode, 16)
    l3 = len(link)
    l4 = l3 + len(network)
    return Frame(link + network + transport, l3, l4, l4 + len(tcp), ipv6, IPPROTO_TCP)


def udp_frame(payload, ipv6=False, vlans=(), ip_options=b"", ident=0x2000, sport=5353,
              dport=5353, checksum_mode="seed", src=None, dst=None, ip_flags=IPV4_DF):
    src, dst = _addresses(ipv6, src, dst)
    udp = udp_header(sport, dport, 8 + len(payload))
    link, network = _ip_layer(ipv6, vlans, ip_options, ident, IPPROTO_UDP,
                              len(udp) + len(payload), src, dst, ip_flags)
    transport = _finish_transport(udp, bytes(payload), src, dst, IPPROTO_UDP, checksum_mode, 6)
    l3 = len(link)
    l4 = l3 + len(network)
    return Frame(link + network + transport, l3, l4, l4 + 8, ipv6, IPPROTO_UDP)


def zero_checksum_udp_frame(payload, **options):
    """UDP frame whose inserted checksum computes to 0x0000, by choice of the last payload word"""
    assert len(payload) >= 2 and len(payload) % 2 == 0
    frame = udp_frame(payload, **options)
    data = bytearray(frame.data)
    data[-2:] = b"\0\0"
    remainder = fold(ones_sum(data, frame.l4))
    struct.pack_into(">H", data, len(data) - 2, 0xFFFF - remainder)
    return replace(frame, data=bytes(data))


# Descriptors

def gso_descriptor(frame, gso_size, hdr_len=None, flags=NEEDS_CSUM, gso_type=None, length=None):
    if gso_type is None:
        gso_type = GSO_TCPV6 if frame.ipv6 else GSO_TCPV4
    if hdr_len is None:
        hdr_len = frame.header_end
    if length is None:
        length = frame.length
    return Descriptor(length, flags, gso_type, hdr_len, gso_size, frame.l4, 16)


def plain_descriptor(frame, needs_csum=True, length=None, csum_start=None, csum_offset=None):
    if length is None:
        length = frame.length
    if csum_start is None:
        csum_start = frame.l4 if needs_csum else 0
    if csum_offset is None:
        csum_offset = 0
        if needs_csum:
            csum_offset = 16 if frame.protocol == IPPROTO_TCP else 6
    flags = NEEDS_CSUM if needs_csum else 0
    return Descriptor(length, flags, GSO_NONE, frame.header_end, 0, csum_start, csum_offset)
