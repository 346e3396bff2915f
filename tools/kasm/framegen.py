# Test frame builder

import ipaddress
import struct
import zlib

MAC_DST = bytes.fromhex("020000000001")
MAC_SRC = bytes.fromhex("020000000002")

FIN, SYN, RST, PSH, ACK = 0x01, 0x02, 0x04, 0x08, 0x10


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(ethertype, payload, tags=(), minimum=64):
    """Frame with tags given as (tpid, tci) pairs, padded, FCS appended."""
    header = MAC_DST + MAC_SRC
    for tpid, tci in tags:
        header += struct.pack("!HH", tpid, tci)
    body = header + struct.pack("!H", ethertype) + payload
    if len(body) < minimum - 4:
        body += bytes(minimum - 4 - len(body))
    return body + struct.pack("<I", zlib.crc32(body))


def vlan(vid, tpid=0x8100, priority=0):
    return (tpid, (priority << 13) | vid)


def ipv4(source, destination, proto, payload, ihl=5, flags_fragment=0, version=4,
         total=None, bad_checksum=False, ttl=64):
    options = bytes(4 * (ihl - 5)) if ihl > 5 else b""
    length = 20 + len(options) + len(payload) if total is None else total
    header = struct.pack("!BBHHHBBH4s4s", (version << 4) | (ihl & 15), 0, length, 0x1234,
                         flags_fragment, ttl, proto, 0,
                         ipaddress.IPv4Address(source).packed,
                         ipaddress.IPv4Address(destination).packed) + options
    value = checksum(header) ^ (0x5555 if bad_checksum else 0)
    header = header[:10] + struct.pack("!H", value) + header[12:]
    return header + payload


def ipv6(source, destination, next_header, payload, payload_length=None, version=6):
    length = len(payload) if payload_length is None else payload_length
    header = struct.pack("!IHBB16s16s", version << 28, length, next_header, 64,
                         ipaddress.IPv6Address(source).packed,
                         ipaddress.IPv6Address(destination).packed)
    return header + payload


def tcp(source_port, destination_port, flags, data=b""):
    return struct.pack("!HHIIBBHHH", source_port, destination_port, 1000, 0, 5 << 4,
                       flags, 8192, 0, 0) + data


def udp(source_port, destination_port, data=b""):
    return struct.pack("!HHHH", source_port, destination_port, 8 + len(data), 0) + data


def icmp(kind, code=0, data=b"\0\0\0\0"):
    return struct.pack("!BBH", kind, code, 0) + data


def tcp4(source, destination, source_port, destination_port, flags, tags=()):
    return ethernet(0x0800, ipv4(source, destination, 6,
                                 tcp(source_port, destination_port, flags)), tags)


def udp4(source, destination, source_port, destination_port, tags=()):
    return ethernet(0x0800, ipv4(source, destination, 17,
                                 udp(source_port, destination_port)), tags)


def tcp6(source, destination, source_port, destination_port, flags, tags=()):
    return ethernet(0x86DD, ipv6(source, destination, 6,
                                 tcp(source_port, destination_port, flags)), tags)


def udp6(source, destination, source_port, destination_port, tags=()):
    return ethernet(0x86DD, ipv6(source, destination, 17,
                                 udp(source_port, destination_port)), tags)


def icmp4(source, destination, kind, tags=()):
    return ethernet(0x0800, ipv4(source, destination, 1, icmp(kind)), tags)


def icmp6(source, destination, kind, tags=()):
    return ethernet(0x86DD, ipv6(source, destination, 58, icmp(kind)), tags)


def frame_line(port, frame, stamp=None):
    if stamp is None:
        return f"{port} {frame.hex()}"
    return f"{port} @{stamp} {frame.hex()}"
