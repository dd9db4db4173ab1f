First partition to GDS
======================

The same netlist as run 01 was taken through the clock tree, routing and GDS to try the back end
of the flow. It reached GDS with no router violations and no global overflow, but the setup miss
from synthesis remained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup WNS / TNS, extracted
     - -303.9 ps / -41.4 ns
   * - hold, worst of SS and FF
     - +7.6 ps, with about 1,450 hold buffers
   * - router violations
     - 0
   * - ``core_clk`` pin to latest flop, SS
     - 218 ps (budget 250)
   * - ``rx_clk`` to the capture flops
     - 132 to 140 ps at SS, 82 to 90 ps at FF (60 to 160), at most 3 ps per lane
   * - ``tx_clk``
     - 117 to 148 ps at SS (at most 350)

The worst path was the receive CRC state register back to itself through about 40 XOR levels.
The clock figures showed that the partition's tree can meet the budget of the second design
review (250 ps from the pin), so that budget was kept. A trial of the sign-off command on this
layout, limited to placement, routing, antenna and clocks, passed placement, routing and clocks.
