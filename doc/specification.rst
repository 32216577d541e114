Arouca-INT specification
========================

Arouca-INT inserts in-band network telemetry records into the packets of one
3.2 Tb/s egress pipe of the switch. It sits in a column between the egress
pipelines (west) and the port MACs (east), and it is built in ASAP7 at
1.0625 GHz as eight identical slice partitions (``int_slice``, one per 400GbE
port) under a thin top (``arouca_int``). What is seen at the ports and
registers is specified in the Arouca-INT interface document. This document is
the plan behind it: the units, the clocks and resets, the floorplan and the
budgets. The figures marked "estimate" are from the plan and are replaced by
measured ones in the run records as the layout matures.

Data flow
---------

A packet enters slice n on ``pkt_in{n}``, one 64-byte beat per cycle against
credits. The slice writes every beat into a 64-beat ring and parses the head
beats on the way in. The packet's metadata comes from the traffic manager on
``md{n}``, through a two-entry register stage in the top, into a small queue in
the slice. When a packet has both its parsed header and its metadata, the
slice builds the record and the new header fields, and the merge reads the
packet back out of the ring, inserts the record at the stack head and packs the
result onto ``pkt_out{n}`` at 16-byte segments.

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Job
   * - ``pkt_in_stage``
     - Input register at the west pins, credit return, ring occupancy and
       overflow, link state
   * - ``hdr_parser``
     - Header stack parse of the first two beats, one descriptor per packet,
       descriptor queue of 8
   * - ``head_buffer``
     - 64-beat ring in eight ``fakeregfile_64x64`` macros (one 64-bit lane
       each, behind the ``sram_64x64`` wrapper), beat sideband in flops, read
       pointer and credit release
   * - ``md_queue``
     - Metadata register stage at the north pins and a queue of 4
   * - ``record_builder``
     - Bitmap decode, field crossbar, record length and record checksum sum,
       egress timestamp
   * - ``hdr_update``
     - New IPv4 total length and checksum, UDP length and checksum, shim
       length, hop count and E flag
   * - ``merge``
     - Rotators, per-word select among header, body, record and carry words,
       the carry register, header write, packing at 16-byte segments
   * - ``pkt_out_stage``
     - Output register and two-beat skid buffer at the east pins, bytes sent
   * - ``slice_counters``
     - The port's counters, read over the register bus

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Place
     - Job
   * - ``axi_slave`` and global registers
     - North channel
     - AXI4-Lite on ``clk_axi``, master of the register bus in ``clk_core``
   * - Clock divider
     - North channel
     - One clock gate on the core clock, enabled on alternate cycles, making
       ``clk_axi``, which is forwarded on ``axi_aclk``
   * - ``port_regs`` (per port)
     - Channel n
     - ``PORT_CTRL``, ``PORT_ID_L1``, ``PORT_ID_L2``
   * - ``util_meter`` (per port)
     - Channel n
     - Bytes sent per window of 4096 cycles
   * - ``tod_sync``, ``timestamp``
     - North channel
     - Time-of-day capture and crossing, 64-bit ns timestamp with a 24-bit
       fraction
   * - ``ts_spine``
     - Channels 5 and 2
     - Timestamp pipeline with the same latency to every slice
   * - ``md_stage`` (per link)
     - Channel n, link 7's in channel 6
     - Two-entry register stage of the metadata link
   * - Reset synchronizers
     - North channel
     - One per reset, then the pipelined synchronous core reset

Head latency
~~~~~~~~~~~~

The specification allows 9 cycles from a packet's first beat at the input
pins to its first output beat at the output pins, when the slice is idle and
the metadata is waiting. The plan spends them as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register at the pins
     - 1
   * - Ring write
     - 1
   * - Ring read (macro access, 240 ps derated)
     - 1
   * - Read register
     - 1
   * - Rotate
     - 1
   * - Select and carry
     - 1
   * - Output register at the pins
     - 1
   * - Total, with 2 cycles of margin
     - 7

The parser takes one cycle on the second head beat and the record builder two,
so the context of a packet whose stack head lies in its second beat is ready
one cycle after its first beat reaches the rotate stage. The merge waits for it
there, which costs one of the two cycles of margin. The measured latency is
the testbench's ``head_latency_cycles`` figure.

Throughput
~~~~~~~~~~

