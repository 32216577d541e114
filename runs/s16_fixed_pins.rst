s16, s17, t85 to t91, se03, e38 to e44: pins at fixed places, and stage skew for the ECO's runs
================================================================================================

Runs t74 to t76 showed that the top's deeper clock tree of t69 to t73 came
from the slice's north pins: the pin placer laid them in the netlist's order,
the mended netlist moved 175 of the 192 ``md_data`` pins, and the top's stages
and tree followed them. The ECO revision's flat timing had fallen from
-13.6 ps (e28) to -19.0 ps (e32). These runs place every pin of both levels
at a fixed place in bit order, lay out every level of both revisions again,
and then give the stages of links 5 to 7 useful skew in the base for the ECO
revision's runs. s17, t91, se03 and e44 replace s15, t73, se02 and e32.

Slice pins (runs s16 and s17)
-----------------------------

The slice floorplan now places every pin by name. The packet buses lie in
bit order on every third M4 track of the west and east edges, with the low
half of the beat toward the south macro row and the sideband between the
halves. The north pins lie in groups, west to east: scan, the register bus
over the counters, the parser's configuration, the metadata link over its
queue, the clock, and the record's fields. The top places its packet pins
level with the slice pins that they meet, its md pins in bit order at their
mouths, and its north groups spread over their spans.

s16 packed the north groups on every second M5 track, as the pin placer had
spaced them. The slice closed (flow setup +38.2 ps, hold +9.6 ps at FF), and
the top's tree came out shallow (t85: latency 304.1 to 547.4 ps, slice pins
319 to 333 ps), but every link's runs now crossed the slices in the same
20 um of M7, and global route overflowed::

    [INFO GRT-9038] Overflow: 11223 tracks on 10598 gcell edges, 10598 edges short of tracks.

1,734 congested gcell edges, all at x 60 to 80 um over slices 2 to 6 and their
channels, with setup at -138.8 ps after the repair at global route. t85 was
stopped there. s17 spreads the north groups over every sixth track (the
metadata link from x 36.0 to 91.6 um, the fields from 94.2 to 146.7 um).

In s17 timing repair swapped one chain's ``scan_out`` buffer for two inverters,
and the flow's chain check lost the chain's end::

    FAIL flow/checks/check_targets.py: 1 problems
        chain 7 forks or breaks after u_pkt_out_stage.entry_data[0][163]$_DFFE_PP_ (0 scan inputs)

The scan stitcher now marks those buffers dont_touch.

.. list-table::
   :header-rows: 1

   * - Slice
     - s15
     - s17
   * - Utilization at placement (specification's count)
     - 46.93%
     - 46.78%
   * - Setup at SS (flow / sign-off)
     - +39.7 / +46.4 ps
     - +19.1 / +24.8 ps
   * - Hold at FF (flow / sign-off)
     - +5.7 / +9.1 ps
     - +8.7 / +7.4 ps
   * - Cell area, wire (sign-off)
     - 6,518 um2, 355,139 um
     - 6,603 um2, 390,206 um
   * - Insertion delay at SS (flow)
     - 224.0 ps
     - 218.8 ps

The worst slice path is now inside the slice (header parser to header
update), not at a pin. Both slice sign-offs, with ``--record``::

    SIGNOFF PASS int_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS int_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's ECO (se03) touches 39 of 844 instances (se02: 24 of 823), and signs
off at setup +31.1 ps and hold +7.4 ps.

Top (runs t86 to t89)
---------------------

On s17's views the top routed cleanly at every stage. The clock tree lies
between release 1.0's and t73's:

.. list-table::
   :header-rows: 1

   * - After the tree step, SS
     - t47
     - t73
     - t86
   * - Latency, slice clock pins to top registers
     - 284.6 to 559.7 ps
     - 386.6 to 637.3 ps
     - 359.0 to 610.9 ps
   * - Levels
     - 6 to 13
     - 9 to 17
     - 7 to 15
   * - Slice clock pins
     - -
     - 405.9 to 419.2 ps
     - 377.0 to 395.7 ps
   * - Hold buffers in the tree step
     - 2,769
     - 5,205
     - 4,951
   * - Overflow after global route
     - -
     - about 100 edges
     - 2 edges

t86's flat timing passed (setup +19.1 ps, hold +9.6 ps at FF, register skew
73.6 ps), but its ECO (e38) did not hold the ECO revision's flat timing::

    SS: setup -33.6 ps, hold 18.3 ps; across the slice boundary setup into 24.4, setup out of 12.6, hold into 37.4, hold out of 70.0 ps
    FAIL flow/checks/flat_timing.py: 1 findings
      SS: setup slack -33.6 ps

