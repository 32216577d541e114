"""Tests of the reference model; run with `python3 model/test_model.py` or pytest."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from int_model import (E_FLAG, HOP_EXCEEDED, INSERTED, PASS, RECORD_WORDS, UNSUPPORTED, Config,
                       Counters, Metadata, be16, check_packing, ipv4_checksum, pack, process,
                       record_words, udp_checksum)
from packets import int_packet, make_rng, plain_packet

# bits 0 to 5 and 7, the longest record that is inserted
LONGEST_BITMAP = 0xFD00
ALL_BITS_BITMAP = 0xFF80


def config():
    return Config(node_id=0xA1B2C3D4, int_udp_port=0x1234, insert_enable=[True] * 8,
                  port_id_l1=[0x100 + n for n in range(8)],
                  port_id_l2=[0x2000_0000 + n for n in range(8)])


def metadata(number=1):
    return Metadata(ingress_ts=0x0000_0123_4567_8000 + number, ingress_port_l2=0x3300_0000 + number,
                    ingress_port_l1=0x4400 + number, queue_id=0x55, queue_occupancy=0x010203 + number,
                    buffer_id=0x66, buffer_occupancy=0x040506 + number, reserved=0xBEEF)


def ip_offset(data):
    return 18 if be16(data, 12) == 0x8100 else 14


def assert_checksums_valid(data):
    ip = ip_offset(data)
    assert be16(data, ip + 10) == ipv4_checksum(data, ip)
    if be16(data, ip + 4 * (data[ip] & 15) + 6) != 0:
        assert be16(data, ip + 4 * (data[ip] & 15) + 6) == udp_checksum(data, ip)


def test_ipv4_checksum_known_header():
    header = bytes.fromhex("45000073000040004011b861c0a80001c0a800c7")
    assert ipv4_checksum(bytes(14) + header, 14) == 0xB861


def test_insert_longest_record():
    rng = make_rng(1)
    cfg = config()
    data = int_packet(200, rng, bitmap=LONGEST_BITMAP)
    assert_checksums_valid(data)
    egress = 0x0000_0123_4567_9F00
    out, header = process(data, metadata(), cfg, 3, egress_ts=egress, tx_util=0x1000)
    assert header.kind == INSERTED
    assert header.words == RECORD_WORDS == 9
    assert len(out) == 236
    assert_checksums_valid(out)
    ip, udp, shim, md_header = 14, 34, 42, 46
    assert be16(out, ip + 2) == be16(data, ip + 2) + 36
    assert be16(out, udp + 4) == be16(data, udp + 4) + 36
    assert out[shim + 1] == data[shim + 1] + 9
    assert out[md_header + 3] == data[md_header + 3] - 1
    assert out[:58] != data[:58]
    assert out[58 + 36:] == data[58:]

    # record words in bit order
    words = [int.from_bytes(out[58 + 4 * i:62 + 4 * i], "big") for i in range(9)]
    md = metadata()
    assert words == [cfg.node_id, md.ingress_port_l1 << 16 | cfg.port_id_l1[3],
                     (egress - md.ingress_ts) & 0xFFFFFFFF,
                     md.queue_id << 24 | md.queue_occupancy,
                     md.ingress_ts >> 32, md.ingress_ts & 0xFFFFFFFF,
                     egress >> 32, egress & 0xFFFFFFFF,
                     0x1000]


def test_records_over_nine_words_pass_unchanged():
    rng = make_rng(10)
    for bitmap, words in ((0xDE80, 10), (0xFE80, 11), (ALL_BITS_BITMAP, 12)):
        data = int_packet(200, rng, bitmap=bitmap)
        out, header = process(data, metadata(), config(), 1, egress_ts=7, tx_util=9)
        assert header.words == words
        assert header.kind == UNSUPPORTED and header.reason == "record length"
        assert out == data


def test_every_record_length_vlan_and_ihl():
    rng = make_rng(2)
    cfg = config()
    for bits in range(1, 512):
        bitmap = bits << 7
        for vlan in (False, True):
            ihl = 5 + bits % 11
            data = int_packet(130 + bits % 64, rng, bitmap=bitmap, vlan=vlan, ihl=ihl)
            out, header = process(data, metadata(bits), cfg, bits % 8,
                                  egress_ts=rng.getrandbits(64), tx_util=rng.getrandbits(20))
            if record_words(bitmap) > RECORD_WORDS:
                assert header.kind == UNSUPPORTED and out == data
                continue
            assert header.kind == INSERTED
            assert header.head == 14 + 4 * vlan + 4 * ihl + 24
            assert header.head % 4 == 2
            assert len(out) == len(data) + 4 * record_words(bitmap)
            assert_checksums_valid(out)


def test_zero_udp_checksum_stays_zero():
    rng = make_rng(3)
    data = int_packet(180, rng, zero_udp_checksum=True)
    out, header = process(data, metadata(), config(), 0, egress_ts=5)
    assert header.kind == INSERTED
    assert be16(out, 40) == 0
    assert be16(out, 24) == ipv4_checksum(out, 14)


def test_computed_zero_udp_checksum_is_sent_as_ffff():
    rng = make_rng(4)
    cfg = config()
    bitmap = 0x8000  # node ID only
    data = int_packet(150, rng, bitmap=bitmap)
    cfg.node_id = 0
    out, _ = process(data, metadata(), cfg, 0)
    # the node ID word that brings the sum to 0xFFFF
    checksum = be16(out, 40)
    cfg.node_id = (checksum << 16) | 0
    out, header = process(data, metadata(), cfg, 0)
    assert header.kind == INSERTED
    assert be16(out, 40) == 0xFFFF
    assert udp_checksum(out, 14) == 0xFFFF


def test_hop_count_exceeded_sets_e_flag():
    rng = make_rng(5)
    data = int_packet(160, rng, rhc=0)
    out, header = process(data, metadata(), config(), 0)
    assert header.kind == HOP_EXCEEDED
    assert len(out) == len(data)
    assert out[46] == data[46] | E_FLAG
    assert_checksums_valid(out)
    data = int_packet(160, rng, rhc=0, zero_udp_checksum=True)
    out, _ = process(data, metadata(), config(), 0)
    assert be16(out, 40) == 0


def test_unsupported_pass_unchanged():
    rng = make_rng(6)
    cases = [dict(bitmap=LONGEST_BITMAP | 0x0040), dict(bitmap=0xFD00 | 0x0001),
             dict(hop_ml=11), dict(bitmap=0x0000, hop_ml=0), dict(shim_length=2),
             dict(shim_length=256 - 9), dict(total_length=65535 - 35), dict(bitmap=ALL_BITS_BITMAP)]
    for case in cases:
        data = int_packet(200, rng, **case)
        out, header = process(data, metadata(), config(), 0)
        assert header.kind == UNSUPPORTED, case
        assert out == data
    data = int_packet(76, rng, ihl=10)
    assert len(data) < 78
    out, header = process(data, metadata(), config(), 0)
    assert header.kind == UNSUPPORTED and out == data


def test_empty_stack_longest_record():
    rng = make_rng(11)
    data = int_packet(88, rng, bitmap=LONGEST_BITMAP, shim_length=3)
    assert (be16(data, 16), be16(data, 38), data[43], data[48], data[49]) == (74, 54, 3, 9, 5)
    out, header = process(data, metadata(), config(), 0, egress_ts=0x0000_0123_4567_9000, tx_util=77)
    assert header.kind == INSERTED and header.head == 58
    assert len(out) == 124
    assert (be16(out, 16), be16(out, 38), out[43], out[49]) == (110, 90, 12, 4)
    assert_checksums_valid(out)
    assert out[94:] == data[58:]


def test_shim_length_bounds():
    rng = make_rng(12)
    cfg = config()

    # shim length 3: metadata header and nothing stacked
    for bitmap in (0x8000, 0xD800, LONGEST_BITMAP):
        words = record_words(bitmap)
        for vlan, ihl in ((False, 5), (True, 9)):
            data = int_packet(120, rng, bitmap=bitmap, shim_length=3, vlan=vlan, ihl=ihl)
            out, header = process(data, metadata(), cfg, 0, egress_ts=1 << 40, tx_util=3)
            assert header.kind == INSERTED
            assert out[header.shim + 1] == 3 + words
            assert_checksums_valid(out)
    data = int_packet(120, rng, bitmap=0x8000, shim_length=2)
    out, header = process(data, metadata(), cfg, 0)
    assert header.kind == UNSUPPORTED and header.reason == "shim length" and out == data

    # 8-bit limit, with the stack that the shim length gives
    for bitmap in (0x8000, 0xD800, LONGEST_BITMAP):
        words = record_words(bitmap)
        for shim_length, kind in ((255 - words, INSERTED), (256 - words, UNSUPPORTED)):
            data = int_packet(58 + 4 * (shim_length - 3) + 20, rng, bitmap=bitmap, shim_length=shim_length)
            out, header = process(data, metadata(), cfg, 0, egress_ts=1 << 40, tx_util=3)
            assert header.kind == kind
            if kind == INSERTED:
                assert out[43] == 255
                assert_checksums_valid(out)
            else:
                assert header.reason == "shim length overflow" and out == data


def test_every_shim_length():
    rng = make_rng(13)
    cfg = config()
    bitmaps = {}
    for bits in range(1, 512):
        bitmaps.setdefault(record_words(bits << 7), bits << 7)
    for words in range(1, RECORD_WORDS + 1):
        base = int_packet(1100, rng, bitmap=bitmaps[words])
        for shim_length in range(256):
            data = bytearray(base)
            data[43] = shim_length
            out, header = process(bytes(data), metadata(), cfg, 0)
            if 3 <= shim_length <= 255 - words:
                assert header.kind == INSERTED
                assert out[43] == shim_length + words
            else:
                assert header.kind == UNSUPPORTED and out == data


def test_default_shim_length_counts_the_stack():
    rng = make_rng(14)
    for length in (60, 62, 66, 200):
        data = int_packet(length, rng)
        assert 3 <= data[43] <= 6
        assert 58 + 4 * (data[43] - 3) <= length


def test_not_int_pass_unchanged():
    rng = make_rng(7)
    cfg = config()
    cases = [dict(ethertype=0x0806), dict(ethertype=0x86DD), dict(protocol=6),
             dict(flags_fragment=0x2000), dict(flags_fragment=0x0010), dict(udp_port=0x1235),
             dict(shim_type=2), dict(md_version=1)]
    for case in cases:
        data = int_packet(200, rng, **case)
        out, header = process(data, metadata(), cfg, 0)
        assert header.kind == PASS, case
        assert out == data
    data = int_packet(200, rng)
    cfg.insert_enable[2] = False
    assert process(data, metadata(), cfg, 2)[1].kind == PASS
    cfg.int_udp_port = 0
    assert process(int_packet(200, rng, udp_port=0), metadata(), cfg, 0)[1].kind == PASS
    data = plain_packet(64, rng)
    assert process(data, metadata(), config(), 0) == (data, process(data, metadata(), config(), 0)[1])


def test_packing_round_trip_and_rule():
    rng = make_rng(8)
    packets = [(bytes(rng.getrandbits(8) for _ in range(length)), length % 3 == 0)
               for length in (60, 129, 145, 177, 193, 64, 65, 248, 1566)]
    beats = pack(packets)
    found, errors = check_packing(beats)
    assert errors == []
    assert found == packets
    assert any(beat["sop"] and beat["sop_segment"] == 3 for beat in beats)

    # a start one segment late is caught
    late = [dict(beat) for beat in beats]
    for beat in late:
        if beat["sop"] and beat["eop"] and beat["sop_segment"] < 3:
            beat["sop_segment"] += 1
            break
    assert check_packing(late)[1]


def test_counters():
    rng = make_rng(9)
    counters = Counters()
    for rhc, error in ((3, False), (0, True), (4, False)):
        data = int_packet(140, rng, rhc=rhc)
        out, header = process(data, metadata(), config(), 0)
        counters.count(header, len(out), error)
    assert (counters.rx_packets, counters.inserted, counters.hop_exceeded, counters.errored) == (3, 2, 1, 1)
    assert counters.tx_bytes == 140 * 3 + 2 * 36


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__} passed")
    print(f"{len(tests)} tests passed")
