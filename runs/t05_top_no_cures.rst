t05: top without crosstalk repair
=================================

The congestion map of t04 put the overflow on the horizontal layers (M6
3,753, M4 3,303, M2 2,853) in channel 3 (2,446) and channel 7 (1,404), and in
routes spilling over slices 3 and 4. By net it was mostly the metadata spine
(6,734), then the timestamp (1,265) and the register bus (1,210). The 22,000
buffers that repair added on routed wires were nearly all crosstalk cures:

::

    Found 12282 net(s) into or over blocks that need sharper edges

No sign-off limit asks for crosstalk repair, so a layout hook now turns it off
before the top's global placement, for every later step too. This run is the
same flow as t04 otherwise, on the slice abstract of commit c42b859.

.. list-table::
   :header-rows: 1

   * - Figure
     - t04 base
     - t05 base
     - t05 ECO trial
   * - Placed WNS at SS
     - -6.4 ps
     - 0
     - -685 ps
   * - Instances after placement (taps aside)
     - 37,867
     - 30,072
     - -
   * - Overflow, first global route
     - 10,122
     - 5,129
     - 2,368
   * - Overflow after repair on routed wires
     - 34,190
     - 9,925
     - 4,851
   * - WNS after repair
     - -215.1 ps
     - -174.5 ps
     - -432.8 ps
   * - M7 at the densest cut
     - 33.2% (slice 4)
     - 45.3% (slice 4)
     - 39.8% (slice 0)

A trial that also moved the metadata stages of links 4 to 7 from channel 3 to
the channels north of their own slices brought the base to 733 at the first
pass and 705 after repair, with WNS -12.7 ps after repair. It was not kept:
its ECO trial placed at -691 ps, because the links of the northern slices
then run about 700 um from the south edge in one cycle, which is what the
plan's stages in channel 3 avoid. The channel-3 bottleneck and the ECO's
reach have to be settled together (review table, D3).

The ECO trial's placed slack (-685 ps) is that of links 4 to 7 running from
the south pins to channel 3 with the port buffers moved to the pins; it has
not been worked on. SLVT stands at 4.1% of the top's placed cells.
