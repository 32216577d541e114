s15, t69 to t73, se02, e29 to e32: both revisions laid out again for the shim-length mend
=========================================================================================

Commit dbe939f changed the header parser: a shim length of 3 (an empty stack)
is now supported, and a record that would take the shim length past 255
leaves the packet unsupported (the interface, INT processing). The slice's
netlist changed, so every level of both revisions was built again from the
committed scripts. No functional ECO was tried on the routed slice: the flow
rebuilds the slice in minutes, and a new run keeps the ECO revision's own
scripts working on a base that ``make`` rebuilds. The delivered databases of
release 1.0 (s10, t47, se01, e28) are superseded by s15, t73, se02 and e32.

Slice (run s15)
---------------

The new parser adds one 9-bit sum and compare. Synthesis came out 344 cells
smaller than s10's; where the difference comes from was not examined. The
placement holds (6,039.9 + 1,872.6) / 16,859.4 um2 = 46.93% of the core,
inside the flow check's band around 46%.

.. list-table::
   :header-rows: 1

   * - Slice
     - s10
     - s15
   * - Synthesized cells (sign-off)
     - 32,948
     - 32,604
   * - Utilization at placement (specification's count)
     - 46.98%
     - 46.93%
   * - Setup at SS (flow / sign-off)
     - +47.5 / +54.3 ps
     - +39.7 / +46.4 ps
   * - Hold at FF (flow / sign-off)
     - +6.0 / +8.5 ps
     - +5.7 / +9.1 ps
   * - Cell area (sign-off)
     - 6,634 um2
     - 6,518 um2
   * - Wire (sign-off)
     - 366,768 um
     - 355,139 um
   * - Static drop (sign-off)
     - 0.41%
     - 0.41%

The first whole sign-off of s15 failed only on ``record``, whose figures were
s10's (wire 355,139 um against 366,768 um recorded). The second, with
``--record``::

    SIGNOFF PASS int_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant run kept three survivors, as on s10 (27 of 30 caught).

Top (runs t69 to t73)
---------------------

The top's netlist did not change but for its synthesis against the new
slice views, and the top flow ran from synthesis to GDS unchanged. The clock
tree came out about 100 ps deeper than t47's:

.. list-table::
   :header-rows: 1

   * - Top clock tree (after the tree step, SS)
     - t47
     - t69
   * - Latency, slice clock pins to top registers
     - 284.6 to 559.7 ps
     - 386.6 to 637.3 ps
   * - Levels
     - 6 to 13
     - 9 to 17
   * - Clock buffers
     - 526
     - 644
   * - Hold buffers (tree step + routed repair)
     - 2,769 + 3,922
     - 5,205 + 12,267
   * - Cells in the final netlist
     - 39,232
     - 52,395

The tree builder balances the top's registers to the slices' own registers,
so a branch that comes out long delays every other one. In t69 the trunk to
the registers of ports 2 and 3 runs south to y 221 um and back north to
y 316 to 425 um, and the slices' branches carry pairs of balancing buffers.
Every port input then meets a clock about 100 ps later than in t47, and the
routed repair's first round found 2,744 hold endpoints (t47: 32) and added
10,731 hold buffers. Timing still closes: the flow reads setup +60.3 ps at SS
and hold +3.6 ps at FF. This is written down as a weakness; the tree step
was not changed in this round.

Sign-off's slack and electrical checks on t69 (own output folder)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_ts_spine.south_udp_port[13]$_DFF_P_/D 0.3242 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.941 setup_slack_ns=0.027138 hold_slack_ns=0.00913

The flow's extraction reads 278.5 ps on that timestamp run, 14.1% under
sign-off's. The top's last timing stage (``flow/top/eco_timing.tcl``) now
also takes the driver of every pin within 15% of the kit's 320 ps slew limit
to SLVT in place, with no change of footprint or wiring. In run t70 that
swapped 8 cells (the timestamp run's repeater, three port buffers, three
buffers and an inverter) and took the run to 269.4 ps in the flow's
extraction. Slack and electrical then passed, and the whole sign-off of t70
failed on one item::

    FAIL  clocks       21 of 22 items passed
            fail port_skew/func/SS/clk_core: 0.048375 ns (at most 0.04705), gen_port[4].u_md_stage.main_data_n[142]$_DFFE_PP_/CLK at 0.6392, mean 0.5909; 17 of 2850 port registers over

The routed repair gives a stage's registers useful skew where its md inputs
read short of their budget, and in t70 it put 14 skew buffers on link 4's
leaves. The repair's session does not see sign-off's limit on port
registers, which holds them within 5% of the period of their mean arrival.
Two changes to the routed repair were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off's slack and electrical checks
   * - t71
     - Skew trials taken only while the leaf's registers stay within 35 ps
       of the stages' mean (12 skew buffers)
     - Slack passes (+24.7 ps, +9.7 ps), latest stage register 29.7 ps
       after the mean; 7 pins over the slew limit, worst 0.61 ns on the
       register bus to slice 5 (316 to 358 um of wire behind a small driver)
   * - t72
     - t71, with repair rounds going on while pins are over the slew limit
       (up to four)
     - Slack passes (+24.4 ps); each round's new wires broke the limit
       again, 4 pins over, worst 0.53 ns

Both changed the repair's cells, and the repair's last wires then broke the
slew limit. The kept fix leaves the routed repair as it was and works on its
result: the last timing stage takes the skew buffer in front of every stage
register more than 40 ps after the stages' mean to SLVT in place. In t73
(t70's repair) it swapped 3 of link 4's skew buffers, and the latest stage
register moved from 49.2 to 36.4 ps after the mean in the flow's session
(38.0 ps in sign-off's arrivals).

The whole sign-off of t73, with ``--record``::

    SIGNOFF PASS arouca_int: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top (sign-off)
     - t47
     - t73
   * - Setup at SS / hold at FF
     - +45.0 / +9.8 ps
     - +26.8 / +9.7 ps
   * - Port registers' spread from their mean, SS
     - -
     - 36.7 ps (47.05 allowed)
   * - Static drop VDD / VSS
     - 2.09% / 2.07%
     - 2.09% / 2.06%
   * - Cell area
     - 5,985 um2
     - 7,061 um2
   * - Synthesized cells
     - 15,452
     - 15,389

The project's own checks pass on t73 with s15: flat timing (setup +12.1 ps
at SS, hold +9.8 ps at FF, register skew 87.0 ps at SS and 60.9 ps at FF,
slice clock pins within 8.6 ps), the scan shift of all 13 chains, the block's
drop (2.50% VDD, 2.46% VSS against 3%), the SLVT share (slice 6.3%, top
2.9%, block 5.8%), the top's flow checks and the four-state reset check.

Slice ECO (run se02)
--------------------

The slice's ECO script ran unchanged on s15: 22 cells to SLVT and 2 resized,
24 of the 823 instances allowed (2% of 41,156). The flow reads setup +21.3 ps
at SS on the ECO's 50% budgets.

Its whole sign-off, with ``--record``::

    SIGNOFF PASS int_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +19.3 ps and hold at FF +9.1 ps (se01: +16.5 and +8.7 ps).

Top ECO (runs e29 and e30)
--------------------------

The top's ECO script ran on t69 (e29), on t70 (e30) after the hold change
below, and on t73 (e31, e32). The top now has 52,395 instances, so the 12%
allowance is 6,287.

.. list-table::
   :header-rows: 1

   * - ECO (sign-off's slack and electrical checks)
     - e28 on t47
     - e29 on t69
     - e30 on t70
     - e31 on t73
     - e32 on t73
   * - Touched instances
     - 4,707 of 4,707
     - 4,628 of 6,287
     - 4,675 of 6,287
     - 4,788 of 6,287
     - 5,638 of 6,287
   * - Setup at SS
     - -53.3 ps (md6_data[82], 221 endpoints)
     - -56.4 ps (md5_data[137], 347 endpoints)
     - -60.8 ps (md7_data[162], 337 endpoints)
     - -67.2 ps (md6_data[191], 364 endpoints)
     - -44.9 ps (md5_data[139], 220 endpoints); md7_ready -4.6 ps
   * - Hold at FF
     - +3.2 ps
     - -7.5 ps (3 endpoints)
     - +9.5 ps
     - +8.8 ps
     - +7.9 ps
   * - Pins over the slew limit at SS
     - 9 (worst 0.385 ns)
     - 14 (worst 0.395 ns)
     - 17 (worst 0.396 ns)
     - 14 (worst 0.406 ns)
     - none
   * - Flow's own check, setup at SS
     - -16.3 ps
     - -9.5 ps
     - -11.3 ps
     - -7.6 ps
     - -32.1 ps (md7_ready)

In e29 three paths inside link 2's metadata stage missed hold at FF, from the
skid register to the main register. Their clocks come from far apart in the
new tree (295.5 and 357.1 ps at FF), and the base had four hold buffers in
front of the main register. The ECO takes out the hold buffers in front of
the stage registers of links 2 to 7, because on the long ECO runs they only
cost setup, and so it took these out too. The ECO's hold repair may now also
buffer the nets out of the skid registers (commit 1063d58), and it put its
buffers there, on the skid side of the select: hold at FF is +9.5 ps in e30.

Sign-off extracts each step of an md run as one resistor with its capacitance
at the far end, where a 212 um step took 138 to 153 ps against 40 ps for a
106 um step (run e21). On release 1.0's top, steps of one channel needed
about 1,400 instances more than the 4,707 allowed, so the inputs had a
repeater in every odd channel. With 6,287 allowed, e32 puts a repeater in
every channel south of each stage (3,580 repeaters). Sign-off's setup miss
fell from 67.2 to 44.9 ps and no pin is over the slew limit any more, while
the flow's own check reads the ECO worse (-32.1 ps on md7_ready), since its
extraction does not charge the long steps as sign-off does. The setup misses
stay on the md runs of links 5 to 7, whose stages lie five and six channels
from the south edge. The whole sign-off of e32, with ``--record``::

    SIGNOFF OPEN arouca_int_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

Its frozen check finds 0 changes in ports, logic, clock tree, pins and
outline; hold is +7.9 ps at FF and the drop 2.09% / 2.06%. The block's drop
with se02 is 2.50% / 2.46% (``make block-ir-eco``). The ECO's own checks
pass but flat timing (setup -19.0 ps at SS, pending): scan shift, SLVT
share (top 11.1%, block 7.0%) and the floorplan check.

The ECO's route lays 3 of the top's 737 clock nets anew in e32
(``clknet_4_0_0_clk_core``, ``clknet_4_2_0_clk_core`` and
``clknet_9_1_0_clk_core``), and the top's register arrivals move by -7.9 to
+19.3 ps at SS against t73. A scratch run (e33, on c2822f2) passed the clock
nets to the ECO's detailed route as ``-first_nets`` (routed first, giving way
last), through a hook of its own. It changed nothing: the same three nets
and the same arrivals. The main route leaves shorts between md runs and those
clock nets, and the clean-up rounds (``clean_route``) then take the wires off
every net that a violation names, the clock nets with them. Keeping clock
nets out of those rounds is the next step; it was not tried.

