se01 and e01 to e28: the ECO revision
=====================================

The ECO revision takes two neighbour changes on the routed base: packet
ports at 50% of the period (471 ps outside), and the metadata pins on the
south edge. Each level's change is a script on its routed database, with its
constraint change as a patch in ``eco/`` applied to a copy.

Slice (run se01)
----------------

At 50% the slice sees 551 ps outside on its packet ports instead of 456 ps.
On the base slice two groups then failed at SS: the output stage's paths to
the ``pkt_out`` pins (-10.0 ps) and ``pkt_out_ready`` to the output stage's
clock gate enable (-32.4 ps). The ECO stage swaps the cells of packet paths
under +20 ps to SLVT in place (72 cells) and resizes three (a port buffer
from BUFx2 to BUFx6f, an AND3 and an OR2). No register, clock gate or tree
cell is touched. A first version also let repair buffer, which added 68
buffers and resized 56 cells for 6 ps on one gate's estimate, so buffering
and down-sizing were switched off.

.. list-table::
   :header-rows: 1

   * - Path (SS, the flow's extraction)
     - Base at 456 ps
     - Base at 551 ps
     - ECO at 551 ps
   * - ``pkt_out_*`` outputs
     - +85.0 ps
     - -10.0 ps
     - +20.6 ps
   * - ``pkt_out_ready`` to the clock gate enable
     - +62.6 ps
     - -32.4 ps
     - +18.8 ps

75 of 42,672 instances changed (853 allowed). Sign-off of ``int_slice_eco``
on the ECO database (commit 97bf7ea)::

    SIGNOFF PASS int_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check found no change in ports, logic, clock tree, pins, pin order
or outline (75 cells resized, 3 moved, none added or removed), setup was
+16.5 ps at SS and hold +8.7 ps at FF.

Top (runs e01 to e09)
---------------------

The top's ECO stage (``flow/top/eco_metadata.tcl``) works on the routed base
of run t46 or t47. It takes out the base's 1,824 turn and crossing repeaters
of the md runs, moves the md pins to M5 slots on the south edge and the
1,432 md port buffers into channel S under them, and adds a BUFx16f repeater
in each odd channel south of each stage (2,148). All other cells stay locked.
The changed nets are routed again incrementally.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins
     - Router violations left
   * - e01 to e02
     - script faults (nets kept from repair, firm port buffers, unbuffered
       reserved bits)
     - not routed
   * - e03 (t46)
     - nearest the registers that they feed
     - 1,875 M7 shorts over slice 1, x 60 to 140 um
   * - e04 (t46)
     - in the registers' order, spread over the whole edge
     - 4
   * - e05 (t47)
     - as e04, with the columns of the timestamp runs left free
     - 1,301
   * - e06 (t47)
     - as e04
     - 4
   * - e08 (t47)
     - as e04, then the driver of one run of each shorted pair steps 1 um
       east and both route again
     - 0
   * - e09 (t47)
     - as e08, without the base's hold buffers on the long runs, SLVT
       repeaters
     - 0

The counts of run e06 against the base's 39,232 instances::

    cells_added 2148
    cells_resized 0
    cells_moved 1432
    cells_removed 1824
    touched 3580
    allowed 4707
    route_violations 4

The four violations are M7 shorts between two runs on one track over a whole
slice (two pairs of port buffer outputs over slice 0, one over slice 1, two
repeater outputs of link 6 over slice 3). Rerouting them with six other seeds
left the same four, and rerouting every net within 2 um as well moved them
elsewhere (6 left). Global route showed overflow only in one M7 column over
slice 1 (53, at x 86 um, where the base's timestamp runs climb), and leaving
those columns free made detailed route much worse (e05).

The cause is not found. The grid's stacks from the M9 straps onto each
slice's M6 supply pins land on M7 pads of 130 nm every 2 um (12.0 of the
185.8 um over slice 0 on the base of t47), which take about a tenth of the
M7 tracks from runs that cross a slice, so some 2,600 remain for the 1,432
ECO runs and the base's own over slice 0. That leaves room, and global route
agrees, apart from the one column over slice 1.

Run e08 closes the route: after the six rounds, the four drivers (two port
buffers and two repeaters) step 1 um east and their runs route again with no
violation. Its counts are those of e06 with ``route_violations 0``.

Timing of run e08, each corner in a session of its own on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -250.8 ps (``md7_data[151]`` to link 7's stage)
     - -18.5 ps (``md0_data[148]``)
   * - FF
     - +41.6 ps
     - -42.6 ps (``md0_data[148]``)

The worst path to link 7's stage::

    md7_data[151] (in)                         15.0  996.1
    input1356/Y (BUFx16f)                      47.8 1043.9   port buffer in channel S
    md7_north_1_30244/Y (BUFx16f)             134.2 1178.1   212 um to channel 1
    md7_north_2_30244/Y (BUFx16f)              95.4 1273.6   to channel 3
    md7_north_3_30244/Y (BUFx16f)              91.1 1364.7   to channel 5
    hold43701 ... hold43702 (4 hold buffers)  156.7 1521.4   from the base
    _24150_/Y, _24151_/Y                       69.4 1590.9
    clock at the register 461.3, against 557.7 at the mean that the budget counts from

The runs themselves take 368 ps from the pin to channel 5. The rest is the
base's: four hold buffers that its short run from the mouth needed (157 ps),
and the stage's registers, which the tree clocks 96 ps ahead of the mean
clock arrival. Without the hold buffers, and with the repeaters on SLVT, the
path would still miss by about 30 ps, and no clock may change in the ECO.
Link 0's inputs now run only about 110 um from a pin to a register that the
base's useful skew clocks late, so they miss hold at FF by up to 42.6 ps;
hold buffers there fit in the 1,127 instances left.

Run e09 takes out the base's hold buffers on the md inputs of every link
whose ECO run needs a repeater (195 of them, 2,019 cells removed in all)
and makes the new repeaters SLVT. The count of touched instances is
unchanged (3,580), and the route closes without a step. Setup at SS comes to
-108.5 ps (``md6_data[181]``; links 4, 6 and 7 miss by 90 to 108 ps), setup
at FF +79.1 ps, hold -12.9 ps at SS and -33.4 ps at FF on link 0. The path to
link 6's stage now takes 39 ps in the port buffer, 312 ps over three legs
and 90 ps in the stage's logic and a hold buffer behind it, against a
register clocked at 460.3 ps where the budget counts from 554.3 ps. The miss
is about that difference.

Sign-off's frozen check alone, on the ECO database of run e09
(``signoff run signoff/arouca_int_eco.toml --only frozen``, SIGNOFF PARTIAL)::

    PASS  frozen       6 of 6 items passed, 149 s
    ports 0 changes, logic 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes
    cells_added 2148, cells_removed 2019, cells_resized 0, cells_moved 1432, nets_rerouted 7672

Its first run also kept the pin order, which failed on five west pins
(``clk_core`` and four ``pkt_in{n}_sop``) whose neighbours on the edge had
been md pins. Those pins keep their shapes and places, which the pins item
checks, so the pin order was taken out of the ECO's frozen table.

Run e18
-------

A stage built for the long runs was tried on new bases in runs t48 to t58
and taken back (record ``t48_md_stage_trial``). What it taught went into the
ECO stage on the base of t47, as run e18 (commit 163d389; commit 9ebf128 rebuilds its DEF, netlist
and GDS byte for byte):

- The base's hold, slew and timing buffers come off the md inputs of links 2
  to 7 (2,056 with the turn repeaters), and the hold buffers in front of
  their stages' registers too (1,626).
- Hold is repaired on the md inputs of links 0 and 1 alone, with both
  corners loaded and 5 ps of margin (937 buffers).
- The repeaters are BUFx12f in SLVT, and the port buffers and output run
  starts of links 2 to 7 are SLVT.
- A stage at SS alone swaps the cells of the last setup misses to SLVT, worst
  paths first, up to the allowance (182 swaps), and a final stage applies
  them to the routed database before extraction.

The counts and the flow's per-corner checks::

    cells_added 3085
    cells_resized 1081
    cells_moved 1432
    cells_removed 3682
    touched 4707
    allowed 4707
    route_violations 0
    setup_wns_FF_ps 104.6
    hold_wns_FF_ps 6.2

At SS the flow reads setup -44.0 ps (-76.4 ps before the swaps) and hold
+26.5 ps. The ECO's GDS was built and its whole sign-off ran
(``signoff/arouca_int_eco.toml``, recorded)::

    PASS  frozen       6 of 6 items passed, 265 s
    FAIL  electrical   7 of 13 items passed, 490 s
        fail slew/func/SS: 100 pins over; worst md3_north_1_34678/A 0.4638 ns (at most 0.32), md3_north_1_34677/A 0.4555 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed, 491 s
        fail setup/func/SS: -0.10494 ns (at least 0), md7_data[92] to gen_port[7].u_md_stage.main_data_n[92]$_DFFE_PP_/D; 471 of 17253 endpoints miss, by 12.38 ns in all
        fail output_setup/func/SS: -0.051989 ns (at least 0), gen_port[7].u_md_stage.link$_DFF_P_/QN to md7_link; 4 of 4284 endpoints miss, by 0.08577 ns in all

The verdict, with DRC, LVS, routing, the grid, drop and the function checks
passed::

    SIGNOFF FAIL arouca_int_eco (not signed off): 28 passed; failed: electrical; open: slack; not applicable: antenna, rebuilt, faults, record

Sign-off reads the md runs about 60 ps slower than the flow, and their first
steps' slew over the limit, because its extraction gives each 212 um step of
M7 one resistor with most of the coupling at its far end (design review D9).

Run e19
-------

Run e18's sign-off parasitics show where the time goes. A 212 um step from a
port buffer to link 3's first repeater has 42.4 fF, of which 37.1 fF is
coupling to its neighbours on the next M7 tracks, and sign-off gives it one
2.6 kOhm resistor. The extraction rules give M7 about a third of that
coupling at 0.096 um from its neighbours instead of 0.032 um, so a run with
an empty track on each side would lose about 40% of its capacitance.

Our own timing of e18 on sign-off's SS parasitics finds the same 100 slew
misses as sign-off, and reads setup about 20 ps worse than sign-off's own
report. With the coupling of the spaced runs cut to a third and their
ground capacitance raised by 30% in those parasitics (an estimate, not a
layout), setup at SS on the md inputs of each link comes to:

.. list-table::
   :header-rows: 1

   * - Runs spaced
     - Link 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - ``md7`` outputs
     - Slew misses
   * - none (e18 as built)
     - -5.0
     - -23.4
     - +25.8
     - -80.6
     - -88.3
     - -113.6
     - -116.0
     - -125.3
     - -101.7
     - 100
   * - links 5 to 7
     - +2.8
     - -26.4
     - +34.0
     - -73.7
     - -82.8
     - +29.1
     - +29.0
     - +0.3
     - +12.9
     - 47
   * - links 4 to 7
     - +8.8
     - -20.2
     - +52.5
     - -21.6
     - +70.0
     - +35.3
     - +35.2
     - +6.6
     - +7.2
     - 23
   * - links 3 to 7
     - +9.8
     - +26.3
     - +65.7
     - +36.4
     - +72.4
     - +39.6
     - +40.2
     - +10.2
     - +1.2
     - 4

Run e19 (commit 2701478) gave the 2,864 run nets of links 3 to 7 a
non-default rule of 0.064 um spacing on M7, which keeps the next track on
each side empty. The M7 tracks are tight for it over the southern slices.
Run e18 crosses the middle of slices 0 to 7 with 1,413, 1,434, 1,244, 1,164,
895, 827, 705 and 485 M7 wires, of 2,903 tracks, of which about 2,716 are
clear of the grid's pads. Spacing links 3 to 7 needs about 2,330 of them over
slice 0 (86%), and spacing every run would need 2,840.

Global route started with an overflow of 193,697 and ended its passes at 459.
Detailed route then left 75,756 violations after its first pass, and 58,124
and 57,984 after the next two (56,869 of them M7 shorts), against 12,277,
9,368 and 9,231 in run e18, whose route then closed. The run was
stopped and the rule taken back (commit f225692). The sampled violations lie
along the whole height: about 1,300 per 20 um over slices 0 and 1, and 50 to
300 over slices 4 to 6, where M7 is less than a third used.

Two probes on the same start, not kept, tested whether the router or the
track supply was at fault. With the rule on links 6 and 7 alone (1,432 nets),
global route ended at an overflow of 274, and detailed route still left
58,472, 59,325, 54,840, 69,629 and 54,024 violations after its first five
passes (50,799 M7 shorts). Nearly all sampled shorts (16,476 of 16,703) lie
on M7 over the slices, where two runs overlap on one track. A rule that also gives
every other layer its default width and spacing routed to the same counts,
pass for pass. The router, as used in this ECO, does not complete a route
with such a rule even where the tracks are there.

The estimate above overstates what the rule could give. Its steps over slices
2 to 5 already lie two tracks apart in run e18: on links 5 to 7 a wire runs
on the next track along only 7% of a step's length on either side, and their
15.7 fF of coupling, out of 29 fF, is to the runs two tracks away. The
estimate cut that coupling to a third as well, which only two empty tracks
on each side would give. A rule of one empty track would have changed the
dense runs over slices 0 and 1 alone.

Runs e21 to e28
---------------

What sign-off reads as slow is the resistance of each 212 um step, which its
extraction lumps in one resistor ahead of the step's capacitance. On run
e21's sign-off timing a repeater's 212 um step took 138 to 153 ps, and a
106 um step 40 ps. The scratch runs e21 to e26 (not committed) tried three
ways to shorten or lighten the steps, each on the base of t47:

- e21: the port buffers stand in channel 0 instead of channel S, so that the
  driver outside takes each run's first 106 um and the port buffer the next
  106 um to channel 1, where e18 had one 212 um step. Hold on links 0 and 1
  needed 677 buffers instead of 937, and the SLVT stage used the rest of the
  allowance (442 swaps).
- e22 to e25: on top of e21, every other M7 track over slices 2 to 6 was
  reserved while the ECO routed, and taken away afterwards. e22 read the
  grid's via stacks by their 1 um outlines and reserved only 3,073 tracks.
  e23 read their 130 nm M7 pads (6,017 tracks) and left 41 M7 shorts over
  slice 2, where the runs crowd x 70 to 110 um. e24 spread the pins of the
  long links first and stalled at about 1,030 violations. e25 reserved tracks
  only in 4 um bins where the runs left room (4,876 tracks) and routed clean.
  Its runs were no further apart than e21's, as the finding above explains.
- e26: a repeater in every channel on links 4 to 7, link 0's inputs without a
  port buffer, and the kit's hold buffers for the hold repair. It needed
  5,367 instances against the 4,707 allowed, so the script stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, setup at SS
     - Sign-off, setup at SS
     - Sign-off, output setup
     - Sign-off, pins over the slew limit at SS
   * - e18
     - -44.0 ps
     - -104.9 ps (471 endpoints)
     - -52.0 ps
     - 100
   * - e21
     - -24.2 ps
     - -96.3 ps (268 endpoints)
     - -13.1 ps
     - 9
   * - e22
     - -45.7 ps
     - -100.5 ps (439 endpoints)
     - -29.6 ps
     - 43
   * - e25
     - -28.4 ps
     - -95.9 ps (193 endpoints)
     - -11.5 ps
     - 28
   * - e27
     - -31.4 ps
     - -80.5 ps (269 endpoints)
     - -1.5 ps
     - 25
   * - e28
     - -16.3 ps
     - -53.3 ps (221 endpoints)
     - -4.6 ps
     - 9

Sign-off figures of e21, e22 and e25 come from ``--only slack,electrical``
on their layouts. The worst paths end at link 6's stage on both readings.
After its port buffer and first repeater, such a path still makes two 212 um
steps (channel 1 to 3 and 3 to 5), which sign-off reads about 70 ps slower
than the flow. Steps of 106 um on links 4 to 7 need 1,253 more repeaters,
which with the hold buffers of links 0 and 1 exceed the allowance (e26).

Run e27 (commit 1a443a0) puts what held into the ECO stage: the port
buffers in channel 0, a repeater in every channel on the ready and link
outputs, and the kit's hold buffers free for the hold repair on links 0 and
1 (645 buffers). Its counts and the flow's checks::

    cells_added 2809
    cells_resized 1081
    cells_moved 1432
    cells_removed 3682
    cells_swapped 458
    touched 4707
    allowed 4707
    route_violations 0

At SS the flow reads setup -31.4 ps and hold +26.5 ps, at FF setup
+128.2 ps and hold +6.3 ps, with no slew miss. Sign-off's whole run
(``signoff/arouca_int_eco.toml``, recorded) reads::

    PASS  frozen       6 of 6 items passed, 219 s
    OPEN  electrical   7 of 13 items passed, 432 s
        fail slew/func/SS: 25 pins over; worst _21208_/B1 0.392 ns (at most 0.32), _20823_/B2 0.392 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed, 433 s
        fail setup/func/SS: -0.080451 ns (at least 0), md5_data[142] to gen_port[5].u_md_stage.main_data_n[142]$_DFFE_PP_/D; 269 of 17253 endpoints miss, by 5.048 ns in all
        fail output_setup/func/SS: -0.001527 ns (at least 0), gen_port[6].u_md_stage.ready_q$_DFF_P_/QN to md6_ready; 1 of 4284 endpoints miss, by 0.001527 ns in all
    SIGNOFF OPEN arouca_int_eco (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

DRC, LVS, routing, the grid, drop, the function checks and the mutants
passed, and hold reads +4.4 ps. The slew misses are 19 pins at TT and
17 at FF as well, on the same runs.

The worst path now runs to link 5's stage. After the port buffer and the
106 um step to channel 1 (66 ps), its two 212 um steps take 178 ps and
102 ps with the stage's first gate, and the slew misses lie at the far ends
of such steps, on the inputs of the next repeater or of the stage.

Run e28 (commit 8880931) splits that step with a repeater in channel 2 on
links 5 to 7 (531 more repeaters), and pays for most of them by limiting the
hold repair on links 0 and 1 to the kit's two slowest hold buffers, HB3 and
HB4, which took 367 instances instead of 645. The SLVT stage then had 205
swaps left. The flow reads setup -16.3 ps and hold +25.6 ps at SS, setup
+150.4 ps and hold +6.1 ps at FF, with no slew miss. Sign-off's whole run
reads::

    PASS  frozen       6 of 6 items passed, 234 s
    OPEN  electrical   7 of 13 items passed, 500 s
        fail slew/func/SS: 9 pins over; worst _21143_/B1 0.3845 ns (at most 0.32), _20628_/B2 0.3843 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed, 501 s
        fail setup/func/SS: -0.053263 ns (at least 0), md6_data[82] to gen_port[6].u_md_stage.main_data_n[82]$_DFFE_PP_/D; 221 of 17253 endpoints miss, by 3.067 ns in all
        fail output_setup/func/SS: -0.004648 ns (at least 0), gen_port[6].u_md_stage.ready_q$_DFF_P_/QN to md6_ready; 1 of 4284 endpoints miss, by 0.004648 ns in all
    SIGNOFF OPEN arouca_int_eco (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

DRC, LVS, routing, the grid, drop, the function checks and the mutants
passed, and hold reads +3.2 ps. The slew misses are 7 pins at TT and at FF
as well, on the same runs. Run e27's figures above come from its own whole
sign-off, which the run of e28 replaced in ``runs/signoff.csv``.

The worst path, to link 6's stage, now takes 34 ps to the port buffer, 54 to
57 ps for each of its three 106 um steps to channel 3, 121 ps for the 212 um
step to channel 5 and 90 ps for the last step and the stage's two gates, and
its register is clocked about 95 ps ahead of the mean arrival that the
budget counts from. A repeater in channel 4 would save about 10 ps on that
step, for 531 more instances than the allowance leaves.

Not done
--------

The top ECO is not closed. The attempts that have missed sign-off's setup at
SS and its slew limit on the md runs are the repeater scheme with the base's
buffers taken off and SLVT swaps up to the allowance (runs e09 to e18), a
metadata stage built for the long runs on new bases (runs t48 to t58 and
e10 to e17), a spacing rule on the runs (e19), track reservations (e22 to
e25), and port buffers moved north with more repeaters (e21, e27, e28). Run
e28 is the ECO's database, with its figures in ``signoff/pending``: it
routes clean within the allowance, keeps the frozen design and meets hold,
but sign-off reads setup -53.3 ps at SS, mostly on the inputs of links 4 to
7, and 9 pins over the slew limit. The flow's own extraction reads -16.3 ps on the
same layout, so the layout misses on either reading. The run of link 6 takes
about 445 ps from the pin to its stage's register, against about 393 ps that
the 45% budget, the uncertainty and 5% OCV on both clock paths leave; the
base's tree clocks that register 17 ps ahead of the budget's reference
register, and the rest of the 95 ps that the sign-off report shows is the
clock paths' OCV and the uncertainty (design review X1). No clock may change.
A base with every stage within 430 um of the south edge, which would have
given the ECO runs no longer than 430 um, did not route (runs t59 to t68,
record ``t59_stages_for_both_revisions``).

The hand-off's clock tree comparison found that the ECO's route laid 4 of
the top's 603 clock nets anew (no clock cell added, moved or resized, and no
sink on another leaf, which sign-off's frozen check confirms), and the
register arrivals at SS move by -10.9 to +21.7 ps, most at the md stages. A
later ECO should keep the clock nets' wires out of the incremental route.
