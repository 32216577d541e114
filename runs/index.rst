Run records
===========

One row per run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, on ideal clocks
before the clock tree and on estimated wires before routing. Hold, overflow
and DRC are given once the stage that measures them has run (a dash means
not measured). Area is the standard-cell area from the layout tool. Where a
run used RTL that was not yet committed, the commit column names the first
commit that holds it. A scratch run changed scripts on top of the named
commit and was never committed; its record says what it changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s01
     - int_slice
     - f0d81aa
     - Global route
     - -245.7
     - -5,962.6
     - -
     - 0
     - -
     - 7,797 (synthesis)
     - :doc:`s01_first_slice`
   * - s02
     - int_slice
     - f0d81aa
     - Placement
     - -113.3
     - -1,141
     - -
     - -
     - -
     - -
     - :doc:`s01_first_slice`
   * - s03
     - int_slice
     - f9a9ec6
     - Placement
     - +33.7
     - 0
     - -
     - -
     - -
     - 6,252
     - :doc:`s03_slice_timing`
   * - s04
     - int_slice
     - 58d1a8d
     - Synthesis (RECORD_WORDS 9 to 12)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`s04_record_words`
   * - s05
     - int_slice
     - 2cbf491
     - Sign-off (first whole run)
     - +34.3
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 6,587
     - :doc:`s05_slice_signoff`
   * - s06
     - int_slice
     - 2cbf491
     - Sign-off (grid at 2.7 um)
     - +43.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,594
     - :doc:`s05_slice_signoff`
   * - s07
     - int_slice
     - 2cbf491
     - Sign-off, SIGNOFF PASS
     - +43.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,594
     - :doc:`s07_slice_pass`
   * - t02
     - arouca_int
     - a4e45f3
     - Global route, ECO trial
     - -159.9
     - -2,628
     - -
     - 77 (ECO 8,190)
     - -
     - -
     - :doc:`t02_top_first`
   * - t03
     - arouca_int
     - a4e45f3
     - Global route, ECO trial
     - -7.5
     - -18.1
     - -
     - 2 (ECO 69,683)
     - -
     - 4,619 (movable)
     - :doc:`t02_top_first`
   * - t04
     - arouca_int
     - 53b11c9
     - Global route, ECO trial
     - -6.4
     - -6.4
     - -
     - 10,122 (ECO 10,729)
     - -
     - -
     - :doc:`t04_top_scan_route`
   * - t05
     - arouca_int
     - 885efa3
     - Global route, ECO trial
     - 0
     - 0
     - -
     - 5,129 (ECO 2,368)
     - -
     - -
     - :doc:`t05_top_no_cures`
   * - s08
     - int_slice
     - c42b859
     - Sign-off, FAIL on IR (VSS 0.53%)
     - +60.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 6,686
     - :doc:`s08_slice_flags`

   * - s09
     - int_slice
     - 9ef9e57
     - Sign-off, every check passes; IR VDD 0.41%, VSS 0.40%
     - +54.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,634
     - :doc:`s09_slice_ir`
   * - s10
     - int_slice
     - 4b0a311
     - Sign-off, every check passes, on the layout of s09 merged to GDS without time stamps
     - +54.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,634
     - :doc:`t19_top_grid`
   * - t06
     - arouca_int
     - 98bf7f0
     - Global route (channels widened)
     - -61.9 (after repair, ideal clocks)
     - -
     - -
     - 45
     - -
     - -
     - :doc:`t16_top_routed`
   * - t07
     - arouca_int
     - 98bf7f0
     - Detailed route, not closed
     - -
     - -
     - -
     - 211
     - 31,471
     - -
     - :doc:`t16_top_routed`
   * - t08
     - arouca_int
     - 5acf82e
     - Detailed route, not closed
     - -
     - -
     - -
     - 0
     - 14,308
     - -
     - :doc:`t16_top_routed`
   * - t09
     - arouca_int
     - 5acf82e
     - Detailed route, not closed
     - -205.0 (global route)
     - -27,524
     - +7.4 (FF)
     - 0
     - 540
     - -
     - :doc:`t16_top_routed`
   * - t10
     - arouca_int
     - 5acf82e
     - Final, extracted
     - -208.9
     - -45,629
     - +8.2 (FF)
     - 0
     - 0
     - -
     - :doc:`t16_top_routed`
   * - t13
     - arouca_int
     - 5acf82e
     - Global route
     - -247.6 (global route)
     - -127,500
     - -1.0 (FF)
     - 1
     - -
     - -
     - :doc:`t16_top_routed`
   * - t14
     - arouca_int
     - 5acf82e
     - Detailed route, not closed
     - -349.7 (global route)
     - -65,989
     - -88.9 (FF)
     - 5
     - 361
     - -
     - :doc:`t16_top_routed`
   * - t15
     - arouca_int
     - 5acf82e
     - Detailed route, not closed
     - -278.3 (global route)
     - -67,076
     - +3.9 (FF)
     - 0
     - 2,474
     - -
     - :doc:`t16_top_routed`
   * - t16
     - arouca_int
     - 5acf82e
     - GDS, extracted
     - -118.6
     - -16,539
     - +0.6 (FF)
     - 0
     - 0
     - 6,029
     - :doc:`t16_top_routed`
   * - t17
     - arouca_int
     - 127e61a
     - GDS, extracted
     - -121.1
     - -16,463
     - +11.1 (FF)
     - 0
     - 0
     - -
     - :doc:`t16_top_routed`
   * - v1
     - arouca_int
     - 0d15000
     - Detailed route, not closed (BUFx16f spine, channel-3 repeaters)
     - -324.2 (global route)
     - -50,467
     - +7.1 (FF)
     - 2
     - 2,954
     - -
     - :doc:`t18_top_md_enables`
   * - v2
     - arouca_int
     - 0d15000
     - Detailed route, not closed (BUFx16f spine)
     - -
     - -
     - -
     - 0
     - 304
     - -
     - :doc:`t18_top_md_enables`
   * - t18
     - arouca_int
     - 0d15000
     - GDS, extracted; sign-off timing checks alone: setup -136.4 at SS
     - -93.8
     - -8,870
     - +6.0 (FF)
     - 8
     - 0
     - -
     - :doc:`t18_top_md_enables`
   * - t19
     - arouca_int
     - 875cb70
     - Whole sign-off: setup -134.7 at SS, slew open; grid, drop and DRC pass
     - -126.9
     - -4,952
     - +10.1 (FF)
     - 8
     - 0
     - -
     - :doc:`t19_top_grid`
   * - t20
     - arouca_int
     - 875cb70, trial spine script
     - Detailed route, not closed (stage repeaters of links 4 to 7, timestamp chains)
     - -
     - -
     - -
     - -
     - 1,286
     - -
     - :doc:`t19_top_grid`
   * - t21
     - arouca_int
     - 875cb70, trial spine script
     - GDS, extracted (stage repeaters of links 6 and 7)
     - -131.5
     - -3,879
     - +9.7 (FF)
     - 3
     - 0
     - -
     - :doc:`t19_top_grid`
   * - t22
     - arouca_int
     - 875cb70, trial spine script
     - GDS, extracted (a row for each kind of run)
     - -190.7
     - -4,233
     - +10.1 (FF)
     - 18
     - 0
     - -
     - :doc:`t19_top_grid`
   * - t23
     - arouca_int
     - 875cb70, trial spine script
     - Routed repair not closed, 6 shorts (north-channel heads on the timestamp chains)
     - -
     - -
     - -
     - 18
     - 6
     - -
     - :doc:`t19_top_grid`
   * - t24
     - arouca_int
     - c27916e without BUFx16f, the timestamp repeaters and the tree release
     - GDS, extracted (tree 130 ps deeper, 16,839 hold buffers)
     - -79.7
     - -4,550
     - +10.2 (FF)
     - -
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t25
     - arouca_int
     - c27916e without BUFx16f and the timestamp repeaters
     - GDS, extracted
     - -55.9
     - -442
     - +9.7 (FF)
     - -
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t26
     - arouca_int
     - c27916e
     - GDS, extracted; sign-off slack and electrical: setup -18.5 at SS, 2 slew pins
     - -16.2
     - -19.5
     - +8.6 (FF)
     - 2
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t27
     - arouca_int
     - 21f405b (earlier draft)
     - Stopped at placement, replaced by t28
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t24_top_bands`
   * - t28
     - arouca_int
     - 21f405b
     - GDS, extracted; sign-off slack and electrical: setup -29.6 at SS, 1 slew pin
     - -2.0
     - -2.0
     - +1.6 (FF)
     - 2
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t29
     - arouca_int
     - 21f405b, repeater in each pin channel
     - Detailed route stopped at 1,130 violations
     - -160.3 (global route)
     - -8,222
     - +8.6 (FF)
     - 2
     - 1,130
     - -
     - :doc:`t24_top_bands`
   * - t30
     - arouca_int
     - 07854ae
     - GDS, extracted; flat skew 67.7 ps
     - -2.1
     - -2.1
     - +1.5 (FF)
     - 2
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t31
     - arouca_int
     - 07854ae, timestamp repeaters over x 70 to 190 um
     - GDS, extracted
     - -31.2
     - -37.8
     - +10.9 (FF)
     - -
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t32
     - arouca_int
     - ed311f6
     - Whole sign-off: setup -22.1 at SS (13 endpoints), 1 slew pin; DRC, drop, clocks pass
     - -4.8
     - -11.5
     - +11.2 (FF)
     - 2
     - 0
     - -
     - :doc:`t24_top_bands`
   * - t33
     - arouca_int
     - ce22aba
     - Routed repair on read-back parasitics, 30 ps margin, slice clock pins by trial
     - -13.3
     - -13.3
     - +11.2 (FF)
     - 2
     - 0
     - -
     - :doc:`t33_routed_parasitics`
   * - t34
     - arouca_int
     - ce22aba
     - Stage skew, slew nets released; sign-off slack and electrical: -2.3 ps on 1 endpoint, 0 slew pins
     - -8.2
     - -38.7
     - +11.3 (FF)
     - 2
     - 0
     - -
     - :doc:`t33_routed_parasitics`
   * - t35
     - arouca_int
     - ce22aba
     - SLVT swap stage at SS alone, 60 ps margin; sign-off setup passes; flat hold -6.5 ps at SS
     - +18.8
     - 0
     - +11.3 (FF)
     - 2
     - 0
     - -
     - :doc:`t33_routed_parasitics`
   * - t36
     - arouca_int
     - ce22aba
     - Smallest stage skew that serves; whole sign-off FAIL on clock slew at TT only (34 pins, 60.6 ps)
     - +59.3
     - 0
     - +5.9 (FF)
     - 2
     - 0
     - -
     - :doc:`t33_routed_parasitics`
   * - t37
     - arouca_int
     - ce22aba
     - Channels at 12 um, stopped at global route
     - -282.3
     - -8,550
     - -3.2 (FF)
     - 11,891
     - -
     - -
     - :doc:`t37_narrow_channels`
   * - t38
     - arouca_int
     - 0ee3704
     - Stage skew without BUFx2; whole sign-off: SIGNOFF PASS (setup +38.3 ps at SS, hold +8.2 ps at FF)
     - +47.1
     - 0
     - +4.6 (FF)
     - 2
     - 0
     - 6,642 (sign-off)
     - :doc:`t33_routed_parasitics`
   * - t39
     - arouca_int
     - not committed
     - Stage n in channel n, every channel 12 um; stopped at global route
     - -38.3
     - -191.9
     - +7.9 (FF)
     - 396
     - -
     - -
     - :doc:`t39_spread_stages`
   * - t40
     - arouca_int
     - not committed
     - North pins split AXI4-Lite west, time of day east; stopped at global route
     - -148.4
     - -3,396.0
     - +6.4 (FF)
     - 13
     - -
     - -
     - :doc:`t39_spread_stages`
   * - t41
     - arouca_int
     - not committed
     - Link 7's stage in channel 6; routed, north band 12.042 um
     - +35.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - -
     - :doc:`t39_spread_stages`
   * - t42
     - arouca_int
     - not committed
     - Fanout limit 64 on the whole design; detailed route left 83
     - -180.4
     - -
     - -16.5 (FF)
     - 0
     - 83
     - -
     - :doc:`t39_spread_stages`
   * - t43
     - arouca_int
     - not committed
     - scan_en nets split alone; detailed route left 41 at channel 2's west end
     - -161.8
     - -
     - +8.6 (FF)
     - 0
     - 41
     - -
     - :doc:`t39_spread_stages`
   * - t44
     - arouca_int
     - not committed
     - Links 0 to 2 turned at the west end; stopped in detailed route
     - -220.0
     - -
     - +8.4 (FF)
     - 2
     - -
     - -
     - :doc:`t39_spread_stages`
   * - t45a
     - arouca_int
     - not committed
     - Die ends 12 um above slice 7; detailed route left 9
     - -35.3
     - -
     - +5.7 (FF)
     - 0
     - 9
     - -
     - :doc:`t39_spread_stages`
   * - t46
     - arouca_int
     - ecac494
     - Mouth channels' units 30 um east of the strip; routed, final
     - +55.6
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - -
     - :doc:`t39_spread_stages`
   * - t47
     - arouca_int
     - 704a701
     - Split scan_en nets renamed, same layout as t46; whole sign-off: SIGNOFF PASS (setup +45.0 ps at SS, hold +9.8 ps at FF)
     - +55.6
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 5,985 (sign-off)
     - :doc:`t39_spread_stages`
   * - se01
     - int_slice_eco
     - 97bf7ea
     - Slice ECO: 72 SLVT swaps, 3 resized; whole sign-off: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +8.7 (FF)
     - -
     - 0
     - -
     - :doc:`eco_revision`
   * - e01 to e06
     - arouca_int_eco
     - 4cbbd73
     - Top ECO on t46/t47: md pins south; detailed route left 4 to 1,875 M7 shorts
     - -
     - -
     - -
     - -
     - 4 (best)
     - -
     - :doc:`eco_revision`
   * - e08
     - arouca_int_eco
     - b50053f
     - Top ECO on t47 with the shorted runs' drivers stepped: routed, setup misses on links 6 and 7
     - -250.8
     - -
     - -42.6 (FF)
     - 53
     - 0
     - -
     - :doc:`eco_revision`
   * - e09
     - arouca_int_eco
     - 2393772
     - Top ECO without the base's hold buffers on long md runs, SLVT repeaters: routed, setup misses on links 4, 6 and 7
     - -108.5
     - -
     - -33.4 (FF)
     - -
     - 0
     - -
     - :doc:`eco_revision`
   * - t48
     - arouca_int
     - 7e9d2bb
     - Trial stage with two gated banks: routed; slice pins a buffer each, 40 ps after the top's registers, 14,883 hold buffers
     - +51.9
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t49
     - arouca_int
     - 4281c62
     - Trial stage, flags and pin flops: tree 405 to 671 ps at CTS with the bank gates; flat skew 88.2 ps
     - +44.7
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t50
     - arouca_int
     - 4281c62
     - Banks on enables, late banks 35 ps: flat setup -36.8 ps on scan_out[11] (419 ps slew)
     - -16.6
     - -16.6
     - +1.9 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t52
     - arouca_int
     - ee2b18c
     - Scan port buffers at their pins: detailed route failed in the north channel
     - -
     - -
     - -
     - -
     - 9,867
     - -
     - :doc:`t48_md_stage_trial`
   * - t53
     - arouca_int
     - ee2b18c
     - Slice pins aimed at the top's mean: flat skew 100.9 ps, pins 33.1 ps apart
     - +13.7
     - 0
     - -13.9 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t55
     - arouca_int
     - ee2b18c
     - Late limit 30 ps: flat hold -2.1 ps at FF on md3_link
     - +53.4
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t56
     - arouca_int
     - ee2b18c
     - SDFHx4 on links 4 to 7 only: flat hold -1.4 ps at SS
     - +35.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - t58
     - arouca_int
     - 19cbfe5
     - Trial base: flat timing passes; sign-off electrical failed (21 pins over the slew limit), stopped
     - +25.0
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - e10
     - arouca_int_eco
     - 4281c62
     - Top ECO on t48: valid through adders, ready through a shared inverter
     - -119.1
     - -
     - -39.2 (SS)
     - -
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - e13
     - arouca_int_eco
     - ee2b18c
     - Top ECO on t53: base buffers left on link 4's runs
     - -122.8
     - -
     - +6.8 (SS)
     - -
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - e15
     - arouca_int_eco
     - ee2b18c
     - Top ECO on t55: hold buffers on link 6's write pointer
     - -41.5
     - -
     - -7.5 (FF)
     - -
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - e17
     - arouca_int_eco
     - 19cbfe5
     - Top ECO on t58 with SLVT swaps: flow -41.6 ps; sign-off's timing alone -102.5 ps at SS
     - -41.6
     - -
     - +12.5 (FF)
     - -
     - 0
     - -
     - :doc:`t48_md_stage_trial`
   * - e18
     - arouca_int_eco
     - 163d389
     - Top ECO on t47: base buffers off the long runs, hold on links 0 and 1, BUFx12f, SLVT swaps to the allowance; whole sign-off: SIGNOFF FAIL (setup -104.9 ps at SS, 100 pins over the slew limit)
     - -104.9 (sign-off); -44.0 (flow)
     - -12,380
     - +3.9 (sign-off)
     - -
     - 0
     - 5,894 (sign-off)
     - :doc:`eco_revision`
   * - e19
     - arouca_int_eco
     - 2701478
     - Top ECO on t47 as e18, with a 0.064 um M7 spacing rule on the 2,864 run nets of links 3 to 7; stopped in detailed route
     - -
     - -
     - -
     - 459
     - 57,984 (third pass)
     - -
     - :doc:`eco_revision`
   * - e20
     - arouca_int_eco
     - 2701478
     - Probe: the same rule on links 6 and 7 alone, then with every layer in the rule; stopped in detailed route, both alike
     - -
     - -
     - -
     - 274
     - 54,024 (fifth pass)
     - -
     - :doc:`eco_revision`
   * - e21
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: as e18 with the port buffers in channel 0; sign-off's timing alone -96.3 ps at SS, 9 pins over the slew limit
     - -96.3 (sign-off); -24.2 (flow)
     - -4,611 (sign-off)
     - +6.2 (sign-off)
     - -
     - 0
     - -
     - :doc:`eco_revision`
   * - e22
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: e21 with every channel on the outputs and every other M7 track reserved over slices 2 to 6, read from the via outlines (3,073 tracks)
     - -100.5 (sign-off); -45.7 (flow)
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_revision`
   * - e23
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: e22 with the reservations read from the grid's M7 pads (6,017 tracks); 41 M7 shorts over slice 2, not timed
     - -
     - -
     - -
     - -
     - 41
     - -
     - :doc:`eco_revision`
   * - e24
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: e23 with the long links' pins spread first; stalled in detailed route
     - -
     - -
     - -
     - 1,113
     - about 1,030
     - -
     - :doc:`eco_revision`
   * - e25
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: reservations only where the runs left room (4,876 tracks); sign-off's timing alone -95.9 ps, 28 pins over the slew limit
     - -95.9 (sign-off); -28.4 (flow)
     - -3,033 (sign-off)
     - +6.2 (sign-off)
     - -
     - 0
     - -
     - :doc:`eco_revision`
   * - e26
     - arouca_int_eco
     - 4f7bc23 (scratch)
     - Scratch: every channel on links 4 to 7, link 0's inputs without port buffers; 5,367 instances touched, stopped by the allowance
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco_revision`
   * - e27
     - arouca_int_eco
     - 1a443a0
     - Top ECO on t47: port buffers in channel 0, every channel on the ready and link runs, the kit's hold buffers for hold; whole sign-off: SIGNOFF OPEN (setup -80.5 ps at SS, 25 pins over the slew limit, both pending)
     - -80.5 (sign-off); -31.4 (flow)
     - -5,048 (sign-off)
     - +4.4 (sign-off)
     - -
     - 0
     - 5,854 (sign-off)
     - :doc:`eco_revision`
   * - e28
     - arouca_int_eco
     - 8880931
     - Top ECO on t47: e27 with a repeater in channel 2 on links 5 to 7, hold repair on HB3 and HB4; whole sign-off: SIGNOFF OPEN (setup -53.3 ps at SS, 9 pins over the slew limit, both pending)
     - -53.3 (sign-off); -16.3 (flow)
     - -3,067 (sign-off)
     - +3.2 (sign-off)
     - -
     - 0
     - 5,985 (sign-off)
     - :doc:`eco_revision`
   * - s11
     - int_slice
     - e3d9772
     - Placement: core 187.596 x 91.8 um, 45.77% as the specification counts it; routed and abstracts written
     - +43.0 (placed)
     - 0
     - -
     - -
     - -
     - 6,009.7 (placed)
     - :doc:`t59_stages_for_both_revisions`
   * - s12
     - int_slice
     - 8aced7a
     - Sign-off: s11 with the md pins over the top's per-bit columns; SIGNOFF PASS int_slice (not kept)
     - +39.0 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0
     - 6,637.3 (sign-off)
     - :doc:`t59_stages_for_both_revisions`
   * - s13
     - int_slice
     - cac2aa4
     - Routed: md pins in 13-track groups, for the top's trials only
     - +16.9 (flow)
     - 0
     - -
     - 0
     - 0
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - s14
     - int_slice
     - 777713e
     - Routed: md pins in 12-track groups, for the top's trials only
     - +20.0 (flow)
     - 0
     - -
     - 0
     - 0
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t59
     - arouca_int
     - e3d9772 (scratch)
     - Global route: md stages of links n and n + 4 in channel n, registers over interleaved columns
     - -204.7 (groute)
     - -
     - -
     - 214
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t60
     - arouca_int
     - e3d9772 (scratch)
     - Global route: two repeater rows a kind, columns from 40 um
     - -181.5 (groute)
     - -
     - -
     - 152
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t61
     - arouca_int
     - 8aced7a (scratch)
     - Global route: slice s12, md runs in SLVT
     - -107.4 (groute)
     - -5,688.9
     - +23.9 (SS)
     - 59
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t62
     - arouca_int
     - 8aced7a (scratch)
     - Global route: stages of links 2n and 2n + 1 in channel n
     - -165.7 (groute)
     - -3,688.8
     - +11.1 (SS)
     - 4
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t63
     - arouca_int
     - 8aced7a (scratch)
     - Global route: stage control flops in the middle of the channel
     - -142.5 (groute)
     - -2,098.8
     - +16.4 (SS)
     - 52
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t64
     - arouca_int
     - 8aced7a (scratch)
     - Detailed route, stopped after 10 passes: midway stage skew, stages in rows of their own
     - -163.8 (groute)
     - -4,165.9
     - +13.6 (SS)
     - 47
     - 4,214 to 6,789
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t65
     - arouca_int
     - 8aced7a (scratch)
     - Detailed route probe, 4 passes: no repeater halfway along the turns or under the slice pins
     - -54.4 (groute)
     - -1,416.3
     - -
     - 123
     - 29,117 (4 passes)
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t66
     - arouca_int
     - cac2aa4 (scratch)
     - Global route: slice s13, 13-track groups
     - -56.6 (groute)
     - -616.9
     - +28.4 (SS)
     - 1,031
     - -
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t67
     - arouca_int
     - 777713e
     - Detailed route probe, 5 passes: slice s14, 12-track groups, mouth fences at 44 um
     - -47.9 (groute)
     - -160.6
     - +11.0 (SS)
     - 156
     - 33,733 (5 passes)
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - t68
     - arouca_int
     - 777713e (scratch)
     - Detailed route probe, 5 passes: t67 without crossing repeaters on the inputs
     - -281.9 (groute)
     - -81,441.5
     - +17.5 (SS)
     - 123
     - 27,230 (5 passes)
     - -
     - :doc:`t59_stages_for_both_revisions`
   * - r1.0
     - all four
     - 6c6d017
     - Release 1.0: make signoff and make handoff from a clean checkout (141 min); SIGNOFF PASS int_slice, arouca_int and int_slice_eco, SIGNOFF OPEN arouca_int_eco (pending); own checks pass but flat-timing-eco; databases equal to s10, t47, se01 and e28
     - +45.0 (top, sign-off); -53.3 (top ECO)
     - 0 (top); -3,067 (top ECO)
     - +9.8 (top, FF)
     - -
     - 0
     - 5,985 (top, sign-off)
     - :doc:`release_1_0`
   * - s15
     - int_slice
     - dbe939f
     - Slice from the header parser's shim-length mend; whole sign-off: SIGNOFF PASS int_slice (figures recorded)
     - +46.4 (sign-off); +39.7 (flow)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 6,518 (sign-off)
     - :doc:`s15_shim_length_relayout`
   * - t69
     - arouca_int
     - dbe939f
     - Top on s15, to GDS; clock tree 100 ps deeper than t47's; sign-off's slack and electrical checks: one pin 0.324 ns over the 0.32 ns slew limit
     - +27.1 (sign-off); +60.3 (flow)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - t70
     - arouca_int
     - dd616b2
     - t69 with drivers near the slew limit in SLVT (8 cells); whole sign-off stopped after its clocks check failed: 17 of link 4's stage registers 48.4 ps after the port registers' mean (47.05 ps allowed)
     - +27.1 (sign-off)
     - 0
     - +9.1 (FF)
     - 0
     - -
     - -
     - :doc:`s15_shim_length_relayout`
   * - t71
     - arouca_int
     - dd616b2 (scratch)
     - Routed repair's useful skew bounded to 35 ps from the stages' mean; sign-off's slack and electrical checks: 7 pins over the slew limit (0.61 ns); not kept
     - +24.7 (sign-off)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - t72
     - arouca_int
     - dd616b2 (scratch)
     - t71 with repair rounds while pins are over the slew limit (four); 4 pins over the limit (0.53 ns); not kept
     - +24.4 (sign-off)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - t73
     - arouca_int
     - 08eef7e
     - t70's repair with the skew buffers of link 4's latest stage registers in SLVT (3 cells); whole sign-off: SIGNOFF PASS arouca_int (figures recorded)
     - +26.8 (sign-off); +38.8 (flow)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 7,061 (sign-off)
     - :doc:`s15_shim_length_relayout`
   * - se02
     - int_slice_eco
     - dbe939f
     - Slice ECO on s15: 22 SLVT swaps, 2 resized (24 of 823 allowed); whole sign-off: SIGNOFF PASS int_slice_eco
     - +19.3 (sign-off)
     - 0
     - +9.1 (FF)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - e29
     - arouca_int_eco
     - dbe939f
     - Top ECO on t69; sign-off's slack and electrical checks: setup misses on the md runs, hold misses in link 2's stage, 14 pins over the slew limit
     - -56.4 (sign-off); -9.5 (flow)
     - -6,151 (sign-off)
     - -7.5 (FF)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - e30
     - arouca_int_eco
     - 1063d58
     - Top ECO on t70, with the skid registers' nets open to hold repair; sign-off's slack and electrical checks: hold met, setup misses on the md runs, 17 pins over the slew limit
     - -60.8 (sign-off); -11.3 (flow)
     - -5,855 (sign-off)
     - +9.5 (FF)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - e31
     - arouca_int_eco
     - 08eef7e
     - Top ECO on t73 (4,788 of 6,287 touched); sign-off's slack and electrical checks: setup misses on the md runs, 14 pins over the slew limit
     - -67.2 (sign-off); -7.6 (flow)
     - -5,982 (sign-off)
     - +8.8 (FF)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - e32
     - arouca_int_eco
     - c6c3e27
     - Top ECO on t73 with a repeater in every channel on the md inputs (5,638 of 6,287 touched); whole sign-off: SIGNOFF OPEN arouca_int_eco (29 passed, setup pending), no pin over the slew limit (figures recorded)
     - -44.9 (sign-off); -32.1 (flow)
     - -2,936 (sign-off)
     - +7.9 (FF)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - e33
     - arouca_int_eco
     - c2822f2 (scratch)
     - e32 with the clock nets routed first in the ECO's detailed route; the same 3 clock nets laid anew and the same layout figures; not kept
     - -32.1 (flow)
     - -
     - +4.1 (FF, flow)
     - -
     - 0
     - -
     - :doc:`s15_shim_length_relayout`
   * - t74
     - arouca_int
     - 704a701
     - Release 1.0's t47 rebuilt to the tree step on s10 rebuilt at the same commit: the same tree (284.6 to 559.7 ps, depth 6 to 13)
     - +19.2 (tree step)
     - 0
     - +10.7 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t75
     - arouca_int
     - 3f62703
     - Today's top flow to the tree step on t74's slice views: 3_cts.def byte for byte as t74's
     - +19.2 (tree step)
     - 0
     - +10.7 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t76
     - arouca_int
     - 704a701 (scratch)
     - Release 1.0's top flow to the tree step on s15's views: 3_cts.def byte for byte as t73's (386.6 to 637.3 ps, depth 9 to 17)
     - +26.3 (tree step)
     - 0
     - +23.6 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t77
     - arouca_int
     - 3f62703 (scratch)
     - Tree split at the column's centre, gate trees first: slice pins 389.1 to 408.5 ps; not carried on
     - +19.9 (tree step)
     - 0
     - +13.0 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t78
     - arouca_int
     - 3f62703 (scratch)
     - A tap per channel under the builder's own trunk: slice pins 428.1 to 474.2 ps; not carried on
     - -35.2 (tree step)
     - -
     - -44.0 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t79
     - arouca_int
     - 3f62703 (scratch)
     - Hand-built binary trunk, channel trees with the slice pins: taps within 3 ps, slice pins 414.2 to 443.1 ps; not carried on
     - +37.1 (tree step)
     - 0
     - +24.0 (SS)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t80
     - arouca_int
     - 3f62703 (scratch)
     - t79 with slice pins and divider on the feeds, taps evened out (two counting faults); routed, flat skew 371.2 ps; not kept
     - +39.7 (flat)
     - 0
     - +30.1 (SS, flat)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - t81
     - arouca_int
     - 3f62703 (scratch)
     - t80 with the faults mended, evened out to the latest channel; detailed route did not converge, stopped
     - -
     - -
     - -
     - 1
     - 15 to 59
     - -
     - :doc:`t74_clock_tree_depth`
   * - t82
     - arouca_int
     - 3f62703 (scratch)
     - Taps evened out to the median channel; routed, flat passes (skew 90.7 ps); not kept
     - +35.5 (flat)
     - 0
     - +30.1 (SS, flat)
     - -
     - 0
     - -
     - :doc:`t74_clock_tree_depth`
   * - t83
     - arouca_int
     - 3f62703 (scratch)
     - Evened out to the latest channel, trunk buffers beside the feed; routed, flat slice pins 21.9 ps apart; not kept
     - +34.6 (flat); +31.2 (flow)
     - 0
     - +0.6 (SS, flat)
     - 1
     - 0
     - -
     - :doc:`t74_clock_tree_depth`
   * - t84
     - arouca_int
     - 97770df
     - Evened out on the md stages' registers; routed, flat hold -2.1 ps at SS; not kept
     - +39.7 (flat); +41.6 (flow)
     - 0
     - -2.1 (SS, flat)
     - 124
     - 0
     - -
     - :doc:`t74_clock_tree_depth`
   * - e34
     - arouca_int_eco
     - 3f62703 (scratch)
     - Top ECO on t80; flat setup -5.4 ps (md6_data[65]), flat skew failed with t80's
     - -5.4 (flat)
     - -
     - -
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - e35
     - arouca_int_eco
     - 3f62703 (scratch)
     - Top ECO on t82; flat setup -19.5 ps (pkt_out7_error), skew 108.9 ps
     - -19.5 (flat)
     - -
     - -
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - e36
     - arouca_int_eco
     - 3f62703 (scratch)
     - Top ECO on t83; flat setup -19.5 ps (md7_ready), hold -8.3 ps at SS
     - -19.5 (flat)
     - -
     - -8.3 (SS, flat)
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - e37
     - arouca_int_eco
     - 97770df
     - Top ECO on t84; stopped over its allowance (5,609 touched, 5,242 allowed)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t74_clock_tree_depth`
   * - s16
     - int_slice
     - b8fde96 (scratch: north pins on every second track)
     - Slice with every pin at a fixed place in bit order, north groups on every second M5 track; routed
     - +38.2 (flow)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t85
     - arouca_int
     - 0f887a7 (scratch: slices of s16)
     - Top on s16: tree 304.1 to 547.4 ps; global route overflowed at x 60 to 80 um over slices 2 to 6 (11,223 tracks, 3,558 after repair); stopped
     - -138.8 (global route)
     - -225.1
     - +16.8
     - 3,558
     - -
     - -
     - :doc:`s16_fixed_pins`
   * - s17
     - int_slice
     - b8fde96
     - Slice pins at fixed places, north groups on every sixth M5 track; whole sign-off: SIGNOFF PASS int_slice (figures recorded)
     - +24.8 (sign-off); +19.1 (flow)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 6,603 (sign-off)
     - :doc:`s16_fixed_pins`
   * - se03
     - int_slice_eco
     - b8fde96
     - Slice ECO on s17 (39 of 844 allowed); whole sign-off: SIGNOFF PASS int_slice_eco (figures recorded)
     - +31.1 (sign-off)
     - 0
     - +7.4 (FF)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t86
     - arouca_int
     - 0f887a7
     - Top on s17 with its own pins at fixed places: tree 359.0 to 610.9 ps, 4,951 hold buffers in the tree step; flat setup +19.1 ps
     - +52.4 (flow)
     - 0
     - +9.6 (FF)
     - 2
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - e38
     - arouca_int_eco
     - 0f887a7
     - Top ECO on t86 (5,800 of 5,800 touched with SLVT swaps); flat setup -33.6 ps (md6_data[157]), 199 endpoints of links 5 to 7
     - -33.6 (flat)
     - -
     - +9.5 (FF, flat)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t87
     - arouca_int
     - 0f887a7 (scratch: 35 ps of stage skew, a buffer on every leaf)
     - t86 with 35 ps of skew on the stages of links 5 to 7 (125 buffers)
     - +43.2 (flow)
     - 0
     - +9.6 (FF)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - e39
     - arouca_int_eco
     - 0f887a7 (scratch base t87)
     - Top ECO on t87; flat setup -17.6 ps (md6_data[157], alone on its leaf)
     - -17.6 (flat)
     - -
     - +9.6 (FF, flat)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t88
     - arouca_int
     - 0f887a7 (scratch: 35 ps, small leaves joined)
     - t87 with the registers of leaves under four joined to the nearest skew buffer (102 buffers, 41 registers)
     - +43.2 (flow)
     - 0
     - +9.6 (FF)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - e40
     - arouca_int_eco
     - 0f887a7 (scratch base t88)
     - Top ECO on t88; flat setup -13.7 ps (md6_data[155])
     - -13.7 (flat)
     - -
     - +9.6 (FF, flat)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t89
     - arouca_int
     - 0415a90
     - t88 at 40 ps of stage skew (102 buffers, 41 registers joined); flat setup +19.1 ps; whole sign-off stopped after electrical failed on scan_in[12] (no port buffer)
     - +60.1 (flow)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - e41
     - arouca_int_eco
     - 0415a90
     - Top ECO on t89 (5,312 of 6,043 touched); flat setup -8.2 ps (md6_data[156])
     - -8.2 (flat)
     - -
     - +9.6 (FF, flat)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t90
     - arouca_int
     - 0415a90 (scratch: scan input port buffers at the stitch)
     - Tree moved (367.8 to 625.7 ps); flat hold -3.2 ps at SS, slice clock pins 22.3 ps apart at FF; stopped, its ECO (e42) stopped
     - +27.1 (flow)
     - 0
     - +10.2 (FF)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - t91
     - arouca_int
     - 291d7af
     - t89 with scan_in[12]'s port buffer added in the routed repair; flat setup +19.1 ps, hold +9.6 ps; whole sign-off: SIGNOFF PASS arouca_int (figures recorded)
     - +40.8 (sign-off); +60.3 (flow)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,804 (sign-off)
     - :doc:`s16_fixed_pins`
   * - e43
     - arouca_int_eco
     - 291d7af
     - Top ECO on t91 (5,312 of 6,044 touched); flat setup -6.8 ps (md6_data[156]); whole sign-off stopped after its timing checks: setup -43.4 ps at SS, but 2 pins over the slew limit and hold -2.8 ps (SS) and -4.6 ps (FF)
     - -43.4 (sign-off); -6.8 (flat)
     - -
     - -4.6 (FF)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
   * - e44
     - arouca_int_eco
     - 9703dc3
     - e43 with a start repeater on the output runs of links 3 and 4 and a buffer at three slices' pkt_out_ready pins (5,496 of 6,044 touched with its SLVT swaps); flat setup -11.9 ps (md6_data[151]); whole sign-off: SIGNOFF OPEN arouca_int_eco (29 passed, setup pending), hold met, no pin over the slew limit (figures recorded)
     - -59.0 (sign-off); -11.9 (flat)
     - -1,368 (sign-off)
     - +5.4 (SS)
     - -
     - 0
     - -
     - :doc:`s16_fixed_pins`
