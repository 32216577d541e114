"""Reference model of the Arouca-INT packet processing, one packet and one port at a time."""

from dataclasses import dataclass, field

RECORD_WORDS = 9
E_FLAG = 0x04
BEAT_BYTES = 64
SEGMENT_BYTES = 16

PASS = "pass"
INSERTED = "inserted"
HOP_EXCEEDED = "hop_exceeded"
UNSUPPORTED = "unsupported"

# words per bitmap bit 0..8
BIT_WORDS = (1, 1, 1, 1, 2, 2, 2, 1, 1)


@dataclass
class Config:
    node_id: int = 0
    int_udp_port: int = 0
    insert_enable: list = field(default_factory=lambda: [False] * 8)
    port_id_l1: list = field(default_factory=lambda: [0] * 8)
    port_id_l2: list = field(default_factory=lambda: [0] * 8)


@dataclass
class Metadata:
    ingress_ts: int = 0
    ingress_port_l2: int = 0
    ingress_port_l1: int = 0
    queue_id: int = 0
    queue_occupancy: int = 0
    buffer_id: int = 0
    buffer_occupancy: int = 0
    reserved: int = 0

    def word(self):
        return ((self.ingress_ts & (2**64 - 1)) << 128
                | (self.ingress_port_l2 & 0xFFFFFFFF) << 96
                | (self.ingress_port_l1 & 0xFFFF) << 80
                | (self.queue_id & 0xFF) << 72
                | (self.queue_occupancy & 0xFFFFFF) << 48
                | (self.buffer_id & 0xFF) << 40
                | (self.buffer_occupancy & 0xFFFFFF) << 16
                | (self.reserved & 0xFFFF))

    @classmethod
    def from_word(cls, value):
        return cls(ingress_ts=value >> 128,
                   ingress_port_l2=(value >> 96) & 0xFFFFFFFF,
                   ingress_port_l1=(value >> 80) & 0xFFFF,
                   queue_id=(value >> 72) & 0xFF,
                   queue_occupancy=(value >> 48) & 0xFFFFFF,
                   buffer_id=(value >> 40) & 0xFF,
                   buffer_occupancy=(value >> 16) & 0xFFFFFF,
                   reserved=value & 0xFFFF)


@dataclass
class Header:
    """Offsets and fields found by the parser; `kind` is the decision."""
    kind: str = PASS
    reason: str = ""
    ip: int = 0
    udp: int = 0
    shim: int = 0
    md_header: int = 0
    head: int = 0
    bitmap: int = 0
    words: int = 0


def be16(data, offset):
    return data[offset] << 8 | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(data):
    """One's complement sum of 16-bit network-order words, odd byte padded."""
    total = 0
    for offset in range(0, len(data) - 1, 2):
        total = ones_add(total, be16(data, offset))
    if len(data) % 2:
        total = ones_add(total, data[-1] << 8)
    return total


def incremental(checksum, changes, added=()):
    """RFC 1624 eqn. 3: HC' = ~(~HC + ~m + m'), for each (m, m') and each added word."""
    total = ~checksum & 0xFFFF
    for old, new in changes:
        total = ones_add(total, ~old & 0xFFFF)
        total = ones_add(total, new)
    for word in added:
        total = ones_add(total, word)
    return ~total & 0xFFFF


def record_words(bitmap):
    bits = [(bitmap >> (15 - bit)) & 1 for bit in range(9)]
    return sum(w for b, w in zip(bits, BIT_WORDS) if b)


def bitmap_bit(bitmap, bit):
    return (bitmap >> (15 - bit)) & 1