All 199 failing endpoints were md inputs of links 5 (14), 6 (91) and 7 (94),
median -8.0 ps (e32: 78 endpoints, median -5.0 ps). The stages' registers of
links 5 to 7 were clocked about 48 ps before the mean of the block's
registers, which flat timing counts the port budgets from, while their
outputs to the slices kept over 360 ps at SS. In the base their md inputs had
42 to 56 ps of hold at FF. The ECO may not touch the clock, so the routed
repair of the base now delays the clock of those stages' data registers,
leaf by leaf, by the delay cell that comes nearest to a target:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage skew in the base
     - ECO revision's flat setup at SS
   * - t86, e38
     - none
     - -33.6 ps (md6_data[157])
   * - t87, e39
     - 35 ps, a buffer on every leaf (125 buffers)
     - -17.6 ps (md6_data[157]); the next endpoint -4.1 ps
   * - t88, e40
     - 35 ps, leaves of fewer than four registers joined to the nearest skew
       buffer (102 buffers, 41 registers)
     - -13.7 ps (md6_data[155]); the next -6.0 ps
   * - t89, e41
     - 40 ps, as t88
     - -8.2 ps (md6_data[156]); the next +1.7 ps

In t87 the register behind md6_data[157] sat alone on its leaf, and its
buffer added about 18 ps in flat timing where the repair's estimate said
35 ps, so t88 joins such registers to a neighbouring skew buffer's net. The
stage registers stay within 33.2 ps of their mean (47.05 ps allowed in
sign-off), and the base's flat timing is unchanged by the skew (setup
+19.1 ps, hold +9.6 ps at FF).

The whole sign-off of t89 failed one electrical item, and was stopped::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]

The top's own chains are stitched after the ports are buffered, so their scan
inputs had a port buffer only where repair happened to add one (t73 had a
hold buffer there). t90 added the buffers at the stitch, and the five new
cells moved the clock tree (latency 367.8 to 625.7 ps after the tree step):
base flat timing then failed hold at SS by 3.2 ps and held the slice clock
pins 22.3 ps apart at FF, so t90 and its ECO (e42) were stopped. t91 adds the
buffer at the start of the routed repair instead, where it found only
``scan_in[12]`` unbuffered. Placement and tree are t89's byte for byte.

.. list-table::
   :header-rows: 1

   * - Flow and own checks
     - t73 / e32
     - t91 / e44
   * - Top setup at SS (flow)
     - +38.8 ps
     - +60.3 ps
   * - Base flat timing: setup, hold, register skew at SS
     - +12.1, +9.8, 87.0 ps
     - +19.1, +9.6, 80.8 ps
   * - ECO revision's flat setup at SS
     - -19.0 ps (78 endpoints)
     - -11.9 ps (3 endpoints)
   * - ECO: instances touched of those allowed
     - 5,638 of 6,287
     - 5,496 of 6,044
   * - Top cells in the final netlist
     - 52,395
     - 50,368

The ECO revision's flat check on e44 (below), the ECO run that went on to
sign-off::

    SS: setup -11.9 ps, hold 13.5 ps; across the slice boundary setup into 17.9, setup out of -1.5, hold into 40.0, hold out of 65.0 ps
    SS: clk_core register skew 83.2 ps (561.6 to 644.8 ps); with the clock gates, 78574 clock pins span 181.2 ps
    FAIL flow/checks/flat_timing.py: 1 findings
      SS: setup slack -11.9 ps

Three endpoints fail: ``md6_data[151]`` (-11.9 ps) and ``md6_data[157]``
(-3.0 ps) into their stage registers, and slice 0's ``pkt_out0`` sideband at
the ECO's 50% budget (-1.5 ps). The same ECO script on t91 before the last
changes below (e43) read -6.8 ps; the ECO's route moves with each change.

The base's whole sign-off of t91, with ``--record``::

    SIGNOFF PASS arouca_int: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +40.8 ps at SS, hold +9.3 ps at FF, port registers within 34.8 ps of
their mean (47.05 ps allowed), static drop 2.48% VDD and 2.17% VSS, 30 of 30
mutants caught. The own checks pass on t91 with s17: flat timing, scan shift
through all 13 chains, block drop (2.90% VDD, 2.57% VSS against 3%), SLVT
share (slice 5.7%, top 1.5%, block 5.2%), the top's flow checks and the
four-state reset check.

