t39 to t46: channels at 12 um with the stages spread out
=========================================================

Run t37 showed that the spine of the first layouts cannot live in 12 um
channels: channel 3 held five metadata stages at 58% cell use and global
route overflowed by 11,891. These runs moved each link's stage into its own
slice's channel and took the top from there to a routed database with every
channel at most 12 um. Runs t39 to t45 were built in build folders of their
own, and t46 is the committed flow.

What changed
------------

- t39: every channel 12 um (S 10 um), stage n in channel n, so no stage
  output climbs over a slice. Global route left 396 edges over capacity, all
  in the north channel, where link 7's stage now joined the global units and
  the north pins had gathered at x 60 to 110 um.
- t40: AXI4-Lite pins on the west 45% of the north edge, time-of-day pins on
  the east 45%. The north channel came down to 13 edges, but the global units
  spread out and the register bus response into ``u_global_regs`` fell to
  -148.4 ps.
- t41: link 7's stage in channel 6 as well. With the default north pins 25
  edges remained; with the pin halves none. Routed clean, final setup
  +35.7 ps at SS in the flow. The floorplan check then measured the north
  band at 12.042 um from slice 7 to the die's edge, and the scan check found
  five scan_en nets with 65 loads.
- t42: a fanout limit of 64 on the whole design during placement repair,
  and the north channel one row lower. The limit buffered 1,268 other nets,
  hold at FF fell to -16.5 ps at global route, and detailed route left 83
  violations.
- t43: the limit taken off again; only the scan_en nets over 64 loads are
  split. Detailed route left 41 shorts, all at channel 2's west end (x 32 to
  39 um), where links 0 and 1 leave their 388 port buffers along the channel.
- t44: links 0 to 2 turned at the west end and spread along their stage's
  channel instead. The turn repeaters crowded the west end, a port buffer's
  14 um net was detoured into 344 ps, and setup fell to -220.0 ps at global
  route. Dropped.
- t45a: the north channel at 12 rows again, with the die ending 12.000 um
  above slice 7 and the core's rows unchanged. Detailed route still left 9
  violations at channel 2's west end after 20 rounds.
- t45b and t46: the units of the mouth channels (2 to 5) fenced 30 um east of
  the west strip, which leaves that end to the md port buffers and the runs
  leaving them. Detailed route closed with no violation in 1 min 45 s (t45b
  at 7 threads; t46 at the flow's 8 threads gave the same global route).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after repair (edges)
     - Setup at SS, global route
     - Hold at FF, global route
     - Router violations
     - Final setup at SS (flow)
   * - t37
     - not recorded (11,891 before the reroute)
     - -282.3 ps
     - -3.2 ps
     - not routed
     - 
   * - t39
     - 396
     - -38.3 ps
     - +7.9 ps
     - not routed
     - 
   * - t40
     - 13
     - -148.4 ps
     - +6.4 ps
     - not routed
     - 
   * - t41
     - 0
     - -36.2 ps
     - +6.8 ps
     - 0
     - +35.7 ps
   * - t42
     - 0
     - -180.4 ps
     - -16.5 ps
     - 83
     - 
   * - t43
     - 0
     - -161.8 ps
     - +8.6 ps
     - 41
     - 
   * - t44
     - 2
     - -220.0 ps
     - +8.4 ps
     - stopped
     - 
   * - t45a
     - 0
     - -35.3 ps
     - +5.7 ps
     - 9
     - 
   * - t46
     - 0
     - -73.1 ps
     - +7.5 ps
     - 0
     - +55.6 ps (hold +10.9 ps at FF)

On t46 the routed repair added 4,114 cells (6,774 in t38) and the SLVT stage
swapped 70 cells (570 in t38). The top holds 39,232 cells in its final
netlist (42,865 in t38), 474 of them SLVT. The densest M7 cut over a slice is
620 of 2,904 tracks (21.3%, over slice 6), against about 1,550 with the
stages of links 4 to 7 in channel 3. Channel use after placement is 13 to 29%.
The die is 209.952 x 857.208 um (4.08 to 1), against 209.952 x 916.920 um.

The router's summary of the t43 failure::

    [WARNING DRT-9910] 41 violations are left after 11 rounds; this call does not close the route.
    [ERROR RCX-0577] 60 faults of the layout; no parasitics are kept.

Notes
-----

Channel 2's west end is the tightest spot of the base: 388 md pins enter it
on 432 tracks. The fence keeps logic out of it, but the margin there is not
measured. The ECO revision moves those pins to the south edge.

Setup at global route varies by up to 40 ps between placements that differ
only slightly (t41, t45a, t46).

Run t46's whole sign-off failed on parasitics alone: the six scan_en nets
that placement splits had their buffers' names, and sign-off read them with
partial parasitics. Named apart, run t47 gave the same layout, and its whole
sign-off (``signoff run signoff/arouca_int.toml --record``, 58 min at -j 6)::

    SIGNOFF PASS arouca_int: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +45.0 ps at SS, hold +9.8 ps at FF, clock slew 28.3 ps, port skew
30.1 ps, drop 2.10% (VDD) and 2.07% (VSS), 0 DRC. On t47 the project's own
checks pass: the floorplan check with every channel at most 12.000 um, flat
timing (setup +47.5 ps and hold +12.1 ps at SS, hold +10.4 ps at FF,
register skew 64.3 and 66.0 ps, slice clock pins within 17.1 and 14.0 ps),
scan shift through all 13 chains, the SLVT share (1.2% of the top, 4.9% of
the block) and the block's drop (2.51% / 2.47% of 3%).