A 400GbE port delivers (L + 20) bytes per packet at 50 GB/s, which is
(L + 20) / 47.06 cycles of 941 ps for a packet of L bytes. The output moves 64
bytes a cycle, and with packing at 16-byte segments a packet with an R-byte
record takes (L + R) / 64 cycles, rounded up to a quarter. With the plan's
12-word record (48 bytes) that is 2.75 cycles at 128 bytes against 3.14
available, and the margin grows with length. Without packing, a 145-byte
packet would take 4 cycles against 3.51 (361 Gb/s), which is why the output
is packed. A packet can start in any of the four segments, so the merge
rotates the body by the record length plus four words per segment, rotates the
record by the stack head plus the same offset, and carries the displaced words
into the next beat (up to 24 words for a packet starting in segment 3 with a
12-word record, 21 with the 9-word records of the chosen ``RECORD_WORDS``).
The merge stalls the ring read only when the carry holds a whole beat.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_core``
     - Port, mid-west
     - 941 ps
     - Everything but the AXI4-Lite slave and the time-of-day capture
   * - ``clk_axi``
     - Clock gate on ``clk_core`` in the north channel
     - 1882 ps
     - AXI4-Lite slave, forwarded on ``axi_aclk``
   * - ``clk_tod``
     - Port, north
     - 6.4 ns, asynchronous
     - Time-of-day capture

``clk_axi`` exists only at the AXI slave. The divider is one integrated clock
gate on the core clock, enabled on alternate cycles by a phase flop that the
core reset clears, so a core reset stops ``axi_aclk`` until the release and the
master and slave stop and resume together. The AXI ports are timed against the
forwarded clock. The slave's transfers to and from the register bus are
synchronous paths of one core period. The time-of-day value crosses into
``clk_core`` by a request and acknowledge handshake through two-stage
synchronizers, with the data held stable while it is taken, and the crossing is
bounded in timing by a maximum delay.

Core clock tree. A trunk from the mid-west pin with taps along it would put
the far slices about 155 ps after the near ones (about 45 ps per 100 um at SS),
against 100 ps of flat skew. The top's tree is therefore balanced from the
mid-west pin: the tree builder builds it over the whole column, reading each
slice's insertion delay from its timing view, so the slices' clock pins come
out early by that delay and the top's registers come out with the slices'
registers. The tree is balanced on estimated wires and evened out again on
the routed and extracted top, where its routes come out on other layers and
lengths. There each slice pin that lies early gets one clock buffer, of the
size whose trial delay (about 21 to 43 ps at SS and 11 to 20 ps at FF) brings
the eight pins nearest together at both corners, which leaves them within
10 ps. A pin more than about 48 ps early first gets 28 ps buffers in series.
A link's inputs reach its stage from up to two slices away, while the stage's
outputs to its slice cross at most one slice and have far more to spare. Where a
leaf net of a stage's data registers has inputs within the repair margin,
those registers get a clock buffer of their own, of the size that leaves the
most slack on both sides, which moves that time to the input side. The
stages of links 5 to 7 get such buffers in any case, of the size that comes
nearest to 40 ps at SS, because in the ECO revision their inputs come from
the south edge, five or six slices away, and the ECO may not touch the clock.
Their md inputs from the mouth keep over 40 ps of hold at FF in the base, and
the outputs to the slices over 300 ps of setup. The few registers of a leaf
that holds fewer than four of them join the nearest of these buffers instead,
since a buffer on so light a leaf gave about half its estimated delay (run
e39).
In the slice the SRAM clock pins hang on the
register tree, not on a separate macro tree. Skew over every register of the
block (flops and register files, clock gates aside) is held within 100 ps, as
measured by flat timing across the hierarchy.

Resets and scan
---------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. The synchronized core reset then runs down the
column as a pipelined synchronous reset, so no reset net spans the block in
one cycle. Every other reset inside the design is synchronous, because the
kit's scan flops have no asynchronous reset. The reset lengths and what each
reset clears are in the interface document.

Every flop is on a scan chain except the reset-synchronizer flops and the
first stages of synchronizers. A slice has 8 chains and the top has 4 in
``clk_core`` and 1 in ``clk_tod``. The slices' chains are joined in order 0
to 7 at the top, which gives the block 13 chains. Clock gates are the kit's
integrated clock gate behind the ``clock_gate`` wrapper, with the test enable
on ``scan_en``, so shift clocks every register and ``clk_axi`` equals
``clk_core`` in shift. The ``shift`` mode times every clock at 10 ns.

