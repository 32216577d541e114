s04: choice of RECORD_WORDS
===========================

``RECORD_WORDS`` was synthesized at 12, 11, 10 and 9 with the slice's own
synthesis script, with three synthesis seeds each since the cell count moves by about 400
between seeds.

.. list-table::
   :header-rows: 1

   * - RECORD_WORDS
     - Cells, seed 0
     - Cells, mean of 3 seeds
     - Registers
   * - 12
     - 33,624
     - 33,654
     - 9,100
   * - 11
     - 32,918
     - 33,171
     - 8,972
   * - 10
     - 32,665
     - 32,984
     - 8,844
   * - 9
     - 32,684
     - 32,559
     - 8,716

Each word costs about 370 cells, so no value reaches the plan's 26,000 cells
per slice. The rule is the value that comes nearest, which is 9. Bitmaps of up
to 9 words are inserted and longer ones pass as unsupported, and the sustained
workload uses 9-word records. The slice stays far above the estimate: the
merge alone is about 19,000 cells and the input half about 15,000, and about
6,000 cells are inverters beside the kit's QN-only scan flops.
