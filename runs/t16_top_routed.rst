t06 to t16: the top routed
==========================

Run t05 left the top's global route overflowing by 5,129, and these runs took
it to a routed, filled and extracted database with no router violations. They
all use the slice abstract of run s08 up to t15 and that of s09 in t16 (the
same LEF, new timing views). Timing is at SS with 5% OCV unless noted.

Congestion and routability
--------------------------

The congestion map of t05 put most of the overflow in channel 7 under the
north pins (2,282) and at the turn of links 6 and 7 in channel 5 (1,520), not
in channel 3. Run t06 widened channels 3, 4, 5 and 7, which took the first
global route from 5,129 to 45. The first detailed routes then showed what the
global route could not:

- t07 (31,471 violations): the metadata port buffers of each link were piled
  at one point of its turn, and links 0 to 3 ran down the west strip, which the
  packet ports already fill.
- t08 (14,308, best 3,733 on the way): 11,400 were the top's M1 and M2 rails
  ending exactly on a slice's west or east edge, which touches the slice's
  obstruction. Rows now stop four sites short of the slices' sides.
- t09 (540): the channels' M5 strap pairs landed on the slices' M5 pins on
  their north edge, shorting a pin where the strap ends at the slice and
  taking the pin's only way in. Each pair now moves to the nearest place 0.15
  um clear of every such pin, and five pairs in the metadata pin range (57 to
  90 um) are left out.
- t14 and t15 (361 and 2,474): runs to the channel-3 stages climbed in the west
  strip, beside slice 4, because stage registers had drifted into the strip's
  part of channel 3 and port buffers stood in the strip. The stage bands now
  stop at the strips, turn repeaters stand at least 8 um inside the slices'
  width, and port buffers stand just east of the strip.
- t16 (0): the route left five violations, M7 wires of two nets sharing a
  track over a slice. The nets are routed again with another seed before
  extraction, which refuses a layout with shorts.

Timing
------

Setup on the metadata links decides the top. The tree put each stage's clock
gate about 170 ps ahead of its registers (md6_valid to the main gate at
-103.8 ps after the tree in t08), so the stages' banks now load through
enables (RTL change, commit f0112e2). Placement estimates then read within
40 ps of the target, while the global route read -200 to -430 ps. The
extracted route of t10 read -208.9 ps, which showed that the global-route
figures were not pessimism. They came from the runs between the stages and
the pins: 118 um from channel to channel at least, longer where a bit's two
loads stand apart, and small buffers that repair had strung along them. The
spine now has its own repeaters, one per channel crossed, and repair leaves
the wires between them alone.

Global-route repair of setup added 10,000 to 12,000 cells along those runs
without closing them, so setup is now repaired once the top is routed and
extracted, where the tree is first evened out on its real wires. In t16 that
took the skew of clk_core from 107.8 to 82.7 ps, still over the tree's bound
(the log lines are kept in ``tools/logs/t16_clock_repair.txt``).

Hold repair with a 10 ps margin at global route had put 10,914 buffers on a
route where two ends missed by 1.2 ps. It now repairs misses alone there.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t16
   * - First global route overflow
     - 0
     - 0
   * - Router violations after the route
     - 0
     - 5, then 0 after rerouting 6 nets
   * - Setup SS, extracted (WNS / TNS)
     - -208.9 ps / -45.6 ns
     - -118.6 ps / -16.5 ns
   * - Hold SS / FF, extracted
     - +32.1 / +8.2 ps
     - +20.0 / +0.6 ps
   * - Register skew flat SS / FF
     - not measured
     - 61.2 / 66.4 ps
   * - Slice clock pins, spread SS / FF
     - 10.5 / 28.1 ps (after the tree, estimated)
     - 9.6 / 16.2 ps (flat, extracted)
   * - Top cells in the final netlist
     - not measured
     - 40,987 (10,022 port buffers, 2,858 spine repeaters)

In t16 the 608 failing endpoints are the stages' data registers behind the md
input pins (-118.6 ps), one slice 7 md pin (-93.4 ps) and three timestamp
registers in channel 2 (-53.4 ps). On the input paths the capturing register's
clock comes about 30 ps before the reference register's and the 5% OCV adds
about 55 ps, against a data path of about 500 ps from pin to register.

Spine and ECO trial
-------------------

At global route the base's densest cut is over slice 4, with 1,003 of 2,904
M7 tracks (34.5%) and 762 of the strips' 1,550 vertical tracks. The ECO trial
(metadata pins on the south edge, their port buffers beside them, the base's
turn repeaters taken out and nothing added) overflows by 2 and is densest over
slice 5 at 24.4% of M7. Without repeaters its links climb partly in the strips
(up to 1,245 strip runs over slice 1) and miss setup by 437.7 ps at global
route, so these figures only bound the ECO revision's own routing, which is
not yet built.

Sign-off of t16 and the next repair (t17)
-----------------------------------------

The first whole sign-off of the top ran on the layout of t16 (100 minutes at
-j 4, peak memory under 14 GB). Everything that only needs a routed top passes:
equivalence, RTL, gate simulation, LVS (metal and vias traced to the pins),
placement, grid, macros, parasitics, corners and power. Crossings and
structure failed on entries the configuration lacked, which are now listed.
The misses:

::

    fail setup/func/SS: -0.13228 ns (at least 0), md6_data[186] to gen_port[6].u_md_stage.main_data_n[186]$_DFFE_PP_/D; 669 of 17253 endpoints miss
    fail hold/func/FF: -0.000407 ns (at least 0), gen_port[2].u_md_stage.main_data_n[114]$_DFFE_PP_/QN to gen_port[2].u_port_regs.port_id_l1[14]$_DFFE_PP_/SI
    fail slew/func/SS: 17 pins over; worst rebuffer72637/A 0.4801 ns (at most 0.32), u_slice_4/md_data[187] 0.4722 ns (at most 0.3197)
    fail drop/VDD: 3.1267 % (at most 2.5), 21.9 mV at u_slice_2 (105.003, 266.196)
    fail drop/VSS: 2.5913 % (at most 2.5), 18.1 mV at u_slice_7 (105.003, 843.354)
    fail rule/M6.W.2: 1602 of 'Max. vertical width of M6 : 640nm' ...
    fail rule/V6.S.1-2-3: 3803 of 'Min. spacing between V6 : 45nm' ...

The worst drop sits at the middle of a slice, which the top feeds through
via stacks two cuts wide from its M9 straps onto the slice's M6 pins, and the
two via rules lie in those same stacks. Both point at the grid over the slices,
which is the next change to the top's floorplan.

Run t17 is the same layout with the routed repair made two rounds and hold
repaired to a 2 ps margin. Its own reports read setup -121.1 ps at SS, hold
+29.7 ps at SS and +11.1 ps at FF, 0 router violations. The second round left
the slew misses as they were (worst 0.48 ns at u_slice_4/md_data[187]): those
runs are single wires from channel to channel with no place for a buffer, and
need a stronger driver or a shorter way. t17 has not been signed off.
