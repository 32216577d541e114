Arouca-INT interface
====================

Arouca-INT (top level ``arouca_int``) inserts an in-band network telemetry
(INT-MD) record into the packets of one 3.2 Tb/s egress pipe. It serves eight
400GbE ports, one per slice partition (``int_slice``, instances ``u_slice_0``
to ``u_slice_7``). Port n takes packets from the egress pipeline, waits for
the packet's metadata from the traffic manager, inserts its own hop record
into INT packets and hands the packets to MAC n. This document gives
everything that is seen at the block's ports and registers.

Conventions
-----------

Beats are 512 bits (64 bytes). Byte i of a beat is ``data[8*i+7:8*i]``, and
byte 0 is the first byte on the wire. Fields inside a packet are in network
order (most significant byte first). Every packet signal is synchronous to
``clk_core``. A transfer on a valid/ready interface happens in a cycle where
both are high, and the sender holds its data and valid until then.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0625 GHz (941 ps). Every packet, metadata and register
       path runs on it.
   * - ``clk_tod``
     - in
     - Time-of-day clock, 156.25 MHz (6.4 ns), asynchronous to ``clk_core``.
       It may be held still from power-up. The timestamp then counts from
       the core reset, and no load lands.
   * - ``axi_aclk``
     - out
     - AXI4-Lite clock, ``clk_core`` divided by two inside the block. The
       AXI4-Lite master runs on this clock. It is held low while the core
       is in reset.
   * - ``rst_core_n``
     - in
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - AXI4-Lite reset, active low.
   * - ``rst_tod_n``
     - in
     - Time-of-day reset, active low.