Floorplan
---------

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells (estimate)
     - 26,000 at about 0.14 um2, 3,640 um2
   * - Macros
     - 8 x ``fakeregfile_64x64``, 8.36 x 28 um (234 um2 each, 1,872 um2)
   * - Utilization
     - 46% with the macros counted: (3,640 + 1,872) / 0.46 = 11,980 um2
   * - Core (estimate)
     - 156 x 77 um
   * - Core (built, run s17)
     - 183.65 x 91.80 um: 46.78% at placement with scan flops and macros
       counted, 50.5% routed (sign-off)
   * - Core (tried, runs s11 and s12)
     - 187.60 x 91.80 um: 45.8% at placement; not kept
   * - Layers
     - M1 to M6

The first synthesis gave about 33,000 cells per slice instead of 26,000
(about 6,600 um2 of cells after scan and repair), so the core was sized again
at 183.65 x 91.80 um (die 185.81 x 93.96 um), still about 2 to 1. The 46% is
counted on the placed slice with its scan flops, standard cells and macros
over the core: (6,014.2 + 1,872.6) / 16,859.4 um2 = 46.78% (run s17), inside
the one point that the flow check allows. Sign-off reads 50.5% on the routed
slice, with the cells that repair and the clock tree add. A core of 187.60 um
(45.8% placed) signed off too but was not kept, because the top laid out for
it did not route (runs t59 to t68).

The macros stand in two rows of four in the middle third, against the north
and south core edges, with their pins facing west toward the write and read
logic. Read data crosses the macros on M5 and M6 to the merge in the east
third. Packet input pins are on the west edge and packet output pins on the
east edge, next to their registers. Everything else (metadata, timestamp,
configuration, register bus, reset, scan and the clock, at the centre) is on
the north edge.

Every slice pin has a fixed place, given by the floorplan script, and each bus
lies in bit order. On the west and east edges the low half of the beat faces
the south row of macros (lanes 0 to 3) and the high half the north row, with
the sideband between the halves. On the north edge the groups follow the
units that they meet, west to east. The pins are not left to the pin placer,
since its order follows the netlist, and a pin that moves takes the top's
stages and clock tree with it (run t74).

.. list-table:: Slice pins per edge
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
     - Pitch
   * - West
     - ``pkt_in_data[0:255]``, valid, sop, eop, empty, error, credit, link,
       ``pkt_in_data[256:511]`` (524), from south to north
     - y = 8.0 to 83.3 um
     - 144 nm, three M4 tracks
   * - East
     - ``pkt_out_data[0:255]``, valid, ready, sop, sop_segment, eop,
       eop_byte, error, link, ``pkt_out_data[256:511]`` (525)
     - y = 8.0 to 83.6 um
     - 144 nm
   * - North, scan
     - ``scan_in``, ``scan_en``, ``scan_out`` (17)
     - x = 2.0 to 6.6 um
     - 288 nm, six M5 tracks
   * - North, register bus over the counters
     - ``rst_core_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, ``reg_ack`` (72)
     - x = 8.0 to 28.5 um
     - 288 nm
   * - North, parser configuration
     - ``cfg_insert_enable``, ``cfg_udp_port`` (17)
     - x = 30.0 to 34.6 um
     - 288 nm
   * - North, metadata over its queue
     - ``md_valid``, ``md_ready``, ``md_data`` (194)
     - x = 36.0 to 91.6 um
     - 288 nm
   * - North, clock
     - ``clk_core``
     - x = 92.9 um
     - 
   * - North, record fields
     - ``ts_ns``, ``cfg_node_id``, ``cfg_port_id_l1``, ``cfg_port_id_l2``,
       ``tx_util``, ``tx_bytes`` (183)
     - x = 94.2 to 146.7 um
     - 288 nm

The north pins take every sixth M5 track so that the top's runs to the
slices spread over the M7 tracks above them. On every second track the runs
of several links crowded the same 20 um of M7 over a slice, and the top's
global route overflowed (run t85).

Top
~~~

Slices stand in one column, all in R0, slice 0 southmost. Channel n lies just
north of slice n and channel S at the south end. The west and east strips hold
the buffers of the packet ports and give the spine vertical tracks on M3, M5
and M7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (estimate)
   * - Die
     - 180 x 714 um, 3.97 to 1
   * - Strips
     - 12 um west and east of the slices (12 + 156 + 12 = 180)
   * - Channels
     - S, 0, 1, 6 and 7 at 10 um, 2 to 5 at 12 um, 98 um in all
       (616 + 98 = 714)
   * - Layers
     - M1 to M7, with M7 only (vertical) over the slices, M8 and M9 power

