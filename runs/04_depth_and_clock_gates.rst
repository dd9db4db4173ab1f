Elastic depth and clock gates
=============================

With clock gates on the wide storage and the CRC terms as masks, the partition was synthesized at
each accepted elastic FIFO depth (commit 94c7a2d, depth changed in a copy of the package for 3, 4
and 5).

.. list-table::
   :header-rows: 1

   * - ``ELASTIC_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - Slack by estimate (ps)
   * - 3
     - 22,896
     - 8,172
     - 4,063
     - +97
   * - 4
     - 23,299
     - 8,460
     - 4,170
     - +102
   * - 5
     - 23,756
     - 8,748
     - 4,278
     - +96
   * - 6
     - 24,180
     - 9,036
     - 4,381
     - +100

The clock gates took the partition from 35,400 to about 24,000 cells, because each gated group
loses its enable multiplexers. Depth 6 comes nearest the planned 26,000 cells, and it is also the
only depth that absorbs two blocks of lane skew (the receive-path bench, swept by one lane's
skew, lost alignment at 13, 89, 179 and 207 bits for depths 3 to 6, and held at 0, 55, 138 and
179). So ``ELASTIC_DEPTH`` is 6. The top synthesizes to 18,168 cells (planned 19,000) with 99 ps
to spare.

At this point 4% of the partition's cells and 4% of the top's were SLVT, against the limit of 25%.