Each reset is asserted asynchronously and is released through a two-stage
synchronizer in its own clock. The block then spreads the core reset as a
pipelined synchronous reset, so the logic leaves reset a few cycles after the
release at the pin.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Every slice (ring, queues, counters), the per-port and global
       registers, the timestamp, the metadata stages, the register bus and
       the clock divider. The logic, the divider's phase flop included,
       enters reset at the fifth ``clk_core`` edge after ``rst_core_n``
       falls (through the four-stage reset pipeline). ``axi_aclk`` gives its
       last rising edge at the fourth or fifth of those edges and stays low
       until the release.
     - The AXI4-Lite slave's state, the time-of-day capture, and the core
       side of the time-of-day crossing, which keeps following the request.
       A load that reaches the core during the reset is lost (the timestamp
       and ``TOD_LOADS`` ignore it while in reset).
   * - ``rst_axi_n``
     - 8 ``axi_aclk`` cycles, counted while ``rst_core_n`` is high
     - The AXI4-Lite slave.
     - Everything in ``clk_core`` and ``clk_tod``. An access that the slave
       had taken but not answered may or may not take effect (for a read,
       its latch of ``TS_HI`` or of the port's shadow), and is not answered.
   * - ``rst_tod_n``
     - 4 ``clk_tod`` cycles
     - The time-of-day capture and the ``clk_tod`` side of its crossing.
     - Everything in ``clk_core``. A load that was in flight is lost.

The lengths cover the two-stage synchronizers, the reset pipeline to the
furthest slice (four cycles) and the handshake of the time-of-day crossing.
The resets may overlap in any order. No port accepts a transfer while the
logic behind it is in reset: ``pkt_in{n}_link``, ``pkt_out{n}_link`` and
``md{n}_link`` are low, ``md{n}_ready`` is low, and the AXI4-Lite ready
outputs are low.

A core reset (with ``rst_axi_n`` high) stops ``axi_aclk``, so the AXI4-Lite
master and slave stop and resume together. An access that is outstanding
when the logic enters reset ends after the release with ``SLVERR`` if the
reset cleared its request or response (write: ``BRESP`` = 2'b10; read:
``RRESP`` = 2'b10 and ``RDATA`` = 0), and otherwise completes with ``OKAY``.
A write that had already reached its register before the reset may have
taken effect.

Packet input (port n, west edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pkt_in{n}_data[511:0]``
     - in
     - Beat data.
   * - ``pkt_in{n}_valid``
     - in
     - A beat is sent in this cycle.
   * - ``pkt_in{n}_sop``
     - in
     - First beat of a packet.
   * - ``pkt_in{n}_eop``
     - in
     - Last beat of a packet.
   * - ``pkt_in{n}_empty[5:0]``
     - in
     - On the last beat, the number of unused bytes at its end (bytes
       64-empty to 63). Zero on other beats.
   * - ``pkt_in{n}_error``
     - in
     - On the last beat, the packet is bad. It is still forwarded, marked.
       Ignored on other beats.
   * - ``pkt_in{n}_credit``
     - out
     - One credit (one beat of ring space) is returned in this cycle.
   * - ``pkt_in{n}_link``
     - out
     - High while the slice is out of reset.

A packet is 60 to 9600 bytes long (without FCS, which the MAC appends). It
starts at byte 0 of a beat and its beats are sent in consecutive transfers,
with any number of idle cycles between beats and between packets. There is
no ready signal: the egress pipeline sends only against credits.

Credit protocol. The egress pipeline keeps a credit count. While
``pkt_in{n}_link`` is low the count is zero and nothing is sent. After the
link rises the slice returns credits, one a cycle at most, and each credit adds
one to the count. Each beat sent takes one, and a beat may be sent only with
the count above zero. A credit stands for one beat of ring space, and the slice
never has more than 64 credits out.

The slice keeps the parsed headers of at most 8 packets that wait for the
merge. It holds a credit back while the credits already out, together with
those headers and the packets still being parsed, could reach 8, because each
credit may carry the first beat of a new packet. Packets that pass unchanged
(not INT, or unsupported) keep no parsed header and do not count. A held
credit is returned as soon as a header leaves for the merge, and while a
packet is part-way in, one more credit may be out, since its next beat cannot
start a packet. With the egress pipeline sending within
three cycles of a credit, this does not slow a port at any packet length from
128 bytes. When no packet is in the slice, 8 credits are out. The slice
ignores ``pkt_in{n}_valid`` while its link is low. A beat that arrives with no
credit out (a protocol error) is dropped and counted in ``OVERFLOW``.

Metadata input (port n, west edge)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``md{n}_data[191:0]``
     - in
     - Metadata of one packet.
   * - ``md{n}_valid``
     - in
     - Metadata is offered.
   * - ``md{n}_ready``
     - out
     - The block takes it.
   * - ``md{n}_link``
     - out
     - High while the metadata path of port n is out of reset.

The traffic manager sends exactly one metadata word for every packet of the
port, INT or not, in packet order. Metadata may arrive before, during or after
its packet's beats, but the traffic manager must not make a metadata transfer
wait for beats of the same or a later packet. Port n takes up to 6 metadata
words ahead of their packets (two in the top's metadata stage and four in the
slice). A packet's head
waits in the ring until its metadata has arrived. The metadata of a packet
without an inserted record is taken and discarded.

.. list-table:: Metadata fields
   :header-rows: 1

   * - Bits
     - Field
   * - 191:128
     - Ingress timestamp (ns)
   * - 127:96
     - Ingress port ID, level 2
   * - 95:80
     - Ingress port ID, level 1
   * - 79:72
     - Queue ID
   * - 71:48
     - Queue occupancy
   * - 47:40
     - Buffer ID
   * - 39:16
     - Buffer occupancy
   * - 15:0
     - Reserved, ignored

Link reset rule. ``pkt_in{n}_link``, ``pkt_out{n}_link`` and ``md{n}_link``
fall together when port n's logic is reset by ``rst_core_n``, and rise
together after the release. The ring and the metadata queue are then empty.
When the links fall, the egress pipeline and the traffic manager both drop
every packet of which any beat or the metadata had already been transferred,
and both restart with the same next packet (its first beat and its metadata).
A beat or metadata word transferred in the last cycle in which the links are
high (at the ``clk_core`` edge where they fall) counts as already transferred,
so its packet is dropped too, although the block clears that word with the rest
of the port. This keeps every record paired with its own packet across a reset.

Packet output (port n, east edge)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pkt_out{n}_data[511:0]``
     - out
     - Beat data.
   * - ``pkt_out{n}_valid``
     - out
     - A beat is offered.
   * - ``pkt_out{n}_ready``
     - in
     - The MAC takes it.
   * - ``pkt_out{n}_sop``
     - out
     - A packet starts in this beat.
   * - ``pkt_out{n}_sop_segment[1:0]``
     - out
     - With ``sop``, the 16-byte segment where it starts (first byte at
       16 x segment).
   * - ``pkt_out{n}_eop``
     - out
     - A packet ends in this beat.
   * - ``pkt_out{n}_eop_byte[5:0]``
     - out
     - With ``eop``, the index of its last byte.
   * - ``pkt_out{n}_error``
     - out
     - With ``eop``, the packet that ends here is marked bad.
   * - ``pkt_out{n}_link``
     - out
     - High while the slice is out of reset.

The output is packed at 16-byte segments. A packet starts at a segment
boundary, and a beat can hold the end of one packet and the start of the
next. When it does, ``16 x sop_segment > eop_byte``, the bytes between are
not part of any packet, and ``error`` refers to the packet that ends. Because
every packet is at least 60 bytes long, a beat holds at most one end and one
start, and a packet that ends in the beat where it starts started in segment
0. Bytes that belong to no packet have no defined value.

The next packet starts at the first segment boundary after the previous
packet's last byte if that beat has not been offered yet, and otherwise at
segment 0 of a later beat. The slice offers a beat that holds a packet's end
without waiting for the next packet when that packet is not ready to go.
Under the sustained workload of the specification (INT packets of 128 to 1518
bytes with a 9-word record, every port loaded at line rate and the MAC
always ready) the output carries every port at the full 400 Gb/s input line
rate.

While ``pkt_out{n}_link`` is low, ``valid`` is low. A packet whose end was not
transferred when the link fell is incomplete and the MAC discards it. The
first beat after the link rises starts a packet.

INT processing
--------------

Supported header stack. A packet is an INT packet when, from byte 0:

1. Ethernet II with EtherType 0x0800, or one 802.1Q tag (0x8100) followed by
   0x0800. The IPv4 header then starts at byte 14 or 18.
2. IPv4: version 4, IHL 5 to 15, protocol 17, flags MF = 0 and fragment
   offset 0.
3. UDP with destination port equal to ``INT_UDP_PORT`` (a value of zero
   matches nothing).
4. INT shim header: type 1 (INT-MD).
5. INT-MD metadata header: version 2.

and port n's ``INSERT_ENABLE`` is set, and the packet reaches at least the end
of the instruction bitmap (6 bytes before the stack head). A shorter packet is
not an INT packet. Every other packet passes unchanged and is only counted. Headers are as in the INT specification (version 2.1): the
shim's length counts the metadata header and the stack (not the shim) in
4-byte words, so that an empty stack gives 3. The metadata header holds the
E flag (bit 2 of its first byte, mask 0x04, after the 4-bit version and the
D flag), the hop metadata length (HopML, the low 5 bits of byte 2), the
remaining hop count (RHC, byte 3) and the 16-bit instruction bitmap (bytes 4
and 5).

The stack head is the byte right after the INT-MD metadata header: 14, plus
4 with a tag, plus 4 x IHL, plus 8 (UDP), 4 (shim) and 12 (metadata header).
It lies between bytes 58 and 102, always at 2 past a multiple of 4.

For an INT packet, in this order:

- RHC = 0: the E flag is set and nothing is inserted (``HOP_EXCEEDED``).
- Unsupported (``UNSUPPORTED``), passed unchanged: any of bitmap bits 9 to 15
  set; HopML different from the record length that bits 0 to 8 give; that
  length zero or above ``RECORD_WORDS``; the shim length below 3; the shim
  length plus the record's words above 255; the IPv4 total length plus the
  record above 65535; or the packet shorter than its stack head.
- Otherwise the record is inserted at the stack head (``INSERTED``).

Record. Bitmap bit 0 is the most significant bit of byte 4 of the metadata
header. The record holds the words of each set bit in bit order, each word
in network order:

.. list-table::
   :header-rows: 1

   * - Bit
     - Words
     - Content
   * - 0
     - 1
     - ``NODE_ID``
   * - 1
     - 1
     - Ingress port ID level 1 (metadata) in the high half, ``PORT_ID_L1``
       in the low half
   * - 2
     - 1
     - Hop latency: egress timestamp minus ingress timestamp, low 32 bits
   * - 3
     - 1
     - Queue ID in the top byte, queue occupancy below
   * - 4
     - 2
     - Ingress timestamp (metadata), high word first
   * - 5
     - 2
     - Egress timestamp, high word first
   * - 6
     - 2
     - Ingress port ID level 2 (metadata), then ``PORT_ID_L2``
   * - 7
     - 1
     - Transmit utilization of the port (``TX_UTIL``)
   * - 8
     - 1
     - Buffer ID in the top byte, buffer occupancy below

The egress timestamp is the block's timestamp in nanoseconds at the cycle in
which the record is built, after both the packet's first beats and its
metadata are in the slice and before its first output beat.
``RECORD_WORDS`` is 9, so a record of at most 9 words is inserted (for
example bits 0 to 5 and 7: node ID, level 1 ports, hop latency, queue,
ingress and egress timestamps and utilization). A bitmap whose words add up
to more than 9 makes the packet unsupported.

Header update on insertion, with R the record length in bytes (4 x words):

- IPv4 total length + R, and the IPv4 header checksum updated for it.
- UDP length + R, not checked against the IPv4 total length and wrapping at
  16 bits.
- Shim length + R/4 words.
- RHC - 1.
- UDP checksum: a zero checksum stays zero. Otherwise it is updated for
  the two changes of the UDP length (header and pseudo-header), the shim
  length, the RHC and the inserted record (RFC 1624). A result of 0x0000 is
  sent as 0xFFFF.

When only the E flag is set, the UDP checksum is updated for that change by
the same rules and nothing else changes. The record and everything after the
stack head move R bytes later, so the packet grows by R bytes. The frame is
not checked against the IPv4 total length, and the FCS is the MAC's.

Latency. A packet that finds its slice idle and its metadata already waiting,
and whose first beat is at the input pins in cycle c, offers its first output
beat at the output pins (valid high) by cycle c + 9.

Registers
---------

The AXI4-Lite slave runs on ``axi_aclk`` with 16-bit byte addresses and
32-bit data. Each access is one aligned word. ``WSTRB`` is ignored, and every
write writes the whole register. The slave holds at most one write address,
one write data and one read address, and carries out one access at a time. A
write waits for both ``AW`` and ``W``, which may come in either order, and
when a read and a write are both waiting the write goes first (a write is
waiting once its ``AW`` or its ``W`` has been taken). Unmapped addresses read
as zero and ignore writes, with an ``OKAY`` response. Writes to read-only
registers are ignored, with an ``OKAY`` response. Bits outside a register's
fields read as zero.

A packet in the block while a register that it uses is written takes the old
or the new value, and never an older value than an earlier packet of its
port.

.. list-table:: AXI4-Lite ports (north edge)
   :header-rows: 1

   * - Port
     - Direction
   * - ``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_bready``, ``axi_araddr[15:0]``, ``axi_arvalid``, ``axi_rready``
     - in
   * - ``axi_awready``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``
     - out

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``BLOCK_ID``
     - RO
     - 0x494E5401
     - Identification.
   * - 0x0004
     - ``NODE_ID``
     - RW
     - 0
     - Node ID in the record.
   * - 0x0008
     - ``INT_UDP_PORT``
     - RW
     - 0
     - Bits 15:0, the UDP destination port of INT packets.
   * - 0x000C
     - ``TS_INCREMENT``
     - RW
     - 0x00F0F0F1
     - Timestamp step per core cycle: bits 31:24 ns, bits 23:0 fraction
       (0.941176 ns).
   * - 0x0010
     - ``TS_LO``
     - RO
     - 0
     - Timestamp bits 31:0. The read latches bits 63:32 for ``TS_HI``.
   * - 0x0014
     - ``TS_HI``
     - RO
     - 0
     - Timestamp bits 63:32 as latched by the last ``TS_LO`` read.
   * - 0x0018
     - ``TOD_LOADS``
     - RC
     - 0
     - Number of time-of-day loads, 32 bits. A write clears it.

Port n's registers start at 0x0100 + 0x40 x n.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``PORT_CTRL``
     - RW
     - 0
     - Bit 0 ``INSERT_ENABLE``.
   * - 0x04
     - ``PORT_ID_L1``
     - RW
     - 0
     - Bits 15:0, egress port ID level 1.
   * - 0x08
     - ``PORT_ID_L2``
     - RW
     - 0
     - Egress port ID level 2.
   * - 0x0C
     - ``TX_UTIL``
     - RO
     - 0
     - Bytes sent on the port in the last completed window of 4096 core
       cycles. Bytes count as each beat is transferred to the MAC, and the
       windows follow one another from the release of the core reset.
   * - 0x10, 0x14
     - ``RX_PACKETS``
     - RC, 64 bits
     - 0
     - Packets whose last beat entered the ring.
   * - 0x18, 0x1C
     - ``TX_BYTES``
     - RC, 64 bits
     - 0
     - Packet bytes sent to the MAC, record included.
   * - 0x20
     - ``INSERTED``
     - RC
     - 0
     - Packets that got a record.
   * - 0x24
     - ``HOP_EXCEEDED``
     - RC
     - 0
     - INT packets that arrived with RHC = 0.
   * - 0x28
     - ``UNSUPPORTED``
     - RC
     - 0
     - INT packets passed unchanged because they are not supported.
   * - 0x2C
     - ``ERRORED``
     - RC
     - 0
     - Packets marked bad at the input.
   * - 0x30
     - ``OVERFLOW``
     - RC
     - 0
     - Beats dropped because they arrived with no credit out.

Counters count events in ``clk_core``, wrap, and are cleared by the core
reset and by a write of any value to their first word. When a clear and an
event meet in one cycle the clear wins and the event is not counted. A read
that meets an event may return the count with or without it. Reading
the low word of a 64-bit counter latches its high word into the port's one
shadow register, and reading any high word of the port returns that shadow,
so a high word belongs to the last low word read on that port. ``TS_HI`` works
the same way for the timestamp.

Time of day
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tod_time[63:0]``
     - in
     - Time of day in ns, on ``clk_tod``.
   * - ``tod_valid``
     - in
     - Load ``tod_time`` into the block's timestamp.

A load that is taken at a ``clk_tod`` edge while the crossing is idle reaches
the timestamp in every slice one ``clk_tod`` cycle and three to four core
cycles later, as the loaded value plus one ``TS_INCREMENT``. For example, with
``TS_INCREMENT`` = 1 ns and a load of T, the slices show T + 1, T + 2 and so
on, and never T. The crossing delay is not compensated. A crossing starts at
the ``clk_tod`` edge after the one that took its load. The crossing is a
request and acknowledge handshake that takes 6 ``clk_tod`` cycles, so a load
taken while an earlier one is still crossing waits for it and lands up to 5
``clk_tod`` cycles and one core cycle later than it would on an idle crossing.
A load taken at the edge at which a waiting load starts to cross waits for
the next transfer. Loads that wait together are merged into the latest, and
each load taken counts once in ``TOD_LOADS``. Time-of-day sources load far
less often than this (typically once a second), so the wait costs nothing in
practice. Between loads the timestamp advances by
``TS_INCREMENT`` every core cycle. Every slice sees the same timestamp value
in the same cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Low in functional mode.
   * - ``scan_in[12:0]``
     - in
     - Chain inputs.
   * - ``scan_out[12:0]``
     - out
     - Chain outputs.

Chains 0 to 7 run through the slices in order 0 to 7, eight chains a slice.
Chains 8 to 11 hold the top's ``clk_core`` registers and chain 12 its
``clk_tod`` registers. In shift every clock gate is open, ``axi_aclk`` equals
``clk_core``, and every clock runs at 100 MHz. Reset synchronizer flops and
first synchronizer stages are on no chain.