The ECO revision's sign-off on e43 (stopped after its timing checks, not
recorded) read setup -43.4 ps at SS on ``md7_data[18]`` (136 endpoints), but
also failed two items that e32 had passed::

    fail slew/func/SS: 2 pins over; worst md3_north_1_34857/A 0.4197 ns (at most 0.32), _16103_/Y 0.4102 ns (at most 0.32)
    fail hold/func/SS: -0.00276 ns (at least 0), md0_data[173] to gen_port[0].u_md_stage.skid_data_n[173]$_DFFE_PP_/D; 1 of 17264 endpoints miss
    fail hold/func/FF: -0.004628 ns (at least 0), pkt_out1_ready to u_slice_1/pkt_out_ready; 1 of 17264 endpoints miss

Links 3 and 4 have their stages at their mouths, so the base gives their
ready and link outputs no repeater beside the stage, and in the ECO a stage
inverter (``_16103_``, INVx1) drove the wire across slice 3 to the first
repeater. The ECO now starts every output run that stage logic drives with
a repeater beside that cell. The slice's ECO speeds up its ready path for the
50% budget, so se03's view asks 72.0 ps of hold at ``pkt_out_ready`` at FF,
where s17's asks 36.7 ps (se02's 66.8 ps), and slice 1's clock pin is the
latest at FF. The ECO session read that input's hold about 15 ps better than
sign-off, so a ready input reading under 20 ps there now gets one BUFx2 at its
slice pin, and the hold margin of the repair on links 0 and 1 went from 5 to
8 ps.

The whole sign-off of e44, with ``--record``::

    OPEN  slack        41 of 42 items passed, 543 s
            fail setup/func/SS: -0.059011 ns (at least 0), md7_data[29] to gen_port[7].u_md_stage.main_data_n[29]$_DFFE_PP_/D; 122 of 17253 endpoints miss, by 1.368 ns in all
    SIGNOFF OPEN arouca_int_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - ECO revision's sign-off
     - e32
     - e43 (stopped)
     - e44
   * - Setup at SS
     - -44.9 ps (md5_data[139], 220 endpoints)
     - -43.4 ps (md7_data[18], 136 endpoints)
     - -59.0 ps (md7_data[29], 122 endpoints)
   * - ``md7_ready``
     - -4.6 ps
     - -
     - +77.1 ps
   * - Hold (SS and FF)
     - +7.9 ps
     - -2.8 and -4.6 ps
     - +5.4 ps
   * - Pins over the slew limit
     - 0
     - 2
     - 0
   * - Static drop VDD / VSS
     - 2.09% / 2.06%
     - -
     - 2.41% / 2.11%

The failing endpoints are md inputs of links 4 (13), 5 (16), 6 (40) and
7 (53). ``md7_data[29]`` is alone at -59.0 ps (its main and skid registers);
the next bit reads -42.4 ps. On its run the first repeater's step reads
65.9 ps in sign-off against 44 to 55 ps for the others, and the runs' steps
read 10 to 25 ps slower than in flat timing (design review D9). The stage
skew moves the mean of the port registers later, and sign-off counts the md
budgets from a register near that mean, so the skew gains the ECO's inputs
less in sign-off than in flat timing and gains the ready outputs more. The
figure moved by 15.6 ps between e43 and e44 with changes that touch no md
input run, which is the spread of the ECO's route; no further ECO run was
tried.

The top's static drop rose from 2.09% (t73) to 2.48% on VDD, against its
2.5% share. The top's M5 strap pairs keep 0.15 um from the slices' north
pins, and a pair that finds no clear place within half its 5.4 um pitch stops
2.16 um short of the slice's edge. The rows on every sixth track leave no
gap, so 20 of the 39 pairs stop short (t73: 5), and the worst drop lies in
channel 5's rows just above slice 5's md pins (``gen_port[5]`` stage
registers at x 77.5 um, y 635.6 um, 0.6826 V). Gaps in the pin rows at the
top's strap places would let the pairs through; that was not tried.

Not checked
-----------

The trial bases t86 to t90 and their ECOs e38 to e42 were judged by the flow
and flat timing on the flow's parasitics and were not signed off (t89 and
e43 only up to the failures above). Pin placement with
the north groups on every fourth track was not tried.
