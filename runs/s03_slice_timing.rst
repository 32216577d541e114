s03: slice timing met at placement
==================================

After s02 the slice's remaining misses were in the input half (record sum,
descriptor queue write) and the output select toward the east pins, and
synthesis had put in 1,542 clock gates of about six flops each. The changes:

- Clock gates only for groups of 8 to 16 register bits (1,542 to 509 gates,
  about 1,100 cells fewer).
- The descriptor queue became a head register that the record builder reads
  directly, with a seven-entry ring behind it, and its entries are written
  whatever the packet's class (about 960 cells fewer).
- The ring's sideband became a 2-bit end code per beat, with the empty count
  and error flag in the unused last byte of a short last beat (about 680
  cells fewer).
- The flop that selects the output queue entry is kept in 17 copies toward the
  east pins.
- The credit hold-back of the interface document, which keeps the 8-entry
  descriptor queue from overflowing while the MAC stalls.

.. list-table::
   :header-rows: 1

   * - State
     - Cells
     - Clock gates
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - RTL after s02's fixes
     - 36,715
     - 1,542
     - +36.6
     - 0
     - 46.8%
   * - Clock-gate groups of 8 to 16 bits
     - 34,909
     - 583
     - +48.1
     - 0
     - 44.9%
   * - s03, all changes
     - 33,624
     - 509
     - +33.7
     - 0
     - 43.4%

The slice's equivalence check passed on the synthesized and on the placed,
scan-stitched netlists. Hold, the clock tree and the fast corner were not yet
run.