With the measured slice the die is 209.952 x 857.208 um (4.08 to 1), with
strips of 12.1 and 12.0 um. Over a slice the top then has 185.8 / 0.064 =
2,904 M7 tracks. The channels between the slices are 11.88 um wide (44 rows),
channel S is 10.4 um and the north channel 12.0 um from slice 7 to the die's
edge:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Holds
   * - S
     - 10.4 um
     - rows and straps only
   * - 0, 1, 3, 4
     - 11.88 um
     - port n's units and link n's metadata stage
   * - 2
     - 11.88 um
     - port 2's units, link 2's stage and the spine's south registers
   * - 5
     - 11.88 um
     - port 5's units, link 5's stage and the spine's north registers
   * - 6
     - 11.88 um
     - port 6's units and the stages of links 6 and 7
   * - 7
     - 12.0 um
     - port 7's units and the global units under the north pins

The first layouts had channels 2 to 5 at 24 um and channel 7 at 28 um, with
the stages of links 4 to 7 in channel 3. At 12 um that channel held 58% of
its area in cells and global route overflowed by 11,891 (run t37), so the
stages were spread out, one or two to a channel (run t41).

Horizontal top routing runs only in the channels, on M4 and M6 (247 + 185 =
432 tracks in a 12 um channel) plus short M2. Over a slice the top has M7 only. The
rows stop four sites short of the slices' sides, since rails that end on a
slice's edge touch its obstruction.

Metadata spine
~~~~~~~~~~~~~~

A link is 194 wires. No channel mouth takes more than two links: the md pins
of links 0 and 1 sit at channel 2, links 2 and 3 at channel 3, links 4 and 5
at channel 4, and links 6 and 7 at channel 5. Each link's stage sits in its
own slice's channel, over the slice's md pins, so its outputs reach the slice
without crossing another one. Link 7 is the exception. The north channel
holds the global units, and with link 7's stage there as well it overflowed
at 12 um (run t39), so that stage sits in channel 6 and its outputs cross
slice 7 on M7 (94 um). Link 0's inputs cross two slices from the mouth to
the stage (about 212 um), those of links 1, 2, 5, 6 and 7 one slice, and
those of links 3 and 4 none. The densest M7 cut over a
slice carries about 600 of 2,904 tracks (21%, over slice 6), where the stages
of links 4 to 7 in channel 3 needed about 1,550.

The AXI4-Lite pins are spread evenly over the west 45% of the north edge, by
channel and in bit order, and the time-of-day pins over the east 45%, so that
the wiring between them and their units, spread along the north channel, does
not crowd one part of it. Gathered at x 60 to 110 um it overflowed the channel
there (runs t39 and t41). Every other pin of the top also has a fixed place:
the packet pins level with the slice pins that they meet and the md pins in
bit order at their mouths (see the integration notes).

Each link's port buffers stand at its pins, just east of the west strip. Every
bit gets a repeater where it turns from the mouth's channel onto M7, straight
over the cells that it serves in its stage, and one in each channel that it
crosses on the way. A turn more than 80 um along the mouth's channel gets
another repeater halfway, and the ready and link outputs start with a
repeater beside the stage.
The timestamp and configuration runs from the spine's registers to
slices 7 and 0 get a repeater under the pins of slices 6 and 1, and the run
from the north channel to the spine's south registers gets one in the north
channel and in each of channels 6 to 3, spread over x 112 to 187 um, east of
the metadata runs. Each kind of run has its own row of repeaters in a channel.
Runs over a slice can only be buffered in the channels, so these repeaters
(BUFx16f) are placed by the flow and the wires between them are kept from
repair, which otherwise split each run with small buffers. A run that the
router had to lead round a crowded row, and that then breaks the slew limit,
is released to repair on the routed top.

The routed top is repaired on its extracted wires with 30 ps of setup margin,
because sign-off's extraction reads the long runs 18 to 28 ps slower than the
router's. The last misses are then mended in place on the routed database, at
SS alone as sign-off times it: each combinational cell on a path within 25 ps
of failing is swapped to its SLVT version, which has the same footprint, so
no wire moves.

A stage's data banks load through enables rather than clock gates. A gate's
enable comes from the md pins and from the slice's ready several hundred
microns away, and the tree puts a gate ahead of its registers (about 170 ps
in the first trees), which that path cannot spare.

