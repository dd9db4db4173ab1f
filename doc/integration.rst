Integration notes
=================

These notes are for the chip team that places Lichen on the die-to-die edge. Lichen is one
rectangle with the PHY along its long south edge and the switch core along its north edge. The
sixteen instances of a die stand side by side, all in R0, so that the PHY pins of every instance
face the PHY with straight stubs. The ports, the registers and the link format are in
:doc:`interface`, and the floorplan and the power grid are derived in :doc:`floorplan` and
:doc:`power`.

Figures below come from the routed levels: the partition of run 11 (signed off), the top of run
12 (not signed off, as the README says), and the project's own checks on both in run 13. Where these
notes measured a figure themselves, they say so.

Outline and pins
----------------

The routed block is 522.72 by 130.68 um. The four partitions (122.256 by 70.2 um each) stand on the
south edge at x = 4.32, 134.784, 265.248 and 395.712 um, and the top's strip with the 18 memories
runs above them over the whole width. The table gives the edge of each group of pins, and the
hand-off's pin order files give every pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um from the south-west corner)
   * - south
     - M5
     - ``phy_rx_data_N``, ``phy_rx_valid_N``, ``phy_tx_data_N``, ``rx_clk_N``, ``tx_clk_N``,
       ``rx_rst_n_N``, ``tx_rst_n_N``, each partition's group directly below it
     - 5.5 to 514.8, with ``rx_clk_N`` at 64.956, 195.420, 325.884 and 456.348, and ``tx_clk_N``
       1.008 um east of it
   * - north
     - M5
     - ``sw_tx_*`` west of the centre, ``sw_rx_*`` east of it, ``core_clk`` and ``core_rst_n``
       between them
     - ``sw_tx_data`` 30.2 to 254.0, ``core_clk`` 261.852, ``sw_rx_data`` 268.7 to 492.5
   * - west
     - M4
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then the register port
       (``cfg_*``)
     - test pins 1.3 to 68.9, ``cfg_clk`` 70.572, ``cfg_rdata`` up to 129.3
   * - east
     - 
     - none
     - 

The chip keeps a third of the M7 tracks over the block for its fabric buses. They are reserved as
routing obstructions in north-south stripes 8 um wide every 24 um, the first from x = 8 um, which
makes 22 stripes over the block. The router keeps the block's signal wires out of them, and the
power grid's via stacks from M6 to M8 stand beside them, so the chip can route its buses in the
stripes.

Routing and supply layers
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - partition ``chan``
     - M2 to M6 (clocks M4 to M6), pins on M5
     - M1 and M2 rails, M3 and M5 straps, M6 straps as its supply pins
   * - top ``lichen``
     - M2 to M7 (clocks M4 to M7), pins on M5 and M4, M7 outside the bus stripes only
     - M1 and M2 rails, M5 and M6 straps, M8 straps of 1.6 um every 10.8 um, and M9 straps of
       1.6 um, two pairs in each 16 um gap between the bus stripes, so M8 and M9 carry power only

The partitions' M6 supply pins meet the top's M9 straps through stacked vias. The chip's own grid
above M9 and its bumps are not part of the block.

Note that the top's abstract (``lichen.lef``) does not show this yet. It obstructs every layer from
M1 to M9 over the whole block, the M7 bus stripes included, and gives VDD and VSS only as thin
shapes at the east and west edges on M1, M2, M6 and M8, with no pin on the M9 straps. Until the
abstract opens the stripes and shows the M9 straps as pins, the chip team takes both from the GDS.

Bumps and power pins
--------------------

VDD and VSS enter through the chip's bumps onto the block's M9 straps. The block was designed for
16 um bumps on a 40 um grid, in rows of alternating nets with a VDD row and a VSS row over the
memory row, and columns centred on the die. Each bump feeds every M9 strap of its net that lies
under its pad, at the pad's centre row, and these feed points are the sources of sign-off's drop
analysis of the top.

