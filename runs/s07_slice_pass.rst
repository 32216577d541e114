s07: slice sign-off passes
==========================

The whole sign-off of the slice on the layout of s06, with the testbench's
``tod_merge`` run settled by the interface's time-of-day rule and the slice's
reserved and unused inputs listed with their reasons, passed every group and
recorded its figures in ``runs/signoff.csv``.

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS int_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack SS / TT / FF
     - +43.9 / +200.2 / +259.0 ps
   * - Hold slack FF / TT / SS
     - +8.6 / +16.3 / +25.2 ps
   * - Clock latency SS, skew, slew at TT
     - 229.3 ps, 35.7 ps, 33.2 ps
   * - Static drop VDD / VSS
     - 0.41% / 0.40% (share 0.5%)
   * - Power on the sustained workload
     - 78.1 mW (58.9 mW of it in the register files)
   * - Cells (synthesis, logic), placed cells
     - 32,676, 32,518, 42,061
   * - Mutants, coverage
     - 27 of 30 and 19 of 20 caught (20 of 20 with the later bench of
       commit 9611e14), lines and branches 100%

Notes that the run printed and that limit what it shows: the register files
have a typical view only, so paths through them and their power are estimates;
the DRC deck ran on 38 of the die's 190 windows; 53 of 27,868 compare points
of the RTL check rest on 20,000 random cycles (the UDP checksum partial sums
in ``hdr_update``); the slice is judged alone, so flat skew and the top's
share of the drop are not part of this run.

Mutants that survived in this run: ``u_merge.code[8]`` stuck at 1, the
header-leaving term of the credit hold-back inverted, ``reg_addr[2]`` stuck at
1 in the ``RX_PACKETS`` decode, and the clear decode of ``ERRORED`` inverted.
The bench then cleared the counters one at a time and read them all after each
clear, which catches the last one (control draw 20 of 20). The other three
stay, each checked by hand against the bench's traces: the decode one only
changes the answer to a word that the top never sends to a slice, the
header-leaving one returns a held credit one cycle later, which the interface
leaves open, and the merge select changed no output bit in any run.
