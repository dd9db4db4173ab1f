Integration notes
=================

These notes are for the chip team that places Lichen on the die-to-die edge. Lichen is one
rectangle with the PHY along its long south edge and the switch core along its north edge. The
sixteen instances of a die stand side by side, all in R0, so that the PHY pins of every instance
face the PHY with straight stubs. The ports, the registers and the link format are in
:doc:`interface`, and the floorplan and the power grid are derived in :doc:`floorplan` and
:doc:`power`.

Release 1.6 is release 1.3 with three functional ECOs on the top, all in the credit path.
Release 1.4's takes a returned count that lies ahead of the stored one by at least 1 and by no more
than the credits outstanding, where release 1.3 took it only when it lay 1 to 127 ahead. Release
1.5's takes the counts of class ``k`` from channel ``k`` mod 4 only, where release 1.4 took the
lowest channel's. Release 1.6's makes partition ``c``'s control blocks carry only the counts of
classes ``c`` and ``c`` + 4, so a class is reported in every second cell of its channel (PHY flight
time and Configuration, below), and both dies of a link must run it. Outline, pins, pin order,
clock tree, power grid and the partition are those of release 1.3, and no released cell of the top
moved in any ECO. Figures below come from the run of release 1.3 (run 24), which rebuilt both
levels from a clean checkout of commit dad747d (the design at cd9b0db), ran sign-off on each and
then the project's own checks on the routed netlists with sign-off's extraction and the hand-off
constraints. The release run of 1.6 (run 34) rebuilt the same layouts and then the three ECOs, and
read the figures of these notes on release 1.6's top as run 24 read them or within a few tenths:
the top's latest register at 316.0 ps at SS against 315.9 ps, the skew across the hierarchy at
72.7 ps against 73.1 ps, and the top's drop at 2.20% and 2.22%, as in run 24. The partition and
release 1.6's top pass their sign-off in that run, and every one of the project's own checks passes
on release 1.6's top. Where these notes measured a figure themselves, they say so.


Outline and pins
----------------

The routed block is 522.72 by 131.76 um (68,874 um2). The four partitions (121.824 by 70.2 um,
8,552 um2 each) stand on a port band of 1.08 um along the south edge, and the top's strip with the
18 memories runs above them over the whole width. The band holds one buffer for each PHY, clock and
reset port of the south edge, in line with the partition pin that it feeds (:doc:`floorplan`, Port
band), so every south port stands directly below its partition pin. The partitions are placed as
follows, with 8.208 um channels between them:

.. list-table:: Partitions and their south ports in run 24, um
   :header-rows: 1

   * - Instance
     - Lower-left corner (x, y)
     - Ports below it
     - ``rx_rst_n_N``
     - ``rx_clk_N``
     - ``tx_clk_N``
     - ``tx_rst_n_N``
   * - ``u_chan_0``
     - 5.184, 1.08
     - 6.396 to 123.804
     - 64.620
     - 65.580
     - 66.588
     - 67.596
   * - ``u_chan_1``
     - 135.216, 1.08
     - 136.428 to 253.836
     - 194.652
     - 195.612
     - 196.620
     - 197.628
   * - ``u_chan_2``
     - 265.248, 1.08
     - 266.460 to 383.868
     - 324.684
     - 325.644
     - 326.652
     - 327.660
   * - ``u_chan_3``
     - 395.280, 1.08
     - 396.492 to 513.900
     - 454.716
     - 455.676
     - 456.684
     - 457.692