def parse(data, config, port):
    h = Header()
    if len(data) < 14:
        return h
    ethertype = be16(data, 12)
    ip = 14
    if ethertype == 0x8100:
        if len(data) < 18:
            return h
        ethertype = be16(data, 16)
        ip = 18
    if ethertype != 0x0800:
        h.reason = "ethertype"
        return h
    if len(data) < ip + 20:
        return h
    version = data[ip] >> 4
    ihl = data[ip] & 0x0F
    if version != 4 or ihl < 5:
        h.reason = "ip version or ihl"
        return h
    if data[ip + 9] != 17:
        h.reason = "not udp"
        return h
    flags_fragment = be16(data, ip + 6)
    if flags_fragment & 0x3FFF:
        h.reason = "fragment"
        return h
    udp = ip + 4 * ihl
    shim = udp + 8
    md_header = shim + 4
    head = md_header + 12
    # decision fields end at the bitmap, byte 5 of the metadata header
    if len(data) < md_header + 6:
        h.reason = "too short for the headers"
        return h
    if config.int_udp_port == 0 or be16(data, udp + 2) != config.int_udp_port:
        h.reason = "udp port"
        return h
    if data[shim] >> 4 != 1:
        h.reason = "shim type"
        return h
    if data[md_header] >> 4 != 2:
        h.reason = "md version"
        return h
    if not config.insert_enable[port]:
        h.reason = "insert disabled"
        return h

    h.ip, h.udp, h.shim, h.md_header, h.head = ip, udp, shim, md_header, head
    h.bitmap = be16(data, md_header + 4)
    h.words = record_words(h.bitmap)
    hop_ml = data[md_header + 2] & 0x1F
    rhc = data[md_header + 3]
    total_length = be16(data, ip + 2)
    if rhc == 0:
        h.kind = HOP_EXCEEDED
    elif h.bitmap & 0x007F:
        h.kind, h.reason = UNSUPPORTED, "bitmap bits 9..15"
    elif hop_ml != h.words:
        h.kind, h.reason = UNSUPPORTED, "hop ml"
    elif h.words == 0 or h.words > RECORD_WORDS:
        h.kind, h.reason = UNSUPPORTED, "record length"
    elif data[shim + 1] < 3:
        h.kind, h.reason = UNSUPPORTED, "shim length"
    elif data[shim + 1] + h.words > 255:
        h.kind, h.reason = UNSUPPORTED, "shim length overflow"
    elif total_length + 4 * h.words > 65535:
        h.kind, h.reason = UNSUPPORTED, "total length"
    elif len(data) < head:
        h.kind, h.reason = UNSUPPORTED, "shorter than stack head"
    else:
        h.kind = INSERTED
    return h


def build_record(bitmap, metadata, config, port, egress_ts, tx_util):
    md = metadata
    words = []
    if bitmap_bit(bitmap, 0):
        words.append(config.node_id)
    if bitmap_bit(bitmap, 1):
        words.append(md.ingress_port_l1 << 16 | (config.port_id_l1[port] & 0xFFFF))
    if bitmap_bit(bitmap, 2):
        words.append((egress_ts - md.ingress_ts) & 0xFFFFFFFF)
    if bitmap_bit(bitmap, 3):
        words.append(md.queue_id << 24 | md.queue_occupancy)
    if bitmap_bit(bitmap, 4):
        words += [md.ingress_ts >> 32 & 0xFFFFFFFF, md.ingress_ts & 0xFFFFFFFF]
    if bitmap_bit(bitmap, 5):
        words += [egress_ts >> 32 & 0xFFFFFFFF, egress_ts & 0xFFFFFFFF]
    if bitmap_bit(bitmap, 6):
        words += [md.ingress_port_l2, config.port_id_l2[port] & 0xFFFFFFFF]
    if bitmap_bit(bitmap, 7):
        words.append(tx_util & 0xFFFFFFFF)
    if bitmap_bit(bitmap, 8):
        words.append(md.buffer_id << 24 | md.buffer_occupancy)
    out = bytearray()
    for word in words:
        out += word.to_bytes(4, "big")
    return bytes(out)


def finish_udp(checksum):
    return 0xFFFF if checksum == 0 else checksum


def process(data, metadata, config, port, egress_ts=0, tx_util=0):
    """Returns (output bytes, header) for one packet."""
    h = parse(data, config, port)
    out = bytearray(data)
    if h.kind == HOP_EXCEEDED:
        old = be16(out, h.md_header)
        out[h.md_header] |= E_FLAG
        new = be16(out, h.md_header)
        udp_checksum = be16(out, h.udp + 6)
        if udp_checksum != 0:
            put16(out, h.udp + 6, finish_udp(incremental(udp_checksum, [(old, new)])))
        return bytes(out), h
    if h.kind != INSERTED:
        return bytes(out), h

    record = build_record(h.bitmap, metadata, config, port, egress_ts, tx_util)
    size = len(record)

    # IPv4 total length and header checksum
    old_total = be16(out, h.ip + 2)
    put16(out, h.ip + 2, old_total + size)
    put16(out, h.ip + 10, incremental(be16(out, h.ip + 10), [(old_total, old_total + size)]))

    # UDP length, shim length, hop count
    old_udp_length = be16(out, h.udp + 4)
    put16(out, h.udp + 4, (old_udp_length + size) & 0xFFFF)
    old_shim_word = be16(out, h.shim)
    out[h.shim + 1] += size // 4
    old_hop_word = be16(out, h.md_header + 2)
    out[h.md_header + 3] -= 1

    # UDP checksum over both length fields, the header words and the record
    udp_checksum = be16(out, h.udp + 6)
    if udp_checksum != 0:
        new_udp_length = be16(out, h.udp + 4)
        changes = [(old_udp_length, new_udp_length), (old_udp_length, new_udp_length),
                   (old_shim_word, be16(out, h.shim)),
                   (old_hop_word, be16(out, h.md_header + 2))]
        added = [be16(record, i) for i in range(0, size, 2)]
        put16(out, h.udp + 6, finish_udp(incremental(udp_checksum, changes, added)))

    return bytes(out[:h.head]) + record + bytes(out[h.head:]), h


