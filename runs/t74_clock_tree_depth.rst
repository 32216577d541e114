t74 to t84, e34 to e37: the top's deeper clock tree, its cause, and trunk trials
================================================================================

Since the layouts were built again for the shim-length mend, the top's clock
tree is about 100 ps deeper than release 1.0's, and the ECO revision's flat
timing at SS fell from -13.6 ps (e28 on t47, slices se01) to -19.0 ps (e32 on
t73, slices se02). These runs find the cause and try to take it out in the
top's tree step. None of the trials held the ECO revision's flat timing, so
t73 and e32 stay the delivered databases and the miss stays pending at -19.0 ps.
The trunk's scripts are at commit 97770df; commit 1b73ea3 takes them back.

Cause (runs t74 to t76)
-----------------------

Each run below built the slice at the named commit to its abstracts and the
top to its clock tree, at 8 threads. The top's flow up to the tree step did
not change between release 1.0 and now, apart from moving one procedure, so
the trigger had to be in the slice's views.

.. list-table::
   :header-rows: 1

   * - Run
     - Top flow
     - Slice views
     - Tree after the tree step (SS)
   * - t74
     - 704a701 (release 1.0's t47)
     - s10, rebuilt at 704a701
     - 284.6 to 559.7 ps, depth 6 to 13, 526 buffers, as t47
   * - t75
     - 3f62703 (today's)
     - s10, as in t74
     - the same tree: ``3_cts.def`` byte for byte as t74's
   * - t76
     - 704a701
     - s15
     - 386.6 to 637.3 ps, depth 9 to 17, 644 buffers: ``3_cts.def`` byte
       for byte as t73's

The slice's insertion delay hardly moved (``max_clock_tree_path`` at SS 238.7
ps in s10, 235.1 ps in s15). Its north pins did: the floorplan's pin placer
took the new netlist in another order, and 175 of the 192 ``md_data`` pins
moved (up to 40.2 um), as did ``ts_ns`` (up to 18.8 um), ``cfg_port_id_l1``
(19.3 um), ``tx_util`` (17.7 um) and ``reg_rdata`` (9.6 um). The top's stages
and spine registers follow those pins, and the tree builder, which clusters
sinks over the whole column, then joined sinks of neighbouring channels
through the strips. In t76 the registers of the md stages of links 6 and 7,
at the west end of channel 6, are fed through channel 7 and back down the
west strip: 772 um of clock path over 15 levels. The builder balances every
branch to its longest, so every other register and every slice pin got
delay cells to match (slice pins at depth 9 against 6 in t74). The extra
100 ps also adds about 5% of itself to each side of a path in OCV.

Trials in the tree step (runs t77 to t84)
-----------------------------------------

Each trial changed only the top's tree step and was judged first after the
tree (SS, flow estimates), then, where it got that far, by flat timing of
both revisions with the ECO run on it. t73 is the reference: slice clock
pins at 405.9 to 419.2 ps after the tree, 5,205 hold buffers in the tree
step, 12,752 cells added by the routed repair, and flat setup at SS of
+12.1 ps (base) and -19.0 ps (ECO, e32).

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the tree step
     - Result
   * - t77
     - The clock split at the column's centre into two halves, each built
       by the builder, the gates' trees built first
     - Slice pins 389.1 to 408.5 ps. A probe that built the halves and the
       gates in one call left the registers 329 ps apart by the builder's
       count; with the gates' trees built first, 142 ps. Not carried on
   * - t78
     - One tap per channel beside the slice pin, the channels' trees built
       from the taps, and the builder's own trunk above the taps
     - Slice pins 428.1 to 474.2 ps (46.1 ps apart), setup -35.2 ps after
       the tree's repair. The builder's trunk detours as before
   * - t79
     - A hand-built binary trunk along the west strip (root, centre, two
       halves with a repeater halfway, four quarters, a feed at each
       channel's west end and a tap beside each slice pin), each channel's
       tree built by the builder with its slice pin in it
     - Taps within 3 ps (330.9 to 334.0 ps), but the channels' trees put
       the slice pins at 414.2 to 443.1 ps. A probe without the halfway
       repeaters and feeds reached the taps at 380 to 396 ps with 190 ps of
       slew
   * - t80, e34
     - t79 with the slice pins and the clock divider on the feeds, and
       every tap evened out to the latest channel by trunk buffers
     - Slice pins 352.6 to 369.2 ps, 2,355 hold buffers in the tree step.
       Flat setup +39.7 ps (base) and -5.4 ps (ECO, md6_data[65]). Flat
       skew failed at 371.2 ps: the time-of-day registers were counted
       into channel 7's mean, which then got four trunk buffers, and a
       name match also put the divider's phase register on the feed
   * - t81
     - t80 with both faults mended, evened out to the latest channel
       (channel 7, 634.4 ps)
     - Detailed route did not converge (15 to 59 violations at pass 16,
       25 minutes, one overflowed edge in channel 5): stopped
   * - t82, e35
     - Evened out to the median channel instead
     - Base flat passes (setup +35.5 ps, skew 90.7 ps). ECO flat setup
       -19.5 ps (pkt_out7_error), skew 108.9 ps, slice pins 23.4 ps apart
       at FF
   * - t83, e36
     - Evened out to the latest channel, the trunk buffers placed beside
       the feed rather than beside the slice pins' wires
     - Routed. Base flat setup +34.6 ps, hold +0.6 ps, slice pins 21.9 ps
       apart at SS (over 20). ECO flat setup -19.5 ps (md7_ready), hold
       -8.3 ps (md1_data into its stage's skid register)
   * - t84, e37
     - Evened out on the md stages' registers only (2,848 of the top's
       4,795 clk_core registers), since the port budgets count from the
       port registers' mean; channel 7 holds none and is left as it comes
     - Routed repair added 3,832 cells, flow setup +41.6 ps and hold
       +14.0 ps at SS. Base flat setup +39.7 ps, hold -2.1 ps at SS. The
       ECO stopped over its allowance: it touches 5,609 instances where
       12% of the leaner top (about 43,700) allows 5,242

The project's flat timing check on t84's base, and the ECO's own stop in
e37::

    SS: setup 39.7 ps, hold -2.1 ps; across the slice boundary setup into 59.7, setup out of 72.7, hold into 55.8, hold out of 63.7 ps
    SS: clk_core register skew 86.2 ps (552.6 to 638.8 ps); with the clock gates, 78574 clock pins span 281.1 ps
    SS: slice clock pins 369.7 367.4 367.0 376.1 368.6 380.5 367.3 361.0 ps, spread 19.5 ps
    FAIL flow/checks/flat_timing.py: 1 findings
      SS: hold slack -2.1 ps

    the ECO touches 5609 instances, over the 5242 allowed

and on t83's ECO revision (e36)::

    FAIL flow/checks/flat_timing.py: 2 findings
      SS: setup slack -19.5 ps
      SS: hold slack -8.3 ps

Two things came out of the trials. First, a shallower tree does not by
itself lift the ECO revision's flat timing. Flat timing takes its port
budgets from the mean arrival over all registers, most of them inside the
slices, while the top's own sign-off takes them from the top's registers.
With the trunk, the md stages' registers came out about 40 ps after that
mean, so md ready outputs lost what md inputs gained, and the slice clock
pins came out 14 to 23 ps apart depending on the run, which the slices'
output ports felt directly. Second, the ECO's room depends on the
base. The 12% allowance counts the top's instances, and the deeper tree's
hold buffers (about 17,500) are what gave e32 its repeater in every channel
(5,638 of 6,287 touched, setup at sign-off -44.9 ps against -67.2 ps for
e31, with repeaters in the odd channels only). The trunk's leanest base (t84)
leaves the ECO 1,045 instances less room, 367 short of what it touched.

What is left
------------

The flat-timing-eco row of the pending list stays at -19.0 ps (e32 with
se02), with this cause. Three further directions were not tried here: pin
placement in the slice by a fixed order, so that a netlist change no longer
moves the north pins (it needs every level laid out and signed off again);
the parser mend as a functional ECO on the routed slice of release 1.0, which
keeps its pins (the base would then no longer be built from its own RTL by
the flow); and a trunk whose channel trees are balanced to the slices' mean
register rather than to their latest one, which the trunk could not reach
without slower slice pins.

Not checked: the trials' ECO runs were not taken to sign-off, and the trial
bases were not signed off. Their figures are the flow's and flat timing's,
on the flow's parasitics.