The next table gives the edge of each group of pins. Positions are measured along the edge from
the south-west corner, as the routed layout of the release run places the pins. The hand-off's
pin order files give every pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - south
     - M5
     - 1,056 pins: ``phy_rx_data_N``, ``phy_rx_valid_N``, ``phy_tx_data_N``, ``rx_clk_N``,
       ``tx_clk_N``, ``rx_rst_n_N``, ``tx_rst_n_N``, each partition's group directly below it
     - 6.396 to 513.900, clocks and resets as in the table above
   * - north
     - M5
     - 1,054 pins: ``sw_tx_*`` west of the centre, ``sw_rx_*`` east of it, ``core_rst_n`` and
       ``core_clk`` between them
     - ``sw_tx_data`` 30.204 to 254.028, the other ``sw_tx_*`` to 260.124, ``core_rst_n``
       260.844, ``core_clk`` 261.852, ``sw_rx_*`` from 262.572, ``sw_rx_data`` 268.716 to
       492.492
   * - west
     - M4
     - 208 pins: ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then the
       register port (``cfg_*``)
     - ``test_clk`` 1.260, ``scan_in`` 2.988 to 36.204, ``scan_out`` 36.780 to 69.996,
       ``cfg_clk`` 71.628, ``cfg_rdata`` 108.732 to 130.428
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
     - M1 and M2 rails, thin M3 straps, an M4 pair along the port band, M5 straps in pairs every
       5.4 um with a second pair in each channel between partitions and stubs between the pins in
       the port band, M6 pairs, a grid of its own over each memory, and M8 and M9 straps of 2 um
       that alternate VDD and VSS every 3 um (M8 east and west over the strip, M9 north and south
       over the whole die), with an M8 pair of 0.32 um along the port band, so M8 and M9 carry
       power only

The partitions' M6 supply pins meet the top's M9 straps through stacked vias. The port band's rails
are fed along its M4 pair from M5 stubs between the pins, which stacks join to an M8 pair along the
band, and that pair meets every M9 strap of its net (Power grid, Top, in the power page). The chip's
own grid above M9 and its bumps are not part of the block.

