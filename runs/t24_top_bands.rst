t24 to t29: metadata stages side by side, and stronger spine repeaters
======================================================================

After run t19 the top missed setup by 134.7 ps at SS in sign-off, on the
inputs of metadata links 6 and 7 and on the stages' runs to slices 6 and 7,
and 29 pins broke the slew limit on those runs. These runs change where the
stages of links 4 to 7 stand and how their runs are buffered. All use the
slice abstract of run s09, the RTL of commit 74b9350, the grid of t19 and
eight threads.

Cause
-----

In t19 every stage in channel 3 stood under the slices' md pins, which lie
within x 40 to 110 um of every slice's north edge, so the runs of all eight
links crossed slice 4 in that 70 um column. The global router sent 410 of the
spine's nets round through the west strip. The worst path of t19 shows it: its
run from channel 5 to channel 4 took 252 ps, and its routed wire went 55 um
west along channel 5, down the strip and back east along channel 4::

    md6_turn_1_31554/Y (BUFx8_ASAP7_75t_R)   57.4 fF   0.0717   1.1416
    md6_turn_2_31554/Y (BUFx8_ASAP7_75t_R)    7.7 fF   0.2517   1.3934

Over slice 4 the same column carried 48 to 62 routed M7 wires in each 5 um,
while x 110 to 190 um carried almost none.

Changes
-------

- t24: the stages of links 4 to 7 take four bands side by side in the upper
  rows of channel 3, link 7 westmost, and port 3's stage the lower rows. The
  turn repeaters follow the stages, a turn longer than 80 um along the mouth's
  channel gets a repeater halfway, each kind of run takes its own row of
  repeaters, and the runs to slices 5 to 7 step from the band toward their
  pins in equal parts.
- t25: the spine's port buffers and repeaters, firm since placement, are
  released while the tree is built. In t24 the tree came out 130 ps deeper
  (latency 472 to 731 ps against 309 to 576 ps in t19); at FF the slices'
  packet outputs then missed hold by up to 49 ps, and the 10,674 hold buffers
  that global-route repair put on them cost those outputs 44 ps of setup.
  Built with the cells released, the tree's latency is 337 to 606 ps.
- t26: BUFx16f in place of BUFx8 for the spine's port buffers and repeaters,
  and a repeater under the pins of slices 6 and 1 on the timestamp and
  configuration runs to slices 7 and 0. On t24's wires, BUFx16f turn
  repeaters alone took link 6 from -59.0 to -25.2 ps (BUFx24: -46.6 ps), and
  the run to slice 7 had been buffered by repair with small inverters (0.20 ns
  slew, -47.7 ps).
- t27: stopped at placement, replaced by t28.
- t28: the runs to slices 5 to 7 keep their repeaters in the stage's band, the
  ready and link outputs start with a repeater beside the stage (md7_ready was
  -7.0 ps in t26), and the routed repair delays link 6's data registers by one
  clock buffer where they come out more than 10 ps before the top's mean
  (in t26 they were 32 ps early). In t28 they came out 12.8 ps late, so no
  buffer was added.
- t29: a further repeater in each run's pin channel. Global route read -160.3
  ps and TNS -8,222 ps (t28: -84.3 and -2,101 ps), with 5,888 cells of repair
  against 1,150, and detailed routing stood at 1,130 violations, so the run was
  stopped and the change dropped.
- t30: t28 with the slice clock pins evened out in the routed repair. After
  routing and the tree's own repair, t28's slice clock pins spread 50.0 ps at
  SS (slice 3 at 344 ps, slice 4 at 394 ps) and flat timing read 104.8 ps of
  register skew, over the 100 ps allowed. Each early slice pin now gets a BUFx8
  ahead of it for every 28 ps that it lies before the latest (a BUFx8 there
  added 25 to 31 ps at SS and 13 to 17 ps at FF). Flat timing on t30: slice
  pins spread 17.0 ps at SS and 13.7 ps at FF, register skew 67.7 and 60.0 ps.
- t31: sign-off on t28 had found the timestamp and configuration run from the
  north channel to the spine's south registers in channel 2 at -29.6 ps,
  buffered by repair with INVx2 and BUFx3 cells (slews up to 0.19 ns). Each of
  its 112 bits got a BUFx16f in the north channel and in channels 6 to 3,
  spread over x 70 to 190 um. The run left the worst paths, but link 6's
  inputs, whose band those repeaters shared, fell from -2.0 to -37.9 ps.
- t32: the same repeaters spread over x 112 to 187 um, over the bands of links
  4 and 5 only.

Results
-------

Flow's extraction at SS, after the routed repair. Sign-off was run on t26 for
slack, electrical and clocks alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, TNS
     - Hold at FF
     - Worst remaining paths
   * - t19
     - -126.9 ps, -4,952 ps
     - +10.1 ps
     - md6 to its stage, stages to slices 6 and 7, timestamp to channel 2
   * - t24
     - -79.7 ps, -4,550 ps
     - +10.2 ps
     - md6 -59.0 ps, packet outputs of slices 0 to 4 -43.8 ps, timestamp to
       slice 7 -47.7 ps
   * - t25
     - -55.9 ps, -442 ps
     - +9.7 ps
     - md6 -55.9 ps (26 endpoints), timestamp to slice 7 -13.3 ps, md7 -10.0 ps
   * - t26
     - -16.2 ps, -19.5 ps
     - +8.6 ps
     - md6 -16.4 ps (2 endpoints), md7_ready -7.0 ps
   * - t28
     - -2.0 ps, -2.0 ps
     - +1.6 ps
     - md6 -2.0 ps (1 endpoint)
   * - t30
     - -2.1 ps, -2.1 ps
     - +1.5 ps
     - md6 -2.1 ps (1 endpoint)
   * - t31
     - -31.2 ps, -37.8 ps
     - +10.9 ps
     - md6 -37.9 ps (4 endpoints)
   * - t32
     - -4.8 ps, -11.5 ps
     - +11.2 ps
     - md6 -4.8 ps, north timestamp registers to slices 7 and 4 -2.3 ps

