"""Builders of test packets with valid IPv4 and UDP checksums."""

import random

from int_model import ipv4_checksum, put16, record_words, udp_checksum


def int_packet(length, rng, udp_port=0x1234, vlan=False, ihl=5, bitmap=0xFD00,
               hop_ml=None, rhc=5, shim_type=1, md_version=2, shim_length=None,
               ethertype=0x0800, protocol=17, flags_fragment=0x4000,
               total_length=None, zero_udp_checksum=False, e_flag=False):
    """An Ethernet, IPv4, UDP, shim and INT-MD packet of `length` bytes with a random payload."""
    data = bytearray(rng.getrandbits(8) for _ in range(length))
    data[0:6] = bytes.fromhex("020000000001")
    data[6:12] = bytes.fromhex("020000000002")
    ip = 14
    if vlan:
        put16(data, 12, 0x8100)
        put16(data, 14, rng.getrandbits(12))
        ip = 18
    put16(data, ip - 2, ethertype)

    # IPv4 with options of random bytes
    udp = ip + 4 * ihl
    data[ip] = 0x40 | ihl
    data[ip + 1] = 0
    put16(data, ip + 2, total_length if total_length is not None else length - ip)
    put16(data, ip + 4, rng.getrandbits(16))
    put16(data, ip + 6, flags_fragment)
    data[ip + 8] = 64
    data[ip + 9] = protocol
    put16(data, ip + 10, 0)
    data[ip + 12:ip + 16] = bytes([10, 0, 0, 1])
    data[ip + 16:ip + 20] = bytes([10, 0, 0, 2])

    # UDP, shim and INT-MD header
    shim = udp + 8
    md_header = shim + 4
    head = md_header + 12
    stack_words = min(rng.randrange(0, 4), max(length - head, 0) // 4)
    udp_length = max(length - udp, 8)
    put16(data, udp, 0xC000 | rng.getrandbits(12))
    put16(data, udp + 2, udp_port)
    put16(data, udp + 4, udp_length & 0xFFFF)
    put16(data, udp + 6, 0)
    if shim + 4 <= length:
        data[shim] = shim_type << 4
        data[shim + 1] = shim_length if shim_length is not None else 3 + stack_words
        data[shim + 2] = 0
        data[shim + 3] = 0
    header = bytearray(12)
    header[0] = md_version << 4 | (0x04 if e_flag else 0)
    header[1] = 0
    header[2] = hop_ml if hop_ml is not None else record_words(bitmap)
    header[3] = rhc
    put16(header, 4, bitmap)
    put16(header, 6, rng.getrandbits(16))
    put16(header, 8, 0)
    put16(header, 10, 0)
    end = min(head, length)
    data[md_header:end] = header[:end - md_header]

    put16(data, ip + 10, ipv4_checksum(data, ip))
    if not zero_udp_checksum and udp + udp_length <= length and protocol == 17:
        put16(data, udp + 6, udp_checksum(data, ip))
    return bytes(data)


def plain_packet(length, rng, ethertype=0x86DD):
    data = bytearray(rng.getrandbits(8) for _ in range(length))
    put16(data, 12, ethertype)
    return bytes(data)


def make_rng(seed):
    return random.Random(seed)