The top's abstract (``lichen.lef``) shows both. It obstructs M1 to M6 and M8 over the whole block,
leaves M7 open over the 22 bus stripes, and gives VDD and VSS as the block's M9 straps, each whole,
87 of each net, with no M9 obstruction. The abstract is written only if no shape of the block (a
routed wire, a supply shape or a via's landing) stands on M7 inside a stripe; ``make abstract-bad``
shows it refusing a block with one such shape. From the abstract of the routed top::

   PIN VSS
     DIRECTION INOUT ;
     USE GROUND ;
     PORT
       LAYER M9 ;
         RECT  516.500 0.000 518.500 131.760 ;
         RECT  510.500 0.000 512.500 131.760 ;
         ...
   OBS
     ...
     LAYER M6 ;
      RECT  0 -0.023 522.72 131.777 ;
     LAYER M7 ;
      RECT  0.000 -0.023 8.000 131.777 ;
      RECT  16.000 -0.023 32.000 131.777 ;
      RECT  40.000 -0.023 56.000 131.777 ;
      ...
      RECT  496.000 -0.023 512.000 131.777 ;
      RECT  520.000 -0.023 522.720 131.777 ;
     LAYER M8 ;
      RECT  0 -0.023 522.72 131.777 ;

Bumps and power pins
--------------------

VDD and VSS enter through the chip's bumps onto the block's M9 straps. The block was designed for
16 um bumps on a 40 um grid, in rows of alternating nets with a VDD row 20 um above and a VSS row
20 um below the centre of the memory row (105.36 um). The 13 columns are centred on the die, from
x = 21.36 to 501.36 um. Each bump feeds every M9 strap of its net that lies under its pad, which
gives three points a bump and 78 for each net. The points lie at the centre of the part of the pad
over the die, so the north VDD row and the south VSS row, whose pads reach past the die's edges,
are fed 0.8 and 1.32 um inside their centres. These feed points are the sources of sign-off's drop
analysis of the top.

The table is read from ``signoff/lichen_power.toml`` as committed at dad747d, which the top's
sign-off of run 24 used, and which the finish stage of that run wrote again with the same
points. ``make power-sources`` writes the file from the routed top, and every ``make handoff`` lists
its points again in the hand-off's manifest, so a change of the bump rows shows there first, and
this table must then be refreshed from it. All points are on M9 (um).

.. list-table::
   :header-rows: 1

   * - Net
     - Bump row y
     - Feed row y
     - Points
     - Feed points x
   * - VDD
     - 125.36
     - 124.56
     - 39
     - 16.5, 22.5, 28.5, 52.5, 58.5, 64.5, 94.5, 100.5, 106.5, 136.5, 142.5, 148.5, 172.5, 178.5,
       184.5, 214.5, 220.5, 226.5, 256.5, 262.5, 268.5, 292.5, 298.5, 304.5, 334.5, 340.5, 346.5,
       376.5, 382.5, 388.5, 412.5, 418.5, 424.5, 454.5, 460.5, 466.5, 496.5, 502.5, 508.5
   * - VSS
     - 85.36
     - 85.36
     - 39
     - 13.5, 19.5, 25.5, 55.5, 61.5, 67.5, 97.5, 103.5, 109.5, 133.5, 139.5, 145.5, 175.5, 181.5,
       187.5, 217.5, 223.5, 229.5, 253.5, 259.5, 265.5, 295.5, 301.5, 307.5, 337.5, 343.5, 349.5,
       373.5, 379.5, 385.5, 415.5, 421.5, 427.5, 457.5, 463.5, 469.5, 493.5, 499.5, 505.5
   * - VDD
     - 45.36
     - 45.36
     - 39
     - the same as at 124.56
   * - VSS
     - 5.36
     - 6.68
     - 39
     - the same as at 85.36

The static drop is at most 0.5% of the supply inside a partition, from its M6 supply pins, and
2.5% at the top, from the bumps to the partition pins and the top's own cells, 3% together.
Sign-off of run 24 reads:

.. list-table:: Static drop in run 24
   :header-rows: 1

   * - Level
     - Rail
     - Limit
     - Drop
     - Worst point (x, y in um, in the level's own outline)
   * - partition
     - VDD
     - 0.5%
     - 0.298% (2.09 mV)
     - (24.5, 1.9)
   * - partition
     - VSS
     - 0.5%
     - 0.314% (2.20 mV)
     - (24.5, 2.2)
   * - top
     - VDD
     - 2.5%
     - 2.199% (15.39 mV)
     - (421.0, 105.5), the reorder store's bank 4
   * - top
     - VSS
     - 2.5%
     - 2.218% (15.53 mV)
     - (421.0, 105.1), the same memory
   * - both levels
     - worse rail of each, added
     - 3%
     - 2.531%
     -

Each level is analysed at its power in the testbench's workload run at TT: 16.74 mW for the
partition and 252.1 mW for the whole block at the top. Both levels are within their shares. The
port band under the partitions, fed from the M9 straps since run 18, reads 1.47% on VDD and 0.71% on
VSS at its worst points.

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
     - every domain in mode ``shift``, through a placed distribution at the top to both of the
       top's clock selects and to each partition's ``test_clk`` pin

No phase relation between clocks is assumed anywhere in the block. The chip's tree for
``core_clk`` ends at the block's port and must be balanced against the latency inside the block.

The table gives it from the port, as the project's clock report of run 24 reads it in mode
``func``, with clocks propagated on the routed netlists of both levels and sign-off's extraction.

.. list-table:: ``core_clk`` latency from the port in run 24, ps
   :header-rows: 1

   * - Clock pins
     - SS
     - FF
     - Limit
   * - top registers and memories, earliest
     - 282.9
     - 189.6
     - at least 270 (plan, SS)
   * - top registers and memories, latest
     - 315.9
     - 217.2
     - at most 350
   * - top registers, mean (the hand-off constraints' header)
     - 297.3
     - 201.5
     -
   * - top skew
     - 33.0
     - 27.6
     - at most 80
   * - partition ``core_clk`` pins (four copies)
     - 147.4 to 152.5
     - 107.7 to 111.8
     -
   * - partition pin to its latest register
     - 202.9 to 203.4
     - 127.7 to 128.0
     - at most 250 (plan, SS)
   * - partition registers, latest
     - 350.3 to 356.0
     - 235.4 to 239.8
     - at most 590
   * - skew within a partition
     - 20.1
     - 14.6
     - at most 80
   * - skew across the hierarchy
     - 73.1
     - 50.2
     - at most 100

The partition pins are the first cells behind each copy's ``core_clk`` pin, and the partition's own
tree adds the pin-to-register figure behind them.

Release 1.2 took out the delay buffer ahead of the top's trunk and raises the deliberately early
branches to a floor instead, with a smaller buffer at the trunk's root (:doc:`floorplan`, Clock
trunk): the top's latest registers moved from 349.8 ps (run 19) to 325.9 ps (run 20) at SS, and
the skew across the hierarchy read 84.9 ps at SS (83.3 ps in run 19). In run 24 the top's latest
registers read 315.9 ps and the skew across the hierarchy 73.1 ps, both at SS.

The switch-side budgets below count from the mean arrival at the top's registers, 297.3 ps at SS
and 201.5 ps at FF with sign-off's parasitics in run 24, and the hand-off constraints name one
register clock pin near that mean at both corners
(``u_top_rx.u_delivery.delivered_count[40]$_SDFFE_PP0P_/CLK``, at 297.7 ps at SS and 201.1 ps at
FF).

PHY and switch-core timing at the pins
--------------------------------------

The chip's timing of the block boundary uses these budgets. The block meets them at the slow and
fast corners in mode ``func``.

.. list-table:: Port timing in run 24
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Measured
   * - ``phy_rx_data_N``, ``phy_rx_valid_N``
     - ``rx_clk_N`` at the pin
     - data changes 100 to 550 ps after the clock edge
     - all 16 lanes pass; worst setup +169.0 ps (SS), hold +72.4 ps (FF), lane report
   * - ``phy_tx_data_N``
     - ``tx_clk_N`` at the pin
     - 450 ps setup and 40 ps hold at the PHY
     - output setup +81.7 ps (SS, the top's sign-off), hold at least +48.2 ps (FF, the top's worst output hold in its sign-off)
   * - ``sw_*``
     - ``core_clk``, mean register arrival
     - 450 ps input delay, 500 ps output delay
     - setup +55.4 ps (SS, on an input), hold at least +6.9 ps (FF, the top's worst path in mode ``func``), the top's sign-off
   * - ``cfg_*``
     - ``cfg_clk``, mean register arrival
     - 5 ns in and out
     - met, as the top's mode ``func`` passes at SS, TT and FF

So the receive capture needs its data stable from 281.0 ps before an ``rx_clk_N`` edge at the pins
(1000 - 550 - 169.0) to 27.6 ps after it (100 - 72.4), a window of 308.6 ps inside the PHY's 550 ps.

The lanes are captured right at their pins on a short ``rx_clk`` spine, 132.3 to 140.8 ps from the
partition pin at SS with at most 6.0 ps of spread within a lane (clock report of run 24).

Each PHY port passes through one buffer in the port band on its way to or from its partition pin
(the ``rx_clk_N`` port reaches its partition pin 53.0 ps after the port at SS), and the lane report
and flat timing start at the top's ports, so these figures hold at the die edge.

Resets
------

Every reset port is active low, may be asserted at any time, and must be held for at least four
cycles of the slower clock of the domains it reaches. The block synchronizes the release in each
domain itself. In ``test_mode`` the synchronizers are bypassed and the resets come from the ports.
The bypass is an AND-OR kit cell (AO22) behind each synchronizer rather than a synthesized
multiplexer, so that with ``test_mode`` at 0 a port's reset reaches the logic only through its
synchronizer. ``test_mode`` must therefore be held at 0 in functional operation, because at 1 it
hands every reset straight to its port.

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

The credit manager takes a class's returned counts from the class's report channel only, and takes
one when it lies ahead of the stored one by at least 1 and by no more than the credits outstanding
(:doc:`interface`, Link protocol). A current report always passes, however long it was in flight,
so the credit rule no longer bounds the PHY's latency as it did in release 1.3. One bound remains
since release 1.5, where release 1.4 had two.

It is the discard after a core reset. Each receiver discards everything for 256 cycles
after the reset ends, and a block that the far die sent before its reset must arrive within that
time. The ``long_flight`` testbench run has PHY delay lines of 200, 185, 170 and 155 words on the
four channels (200 ns at most at 1.0 GHz) and resets the core in mid-traffic with a 45-cycle reset.
It passes, and so does the same run at up to 330 words. With a 5-cycle reset it first failed at
300 words, because a longer reset lets more of the flight pass before the discard starts. The PHY's
one-way latency, from ``phy_tx_data_N`` on one die to ``phy_rx_data_N`` on the other, must therefore
be at most 200 ns, the delay that the run covers, which leaves about 90 ns to the first failure
seen at the shortest reset.

The second bound of release 1.4, on the spread between the partitions' return latencies, is gone
since release 1.5. A class takes its reports from one channel only (channel ``k`` mod 4), and the
blocks of one channel arrive in the order in which they were built, so no report can arrive behind
the stored count however much faster another channel is. The testbench's ``late_report`` cases
(part of the ``long_flight`` run) make channel 0 slower than the others by 12 cycles at a limit of
255 and by 80 cycles at 200 while the far switch core holds the class back until its credits are
all out. On releases 1.5 and 1.6 the class never has more cells numbered and undelivered than its
limit (runs 28 and 32).

Releases 1.3 and 1.4 behave differently. Release 1.4 took the lowest channel's report when it lay
1 to O ahead (O the credits outstanding), so a report that arrived s deliveries behind a newer one
from a faster channel was taken once O + s reached 256, and the class then read 256 credits too few
and numbered cells beyond its limit. With release 1.4 the return latencies of the four partitions
must differ by less than 256 - ``CLASS_LIMIT_k`` cycles (56 cycles at the reset limit of 200, one
at 255); the same ``late_report`` cases took 257 undelivered cells at limit 255 and 202 at limit
200 on release 1.4's RTL (run 28). Release 1.3 took a count only when it lay 1 to 127 ahead. It
refused every late report up to 128 deliveries behind, at any limit, and bounded the flight time at
120 ns instead, but a class whose window of cells was delivered while the return direction was lost
stopped for good (run 25).

The cost of one report channel is the wait for a report. Partition c's control blocks carry only
the counts of classes c and c + 4, class c in the even report slots and class c + 4 in the odd ones
(:doc:`interface`, Link protocol). The slot's lowest bit is ``seq[2]``, so with cells back to back
a class comes in every second cell of its channel, about every 9 cycles. Where every cell on the
report channel is followed by a single idle, the receive path reports only the idle of each pair,
and a class waits at most about 26 cycles. The testbench's ``report_wait`` run measured a largest
wait of 13 cycles back to back and 29 cycles with one idle after each cell, against 40 and 171
cycles on release 1.5's RTL, which rotated all eight classes through every channel (run 32). A slow
report channel also adds its whole lag to the credit loop of its two classes.

Full rate needs a far shorter flight, because the 128-cell window must cover the whole
acknowledgement round trip. The throughput figures (1.1628 cycles per cell in each direction, the
workload run of the testbench in run 24) were measured with a PHY delay of 3 words. The same run
keeps 1.165 cycles per cell or less up to a PHY delay of 38 words (38 ns) each way and falls short
at 39 (run 32).
``REPLAY_TIMEOUT`` must exceed that round trip, including the PHY latency in both directions.

Configuration
-------------

Nothing needs to be written before traffic starts. ``CLASS_LIMIT_k`` sets how many cells of class
``k`` can be in flight, and its reset value is 200. ``REPLAY_TIMEOUT`` is 512 core cycles at reset.

A class's credit comes back through delivery on the far die and a control block of the class's
report channel, so one class alone keeps full rate when its limit covers that loop in cells:

::

   CLASS_LIMIT_k >= (2F + 83 + G) / 1.16

Here F is the PHY's one-way latency in core cycles, 83 cycles are the two dies' own latencies from
numbering a cell to taking its returned credit, G is the longest report wait of the traffic pattern
(9 cycles with cells back to back, 26 with one idle after each cell) and 1.16 cycles is the cell
spacing at full rate. The 83 cycles are counted from the RTL in the design review (Review of the
release 1.6 report slots, finding 41), with the far die's path from its elastic FIFO to its framer
taken from the plan's budget.

At the testbench's flight of 3 cycles the rule gives 85 cells, and the testbench's
``single_class`` run reaches full rate from a limit of 80 (run 32), so the rule errs a few cells
on the safe side. At 38 cycles each way, the longest flight at which the link itself keeps full
rate, it gives 145 cells with cells back to back and 159 with one idle after each cell, so the
reset limit of 200 carries one class alone at full rate in both patterns at every flight that the
window allows. The ``report_wait`` run checks exactly that case at a PHY delay of 38 words and
limit 200 (run 32). A limit below the rule's figure costs that class's rate only, never another
class's.

.. list-table::
   :header-rows: 1

   * - One class alone at full rate, smallest limit
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - ``single_class``, PHY delay 3 words (run 32)
     - 84
     - 104
     - 80
   * - Largest report wait, cells back to back, 38 words (run 32)
     - 12.6 cycles (any channel)
     - 40 cycles
     - 13 cycles
   * - Largest report wait, one idle after each cell, 38 words (run 32)
     - 40.8 cycles (any channel)
     - 171 cycles
     - 29 cycles
   * - ``report_wait`` at limit 200, one idle after each cell (run 32)
     - passes
     - fails (1.3844 cycles per cell against 1.2916 offered)
     - passes

Both dies of a link must run release 1.6. An earlier release reads slot s of every channel as class
s, so facing a die of release 1.6 some of its classes would never read their own count and stop at
their limits, and others would take another class's count (design review, finding 40). Nothing in
the link detects the mix.

Test
----

Mode ``shift`` selects ``test_clk`` for every domain when ``test_mode`` is 1, and ``scan_en``
enables the shift. Chains stay within one clock domain and one level, and each holds at most 1,000
flops. ``scan_in`` and ``scan_out`` bits ``12N+11:12N`` carry partition ``N``'s twelve chains, and
bits 59:48 the top's. The lengths are those of the layout's chain reports in run 24 (each
level's chains after they were reordered leaf by leaf along its clock tree).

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
an inverted output, so a chain may invert its data. Every clock gate, those that synthesis infers
included, has its test enable on ``scan_en``, so every flop behind a gate shifts while ``scan_en``
is 1. Traced for these notes on the routed netlists of release 1.0's run (run 17), the test enables
of all 88 gates of the partition and all 50 of the top lead back to the ``scan_en`` port through
buffers and pairs of inverters only.

The scan shift simulation of run 24 shifts a pattern through all 60 chains of the routed
netlists and reads it back unchanged (60 chains shift 64 bits each through 846 cycles).

In mode ``shift`` the top's sign-off reads setup +3.07 ns and hold +16.4 ps at SS and setup +4.54 ns
and hold +6.9 ps at FF.

Flat timing of the whole block in mode ``shift``, with the hand-off constraints and the
partitions' crossing bounds (Hand-off views, below), reads setup
+3.08 ns and hold +16.8 ps at SS, and setup +4.55 ns and hold +6.9 ps at FF (run 24). The worst
hold at FF is a path into a register file, from the write crossbar's ``write_data[1]`` to the data
input ``wdata_in[1]`` of the reorder store's bank 0, the same path as in mode ``func``, so the
chip's own timing of mode ``shift`` at FF has little margin there. In release 1.1
it read hold -1.1 ps at FF on six ends of the top, four registers that take a switch-side input
straight from its pin and two SE pins of the segmenter, where sign-off read +1.4 ps: the hand-off
constraints then gave the switch-side budgets against a register clock pin chosen at SS alone
(Hand-off views, below). Since release 1.2 the pin is chosen at both corners, and the top's hold
repair pads paths from and to its ports to 10 ps, and mode ``shift`` to 8 ps.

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

A flat analysis of the whole block adds the partition's crossing bounds for each copy: between
``core_clk`` and each ``rx_clk_N`` and ``tx_clk_N``, in both directions, a maximum delay of 1,000 ps
without clock latency and no hold check. The top's functional constraints, and so
``lichen_func.sdc``, bound only ``cfg_clk`` against ``core_clk``, because the top sees the partition
as a timing view. The partition's own constraints carry these bounds, but a flat analysis reads only
the top's, and without them it times every crossing of the four copies (the lane FIFOs' pointers and
blocks, and the lanes' status flags) as a same-phase 1 GHz path with a hold check. The project's
flat timing script (``scripts/flat_timing.tcl``) adds them in both modes.

The memories have no layout in the kit, so they are empty cells in the top's GDS, and the chip
team must replace them with production memories of the same size and port arrangement.

In run 24 the partition's Liberty holds both modes at each corner, the ``func`` arcs
under ``when: !test_mode`` and the ``shift`` arcs under ``when: test_mode``. Each mode and corner
is written in a session of its own, from constraints without the clock port's driving cell, and
the two modes of a corner are then merged into one file. The top's views are made the same way and
hold both modes. A clock pin's insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``)
takes no condition, so where both modes give one, the merged view keeps the smaller of the two for
the earliest path and the larger for the latest. The manifest states, for every Liberty file, which
modes it holds, as read from its arcs.

The committed constraints count the switch-side and register budgets from the mean clock arrival
at the registers through a helper of the sign-off command, which the chip team does not have.
Sign-off times each corner in a session of its own, so it counts each budget from the mean arrival
at that corner. The hand-off constraints are the committed ones with that helper written out: each
budget is given against the one register clock pin that the helper names in a session with SS and
FF loaded, each with sign-off's parasitics, and the file's header gives the means and the pin's
arrivals at both corners. Up to release 1.1 the session had SS alone, which misstated the budgets
at FF: in mode ``shift`` the pin of run 19 arrived at the mean at SS (546.9 ps against 546.8 ps)
and 2.9 ps before it at FF (375.9 ps against 378.8 ps), so flat timing with those constraints read
hold at FF 2.5 ps worse than sign-off did, -1.1 ps on six ends of the top. With both corners loaded
on the same run, the pin arrives at 547.5 ps and 378.1 ps. In run 24 the headers read:

.. list-table:: Reference pins of the hand-off constraints in run 24, ps
   :header-rows: 1

   * - Clock
     - Mean, SS
     - Pin, SS
     - Mean, FF
     - Pin, FF
   * - ``core_clk`` (switch side)
     - 297.3
     - 297.7
     - 201.5
     - 201.1
   * - ``test_clk`` (mode ``shift``)
     - 543.7
     - 544.0
     - 366.0
     - 365.7
   * - ``cfg_clk`` (register port)
     - 234.5
     - 192.7
     - 148.8
     - 124.5

The register port's pin lies 41.8 ps before the mean at SS and 24.3 ps at FF, so its 5 ns budgets
start that much earlier with the hand-off constraints than in sign-off; its registers spread over
110.7 ps at SS. Against budgets of 5 ns the difference does not matter, and flat timing with these
constraints passes, but the chip team should know that these two readings differ.

Each hand-off constraint file is then read on the routed netlist by OpenSTA in a session that
never loaded the helper, and must give no warning and the same constraints as the committed file.
With both corners loaded, the session that writes the file gives a constraint on a library cell
once for each corner's library (the register files' derates); the copy it keeps for the comparison
drops a command equal to an earlier one. The top's constraints are read with the partition as its timing view, as sign-off
reads them. ``make handoff-bad`` shows that this check rejects a file that still sources the helper
and names a missing port, and that a missing input stops the hand-off.

Estimates
---------

The memories are the ASAP7 platform's ``fakeregfile_128x64``, whose timing view is typical only.
They are derated by 10% at every corner. Every figure that depends on them is an estimate: the
top's setup and hold, the top's timing views, the top's clock latencies above, which include the
memories' clock pins, and the top's power and static drop, which count each memory as 3.5 mW. The partition holds no memory,
so its figures are not estimates.