Sign-off on t26 (``--only slack,electrical,clocks``)::

    FAIL  slack  fail setup/func/SS: -0.018464 ns (at least 0), md6_data[29] to
          gen_port[6].u_md_stage.main_data_n[29]$_DFFE_PP_/D; 12 of 17253
          endpoints miss, by 0.06668 ns in all
    FAIL  electrical  fail slew/func/SS: 2 pins over; worst md6_turn_2_31480/A
          0.3281 ns (at most 0.32), u_slice_5/md_data[139] 0.3209 ns (at most 0.3197)

Setup at TT, hold at every corner, slew at TT and FF and the clock checks
passed there. The same run on t28::

    FAIL  slack  fail setup/func/SS: -0.029584 ns (at least 0),
          u_global_regs.udp_port[5]$_DFFE_PP_/QN to u_ts_spine.south_udp_port[5]$_DFF_P_/D;
          16 of 17253 endpoints miss, by 0.2525 ns in all
    OPEN  electrical  fail slew/func/SS: 1 pins over; worst md6_turn_2_31534/A
          0.3534 ns (at most 0.32), and the same pin at TT (0.3442 ns) and FF (0.3412 ns)

The flow's extraction had that timestamp path passing, so sign-off reads the
long runs up to about 30 ps slower than the flow does.

Whole sign-off of t32
---------------------

Run t32 (layout of commit ed311f6, ``signoff run``, 4 jobs, 106 minutes)::

    FAIL  slack        41 of 43 items passed
          fail setup/func/SS: -0.022056 ns (at least 0),
          u_ts_spine.north_udp_port[13]$_DFF_P_/QN to u_slice_7/cfg_udp_port[13];
          13 of 17253 endpoints miss, by 0.1054 ns in all
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst u_slice_5/md_data[138] 0.3802 ns (at most 0.3197)
    PASS  drc          3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL arouca_int (not signed off): 27 passed; failed: slack; open: electrical, record

The slack item's other failure was the pending row for setup at TT, which
now passes (+89.9 ps) and is removed. Hold is +11.2 ps at FF. The 13 misses
are the timestamp and configuration runs from the spine's north registers to
slices 7 and 4 (-22.1 and -12.2 ps, where the slice's own input path takes
261 ps of the cycle), link 7's stage to slice 7 (-12.1 ps) and the md inputs
of links 4 and 6 (-11.5 and -10.0 ps). The flow's extraction read the same
layout at -4.8 ps.

The drop rose from t19's 0.64% / 0.55% to 2.12% / 2.01%, which still passes
the top's 2.5% share. The grid is unchanged. t19's run counted the slices
only with their Liberty power, while this run counts each slice with the
78.7 mW of its own sign-off run (629.7 of the block's 645.9 mW), and the
worst points are at the slices' centres. The block's total is 2.53% / 2.41%
against 3% (``make block-ir``).

The project's checks on t32: flat timing reads setup -13.3 ps and hold +5.2
ps at SS, register skew 73.3 ps at SS and 51.1 ps at FF, and the slice
clock pins 20.7 ps apart at SS (10.9 ps at FF), just over the 20 ps of the
clock plan, since each delay step is one BUFx8 of about 28 ps. Scan shift
through all 13 chains, the four-state reset check and the SLVT share (4.9%
for the block, 1.6% for the top) pass; the top floorplan check still fails
on the channel widths only.

.. list-table::
   :header-rows: 1

   * - Figure
     - t19
     - t32
   * - Setup at SS, sign-off
     - -134.7 ps, 315 endpoints
     - -22.1 ps, 13 endpoints
   * - Setup at TT, sign-off
     - -7.8 ps
     - +89.9 ps
   * - Hold at FF, sign-off
     - +10.0 ps
     - +11.2 ps
   * - Pins over the slew limit at SS, sign-off
     - 29
     - 1
   * - Static drop VDD / VSS, sign-off
     - 0.64% / 0.55% (slices at their Liberty power)
     - 2.12% / 2.01% (slices at 78.7 mW each)
   * - Flat setup at SS; register skew at SS and FF
     - -101.4 ps; 78.9 and 49.6 ps
     - -13.3 ps; 73.3 and 51.1 ps
   * - Slice clock pins, spread at SS and FF (flat)
     - 23.3 and 15.9 ps
     - 20.7 and 10.9 ps
   * - Spine repeaters
     - 2,858 BUFx8
     - 4,182 BUFx16f

What is still open
------------------

The global router still sends about 300 spine nets a little way east over
slice 5, mostly link 6's turns, where link 6's band shares x 60 to 90 um
with the timestamp and configuration runs to the slices. Routed alone, the
179 nets of link 6's first turn routed straight (none beyond its pins by more
than 15 um), so the detours come from the other runs in that column, not
from the grid's stacks. The md misses that remain are the RC of two legs over
a slice each, about 120 ps apiece with BUFx16f. Sign-off reads the long top
runs 20 to 30 ps slower than the flow's extraction does (t28: -29.6 against
-2.0 ps, t32: -22.1 against -4.8 ps), so the routed repair's 5 ps setup
margin leaves these paths short; the last misses are for a scripted ECO on
the routed database. Run t29's extra repeaters and t27 were not kept.
