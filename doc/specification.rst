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
row on any lane in two successive intervals, a FIFO overflow, a lost lane lock or a receive reset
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
top sends to each partition. The delivery unit reads the reorder store in sequence order and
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
