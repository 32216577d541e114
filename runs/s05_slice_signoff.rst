s05, s06: slice through routing and its first sign-off
=====================================================

With ``RECORD_WORDS`` at 9 the slice synthesized to 32,684 cells and placed
at +42.2 ps at SS (41.8% utilization). The clock tree hangs the macros' clock
pins on the register tree, each through its own buffer fed from the net above
the nearest leaf without a clock gate, and bounds skew at 30 ps. The tree
came out at 235 to 262 ps of latency with 26 ps of skew, and repair added
4,027 hold buffers, most on input ports with a zero minimum delay, on shift
paths and on macro inputs. Routing on M1 to M6 left no router violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - After the clock tree
     - +35.6
     - +250.7
     - +27.1
     - +9.9
   * - After routing, extracted
     - +34.3
     - +258.8
     - +26.0
     - +9.2

The first whole sign-off (s05) failed static IR drop, 3.05% on VDD and 3.40%
on VSS against the slice's 0.5% share, worst at the register files:

::

    drop/VDD fail 3.0471 % (at most 0.5), 21.3 mV at u_head_buffer.gen_lane[1].u_sram.u_macro
    drop/VSS fail 3.4036 % (at most 0.5), 23.8 mV at u_head_buffer.gen_lane[5].u_sram.u_macro

The macros carry about three quarters of the slice's 78 mW on their M4
stripes, which met the grid at M5 straps 10.8 um apart. The M5 and M6 straps
moved to a 2.7 um pitch and the register files got M5 straps of their own
every 0.54 um. The feed points are the crossings of the top's M9 straps over
the slice's M6 straps, listed in the slice's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - IR VDD
     - IR VSS
     - Setup SS (ps)
     - Hold FF (ps)
     - Skew (ps)
   * - s05
     - 3.05%
     - 3.40%
     - +46.5
     - +9.4
     - 27.7
   * - s06
     - 0.41%
     - 0.40%
     - +43.9
     - +8.6
     - 35.7

In s06 every layout, timing and deck group passed (placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions), as did size, equivalence, rtl, structure and
crossings. What failed came from the testbench's new ``tod_merge`` run on the
time-of-day rule before the interface was settled (bench, gatesim, coverage
and mutants), and from the missing row in ``runs/signoff.csv``.

The lane 7 macro's nearest ungated leaf is about 40 um away, so its clock
comes about 60 ps after the mean, which costs hold buffers on its inputs.
