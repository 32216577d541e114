s08: slice after the output-flag reset
======================================

The four-state reset check found the packet-out flags unknown after reset
while ``valid`` was low (review table, D4). The output queue's flag entries
got a reset, and the slice was rebuilt from synthesis to GDS and abstracts
(1 min 50 s) and signed off again with ``--record``.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.53057 % (at most 0.5), 3.71 mV at macro_clock_buffer_4 (60.912, 83.7)
    SIGNOFF FAIL int_slice (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - s07
     - s08
   * - Synthesized cells
     - 32,676
     - 32,948
   * - Setup slack SS
     - +43.9 ps
     - +60.8 ps
   * - Hold slack FF
     - +8.6 ps
     - +7.9 ps
   * - Static drop VDD / VSS
     - 0.41% / 0.40%
     - 0.48% / 0.53%
   * - Mutants (all / control)
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20

Both rails' worst point moved to the clock buffer of the lane 4 macro, in the
gap west of the macro, where the macros' own straps end. The small change of
placement was enough to cross the 0.5% share, so the grid's margin there is
thin. Not yet done: straps or a keep-out around the macro clock buffers, and
the check of whether the worst point moves with them. The miss stands in
``signoff/pending``.