In the ECO revision the md pins move to the south edge, the port buffers move
into channel 0, and no flop moves. The runs go straight north on M7
to the same stages, so the northern links run most of the block's length:
about 745 um to the stages of links 6 and 7 in channel 6, against about 110 um
to link 0's. Repeaters can stand only in channels, 106 um apart. Sign-off
extracts a step of M7 as one resistor with most of the coupling at its far
end, where a 212 um step took 138 to 153 ps against about 40 ps for a 106 um
step, so every bit gets a repeater (BUFx12f in SLVT) in each channel south of
its stage's channel: 0, 0, 1, 2, 3, 4, 5 and 5 a bit for links 0 to 7, 3,580
repeaters. The port buffers stand in channel 0 rather than under their pins,
so that the driver outside takes each run's first 106 um. The ready and link
outputs, which start at a stage's own logic, get a repeater in every channel,
and one beside the driving cell where the base has none (links 3 and 4,
whose stages sit at their mouths). The slice's ECO speeds up its ready path,
so its view asks more hold at ``pkt_out_ready``, and a ready input short of
hold gets one small buffer at its slice pin.
The md valid pins no longer feed the stages' bank enables, so each input bit
has a single register load, and the reserved md data bits 15 to 0 are read
by nothing and have no buffer. The base's turn and crossing repeaters and its
hold buffers on the long runs are taken out, and hold on the short runs of
links 0 and 1 is repaired with the kit's two slowest hold buffers. The ECO
touches 5,316 of the 6,044 instances that 12% of the top's 50,368 allows,
and SLVT swaps on the worst paths bring that to 5,496 (run e44). The densest
cut is over slice 0, where all eight links pass (1,432 runs, 49% of the M7
tracks).

The run of link 6 takes about 445 ps from its pin to its register, where the
45% budget, the uncertainty and 5% OCV on both clock paths leave about
393 ps (design review X1). The ECO may change no clock, so the base clocks
the data registers of the stages of links 5 to 7 about 40 ps late (see
Clocks), which their outputs to the slices can spare. Sign-off
reads -59.0 ps at SS on ``md7_data[29]`` on the ECO revision (run e44), and flat timing -11.9 ps. The
ECO revision is not signed off.

A base with every stage within about 430 um of the south edge was tried
(links 2n and 2n + 1 in channel n, runs t59 to t68). Its ECO runs would
have been no longer than link 3's today, but in the base slice 4 then
carries eight links' md runs (about 1,550 of 2,965 M7 tracks against 620),
channels 2 and 3 hold two stages each beside their mouths' turns, and
neither global nor detailed route closed, so the base was not kept.

The pins keep the west-to-east order of the registers that they feed but are
spread over the whole south edge, so that the runs share the M7 tracks over
the slices evenly. Each run then jogs to its register along the stage's
channel. With the pins placed nearest their registers instead, the runs of
six links crowded x 60 to 140 um over slice 1 and detailed route left 1,875
M7 shorts there.

Power
-----