# whole-packet checksums, for building and checking packets

def ipv4_checksum(data, ip):
    ihl = data[ip] & 0x0F
    header = bytearray(data[ip:ip + 4 * ihl])
    header[10:12] = b"\0\0"
    return ~ones_sum(header) & 0xFFFF


def udp_checksum(data, ip):
    """Full UDP checksum over the pseudo-header and the UDP length's bytes."""
    ihl = data[ip] & 0x0F
    udp = ip + 4 * ihl
    length = be16(data, udp + 4)
    segment = bytearray(data[udp:udp + length])
    segment[6:8] = b"\0\0"
    pseudo = bytes(data[ip + 12:ip + 20]) + bytes([0, 17]) + length.to_bytes(2, "big")
    return finish_udp(~ones_add(ones_sum(pseudo), ones_sum(segment)) & 0xFFFF)


# output stream

def check_packing(beats):
    """Splits output beats into packets and checks the packing rule.

    Each beat is a dict with data (64 bytes), sop, sop_segment, eop, eop_byte
    and error. Returns (packets, errors), a packet being (bytes, error flag).
    """
    packets, errors = [], []
    current = None
    for number, beat in enumerate(beats):
        data = beat["data"]
        start = SEGMENT_BYTES * beat["sop_segment"]
        if current is not None:
            if beat["eop"]:
                current += data[:beat["eop_byte"] + 1]
                packets.append((bytes(current), beat["error"]))
                current = None
                if beat["sop"]:
                    if start != (beat["eop_byte"] // SEGMENT_BYTES + 1) * SEGMENT_BYTES:
                        errors.append(f"beat {number}: start segment {beat['sop_segment']} "
                                      f"is not the first boundary after byte {beat['eop_byte']}")
                    current = bytearray(data[start:])
            else:
                if beat["sop"]:
                    errors.append(f"beat {number}: start without the end of the previous packet")
                current += data
        else:
            if not beat["sop"]:
                errors.append(f"beat {number}: data outside a packet")
                continue
            if beat["sop_segment"] != 0:
                errors.append(f"beat {number}: a packet that follows an offered end starts at segment 0")
            if beat["eop"]:
                packets.append((bytes(data[:beat["eop_byte"] + 1]), beat["error"]))
            else:
                current = bytearray(data)
    return packets, errors


def pack(packets):
    """Packs whole packets into beats by the rule, with the MAC always ready."""
    beats = []
    offset = 0
    stream = bytearray()
    starts, ends = {}, {}
    for data, error in packets:
        if offset % BEAT_BYTES:
            offset = -(-offset // SEGMENT_BYTES) * SEGMENT_BYTES
        stream += bytes(offset - len(stream))
        starts[offset // BEAT_BYTES] = (offset % BEAT_BYTES) // SEGMENT_BYTES
        stream += data
        offset += len(data)
        ends[(offset - 1) // BEAT_BYTES] = ((offset - 1) % BEAT_BYTES, error)
    stream += bytes(-len(stream) % BEAT_BYTES)
    for number in range(len(stream) // BEAT_BYTES):
        end = ends.get(number)
        beats.append(dict(data=bytes(stream[number * 64:number * 64 + 64]),
                          sop=number in starts, sop_segment=starts.get(number, 0),
                          eop=end is not None, eop_byte=end[0] if end else 0,
                          error=end[1] if end else False))
    return beats


# counters of one port

@dataclass
class Counters:
    rx_packets: int = 0
    tx_bytes: int = 0
    inserted: int = 0
    hop_exceeded: int = 0
    unsupported: int = 0
    errored: int = 0
    overflow: int = 0

    def count(self, header, out_length, error):
        self.rx_packets += 1
        self.tx_bytes += out_length
        self.inserted += header.kind == INSERTED
        self.hop_exceeded += header.kind == HOP_EXCEEDED
        self.unsupported += header.kind == UNSUPPORTED
        self.errored += bool(error)
