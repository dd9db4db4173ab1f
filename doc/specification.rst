Lichen-D2D specification
========================

Lichen is the die-to-die cell link of a switch chiplet that is split across two dies. Each die
carries sixteen Lichen instances along its die-to-die edge, behind the PHY. One instance takes
64-byte cells from the switch core, sends them over sixteen 32 Gb/s lanes in four channel
partitions, and delivers the cells that arrive from the other die back to the switch core in
order. Retransmission, reordering and per-class credits are handled at the top, and everything
that runs at lane rate is inside the partitions. The kit is ASAP7 and the core clock is 1.0 GHz.

What is seen at the ports and registers, with the link format and the protocol, is in
:doc:`interface`. This page explains how the block is built and why its sizes are what they are.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``chan``
     - ``u_chan_0`` to ``u_chan_3``, west to east, all in R0
     - four receive lanes, four transmit lanes, and the cell pipelines of one channel
   * - top
     - ``lichen``
     - one
     - segmenter, retransmit store, transmit scheduler, reorder store, delivery, credits,
       registers

The partition is hardened once and placed four times, so the four copies share one abstract
and one pin order. A partition knows its own channel number from the static ``chan_id`` pins,
which the top ties to 0 to 3.

Throughput
----------

A lane carries one 66-bit block every 2.0625 cycles, so a partition's four lanes carry 1.939
blocks a cycle and a 9-block cell every 4.64 cycles. Four partitions give one cell every
1.1602 core cycles in each direction (594/512), which is 441 Gb/s of payload. The markers take
one block slot in 512 and add 0.2%, so the goal for the measured figures is 1.165 cycles per cell.

Every unit on the cell path is built for more than this rate, so that only the lanes set it:

* the segmenter numbers one beat a cycle and the delivery unit delivers one a cycle;
* the read crossbar gives each channel a cell every 4 cycles, and the partition frames one every
  4.64;
* the framer and the receive pipeline handle two blocks a cycle (2.0 against 1.939).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - everything between the elastic FIFOs, the transmit FIFOs and the switch core
   * - ``rx_clk`` (one per partition)
     - 1.0 ns
     - lane capture, block lock, marker detection, elastic FIFO write side
   * - ``tx_clk`` (one per partition)
     - 1.0 ns
     - transmit FIFO read side, marker insertion, gearbox, output registers
   * - ``cfg_clk``
     - 10 ns
     - the register port handshake
   * - ``test_clk``
     - 10 ns
     - every domain in scan modes

All functional clocks are asynchronous to each other. ``rx_clk`` has the frequency of
``core_clk`` and an unknown phase. Data crosses between domains only through the lane FIFOs
(Johnson-coded pointers), two-stage synchronizers on level signals, and the register handshake
(held data behind a synchronized request and acknowledge). Every crossing path is bounded to one
core period in timing.

Each domain has one clock select at its root at each level, which picks ``test_clk`` when
``test_mode`` is 1. The select is static, so each mode has exactly one clock per domain.

Resets
~~~~~~

Each domain has its own active-low reset port. A reset is asserted asynchronously and released
through a two-stage synchronizer in its own domain. Two plain flops follow each synchronizer,
and the logic uses only the last one, so both the assertion and the release reach the logic
synchronously and are timed. Every other flop uses the reset synchronously, because the ASAP7
scan flops have no asynchronous reset. In ``test_mode`` the synchronizers are bypassed and the
resets come from the ports.

In a partition, ``rx_rst_n`` and ``tx_rst_n`` are also synchronized into ``core_clk``, and
``core_rst_n`` into ``rx_clk`` and ``tx_clk``. Both pointer sets of every lane FIFO are held in
reset until both of their domains are released. What each reset does alone is in
:doc:`interface`.

Modes
~~~~~

There are two modes. In ``func`` all clocks run and ``test_mode`` is 0. In ``shift``,
``test_mode`` is 1 and ``test_clk`` drives every domain. Scan chains stay within one clock domain
and one level, hold at most 1,000 flops each, and end on the level's ``scan_in`` and ``scan_out``
ports, so no lockup latches are needed. Synchronizer and reset-synchronizer stages are not scan
flops.