The table is read from ``signoff/lichen_power.toml`` as committed at e6e3a73, which ``make
power-sources`` writes from the routed top. Every ``make handoff`` lists the file's points again in
the hand-off's manifest, so a change of the bump rows shows there first, and this table must then
be refreshed from it. All points are on M9 (um).

.. list-table::
   :header-rows: 1

   * - Net
     - Feed row y
     - Points
     - Feed points x
   * - VDD
     - 45.36
     - 24
     - 21, 29, 53, 69, 93, 101, 141, 149, 173, 189, 213, 221, 269, 293, 309, 333, 341, 381, 413,
       429, 453, 461, 501, 509
   * - VSS
     - 6.68
     - 18
     - 17, 25, 65, 97, 137, 145, 185, 217, 257, 265, 305, 337, 377, 385, 425, 457, 497, 505
   * - VSS
     - 85.36
     - 18
     - the same as at 6.68

Note that the file holds one VDD row, 60 um below the centre of the memory row (105.36 um), and no
point in a VDD row over the memories. The static drop of the top is at most 2.5% of the supply and
0.5% inside a partition, 3% together. The partition meets its share (0.313% on VDD, run 11). The
top does not: 16.3% on VDD and 5.8% on VSS at 259 mW in run 12, worst at the retransmit store's
memories, so the bump rows and the top's grid are still open work.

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
     - same frequency as ``core_clk`` at any phase, and the lanes are captured on its rising edge
   * - ``tx_clk_N``
     - PHY transmit PLL, 1.0 GHz
     - the PHY captures ``phy_tx_data_N`` on its rising edge
   * - ``cfg_clk``
     - 100 MHz
     - register port only
   * - ``test_clk``
     - tester, 100 MHz
     - every domain in mode ``shift``

No phase relation between clocks is assumed anywhere in the block. The chip's tree for
``core_clk`` ends at the block's port and must be balanced against the latency inside the block.
The table gives it from the port to the clock pins, with clocks propagated on the routed netlists
of both levels and sign-off's extraction. These figures were measured for these notes on the
layouts of runs 11 and 12 in OpenSTA, one corner a session, with the set-up of run 13.

.. list-table:: ``core_clk`` latency from the port (ps)
   :header-rows: 1

   * - Clock pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - top registers and memories
     - 267.6
     - 309.7
     - 343.3
     - 181.7
     - 213.5
     - 238.7
   * - memories alone (estimate)
     - 267.6
     - 278.8
     - 288.7
     - 181.7
     - 192.2
     - 201.2
   * - partition pins
     - 154.0
     - 156.2
     - 158.5
     - 115.2
     - 116.8
     - 118.5
   * - partition registers
     - 340.8
     - 353.9
     - 365.1
     - 230.6
     - 241.3
     - 252.6

The first row counts 5,535 clock pins, 36 of them on the 18 memories, and the last row 6,160
registers in each partition. The partition pins are the first cells behind each copy's
``core_clk`` pin, and the partition's own tree adds 187 to 207 ps at SS behind them. The
switch-side budgets below count from the mean arrival at the top's registers (309.7 ps at SS), and
the hand-off constraints name one register clock pin at that mean.

PHY and switch-core timing at the pins
--------------------------------------

The chip's timing of the block boundary uses these budgets, which the block meets at the slow and
fast corners in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Measured
   * - ``phy_rx_data_N``, ``phy_rx_valid_N``
     - ``rx_clk_N`` at the pin
     - data changes 100 to 550 ps after the clock edge
     - worst lane setup +270.1 ps (SS), hold +52.9 ps (FF), run 13 lane report
   * - ``phy_tx_data_N``
     - ``tx_clk_N`` at the pin
     - 450 ps setup and 40 ps hold at the PHY
     - output setup +144.5 ps (SS, run 11), hold at least +40.0 ps (FF, the partition's worst
       output hold, run 11)
   * - ``sw_*``
     - ``core_clk``, mean register arrival
     - 450 ps input delay, 500 ps output delay
     - setup +67.5 ps (SS), hold +2.3 ps (FF), both on inputs, run 12
   * - ``cfg_*``
     - ``cfg_clk``, mean register arrival
     - 5 ns in and out
     - met, as the top's mode ``func`` passes at SS, TT and FF (run 12)

