t04: top on the routed slice abstract, with scan
================================================

The top was synthesized, placed and globally routed again on the slice's
routed abstract (full M1 to M6 blockage, supply pins on M6 every 2.7 um, and
the slice's real clock insertion in its Liberty). The top's 5,031 flops were
swapped to scan flops after synthesis and stitched after global placement
into four ``clk_core`` chains (1,223 or 1,224 flops) and one ``clk_tod`` chain
(137 flops). The six reset-synchronizer flops, the first stages of the
time-of-day handshake and the AXI reset synchronizer stay off the chains, and
the 42 inferred clock gates take ``scan_en``, which repair buffered into a tree
of 669 nets.

Placement now meets the stage's goal: one endpoint at -6.4 ps
(``u_timestamp.count[83]``). The previous runs' misses on the slices'
``cfg_node_id`` pins came from the pre-tree slice abstract, whose Liberty had
no clock insertion.

The global route does not close. With the slices fully blocked, the channels
carry all horizontal top routing, and channel 3 (five metadata stages) and
channel 7 run out of tracks:

::

    Total 11430510 2332691 20.41% 12 / 3 / 10122

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO trial (south metadata pins)
   * - Placed WNS at SS
     - -6.4 ps
     - -429 ps
   * - Global-route overflow, first pass
     - 10,122
     - 10,729
   * - After repair on routed wires
     - 34,190
     - 29,506
   * - M7 at the densest cut
     - 964 of 2,904 (33.2%) over slice 4
     - 887 of 2,904 (30.5%) over slice 0
   * - Instances after placement
     - 37,867 (10,022 port buffers)
     - -

Links 0 to 3 were moved to run down the west strip and turn in their own
stage's channel, which took the ECO trial from 69,683 to 10,729. Leaving
channel 3 without sub-fences (22,523), widening channel 7 to 12 um (19,759)
and leaving ``scan_en`` untimed (26,118) were tried and dropped. Repair on the
routed wires inserts about 22,000 buffers and roughly triples the overflow, so
detailed routing was not started. The next step is to take cells out of
channel 3 or to give the slice abstract an open border for pin access, both
changes to the floorplan that need review.

Not run here: the FF corner, shift-mode hold and a flush of the chains in
simulation.
