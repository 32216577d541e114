Arouca-INT integration notes
============================

Arouca-INT (``arouca_int``) is a hard block of 209.952 by 857.208 um that
sits in the column between the egress pipelines to the west and the port MACs
to the east. It holds eight identical slice partitions (``int_slice``,
185.814 by 93.96 um, ``u_slice_0`` at the south to ``u_slice_7`` at the
north) under a thin top. These notes are for the chip team that places it.
The ports and registers are specified in the Arouca-INT interface document,
and the budgets behind them in the specification.

We hand over two revisions. The base revision meets the targets of the
specification. The ECO revision takes the two neighbour changes: the packet
ports move to the 50% budget, and the metadata links come in at the south
edge. Both are scripts on the routed base databases, so the outline, the
clock tree and every other pin stay as they are.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slice
     - Top
   * - Base
     - Run s17, sign-off passes
     - Run t91, sign-off passes
   * - ECO
     - Run se03, sign-off passes
     - Run e44, not signed off (setup at SS on the metadata runs from the
       south edge, see below)

Figures
-------

Every figure of these notes stands in this table, with the runs that made it.
When a level is laid out again, this table and the run names in the headers
are what changes. Times are in ps. Insertion delays are the late arrival of
the rising edge at the clock pins, from an ideal edge at the block's clock
port, taken with the level's own parasitics by ``make handoff``
(``eco/clock_tree.txt``), as mean and range. Slack and drop are sign-off's.
Figures marked (est.) rest on the slice abstract or on the typical-only
view of the register files, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (slice s17, top t91)
     - ECO (slice se03, top e44)
   * - Top, ``clk_core`` at its registers, SS
     - 573.8 (547.2 to 611.1)
     - 576.6 (549.6 to 613.6)
   * - Top, ``clk_core`` at its registers, TT
     - 411.8 (386.9 to 442.3)
     - 413.8 (384.8 to 444.3)
   * - Top, ``clk_core`` at its registers, FF
     - 319.2 (293.0 to 346.1)
     - 320.8 (291.7 to 348.7)
   * - Top, ``clk_core`` at the slices' clock pins, SS / TT / FF
     - 369.7 to 380.0 / 268.5 to 271.7 / 204.8 to 215.1
     - 368.3 to 384.9 / 268.6 to 275.2 / 207.3 to 217.1
   * - Top, ``axi_aclk`` at its pin, SS / TT / FF
     - 634.6 / 455.7 / 353.3
     - 636.4 / 457.2 / 354.7
   * - Top, ``clk_axi`` at its registers, SS
     - 576.7 (575.0 to 578.6)
     - 578.5 (576.7 to 580.3)
   * - Top, ``clk_tod`` at its registers, SS / TT / FF
     - 157.9 / 110.9 / 84.5
     - 157.9 / 110.9 / 84.5
   * - Slice, ``clk_core`` at its registers, SS / TT / FF
     - 210.6 / 156.9 / 127.1
     - 210.6 / 156.9 / 127.1
   * - Slice, ``clk_core`` at the register files' clock pins, SS
     - 229.2 to 241.7
     - 229.2 to 241.7
   * - Slice, worst setup at SS and hold at FF (est.)
     - +24.8 / +7.4
     - +31.1 / +7.4
   * - Top, worst setup at SS and hold at FF (est.)
     - +40.8 / +9.3
     - -59.0 / +5.7
   * - Slice, static drop VDD / VSS
     - 0.41% / 0.40% (2.89 mV)
     - 0.41% / 0.40%
   * - Top, static drop VDD / VSS (est.)
     - 2.48% / 2.17% (17.4 mV)
     - 2.41% / 2.11%
   * - Instances touched by the ECO, slice / top
     - none
     - 39 of 844 allowed / 5,496 of 6,044 allowed

Pins
----

Every signal pin of the top lies on the die's edge, at a place that the
floorplan script fixes, and each bus lies in bit order from south to north or
from west to east. The supply pins are the M9 straps over the whole height.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Place
   * - ``pkt_in{n}_*`` (data, valid, sop, eop, empty, error, credit, link)
     - West
     - M4
     - Beside slice n, level with the slice's pins: ``data[0:255]`` from
       8.0 um above the slice's south edge, the sideband, then
       ``data[256:511]``, every 144 nm; y = 18.4 um (port 0) to 834.6 um
       (port 7)
   * - ``pkt_out{n}_*`` (data, valid, ready, sop, sop_segment, eop,
       eop_byte, error, link)
     - East
     - M4
     - Beside slice n in the same order, y = 18.4 to 834.9 um
   * - ``md{n}_*`` (data, valid, ready, link), base
     - West
     - M4, M6
     - Mid-west, two links to a channel mouth (links 0 and 1 in channel 2
       up to 6 and 7 in channel 5), the lower link to the south, y = 316.2
       to 645.3 um
   * - ``md{n}_*``, ECO
     - South
     - M5
     - x = 2.0 to 207.9 um, in the west-to-east order of the registers that
       they feed
   * - ``clk_core``
     - West
     - M6
     - y = 428.7 um, mid-west
   * - ``axi_aclk``, ``axi_*`` (by channel: aw, w, b, ar, r)
     - North
     - M5
     - x = 12.1 to 95.7 um
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_tod_n``
     - North
     - M5
     - x = 99.5 to 110.6 um
   * - ``clk_tod``, ``tod_valid``, ``tod_time``
     - North
     - M5
     - x = 114.3 to 197.9 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - North
     - M5
     - x = 2.0 to 11.1 um
   * - VDD, VSS
     - Over the die
     - M9
     - Straps 1 um wide, alternating every 2 um