So the receive capture needs its data stable from 179.9 ps before an ``rx_clk_N`` edge at the pins
(1000 - 550 - 270.1) to 47.1 ps after it (100 - 52.9), a window of 227 ps inside the PHY's 550 ps.
The lanes are captured right at their pins on a short ``rx_clk`` spine, 141 to 148 ps from the pin
at SS with at most 6.3 ps of spread within a lane (run 13). In the layout of run 12 the PHY ports
of the top lie on the partitions' pins with no wire between them, so the partition's figures are
those at the die edge.

Resets
------

Every reset port is active low, may be asserted at any time, and must be held for at least four
cycles of the slower clock of the domains it reaches. The block synchronizes the release in each
domain itself. In ``test_mode`` the synchronizers are bypassed and the resets come from the ports.

The two dies of a link must reset ``core_clk`` together, with their assertions overlapping, because
a core reset restarts the sequence numbers at 0 on both sides. After the reset each receiver
discards everything that arrives for 256 core cycles before it waits for a marker row, so blocks
that were in the PHY when the reset began are never taken as new. A block sent before the far die's
reset arrives within one flight time of it, and so within the discard while the flight stays well
under 256 cycles (the ``stale_blocks`` run resets with 120 words in its PHY delay line).

A reset of one domain alone needs no action on the other die:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Everything in ``core_clk`` restarts, and both dies must reset together, as above.
   * - ``rx_rst_n_N``
     - Partition ``N`` loses lock and alignment, and the far transmitter's replay resends the
       cells in flight on that channel.
   * - ``tx_rst_n_N``
     - Partition ``N``'s four transmit lanes restart together, and the cells in flight are resent
       after the far receiver realigns.
   * - ``cfg_rst_n``
     - The register handshake restarts, and the registers keep their values.

No port accepts a transfer while the logic behind it is in reset.

PHY flight time
---------------

The credit manager takes a returned count only if it lies 1 to 127 ahead of the one it holds
(:doc:`interface`, Link protocol). That is safe only while a report is less than 128 deliveries of
its class old when it arrives. A report ages by every delivery of its class on the far die from
the moment its framer reads the count until the near die's credit manager takes it, so its age
grows with the PHY's flight time.

The ``stale_blocks`` testbench run has a PHY delay line of 120 words on every lane (120 ns at
1.0 GHz) and ends with one class at full rate. Its reports arrive up to 126 deliveries old. Part
of that age comes from the pipelines on both dies, so the age grows at most in proportion to the
delay, and 128 would be reached at about 122 ns at the earliest. The PHY's one-way latency, from
``phy_tx_data_N`` on one die to ``phy_rx_data_N`` on the other, must therefore be at most 120 ns,
the delay that this run covers, and the margin above it is about 2 ns.

Full rate needs a far shorter flight, because the 128-cell window must cover the whole
acknowledgement round trip. The throughput figures (1.1628 cycles per cell in each direction) were
measured with a PHY delay of 3 words. ``REPLAY_TIMEOUT`` must exceed that round trip, including
the PHY latency in both directions.

Configuration
-------------

Nothing needs to be written before traffic starts. ``CLASS_LIMIT_k`` sets how many cells of class
``k`` can be in flight. A class that runs alone at full rate needs a limit of about 150, because its
credits return through delivery on the far die and a control block that reports the class. The reset
value is 200. ``REPLAY_TIMEOUT`` is 512 core cycles at reset.

Test
----

