t19 to t23: the top's grid, and repeaters on the timestamp run
=================================================================

The whole sign-off of t16 failed the top's static drop (VDD 3.13%, VSS
2.59% against the top's 2.5% share) and two via rules in the grid's stacks
onto the slices (M6.W.2 on 1,602 shapes, V6.S.1-2-3 on 3,803 cuts). Run t18
kept that grid. These runs change the grid (t19) and then the spine's
repeaters (t20 to t23). All use the slice abstract of run s09 and the RTL of
commit 74b9350.

The grid (t19)
--------------

The drop came from the M9 straps down to the slices' M6 pins. Each slice
pin was reached by two-cut stacks only where an M9 strap crossed it, one
strap in every 8 um. The V6 cuts of those stacks were the kit's wide bar
cuts, two of them 34 nm apart where 45 nm is the minimum, and the full M5 to
M8 stacks in the channels left M6 pads taller than 640 nm. The grid now has:

- M9 straps 1.0 um wide at a 4 um pitch, so that a slice pin gets twice the
  stacks;
- single V6 cuts on a 98 by 78 nm pitch in the stacks onto the slices, with
  their M8 pads grown to enclose the V8 cuts;
- M5 to M8 stacks of at most eight rows;
- the five M5 strap pairs that find no place clear of the slices' north-edge
  pins (x 60 to 87 um) kept 2.16 um off that edge, where t16 left them out.
  Without them, port buffers and repeaters clustered in the top row of
  channel 2 were fed along their rails alone and read 2.7% in a trial.

Placement, tree and routing are those of t18 (layout of commit 875cb70).
The whole sign-off of t19 (``signoff run``, 4 jobs) gave::

    FAIL  drc          3 of 5 items passed, 4946 s
            fail pending/rule/M6.W.2: nothing fails under the pending row ...: remove the row
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row
            note: the deck ran on 387 of the die's 1932 windows; --seed draws others

and the drop items passed::

    FAIL  ir           2 of 4 items passed, 6244 s
            fail pending/drop/VDD: nothing fails under the pending row ...: remove the row
            fail pending/drop/VSS: nothing fails under the pending row ...: remove the row

Sign-off's analysis reads 0.64% on VDD and 0.55% on VSS (t16: 3.13% and
2.59%), so the block's total with the slice's 0.41% and 0.40% is 1.06% and
0.96% against 3%. The drc and ir items failed only on the pending rows that
they had cleared, which are now removed. The run's levels item failed
because a rebuild of the slice in another build folder had rewritten the
slice's GDS with new time stamps (same DEF). The merge now writes none, the
slice's whole sign-off passed again on that file (run s10), and the top's
levels item then passed (``--only levels``). The other failure, setup, and
the open slew items stand below.

Timing is unchanged in kind. Sign-off reads -134.7 ps at SS (315 endpoints,
md6_data[38] to its stage) and -7.8 ps at TT on one endpoint, and 29 pins
over the slew limit at SS, worst u_slice_5/md_data[79] at 0.43 ns. Flat
timing reads -101.4 ps at SS, register skew 78.9 ps at SS and 49.6 ps at FF,
and the slice clock pins spread 23.3 ps at SS (15.9 ps at FF), over the
20 ps of the clock plan. The flat check now fails on that spread, where it
only printed it before.

Spine repeaters (t20 to t23)
----------------------------

In t18 the worst path ran from the timestamp counter in the north band to
the south register of the timestamp run in channel 2, over four slices
through small inverters that repair had strung along it (790 ps of data,
-136.4 ps). The metadata stages of links 6 and 7 drove their first climb
over slice 4 from the stage register's own weak output, which repair
buffered with two inverters (195 ps). The runs now get repeaters as the
metadata runs do:

- each bit of the timestamp, node ID and UDP port gets a chain to each of
  the two spine registers, with a repeater in the north channel above its
  column and in every channel crossed (channels 6, 5, 4 and 3 to the south
  register, channel 6 to the north one). The chains are spread over 120 um
  east of the links' turns;
- the north and south registers reach slices 6 and 7, and 1 and 0, through
  one repeater in channel 6 or 1 under the pins;
- the runs of links 6 and 7 start with a repeater in the stage's band of
  channel 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome (flow's extraction at SS)
   * - t20
     - the above, without the north-channel repeaters, stage repeaters for
       links 4 to 7
     - 1,286 router violations, most in the west of channel 3; extraction
       refused 145 shorts
   * - t21
     - stage repeaters on links 6 and 7 only, in three rows; timestamp chains
       moved east of the turns
     - routed; -131.5 ps, TNS -3,879 ps; no timestamp path fails, but
       stage to slice 7 at -131.5 ps and slew up to 0.51 ns on the climbs
       from channel 3
   * - t22
     - every kind of run in a row of its own in each channel
     - routed at the first pass; metadata paths -88.2 ps (md7) and -85.0 ps
       (stage to slice 7), slew on them under 0.36 ns; the timestamp chains'
       first segment, driven across the north channel and down slice 7 by
       the counter's own cell, read up to 0.58 ns and -190.7 ps
   * - t23
     - a repeater in the north channel at the head of each timestamp chain
     - routed (one M2 short left after three reroutes, cleared by a fourth);
       the routed repair's reroute then left six shorts between the same
       nets after six rounds, and extraction refused them, so t23 has no
       timing

The row of t22 explains its cause. In one row of channel 4, up to seven
repeaters (turns of links 4 to 7, runs on to slices 5 to 7) shared each
slice pin's column, and the pins stand 0.73 um apart, less than a BUFx8, so
legalizing moved them up to 8 um off their columns. The detours of t18's
worst slew pin (spine_6_2_71850/A) came from that.

Neither t22 nor t23 reached an extracted, closed layout with better figures
than t19, so the layout scripts stay at those of t19 and the repeater changes
are not part of the flow. What they showed is kept for the next round: the
timestamp chains take the four-slice run off the worst paths, rows of their
own keep the repeaters on their columns, and channel 3's west half, where
links 2 and 3 turn, is where the stage repeaters and the routed repair's
buffers cannot be routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - t18
     - t19
   * - Static drop, VDD and VSS (sign-off)
     - 3.13% and 2.59% (t16 grid)
     - 0.64% and 0.55%
   * - M6.W.2 and V6.S.1-2-3 (sign-off deck, 387 windows)
     - 1,602 and 3,803 (t16 grid)
     - 0 and 0
   * - Setup at SS, sign-off
     - -136.4 ps, 218 endpoints
     - -134.7 ps, 315 endpoints
   * - Setup at SS, flow's extraction
     - -93.8 ps, TNS -8,870 ps
     - -126.9 ps, TNS -4,952 ps
   * - Hold at FF, flow's extraction
     - +6.0 ps
     - +10.1 ps
   * - Pins over the slew limit at SS (sign-off)
     - 4
     - 29
   * - Flat setup at SS; register skew at SS and FF
     - -87.8 ps; 63.8 and 57.9 ps
     - -101.4 ps; 78.9 and 49.6 ps
   * - Slice clock pins, spread at SS and FF (flat)
     - 13.5 and 21.1 ps
     - 23.3 and 15.9 ps
   * - Router violations
     - 0
     - 0

The timing and slew figures moved with placement and repair, not with the
grid: t19 and the trials on its grid read -126.9 to -190.7 ps in the flow,
with only the spine script changed between them. The spread of the slice clock pins moved from FF to SS in the same
way, which says that the tree builder's bound does not hold the slice pins
to 20 ps at either corner.
