s01, s02: first slice synthesis and placement
=============================================

The first synthesis of the whole slice gave 37,788 cells (9,688 registers,
1,563 inferred clock gates, 7,797 um2 with the macros), against the plan's
26,000. The core was sized again for that area at 46% and came out at
183.654 x 91.8 um (die 185.814 x 93.96 um) instead of 156 x 77 um, with the
macros in R0 since their pins already face west.

Placed at SS the slice missed by 246 ps. Two groups failed: the record sum in
``record_builder`` fed straight from the ``cfg_node_id`` pins (300 ps of
input delay, then about 40 levels of adder), and the shim length in
``hdr_update``. Global route had no overflow (the tightest gcell, 121%, is at
the pin escape west of a macro).

The configuration inputs were then registered before the record sum, the
hop-latency subtraction was taken off the sum path and the sum split into two
registered halves. That gave s02.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst group
   * - s01
     - -245.7
     - -5,962.6
     - ``cfg_node_id`` to ``u_record_builder.stage_record_sum``
   * - s02
     - -113.3
     - -1,141
     - same group, 622 ps of logic in 30 gates after the 300 ps input delay

Not checked in these runs: hold, the clock tree (ideal clocks) and the fast
corner.
