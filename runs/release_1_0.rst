Release 1.0: make signoff from a clean checkout
==============================================

Release 1.0 is commit 6c6d017. A fresh clone of that commit, with ``build/``
linked to an empty folder, ran ``make signoff`` and then ``make handoff`` on 15
cores (flow at 8 threads, sign-off at 6 jobs), from 01:20 to 03:43 UTC. Later
commits change only documents and run records.

The top ECO's database (``make top-eco-gds``, 6 min 10 s) was built in the
same checkout beside the top's sign-off, to save time. ``make signoff`` found
it up to date when it came to that part. Every database came out equal, byte
for byte, to the delivered runs: the slice of s10, the top of t47, the slice
ECO of se01 and the top ECO of e28 (DEF, netlist and GDS compared).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - ``signoff-slice``: slice flow, checks, scan shift, sign-off
     - 01:20 to 01:40
     - ``SIGNOFF PASS int_slice: 29 passed``
   * - ``signoff-top``: top flow to GDS, sign-off
     - 01:40 to 02:34
     - ``SIGNOFF PASS arouca_int: 30 passed``
   * - ``signoff-slice-eco``
     - 02:34 to 02:51
     - ``SIGNOFF PASS int_slice_eco: 30 passed``
   * - ``top-eco``: the ECO flow's own timing check
     - 02:51
     - Fails, as designed while the ECO misses: ``the ECO misses at SS:
       setup -16.3 ps, hold 25.6 ps``
   * - ``signoff-top-eco``
     - 02:51 to 03:40
     - ``SIGNOFF OPEN arouca_int_eco (not signed off): 29 passed; open:
       slack, electrical`` (both in ``signoff/pending``)
   * - ``signoff-own``: the project's own checks
     - 03:40 to 03:42
     - All pass but ``flat-timing-eco`` (pending)
   * - ``make handoff``
     - 03:42 to 03:43
     - Both revisions' views and manifests in ``build/handoff/``

``make signoff`` took 141 min and ended with status 2, on ``top-eco`` and
``signoff-own``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - int_slice
     - arouca_int
     - int_slice_eco
     - arouca_int_eco
   * - Setup at SS (sign-off)
     - +54.3 ps
     - +45.0 ps
     - +16.5 ps
     - -53.3 ps (221 endpoints); outputs -4.6 ps
   * - Hold at FF (sign-off)
     - +8.5 ps
     - +9.8 ps
     - +8.7 ps
     - +3.2 ps
   * - Port skew at SS, clk_core (at most 47.05 ps)
     - 13.3 ps
     - 30.1 ps
     - 13.3 ps
     - 25.9 ps
   * - Slew at SS (at most 0.32 ns)
     - 0.230 ns
     - 0.278 ns
     - 0.231 ns
     - 9 pins over, worst 0.385 ns
   * - Static drop VDD / VSS
     - 0.41% / 0.40%
     - 2.09% / 2.07%
     - 0.41% / 0.40%
     - 2.10% / 2.07%
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - Frozen design (ports, logic, clock tree)
     - n/a
     - n/a
     - 0 changes
     - 0 changes

The own checks, base and ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (s10, t47)
     - ECO (se01, e28)
   * - Flat timing at SS: setup, hold
     - +47.5 ps, +12.1 ps
     - -13.6 ps (out of the slices at 50%), +14.9 ps
   * - Flat timing at FF: setup, hold
     - +205.1 ps, +10.4 ps
     - +134.9 ps, +10.4 ps
   * - Register skew at SS / FF (at most 100 ps)
     - 64.3 / 66.0 ps
     - 63.6 / 60.9 ps
   * - Slice clock pins at SS / FF (within 20 ps)
     - 17.1 / 14.0 ps
     - 15.9 / 10.8 ps
   * - Scan shift
     - 13 of 13 chains
     - 13 of 13 chains
   * - Block drop VDD / VSS (3%)
     - 2.508% / 2.469%
     - 2.508% / 2.469%
   * - SLVT share, slice / top / block
     - 5.3% / 1.2% / 4.9%
     - 5.5% / 11.5% / 6.1%
   * - Floorplan: eight slices in one column, channels at most 12 um
     - pass
     - pass
   * - Four-state reset check (RTL)
     - pass
     - the same RTL

What failed
-----------

The top's ECO revision, on setup at SS (md6_data[82], -53.3 ps), on output
setup (md6_ready, -4.6 ps) and on slew at 9 pins, all on the metadata runs
from the south edge, and flat timing of the ECO revision on setup at SS
(-13.6 ps, on ``pkt_out*_error`` out of the slices at the ECO's 50% and on the
md ready and link outputs). Each has its row in ``signoff/pending``.

Not run
-------

Flat timing and the project's other own checks ran at SS and FF only, not
at TT. The hand-off views were built and listed but not read into a chip
level.