Mode ``shift`` leaves ``scan_en`` free. It therefore times the capture cycle as well as the
shift, within and across domains and levels, on the single test clock. Without that, a capture
path from an elastic FIFO flop on the short ``rx_clk`` tree into a ``core_clk`` flop would be
timed in neither mode.

Partition
---------

Receive
~~~~~~~

Each lane has a capture register right at its pins, a 32-to-66 gearbox with block lock by sync
fields (bit slip while unlocked), marker detection, and the write side of its elastic FIFO. The
elastic FIFO holds ``ELASTIC_DEPTH`` blocks and a marker flag per entry, and is the sizing
parameter of the design (planned 4, 3 to 6 accepted). Its pointers are Johnson counters, which
change one bit per step at every depth.

In ``core_clk`` the reader waits for a marker at the head of all four FIFOs, drops the marker
row, and then pops a whole row once all four lanes hold a block. It passes lanes 0 and 1 on in
that cycle and lanes 2 and 3 in the next, read from the entry just released, which the writer
cannot reuse for two more ``rx_clk`` edges. That gives two blocks a cycle. From then on markers are dropped by their counted row position. A marker missing at its
row on any lane, not necessarily the same one, in two successive intervals, a FIFO overflow, a lost lane lock or a receive reset
restarts the marker wait. After a core reset the reader discards all blocks for 256 cycles first,
because blocks sent before the reset may still be in the PHYs.

The elastic FIFO is also the deskew buffer: an early lane holds its blocks until the late lanes'
marker arrives, so the lane skew that the receiver absorbs grows with the depth, by about 64 bit
times an entry.

.. list-table::
   :header-rows: 1

   * - ``ELASTIC_DEPTH``
     - Lane skew absorbed
     - Partition cells at synthesis
   * - 3
     - none that could be relied on (13 bits lost alignment)
     - 22,896
   * - 4
     - 55 bits (89 failed)
     - 23,299
   * - 5
     - 138 bits (179 failed)
     - 23,756
   * - 6
     - 179 bits (207 failed)
     - 24,180

The design uses depth 6, so the receiver takes two blocks (132 bit times) of skew between any two
lanes of a partition with room to spare. Depth 6 is also the one whose partition comes nearest the
planned 26,000 cells. The skew figures come from a receive-path bench that sweeps the skew of one
lane, and the cell counts from synthesis at the slow corner with clock gates (see the run records).

Then follow the descrambler, the delineator, the CRC check, a receive buffer of two cells and the
sequence check. The delineator realigns data blocks into word pairs of their cell, so that the
CRC runs on 128 bits a cycle at a fixed position in the cell. The CRC's data term is computed a
stage ahead, and only the 32-bit state term closes in the one-cycle loop. An accepted cell goes
to the top in four beats through the rotating write crossbar.

Transmit
~~~~~~~~

The top delivers a cell in four beats of two words, in rotating order. The transmit cell buffer
holds four cells and returns a credit to the top for each freed slot. The framer reads the head
cell's words two a cycle, runs the CRC, and builds the control block from the cell's descriptor,
the receive side's current acknowledgement and the delivered count of the class that the control
block reports. With no cell waiting it sends idles. The packer puts the 9-block cells back to back
into exactly two blocks a cycle. After the scrambler, the blocks go to lanes 0 and 1 and then 2
and 3 on alternate cycles, through four transmit FIFOs of depth 4 into ``tx_clk``. There all four
lanes run in lockstep: they start together from one stream row after a reset, insert a marker in
the same slot of every 512, and shift out 32 bits a cycle through their gearboxes and output
registers.

The framer's two blocks a cycle are slightly faster than the lanes, so the transmit FIFOs stay
full and the framer stalls now and then.

Acknowledgement loop
~~~~~~~~~~~~~~~~~~~~