The LEF abstract of the top blocks every routing layer from M1 to M9 over the
whole die, so nothing of the chip may be routed over the block. The slice's
abstract blocks M1 to M6 and leaves M7 to the top.

Clocks
------

``clk_core`` (941 ps) enters at mid-west and ``clk_tod`` (6.4 ns,
asynchronous) at the north edge. The top's tree is balanced from the
``clk_core`` pin over the whole column. It reaches the slices' clock pins
early by the slice's own insertion delay, so the slices' registers and the
top's come out together (see the figures table). The timing views carry this
as the clock pin's latency: the Liberty of the top holds
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` and
``clk_tod``, and the slice's Liberty the same on its ``clk_core``.

``axi_aclk`` is an output: ``clk_core`` divided by two by a clock gate in the
north channel, forwarded to the AXI4-Lite master. The AXI4-Lite budgets
(753 ps) count from ``axi_aclk`` as it leaves the pin, so the master must be
clocked from that pin and its own clock tree counts against the budget. The
Liberty models ``axi_aclk`` as a clock output with arcs from ``clk_core``.
A chip SDC that uses the views declares the clock on the block's pin, for
example::

   create_generated_clock -name axi_aclk -source [get_pins u_int/clk_core] \
       -divide_by 2 [get_pins u_int/axi_aclk]

In shift the gate is held open, ``axi_aclk`` follows ``clk_core`` and the
division is 1. A core reset stops ``axi_aclk`` until its release.

Resets
------

The resets ``rst_core_n``, ``rst_axi_n`` and ``rst_tod_n`` enter at the north
edge. They are asserted asynchronously and released through two-stage
synchronizers, and their minimum lengths and what each clears are given in
the interface document. Their only timing is a maximum delay of 400 ps from
the pin to the synchronizers. Hold from the reset pins is not timed.

Scan
----

The block has 13 chains, shifted at 100 MHz with ``scan_en`` high. The
lengths below are the flops between ``scan_in[k]`` and ``scan_out[k]``, as
the scan shift simulation of run t91 (with slice s17) counted them. The ECO
revision adds no flop and changes no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output
   * - 0, 2, 4, 6
     - ``clk_core``
     - 8,712 (1,089 in each slice, slices 0 to 7 in order)
     - As shifted in
   * - 1, 3, 5, 7
     - ``clk_core``
     - 8,720 (1,090 in each slice)
     - As shifted in
   * - 8, 10
     - ``clk_core``
     - 1,223 (top)
     - Inverted
   * - 9, 11
     - ``clk_core``
     - 1,224 (top)
     - As shifted in
   * - 12
     - ``clk_tod``
     - 137 (top)
     - Inverted

Power
-----

VDD and VSS are the M9 straps. The top joins its M8 and M9 grid to the
slices' M6 supply pins through via stacks. The static drop limit of 3% per
rail is shared out as 2.5% to the top and 0.5% to each slice, since their
drops add, and each register file is counted at 1.5 mW. The drops in the
figures table come from sign-off with the feed points listed under
``[power]`` in the top's sign-off configuration, which stand for bump pads
of about 16 um in a staggered array with each rail's bumps at most 50 um
apart. The chip's bumps must lie on those points or closer together, or the
top's share must be measured again. Both revisions give the block 2.51% on
VDD.

Timing views and constraints
----------------------------

The Liberty views are extracted timing models of the routed layout, one
corner at a time, at SS (0.63 V, 100 C), TT and FF, in the functional mode
(``scan_en`` low). Each is written in a session of its own, because with
several corners loaded the fast view took the slow clock-to-output. The
views come from the constraints without their input driving cell, which the
model would otherwise count into every arc, and with the level's own
parasitics. The top's views are written with the slices' views of the same
corner, so they rest on the slice abstract. The register files have a
typical view only, which every corner reads with 10% derate. The timing
model leaves out exceptions given with ``-to`` or ``-through``, which here are
those of the time-of-day crossing, so it can be tighter than sign-off there. The outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant low, so they
have no arcs.

Each level has one SPEF. The kit's extraction rules hold a single corner, so
the same parasitics serve SS, TT and FF, as in sign-off.

The constraints are handed over per mode (``func`` and ``shift``) as the
timing tool resolved them on the routed level at SS. The port budgets count
from the register nearest the mean clock arrival, so each resolved file names
that register as the ``-reference_pin`` of its input and output delays. They
are meant for timing the handed-over netlist with its SPEF, flat or with the
slices' netlists in place. The project's own constraint files take the mode
from ``MODE``.

Neighbours
----------

The egress pipeline must follow the credit protocol and the link reset rule of
the interface document. In particular it must count credits from zero while
``pkt_in{n}_link`` is low, and after a link fall it must drop every packet of
which it had already sent a beat, as the traffic manager does for metadata.
For full line rate at every packet length from 128 bytes it must send a beat
within three cycles of the credit that allows it, because the slice keeps only
8 credits out while packets wait for the merge.

The MAC must discard a packet whose end it did not receive before
``pkt_out{n}_link`` fell. It must accept packets packed at 16-byte segments,
with the end of one packet and the start of the next in one beat.

The AXI4-Lite master must run on ``axi_aclk``, which stops while the core is in
reset. An access that a core reset cut short ends with ``SLVERR``.

The ECO revision
----------------

The ECO revision changes the constraints and the metadata pins only. The
packet budgets rise from 40% to 50% of the period (376.4 to 470.5 ps at the
top's ports, and 456 to 551 ps at the slice's, which add 80 ps for the top's
buffer and wire). The 1,560 metadata pins move from mid-west to the south
edge, and their runs now reach the northern slices over the full length of
the column, with a repeater in every channel and no added cycle. The slice
takes its new budget by 22 threshold-voltage swaps and 2 resized cells. The
top takes the base's buffers off the moved runs, adds, moves and resizes
repeaters and swaps threshold voltages, 5,638 of the 6,287 instances allowed
(``eco/touched_instances.txt``).

Sign-off's frozen check finds no change in the ports, logic, clock tree,
other pins or outline of either level. The clock tree comparison of
``make handoff`` (``eco/clock_tree.txt``) shows the same clock cells, of the
same type and at the same place, and every sink on the same leaf, in both
revisions. The router laid 3 of the top's 737 clock nets anew, and rerouted
neighbours changed the coupling of others, so the top's register arrivals
move by -7.9 to +19.3 ps at SS. The slice's clock nets are unchanged.

The top's ECO revision misses sign-off. Setup at SS misses by 44.9 ps
(220 endpoints, all on the metadata runs of links 5 to 7 from the south
edge), and output setup on ``md7_ready`` by 4.6 ps. Hold is met and no pin
exceeds the slew limit. Its views are handed over as they are, and the chip
team should time the metadata inputs with that in mind.

Hand-off folder
---------------

``make handoff`` builds the views of both revisions from the routed
databases, and builds those first where they are missing. It reads the ECO
revisions' sign-off reports for the frozen check, so ``make
signoff-slice-eco`` and ``make signoff-top-eco`` must have run. The folders
are ``build/handoff/base`` and ``build/handoff/eco``, each with one folder a
level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - GDS. The top's holds the slices' own GDS, and the register files are
       empty cells.
   * - ``LEVEL/LEVEL.v``
     - Final netlist, without fill and tap cells
   * - ``LEVEL/LEVEL.spef``
     - Parasitics, one corner for all
   * - ``LEVEL/LEVEL.lef``
     - LEF abstract
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty timing models. The slice's are the flow's own, which the top
       was built against.
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``
     - Constraints of each mode, resolved on the layout
   * - ``eco/touched_instances.txt``
     - The ECO's added, resized, moved and removed instances against the
       allowance, as each flow and sign-off count them
   * - ``eco/clock_tree.txt``
     - Clock cells by type, clock nets, sink leaves, insertion delay and
       skew per corner in both revisions, and sign-off's frozen check
   * - ``manifest.txt``
     - Every file with its size and SHA-256, the commit and whether the
       working tree was clean, and the run that made each database

The run names in the manifests come from ``HANDOFF_SLICE_RUN``,
``HANDOFF_TOP_RUN``, ``HANDOFF_SLICE_ECO_RUN`` and ``HANDOFF_TOP_ECO_RUN``
(s17, t91, se03 and e44 by default), so a new layout is handed over with, for
example, ``make handoff HANDOFF_TOP_RUN=t92``. The target fails if a view is
missing or empty. ``build/handoff/work`` holds the sessions' logs and clock
figures and is not part of the hand-off.
