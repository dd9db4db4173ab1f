Top with the 60 um strip
========================

With the 60 um strip, the central channel and the store-side regions, global routing of the top
finished with no overflow: 807 nets span the centre against 2,280 tracks. Detailed routing did not
close.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Other
   * - clock tree
     - +49.0 ps
     - +39.7 ps
     - +15.1 ps
     - 6,723 hold buffers
   * - global route, after repair
     - +5.5 ps
     - +48.5 ps
     - +11.9 ps
     - no overflow, 10,749 repair buffers
   * - detailed route
     -
     -
     -
     - 5,270 violations after 4 rounds

About 2,850 violations were shorts at the partitions' north-edge pins, where wires reach the
inner end of each M5 pin under the partition abstract's obstruction, which was written bloated
over the whole occupied layer. Most of the rest lie near the macros' M4 pins and the power
straps. The clock trunk was balanced to within 2 ps, but its taps carry from 4 to 1,138 sinks, so
the partition pins came out at 201 to 237 ps (budget about 120) and the top's flops up to 470 ps
(budget 270 to 350). The next run writes the partition abstract with its pins open and balances
the sinks per tap.
