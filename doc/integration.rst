Integration notes
=================

These notes are for the chip team that places Lichen on the die-to-die edge. The ports, the
registers and the link format are in :doc:`interface`. The views that the hand-off contains are
listed at the end.

Placement on the die
--------------------

Lichen is a rectangle of about 4:1. The PHY sits along the long south edge, and the switch core
along the north edge. The sixteen instances of a die are placed side by side, all in R0, so that
the PHY pins of every instance face the PHY with straight stubs.

The block routes signals on M1 to M7. A third of the M7 tracks over the whole block is kept free
for the fabric buses that cross it, as routing blockages in north-south stripes 8 um wide every
24 um. M8 and M9 carry power only.

Power
-----

VDD and VSS come in from the chip's bumps through M9 and M8. The block expects 16 um bumps on a
40 um grid, alternating VDD and VSS, with a VDD row and a VSS row over the memory strip along the
north edge. The static drop inside the block is at most 3% of the supply, 0.5% of which is spent
inside the partitions and 2.5% in the top's grid. The chip's own grid above the bumps is not part
of this budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Notes
   * - ``core_clk``
     - chiplet PLL, 1.0 GHz
     - enters at the centre of the north edge
   * - ``rx_clk_N``
     - forwarded by the PHY with partition ``N``'s lanes
     - same frequency as ``core_clk``, any phase; the lanes are captured on its rising edge
   * - ``tx_clk_N``
     - PHY transmit PLL, 1.0 GHz
     - the PHY captures ``phy_tx_data_N`` on its rising edge
   * - ``cfg_clk``
     - 100 MHz
     - register port only
   * - ``test_clk``
     - tester, 100 MHz
     - every domain in scan modes

No phase relation between clocks is assumed anywhere in the block. The chip's timing of the
block boundary uses the port budgets below, which the block meets at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``phy_rx_data_N``, ``phy_rx_valid_N``
     - ``rx_clk_N`` at the pin
     - data changes 100 to 550 ps after the clock edge
   * - ``phy_tx_data_N``
     - ``tx_clk_N`` at the pin
     - 450 ps setup and 40 ps hold at the PHY
   * - ``sw_*``
     - ``core_clk``
     - 450 ps input delay, 500 ps output delay
   * - ``cfg_*``
     - ``cfg_clk``
     - 5 ns in and out

Resets
------

Every reset port is active low and may be asserted at any time. The block synchronizes the release
in each domain itself.

The two dies of a link must reset ``core_clk`` together, with their assertions overlapping, because
a core reset restarts the sequence numbers at 0 on both sides. After the reset, each receiver
ignores the lanes for 256 core cycles, so blocks still in flight from before the reset are never
taken as new. A reset of one ``rx_clk``, ``tx_clk`` or ``cfg_clk`` domain alone needs no action on
the other die, because the link's replay recovers the cells in flight.

Configuration
-------------

Nothing needs to be written before traffic starts. ``CLASS_LIMIT_k`` sets how many cells of class
``k`` can be in flight. A class that runs alone at full rate needs a limit of about 150, because its
credits return through delivery on the far die and a control block that reports the class. The reset
value is 200. ``REPLAY_TIMEOUT`` (512 core cycles at reset) must exceed the longest acknowledgement
round trip of the link, including the PHY latency in both directions.

Test
----

Mode ``shift`` selects ``test_clk`` for every domain when ``test_mode`` is 1. Chains stay within one
clock domain and one level, and each holds at most 1,000 flops. ``scan_in`` and ``scan_out`` bits
``12N+11:12N`` carry partition ``N``'s twelve chains, and bits 59:48 the top's. The scan flops of
ASAP7 have only an inverted output, so a chain may invert its data; the chain report lists the
inversion of each chain. The reset synchronizers are bypassed in ``test_mode``, so resets come from
the ports.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``chan``
     - Top ``lichen``
   * - Layout
     - GDS
     - GDS, with the partitions as instances
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - Netlist
     - Verilog
     - Verilog
   * - Parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - Constraints
     - SDC for modes ``func`` and ``shift``
     - SDC for modes ``func`` and ``shift``
   * - Pin order
     - pin placement script
     - pin placement script

The memories are the ASAP7 platform's ``fakeregfile_128x64``, whose timing view is typical only.
Every timing figure that depends on them is an estimate, and the chip team must replace them with
the production memories of the same size and port arrangement.