The acknowledgement is produced and consumed inside the partition, so the top is not on this
loop. The limit is 17 core cycles from a cell's last block leaving the elastic FIFO to its
acknowledgement entering the transmit framer, because the 128-cell replay window covers only
that round trip.

Top
---

The segmenter registers the switch-core beat, numbers it, takes its class credit and writes the
cell (eight words and a descriptor) into the retransmit store in one cycle. The retransmit store
is eight 128x64 data banks (bank ``k`` holds word ``k`` of every cell at address ``seq`` mod 128)
and one descriptor bank. The transmit scheduler keeps, for each channel, the next cell to send,
the last cell sent, the oldest unacknowledged cell, the partition's free cell slots and the
replay timer.

The read crossbar is rotating. In cycle ``t`` bank pair ``p`` (words 2p and 2p+1) is read for
channel (``p`` - ``t``) mod 4, so each bank has one read a cycle with no arbitration, and a
channel gets its cell in four cycles. The descriptor bank is read for a channel in its pair-0
cycle. The write crossbar into the reorder store rotates the same way, driven by a phase that the
top sends to each partition. The delivery unit reads the reorder store in sequence order, as
soon as a cell is stored and fewer than three cells wait for the switch core (the output register,
a skid register and the memory's read register), and frees the cell's slot as it reads it. Its
read pointer is the D of the receivers' window check (:doc:`interface`, Link protocol). It also
keeps the per-class delivered counts that go back to the far side in the ``credit`` fields. The
credit manager keeps, for eight classes, the limits, the cells taken and the counts returned.

The register block runs on ``cfg_clk`` and crosses into ``core_clk`` with a request and
acknowledge pair of synchronizers and held data. The registers themselves are in ``core_clk``.

Floorplan
---------

The die is a 4:1 rectangle with the PHY on the long south edge. The four partitions stand side by
side along that edge, and the top's strip runs above them over the whole width, with the 18
memories in one row and the switch-core pins on the north edge over their stores. The sizes are
derived in :doc:`floorplan`, and the power grid in :doc:`power`.

Memories
--------

All 18 macros are the ASAP7 platform's ``fakeregfile_128x64``, a two-port memory with one write
port and one registered read port. It is 8.36 by 33.6 um, with every pin on its west edge on M4.
Its Liberty view is typical only, so it is derated by 10% at every corner, and every figure that
depends on it is an estimate. The project keeps its own simulation model, since the platform's
model does not match the abstract. The write mask is tied high, because every write is a whole
word.

Size
----

The placed size of a level is its synthesized netlist and the cells that the layout adds to it: the
clock tree, buffers at the ports, tie cells, hold buffers and repair buffers. Only the repair
buffers of the top depend much on the floorplan, because the nets in the strip run between the banks
and the partitions over up to about 500 um. The plan counts each kind from the layout as built,
trial 1 of release 1.3 (flow at 79b2296). Taps, decaps and fill are not counted.

.. list-table::
   :header-rows: 1

   * - Cells
     - Partition
     - Top
     - Block (4 partitions and top)
   * - logic from synthesis
     - 23,679
     - 17,712
     - 112,428
   * - clock tree
     - 430
     - 575
     - 2,295
   * - port buffers
     - 378
     - 1,085
     - 2,597
   * - scan
     - 0
     - 0
     - 0
   * - tie cells
     - 7
     - 28
     - 56
   * - hold allowance
     - 1,150
     - 2,800
     - 7,400
   * - repair allowance (top: repeaters)
     - 1,250
     - 3,400
     - 8,400
   * - placed
     - 26,894
     - 25,600
     - 133,176

The block is planned at 133,176 placed cells. The requirements estimated about 123,000, and the
partition stays near their 26,000, while the top exceeds their 19,000 mainly by its hold buffers and
repeaters. Trial 1 of release 1.3 (flow at 79b2296) places 133,071 cells (4 x 26,813 + 25,819), 105
fewer than planned, with 3,675 repair buffers at the top against the 3,400 allowed and 2,788 hold
buffers against 2,800. The release 1.3 run (run 24) places 132,950 (4 x 26,791 + 25,786), with
3,065 repair buffers and 3,199 hold buffers at the top. Its ECO times hold on sign-off's extraction
and added 625 hold buffers, where trial 1's, on the layout tool's own extraction, added 182, so the
top's hold allowance is short by about 400 cells and its repair allowance long by about 300.

The logic is the synthesized netlists. The layout removes a few of their gates and timing repair
restructures others (77 and 215 removed, and 172 restructured at the top). These nearly cancel, and
the plan counts the netlists as they are. Scan adds no cells, because each flop is swapped one for
one for its scan twin after the floorplan and none needs an output inverter. The buffers at the scan
ports count as port buffers.

The partition buffers its inputs and its 12 scan outputs (378 cells). The top has a buffer for each
of its 1,056 PHY ports in the band under the partitions (see :doc:`floorplan`, Port band) and 29
more at the register port, the resets, the switch-side handshakes and the scan ports. The clock
trees are planned at the size that the clock steps build, with the trunk, branches and delay buffers
of the top. Tie cells are shared, and the 1,152 write-mask pins of the register files take a few of
them instead of one each.

Hold buffers pad mostly inputs. At the top about 1,500 pad the switch-side input registers, whose
ports have a minimum input delay of 0, and about 800 pad register file inputs. In the partition
about 630 pad paths from the PHY and top inputs and 500 pad internal paths. Few of those are scan
links, because the chains are ordered by clock leaf.

The nets of the partition are short. By the rule below its 23,900 signal trees ask for 94 buffers,
as only 13 of them are longer than 100 um. Its repair buffers serve setup and fanout instead (in the
final layout 23 trees with a median of 128 loads hold 544 of them), and most are added by the
placer's own repair during timing-driven placement. They were 5% of its logic in release 1.2 and in
trial 1 (1,246 and 1,267), and we allow 1,250.

Repeaters at the top
~~~~~~~~~~~~~~~~~~~~

Every bank talks to all four partitions, and the crossbar nets run along the strip between them. We
allow for them from the placed length of each signal tree and a repeater spacing for the layers that
the router gives them.

The router puts about 60% of the length of the crossbar nets on M2 to M4 and a quarter on M6 and M7
(run record *Buffers and tie cells of release 1.2*, Layers and wire values). With the platform's
layer values (``setRC.tcl``) that mix averages 25 ohm and 0.177 fF per um, so rc is 0.0044 ps/um2.
The repeater is a BUFx4 (RVT) at SS. Its Liberty view gives 0.51 fF of input, a drive resistance of
about 1.45 kohm (the slope of its delay tables, 1.64 kohm rising and 1.28 falling) and about 45 ps
into a light load. A segment of length ``l`` takes
``t_b + R_b (c l + C_in) + r l (c l / 2 + C_in)``, and its delay per um is least at::

   l = sqrt(2 (t_b + R_b C_in) / (r c)) = sqrt(2 * 45.7 / 0.0044) = 145 um

This leaves out the slew that each segment hands to the next buffer. Stepping a chain of segments
through the delay and transition tables of the buffer moves the least delay to about 125 um, at
1.14 ns per mm with 120 ps of slew at each far end, and the delay stays within 2% of that from 100
to 150 um. We plan with 125 um. The slew limit does not bind first, since the far-end slew meets the 320 ps
limit of the library only at about 235 um. With the signal wire values of the kit the same steps
give about 210 um, close to the 203 um that the resizer gives in the same run record.

Most long trees start at a drive-1 cell, a partition pin or a register file (748, 545 and 237 of the
1,870 trees over 65 um). A drive-1 cell drives with about 5.6 kohm, so a BUFx4 beside it wins back
its own delay once ``(5.6 - 1.45) * 0.177 * l`` exceeds ``45 + 5.6 * 0.51`` ps, which is beyond
about 65 um. Each tree longer than 65 um is therefore allowed a buffer beside its driver and a
repeater for each whole 125 um of its length.

The length is the HPWL of the driver and its loads in the placed DEF, with the layout's buffers
taken out and the clock and tie nets left out::

   python3 scripts/strip_nets.py --label "trial 1" --def build/pd/lichen/3_place.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef \
     --lef build/pd/chan/views/chan.lef \
     --spacing 125 --driver-limit 65

The partition is counted the same way from ``build/pd/chan/3_place.def``, without the partition LEF.
On the top of trial 1 of release 1.3 (flow at 79b2296) this gives:

.. list-table::
   :header-rows: 1

   * - HPWL (um)
     - Trees
     - Median loads
     - Buffers allowed
   * - under 25
     - 17,437
     - 1
     - 0
   * - 25 to 50
     - 1,646
     - 2
     - 0
   * - 50 to 100
     - 903
     - 2
     - 532
   * - 100 to 200
     - 941
     - 2
     - 1,636
   * - 200 to 400
     - 324
     - 4
     - 930
   * - 400 and over
     - 73
     - 5
     - 295
   * - all
     - 21,324
     -
     - 3,393

So 1,338 trees of the top are longer than 100 um, and we allow 3,400 buffers for them. A spacing of
145 um, from the closed form, would allow 2,784. HPWL understates the wire of a tree with several
loads, so the longest trees can take more than their share.

Clock tree budget
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``core_clk``
     - partition: at most 250 ps from its pin to its latest flop; top: flops and macros between
       270 and 350 ps from the port, partition pins reached at about 120 ps
     - 80 ps within a level, 100 ps across the hierarchy
   * - ``rx_clk``
     - 60 to 160 ps from the partition pin to the capture flops
     - 15 ps within a lane, 40 ps over the partition
   * - ``tx_clk``
     - at most 350 ps
     - 80 ps

The requirements allow 590 ps to partition flops and 350 ps to top flops. With top flops at up
to 350 ps and at most 100 ps of skew across the hierarchy, partition flops can be no later than
450 ps from the port. Keeping top flops and macros at 270 ps or later and partition flops at
370 ps or earlier leaves 80 ps of skew at the top, room for clocking the macros about 40 ps ahead
of their registers, and 100 ps across the boundary.

Functional ECO of release 1.4
-----------------------------

Release 1.4 changes one rule of the credit manager (:doc:`interface`, Link protocol): a returned
count is taken when it lies ahead of the stored one by at least 1 and by no more than the credits
outstanding, where release 1.3 took it only when it lay 1 to 127 ahead. The change is made as a
functional ECO on release 1.3's routed top, so the partition and every other cell of the top stay
as they were signed off.

The frozen RTL and scripts are not edited, and ``make`` rebuilds release 1.3 first. The RTL change
is ``eco/credit_rule.patch`` and the test change ``eco/return_outage.patch``, which ``make
eco-copies`` applies to copies of ``rtl/`` and ``tb/`` in ``build/eco1``. The ECO's own design
description (``designs/lichen_eco1.json``) takes the patched ``top_credit.sv`` and the patched
testbench from there and every other file from ``rtl/`` and ``tb/``.

The ECO is built in these steps:

1. The patched RTL is synthesized with the top's own script and constraints. Registers keep their
   names, so the frozen and the patched netlists can be compared register by register.
2. ``flow/eco_cone.py`` finds the changed registers by simulating both netlists on the same 4,096
   random values at every register, macro and port. The registers whose inputs differ are
   ``returned[0..7]`` of the credit manager (64 flops), as the patch intends. Their new input cones
   are copied from the patched netlist. A net of the cone that already exists in the routed top is
   reused, when it has the same structure there or the same truth table over at most 20 registers,
   macros and ports. Adder and majority outputs are never reused, because synthesis sized those
   cells for one or two loads. Each new cell starts at the mean place of the registers that it feeds.
3. The patch stage (``flow/lichen/eco_function.tcl``) holds every released cell, takes out the
   fill, disconnects the changed registers' inputs from their old logic, adds the new cells and
   nets, and removes the old gates that nothing reads any more. It places the new cells, routes the
   touched nets globally, repairs setup on global-route estimates with every released cell held, and
   fills and routes in detail. The result is saved under the route stage's name.
4. The top's own ECO stage (``flow/lichen/eco.tcl``) then repairs hold and slew on wires extracted
   as sign-off extracts them, and the finish and view stages write the final database, DEF,
   netlist, GDS and timing views, as they do for release 1.3. The held cells are released before
   the finish stage.

Every new cell is a combinational gate or a buffer, so scan chains, clock gates and the clock
tree are those of release 1.3. The ECO has its own sign-off configuration
(``signoff/lichen_eco1.toml``) with the same limits and power settings. It runs the patched
testbench on the patched RTL and the ECO's netlist, proves the netlist equal to the resynthesized
patched RTL and to the patched RTL, and compares the layout with release 1.3's routed top in its
[frozen] table: ports, pins and pin order, outline, clock tree and placement, where the removed old
gates are listed by name. Its own goals allow at most 450 added cells (the 386 that the patch copies,
and one repair buffer for each changed register) and no moved cell. The ECO added 395 cells (run 27)
and removed 142, so the top places 26,039 cells and the block 133,203, 27 more than the planned size
above.

Functional ECO of release 1.5
-----------------------------

Release 1.5 changes where the credit manager takes its returned counts (:doc:`interface`, Link
protocol): class ``k`` takes them from channel ``k`` mod 4 only, and ignores its reports on the
other channels. Release 1.4 took the lowest channel's report, so a report from a slow channel could
arrive behind a newer one from a fast channel and, once it lay 256 less the credits outstanding
behind, was read as ahead. The acceptance rule of release 1.4 stays. The change is a second
functional ECO, now on release 1.4's routed top, so the partition and every other cell of the top
stay as they were signed off.

The frozen RTL and scripts are not edited, and ``make`` rebuilds release 1.3 and then release
1.4's ECO first, to the same databases. The RTL change is ``eco/report_channel.patch`` and the test
change ``eco/late_report.patch``, which ``make eco2-copies`` applies after release 1.4's two patches
to copies of ``rtl/`` and ``tb/`` in ``build/eco2``. The ECO's design description
(``designs/lichen_eco2.json``) takes the patched ``top_credit.sv`` and testbench from there.

The ECO is built in the steps of release 1.4, with release 1.4's patched synthesis as the frozen
side and its routed top (``build/pd/lichen_eco1``) as the database:

1. The twice-patched RTL is synthesized with the top's own script and constraints.
2. ``flow/eco_cone.py`` compares it with release 1.4's patched synthesis by simulation. The changed
   registers are ``selected_valid[0..7]`` and ``selected_count[0..7]`` of the credit manager (72
   flops), as the patch intends. Every ``selected_count`` bit now takes the output of a report
   register that the routed top already has, so only the eight valid bits need new logic: 14 cells
   (class match and valid gating) are copied from the patched synthesis.
3. The patch stage (``flow/lichen/eco_function.tcl``, with the prefix ``eco2_``) holds every cell of
   release 1.4's top, connects the changed registers, and removes release 1.4's report pick (224
   cells) once nothing reads it. It also moves the readers of an output port's own net to the input
   of the buffer that drives the port. Release 1.4's ECO stage had taken three such ports
   (``sw_tx_ready``, ``sw_rx_valid``, ``sw_rx_class[2]``) as bare and put a second buffer in front
   of each, since seven gates read the port's net behind its buffer. With the readers moved, the
   top's ECO stage finds no bare port, and the layout rule fails if it buffers a port at all.
   Release 1.4's second buffers at those three ports stay, since they are released cells and the
   ECO removes only logic that nothing reads.
4. The top's own ECO, finish and view stages run on the result as for release 1.4.

No register is added, so the scan chains, clock gates and clock tree are those of release 1.4. The
ECO's configuration (``signoff/lichen_eco2.toml``) has the same limits and power settings, runs the
patched testbench on the patched RTL and the ECO's netlist, proves the netlist equal to the
resynthesized patched RTL and to the patched RTL, and compares the layout with release 1.4's routed
top in its [frozen] table, with the 224 removed cells listed by name. Its goals, set before the ECO
ran in the release build, allow at most 86 added cells (the 14 copied and one repair buffer for each
changed register) and no moved cell.

The bench keeps twelve runs, which sign-off allows at most. The ``late_report`` cases run inside
``long_flight``, which already holds the return-latency spread, and ``credit_hold`` inside
``low_credit``; each can also run alone (``+test=late_report``, ``+test=credit_hold``).

Functional ECO of release 1.6
-----------------------------

Release 1.6 changes which counts a channel's control blocks carry (:doc:`interface`, Link format
and Link protocol). Partition ``c``'s framer still puts the count of report slot
(``seq[4:2]`` + 2c) mod 8 into each block, but the top now gives each partition its own wiring of
``delivered_count``, in which every even slot holds class ``c`` and every odd slot class ``c`` + 4.
The credit manager keeps release 1.5's rule that class ``k`` reads channel ``k`` mod 4 only, and
matches a report to class ``k`` when the slot's lowest bit equals ``k`` / 4. A class is then
reported in every second cell of its channel, where release 1.5 reported it once in eight, and the
counts that no one read are no longer sent. Nothing in the partitions changes.