Mode ``shift`` selects ``test_clk`` for every domain when ``test_mode`` is 1, and ``scan_en``
enables the shift. Chains stay within one clock domain and one level, and each holds at most 1,000
flops. ``scan_in`` and ``scan_out`` bits ``12N+11:12N`` carry partition ``N``'s twelve chains, and
bits 59:48 the top's. The lengths are those of the layout's chain reports of runs 11 and 12.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock domain
     - Flops per chain
   * - ``12N`` to ``12N+6``
     - partition ``N``
     - ``core_clk``
     - 758
   * - ``12N+7``
     - partition ``N``
     - ``core_clk``
     - 754
   * - ``12N+8``
     - partition ``N``
     - ``tx_clk``
     - 444
   * - ``12N+9``, ``12N+10``
     - partition ``N``
     - ``rx_clk``
     - 782
   * - ``12N+11``
     - partition ``N``
     - ``rx_clk``
     - 780
   * - 48 to 58
     - top
     - ``core_clk``
     - 501
   * - 59
     - top
     - ``cfg_clk``
     - 67

That is 8,848 scan flops in each partition and 5,578 in the top. The scan flops of ASAP7 have only
an inverted output, so a chain may invert its data. Two parts of the test mode are still open: the
top misses setup and hold in mode ``shift`` (run 12, because the partition's views carry mode
``func`` only and ``test_clk`` has no tree of its own at the top), and the scan shift simulation of
the routed netlists loses the first bit of 25 of the 60 chains (run 13).

Hand-off views
--------------

``make handoff`` collects the views of both levels into one folder (``build/handoff``) with a
manifest, ``MANIFEST.txt``. It takes the layout flow's final results and sign-off's own extraction
of the same layout as files, and never runs sign-off itself, so it is run after ``make signoff``. It
stops if any input is missing, if the layout is not the one that sign-off extracted, if a pin order
differs from the routed layout, or if a constraint file does not read cleanly on its own.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``chan.gds``, ``lichen.gds``
     - layout, with the cells' layouts merged, and the top holds the partition's layout as a cell
   * - ``chan.lef``, ``lichen.lef``
     - abstract
   * - ``chan.v``, ``lichen.v``
     - routed netlist, with fill, decap and tap instances
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction at each corner, equal at all three because the kit has one RC set
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, each written in a session of its own
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, stand-alone
   * - ``chan_pin_order.txt``, ``lichen_pin_order.txt``
     - pin order as committed, checked against the routed layout
   * - ``MANIFEST.txt``
     - each file's level, view, modes or corner, source and sign-off run, the commit and whether
       the work tree was clean, the bump feed points, and SHA-256 sums

The memories have no layout in the kit, so they are empty cells in the top's GDS, and the chip
team must replace them with production memories of the same size and port arrangement.

The partition's Liberty is to hold both modes at each corner, the ``func`` arcs under
``when: !test_mode`` and the ``shift`` arcs under ``when: test_mode``, each corner written in a
session of its own from constraints without the clock port's driving cell. The views of the layout
of run 11 still carry mode ``func`` only, and so do the top's views. The manifest states, for
every Liberty file, which modes it holds, as read from its arcs.

The committed constraints count the switch-side and register budgets from the mean clock arrival
at the registers through a helper of the sign-off command, which the chip team does not have. The
hand-off constraints are the committed ones with that helper written out: each budget is given
against one register clock pin whose arrival is at the mean at SS, with sign-off's parasitics, and
the file's header gives both arrivals. Each is then read on the routed netlist by OpenSTA in a
session that never loaded the helper, and must give no warning and the same constraints as the
committed file. The top's constraints are read with the partition as its timing view, as sign-off
reads them. ``make handoff-bad`` shows that this check rejects a file that still sources the helper
and names a missing port, and that a missing input stops the hand-off.

Estimates
---------

The memories are the ASAP7 platform's ``fakeregfile_128x64``, whose timing view is typical only.
They are derated by 10% at every corner. Every figure that depends on them is an estimate: the
top's setup and hold, the top's timing views, the latency to the memories' clock pins above, and
the top's power and static drop, which count each memory as 3.5 mW. The partition holds no memory,
so its figures are not estimates.