The slice grid has M1 and M2 rails, M5 straps across the whole slice (which
also pick up the macros' M4 supply stripes), a strap pair at each row end
beside a register file, and M6 straps that are the slice's supply pins. The
top has its own rails and M5 straps in the channels and strips, M8 and M9
straps, and via stacks through M7 onto the slices' M6 pins. The top's M5 pairs
keep 0.15 um from the slices' M5 pins on their north edge: each pair moves
from its place on the 5.4 um pitch to the nearest clear place, and where the
slice's pin rows leave none within half a pitch the pair stops 2.16 um short
of the slice's edge. The north pin rows, every sixth M5 track from x 2 to
147 um of the slice, leave no such gap, so 20 of the 39 pairs stop short,
and the top's worst VDD drop (2.48% of its 2.5% share, run t91) lies in the
rows of channel 5 just above slice 5's metadata pins. Gaps in the slice's
pin rows at the top's strap places would let those pairs through. Feed
points are
the bump pads (about 16 um, taken as areas on the M9 straps) of a staggered
array with each rail's bumps at most 50 um apart. A single feed point per bump
read 2.7% of drop at 1.6 W/mm2 on this kit, while pad areas read about half of
that.

The static drop limit of 3% per rail is shared between the levels because
their drops add: 0.5% to the slice and 2.5% to the top, with each SRAM macro
counted at 1.5 mW. At an estimated 1.7 W/mm2 the top's share is expected near
1.5%.

Timing budgets
--------------

Targets are at SS, 0.63 V, 100 C with 5% OCV (10% on the SRAM, whose only
view is typical), 28 ps setup and 8 ps hold uncertainty, and hold at FF too.

.. list-table:: Top port budgets (func)
   :header-rows: 1

   * - Ports
     - Outside
     - Inside the block
   * - Packet in and credits (west)
     - 40%, 376 ps
     - 565 ps
   * - Packet out and ready (east)
     - 40%, 376 ps
     - 565 ps
   * - Metadata links
     - 45%, 424 ps
     - 517 ps to the ``md_stage``
   * - AXI4-Lite
     - 753 ps against ``axi_aclk``
     - 1129 ps of the 1882 ps period
   * - Time of day
     - 2.24 ns on ``clk_tod``
     - 4.16 ns

The slice's budgets follow from the top's. The top's share of a packet path is
80 ps (a port buffer and about 20 um of wire), so the slice sees 376 + 80 =
456 ps outside on its packet pins and keeps 485 ps inside, which its pin
registers use only in part. In the ECO revision the outside share grows to
471 + 80 = 551 ps, leaving 390 ps. On the routed slice of run s09, timed at
SS on the flow's extraction, the packet paths have this much slack at the
base's 456 ps, and so this much at the ECO's 551 ps:

.. list-table:: Slice packet paths against the ECO's budget (SS)
   :header-rows: 1

   * - Path
     - Slack at 456 ps
     - At 551 ps
   * - ``pkt_in_*`` inputs to the input register
     - +223.9 ps
     - +128.9 ps
   * - ``pkt_in_credit`` and ``pkt_in_link`` outputs
     - +207.3 ps
     - +112.3 ps
   * - ``pkt_out_*`` outputs from the output stage
     - +85.0 ps
     - -10.0 ps
   * - ``pkt_out_ready`` to the output stage's clock gate enable
     - +62.6 ps
     - -32.4 ps

The slice's ECO therefore has to take about 10 ps off the output stage's
paths to its pins and about 32 ps off the ready input's path to its clock
gate, within 2% of the slice's instances.

.. list-table:: Slice port budgets (func)
   :header-rows: 1

   * - Slice ports
     - Outside
     - Reason
   * - ``pkt_in_*``, ``pkt_in_credit``, ``pkt_in_link``, ``pkt_out_*``,
       ``pkt_out_ready``
     - 456 ps
     - Top's 40% plus its 80 ps share
   * - ``md_data``, ``md_valid``, ``md_ready``
     - 450 ps
     - From the ``md_stage``, at most across one slice (94 um of M7)
   * - ``ts_ns``
     - 400 ps
     - From a ``ts_spine`` stage in channel 5 or 2
   * - Configuration, utilization, register bus, reset, bytes sent
     - 300 ps
     - From the units of channel n, next to the slice

Sizes and the ECO allowance
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Slice cells
     - 26,000 estimated, about 32,600 at the first synthesis with
       ``RECORD_WORDS`` = 9 (the slice's limit allows 52,000)
   * - Top's own logic
     - 12,000 cells estimated, 15,389 synthesized (the top's limit plans 24,000)
   * - ECO, slice
     - at most 2% of its instances added, resized or moved
   * - ECO, top
     - at most 12% of its instances

The top's limit plans 24,000 cells of synthesized logic, against which the
top synthesizes to 15,389. The placed top holds more: the 10,022 packet and
metadata port buffers, the spine's repeaters, the clock tree and the hold and
repair buffers, 50,368 cells in the final netlist of run t91 (taps and fill
aside), 19,001 of them hold buffers. The ECO's 12% is taken of those,
6,044, and the metadata change touches 5,496 of them for its pins, port
buffers, repeaters and the hold buffers that it takes out and adds (see
Metadata spine), SLVT swaps included. The slice's ECO may touch 2% of its
42,247 instances, 844.

``RECORD_WORDS`` sets the record's longest length and moves the slice's size
the most. It started at 12, which serves every combination of the nine
supported bitmap bits, and is set within 9 to 12 to the value whose slice
comes nearest 26,000 cells. No value reaches it: the slice synthesized to
33,654 cells at 12, 33,171 at 11, 32,984 at 10 and 32,559 at 9 (means of
three synthesis runs), about 370 cells a word. ``RECORD_WORDS`` is therefore
9. Bitmaps of up to 9 words are served, and longer ones pass unchanged as
unsupported. The sustained workload uses 9-word records, the longest the
slice inserts. The run records hold the counts.
