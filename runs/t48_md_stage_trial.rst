t48 to t58 and e10 to e17: a metadata stage for the south-edge links
=====================================================================

The ECO revision of run e09 missed setup at SS by 108.5 ps on the md inputs of
links 4, 6 and 7. These runs tried a metadata stage built for the long runs
from the south edge, with the base clocked for them, and took the ECO on each
base as far as its timing. The changed stage was taken back out afterwards:
its base failed sign-off's electrical check (run t58), and the ECO on it still
missed by about 100 ps in sign-off's own timing (run e17). The delivered base
is run t47 again, rebuilt from the reverted RTL. The RTL and flow of these runs
are in commits 7e9d2bb to 19cbfe5, reverted by 84c2fdf to c272da4.

The changed stage
-----------------

In e09 the path to link 6's stage took 117 ps between the last repeater and
the register: the main register's three-way select (OA331x1 and INVx1) and a
hold buffer that the short skid path needed. The trial stage was a two-entry
FIFO of two banks that take turns, each loaded whenever ready is high, so only
the enable's select stood before a bank register. Occupancy was kept in two
flags, the ready and link pins came from flops of their own that held the
value inverted (SDFHx4 in SLVT on links 4 to 7), and ready counted every
cycle with ready high as a transfer, so it never waited on the valid pin. The
last point came from a paper review of the change, which showed that a ready
flop taking the valid pin could not meet both of its 745 um runs for any
clock. The top bench, coverage (100% of lines and branches) and mutants (30 of
30, 20 of 20 control) passed on each version.

The base for it
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - t48
     - Two gated banks
     - Slice pins balanced with a buffer on every pin, 40 ps after the
       top's registers; hold buffers 14,883 (t47: 7,116)
   * - t49
     - The same, placed again
     - Tree latency 405 to 671 ps at CTS (t47: 285 to 560): the bank gates
       at the ends of the column need their clock about 100 ps early
   * - t50
     - Banks on enables, banks of links 4 to 7 clocked up to 35 ps late
     - Flat timing: setup -36.8 ps at SS on scan_out[11], whose kept port
       buffer reached its pin over a detour with 419 ps of slew
   * - t52
     - Scan port buffers placed at their pins
     - Detailed route left 9,867 violations in the north channel's west end
   * - t53
     - Scan port buffers left to repair; slice pins aimed at the top's mean
     - Flat skew 100.9 ps at SS, slice pins 33.1 ps apart
   * - t55
     - Late limit 30 ps; slice pins aimed within 10 ps of the latest
     - Flat timing: hold -2.1 ps at FF on md3_link from its SDFHx4 flop
   * - t56
     - SDFHx4 on links 4 to 7 only
     - Flat timing: hold -1.4 ps at SS on an md input of link 5
   * - t58
     - Routed hold margin 6 ps; slice pins chosen within 15 ps, nearest the
       top's mean less the slice's insertion delay
     - Flat timing passed (setup +44.3 ps, hold +14.8 and +10.4 ps, skew
       76.7 ps). Sign-off failed electrical (see below)

Sign-off of t58 (``signoff/arouca_int.toml``, stopped after 15 checks when the
stage was taken back; nothing recorded) passed slack, LVS, grid, power and
the function checks, and failed on slew at 21 pins::

    FAIL  electrical   7 of 13 items passed, 457 s
        fail slew/func/SS: 21 pins over; worst md7_turn_1_31846/A 0.5468 ns (at most 0.32), input5742/A 0.5186 ns (at most 0.32)

The flow's own extraction reads these pins as high (478 ps at
md7_turn_1_31846/A). They are the time-of-day input buffers, which the placer
put at the west end of the north channel (x 11 um) against pins on the east
half, register bus responses in the north channel, and link 7's turn
repeaters. The time-of-day and AXI4-Lite port buffers lie more than 60 um from
their pins in t47 as well, where nothing broke the limit.

The ECO on it
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Setup at SS (flow)
     - Hold
     - Cause found
   * - e10
     - t48
     - -119.1 ps
     - -39.2 ps (SS, link 0)
     - valid through two full adders; ready through a shared inverter
   * - e11, e12
     - t50
     - not timed
     - -
     - hold repair on every md run added 1,023 buffers, over the allowance
   * - e13
     - t53
     - -122.8 ps
     - +6.8 ps
     - the base's hold, slew and timing buffers on link 4's input (196 ps)
   * - e15
     - t55
     - -41.5 ps
     - -7.5 ps (FF, pkt_out0_ready)
     - two hold buffers on link 6's write pointer (62 ps)
   * - e16
     - t56
     - -32.1 ps
     - +9.7 ps
     - hold repair on the packet ready inputs cost them 25 ps of setup
   * - e17
     - t58
     - -41.6 ps, -22.8 ps on md data
     - +12.5 ps
     - as e16; 443 SLVT swaps did not reach the worst paths

On e17's routed runs, swapping link 6's repeaters from BUFx16f to BUFx12f
(both SLVT) took its worst input from -22.8 ps to -11.6 ps, while BUFx24,
BUFx10 and BUFx8 made it worse (-45.9, -40.3 and -61.5 ps).

Sign-off's timing alone on e17 (``--only slack``) read much worse than the
flow::

    OPEN  slack        40 of 42 items passed, 248 s
        fail setup/func/SS: -0.10247 ns (at least 0), md5_data[78] to gen_port[5].u_md_stage.bank_b[78]$_DFFE_PP_/D; 342 of 17301 endpoints miss

Sign-off's extraction of the same layout gives the same capacitance and total
resistance for a 212 um repeater step (md5_north_1: 39.6 fF and 2.88 kOhm,
against 39.1 fF and 2.87 kOhm in the flow's), but as 8 resistors, one of
2,626 Ohm, with about 30 fF of coupling at the far end, where the flow's has
60 resistors of at most 50 Ohm. Each such step then reads about 50 to 90 ps
slower: md5_north_1 takes 184 ps in sign-off's timing, where the flow reads
steps of that length at about 100 to 115 ps. Shorter steps would help,
but a repeater in every channel on links 4 to 7 needs about 1,400 more
instances than the 12% allows.

Not done
--------

The stage's trial base was not signed off, and no ECO of it was. The flow's
per-corner check does not model sign-off's extraction of the long runs, so it
reads the ECO about 60 to 100 ps better than sign-off.