The frozen RTL and every earlier patch stay, and ``make`` rebuilds release 1.3 and the first two
ECOs to the same databases before this one. The RTL change is ``eco/report_pairs.patch`` (the
slot wiring in ``lichen.sv`` and the match in ``top_credit.sv``) and the test change
``eco/report_wait.patch``, which ``make eco3-copies`` applies after release 1.5's patches in
``build/eco3``. The ECO's design description is ``designs/lichen_eco3.json``.

The ECO is built in the steps of release 1.5, with release 1.5's patched synthesis as the frozen
side and its routed top (``build/pd/lichen_eco2``) as the database:

1. The patched RTL is synthesized with the top's own script and constraints.
2. ``flow/eco_cone.py`` finds 232 changed ends: 56 ``delivered_count`` pins of each partition
   (seven of the eight slots, since one slot of each partition keeps its class) and the credit
   manager's ``selected_valid[0..7]``. Every partition pin moves to a buffered copy of its class's
   count that the routed top already has, the nearest to the partition, so the rewiring adds no
   cell. The valid bits take 12 cells copied from the patched synthesis.
3. Synthesis drops the credit manager's ``report_class`` registers of slot bits 2:1 (eight flops),
   since nothing reads them now. The patch keeps them in the layout as they are, because taking them
   out would cut their scan chains, and their old readers go with the other logic that nothing
   reads. Sign-off's equivalence and RTL checks compare them in functional mode only, where no
   output sees them.
4. The patch stage removes release 1.5's report match and the buffered copies of counts that fed
   other partitions' slots (149 cells), and the top's own ECO, finish and view stages run on the
   result as for release 1.5.

No register is added, so the scan chains, clock gates and clock tree are those of release 1.5. The
ECO's configuration (``signoff/lichen_eco3.toml``) has the same limits and power settings, runs the
patched testbench on the patched RTL and the ECO's netlist, proves the netlist equal to the
resynthesized patched RTL and to the patched RTL, and compares the layout with release 1.5's routed
top in its [frozen] table, with the 149 removed cells listed by name. Its goals, set before the
ECO's layout ran, allow at most 84 added cells (the 12 copied, and one repair buffer for each of the
64 rewired count nets and the 8 changed registers) and no moved cell.

The ``report_wait`` cases run inside ``single_class`` and alone (``+test=report_wait``). The
testbench reads the ``credit`` field as release 1.6 writes it, and as release 1.5 did with
``+report_slots=class``, so that the same testbench runs on release 1.5's RTL for the failing case.
