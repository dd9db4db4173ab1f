Interface
=========

Lichen has three functional interfaces: the PHY lanes on the south edge, the switch core on the
north edge and the register port on the west edge. This page gives what is seen at each of them,
fully enough to verify the block from its ports. Sizes and bit orders come first, then the ports,
then the registers, and last what each reset does.

Link format
-----------

Every lane carries 64b/66b blocks at 32 bits per clock. A block has a 2-bit sync field and a
64-bit payload. Bit 0 is always first in time: on lane ``L`` the block is sent as the vector
``{payload, sync}`` from its bit 0 up, and the lane's word is ``phy_*_data_N[32L+31:32L]`` with
bit ``32L`` first.

.. list-table::
   :header-rows: 1

   * - Sync
     - Block
     - Payload
   * - ``2'b01``
     - data
     - one 64-bit word of a cell, scrambled
   * - ``2'b10``
     - control
     - the control fields of a cell or an idle, scrambled
   * - ``2'b10``
     - alignment marker
     - ``64'hC2B5_4E1D_7A39_86F0``, not scrambled

A cell is eight data blocks followed by a control block. Data block ``k`` carries word ``k`` of
the switch-core beat (``sw_tx_data[64k+63:64k]``). A control block that does not follow eight
data blocks is an idle. Idles carry acknowledgements and credits with no cell, and the transmitter
sends them whenever it has no cell, so the lanes never run dry.

The control payload holds these fields, bit 0 first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``seq``
     - sequence number of the cell; an idle carries an 8-bit count of idles sent
   * - 13:8
     - ``ack``
     - bits 7:2 of the next sequence number this channel's receiver expects
   * - 19:14
     - ``bytes``
     - byte count of the beat minus one
   * - 20
     - ``last``
     - last cell of the packet
   * - 23:21
     - ``class``
     - traffic class of the packet
   * - 31:24
     - ``credit``
     - cells of class c + 4 ``seq[2]`` delivered to this side's switch core, mod 256
   * - 63:32
     - ``crc``
     - CRC32 of the cell

The CRC is the reflected IEEE 802.3 CRC32 (polynomial ``0xEDB88320``, start value all ones,
result inverted) over the eight data payloads in order and then control bits 31:0. For an idle
it covers control bits 31:0 alone. It equals the common byte-wise CRC32 over 68 bytes (4 for an
idle), byte ``i`` being message bits ``8i+7:8i``. For example, the CRC of a cell whose 68 message
bytes are 0, 1, 2 ... 67 is the CRC32 of that byte string.

The payloads of data and control blocks are scrambled with the self-synchronous scrambler
x^58 + x^39 + 1, in stream order, with the transmit history starting at all ones after reset.
Sync fields and markers are not scrambled.

The transmit framer makes one stream of blocks and stripes block ``k`` onto lane ``k`` mod 4.
Each lane sends an alignment marker in slot 0 of every 512 of its block slots, at the same slot
index on all four lanes, so the markers form whole rows. They add 0.2% to the line.

Link protocol
-------------

The segmenter gives every beat an 8-bit sequence number ``s``, and cell ``s`` is always sent on
channel ``s`` mod 4. Each channel is go-back-N on its own.

* The receiver of channel ``c`` accepts a cell only if its CRC is good, its ``seq`` equals the
  expected value (which starts at ``c`` and grows by 4 for every accepted cell), and
  (``seq`` - D) mod 256 is less than 128, where D is the next sequence number that the delivery
  unit reads from the reorder store, as it stood a cycle before. The delivery unit reads a cell as
  soon as the cell is stored and fewer than three cells wait for the switch core, so D is at most
  three past the beat offered on ``sw_rx``. Every other cell is dropped and counted.
* Every control block carries the channel's expected value (bits 7:2) as ``ack``. The
  transmitter of channel ``c`` takes an acknowledgement ``{ack, c}`` only if it lies after its
  oldest unacknowledged cell and no later than one past the last cell it sent; any other value is
  ignored.
* The segmenter numbers a new cell only while it lies less than 128 after the oldest
  unacknowledged cell of all channels, and only while the cell's class has a credit.
* A channel resends from its oldest unacknowledged cell when its replay timer passes
  ``REPLAY_TIMEOUT``: a replay starts ``REPLAY_TIMEOUT`` + 2 cycles after the timer last
  restarted. The timer restarts when the oldest unacknowledged cell advances, when the
  channel sends into an empty window, and when a replay starts.
* A cell of class ``k`` takes a class-``k`` credit when it is numbered. Retransmissions take
  none. A class has a credit while the cells taken, less the latest cumulative count returned
  in a ``credit`` field, is below ``CLASS_LIMIT_k`` (mod 256). Class ``k`` takes its returned
  counts from channel ``k`` mod 4 only. Channel ``c`` carries the counts of classes ``c`` and
  ``c`` + 4 alone, class ``c`` in the blocks whose ``seq[2]`` is 0 and class ``c`` + 4 in those
  whose ``seq[2]`` is 1, so with cells back to back a class is reported in every second cell of
  its channel. The blocks of one channel arrive in the order in which they were built, so a report from that
  channel never lies behind the stored count, whatever the spread between the partitions' return
  latencies. A returned count is taken only if it lies ahead of the stored one by at least 1 and by
  no more than the credits outstanding (the cells taken less the stored count, mod 256). The far
  die never delivers a cell that was not numbered here, so a current report always passes, however
  long the return direction was lost.
* Release 1.3 took a count from the lowest channel that reported the class, and only if it lay 1
  to 127 ahead, so a class whose window of cells was delivered while the return direction was lost
  stopped until a core reset. Release 1.4 took the lowest channel's count when it lay 1 to O ahead
  (O the credits outstanding), so a report that arrived s deliveries behind a newer one from a
  faster channel was taken once O + s reached 256, and the class then read 256 credits too few.
  Release 1.5 took reports from one channel per class, as above, but every channel carried the
  eight classes in turn (class (``seq[4:2]`` + 2c) mod 8 on channel ``c``), so a class's own
  channel reported it once in eight cells.
* Both dies of a link must run release 1.6. An earlier release reads the ``credit`` field as the
  count of class (``seq[4:2]`` + 2c) mod 8, so it would take other classes' counts from a die of
  release 1.6, and nothing in the link detects the mix.
* Cells leave the reorder store in sequence order. ``sw_rx_start`` is set on the first cell after
  a cell with ``last`` set, and on the first cell after a core reset.

The transmit scheduler keeps these rules, which the protocol models fixed:

* The segmenter's window check is made per channel: the distance from the channel's oldest
  unacknowledged cell to the next sequence number must be below 128. A channel with nothing
  outstanding may have its oldest cell up to three numbers ahead of the segmenter, which counts as
  no distance at all.
* An acknowledgement that passes the channel's next cell to send moves that pointer up to it,
  also in the cycle in which a replay starts.
* When a replay and a send fall in one cycle, the replay wins and the send waits a cycle.
* The cell that a channel is reading from the retransmit store keeps its slot until the read ends,
  so the segmenter never writes a slot in the cycle that it is read.

The receive side of every lane finds block lock by sync fields (32 valid sync fields in a row
lock a lane; 8 invalid ones within one window of 32 blocks, the windows counted back to back
from lock, lose it), waits for a marker row on all four lanes, and then drops the markers by their
counted position. A marker missing at its counted row on any lane, not necessarily the same one,
in two successive intervals restarts the marker wait.

Ports
-----

All functional ports are single-edge and rising-edge timed. Widths and edges are those of the
floorplan.

.. list-table:: Switch-core transmit side (north edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``sw_tx_valid``
     - in
     - a beat is offered; the switch core may withdraw or change a beat that has not been taken
   * - ``sw_tx_ready``
     - out
     - the beat is taken in a cycle with valid and ready both high
   * - ``sw_tx_data[511:0]``
     - in
     - the beat; byte ``j`` in bits ``8j+7:8j``
   * - ``sw_tx_start``
     - in
     - first beat of a packet
   * - ``sw_tx_end``
     - in
     - last beat of a packet
   * - ``sw_tx_bytes[6:0]``
     - in
     - valid bytes of the beat, 1 to 64 (bytes 0 up)
   * - ``sw_tx_class[2:0]``
     - in
     - traffic class

.. list-table:: Switch-core receive side (north edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``sw_rx_valid``
     - out
     - a beat is offered; held with its data until taken
   * - ``sw_rx_ready``
     - in
     - the switch core takes the beat
   * - ``sw_rx_data[511:0]``, ``sw_rx_start``, ``sw_rx_end``, ``sw_rx_bytes[6:0]``,
       ``sw_rx_class[2:0]``
     - out
     - as on the transmit side

Beats are taken in order into an input register and a two-beat buffer ahead of the segmenter,
where each waits until it is numbered. A beat whose class has no credit stays at the head of that
buffer, and the port takes at most one more beat behind it, of any class. ``sw_tx_ready`` is then
low for every class until the waiting beat's class gets a credit back and the beat is numbered.
While the waiting beat is the only one held and nothing is offered, ``sw_tx_ready`` is high in
every second cycle, and a beat offered in such a cycle is taken. One class out of credit therefore
holds the port for all classes, and a switch core that must keep other classes moving has to hold
back a class whose credits it knows to be out.

The link keeps packets in order and never splits or merges beats. A packet of ``B`` bytes is
``ceil(B/64)`` beats. ``sw_tx_start`` is not carried on the link. A transmit beat whose start
flag disagrees with the rule above (start after end) is counted in ``FRAMING_ERRORS`` and sent
as it is. After a core reset the rule starts as if a packet had just ended, so the first beat
must carry ``sw_tx_start``. A ``sw_tx_bytes`` value of 0 or above 64 is illegal.

.. list-table:: PHY, per partition ``N`` = 0 to 3 (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rx_clk_N``
     - in
     - forwarded receive clock, 1.0 GHz within 300 ppm of ``core_clk``, phase unknown
   * - ``phy_rx_data_N[127:0]``
     - in
     - lane ``L`` in bits ``32L+31:32L``, launched on the rising edge of ``rx_clk_N``, changing
       100 to 550 ps after it at the pins; the four lanes of a partition may arrive up to 132 bit
       times (two blocks) apart at ``ELASTIC_DEPTH`` 6
   * - ``phy_rx_valid_N[3:0]``
     - in
     - per lane; a word with valid low is not taken in
   * - ``tx_clk_N``
     - in
     - transmit clock, 1.0 GHz within 300 ppm of ``core_clk``, asynchronous
   * - ``phy_tx_data_N[127:0]``
     - out
     - lane ``L`` in bits ``32L+31:32L``, captured by the PHY on ``tx_clk_N`` with 450 ps setup and
       40 ps hold at the pins

.. list-table:: Register port (west edge, ``cfg_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cfg_req``
     - in
     - request; raised with the fields below held, dropped after ``cfg_ack`` rises
   * - ``cfg_write``
     - in
     - 1 write, 0 read
   * - ``cfg_addr[15:0]``
     - in
     - byte address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ack``
     - out
     - raised when the access is done, dropped after ``cfg_req`` falls
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid while ``cfg_ack`` is high

.. list-table:: Clocks, resets and test (north and west edges)
   :header-rows: 1

   * - Port
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - core clock, 1.0 GHz, and its active-low reset
   * - ``rx_rst_n_N``, ``tx_rst_n_N``
     - active-low resets of each partition's receive and transmit lane domains
   * - ``cfg_clk``, ``cfg_rst_n``
     - register clock, 100 MHz, and its reset
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - scan clock (100 MHz), scan mode select and shift enable
   * - ``scan_in[59:0]``, ``scan_out[59:0]``
     - scan chains: bits ``12N+11:12N`` belong to partition ``N``, bits 59:48 to the top

Every reset is asserted asynchronously and released through a synchronizer in its own domain.
Resets must be held for at least four cycles of the slower clock of the domains they reach.
``core_rst_n`` reaches ``core_clk``, every lane clock and ``cfg_clk``; ``rx_rst_n_N`` and
``tx_rst_n_N`` reach their lane clock and ``core_clk``; ``cfg_rst_n`` reaches ``cfg_clk`` only. So
``core_rst_n`` and ``cfg_rst_n`` must be held for at least 40 ns and the lane resets for at least
4 ns.

Registers
---------

The registers are 32 bits wide at byte addresses. They live in ``core_clk``, and an access
crosses from ``cfg_clk`` by a synchronized request and acknowledge with held data, so an access
takes a few ``cfg_clk`` cycles. Unmapped addresses read 0 and ignore writes, and are still
acknowledged. An address that is not a multiple of 4 is unmapped. Bits above a register's field
read 0 and ignore writes. Writes to read-only registers are ignored. Counters wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C44_0100``
     - block identifier
   * - ``0x004``
     - ``STATUS``
     - RO
     - 0
     - [15:0] lane lock, bit ``4c+L``; [19:16] channel aligned, bit ``16+c``
   * - ``0x008``
     - ``REPLAY_TIMEOUT``
     - RW
     - 512
     - [15:0] core cycles
   * - ``0x010 + 4k``
     - ``CLASS_LIMIT_k``, k = 0 to 7
     - RW
     - 200
     - [7:0] credits of class ``k``
   * - ``0x040 + 4c``
     - ``CRC_ERRORS_c``
     - RO
     - 0
     - [15:0] cycles in which channel ``c`` found at least one bad block (see below)
   * - ``0x050 + 4c``
     - ``SEQ_DROPS_c``
     - RO
     - 0
     - [15:0] good cells of channel ``c`` dropped by the sequence or window check
   * - ``0x060 + 4c``
     - ``REPLAYS_c``
     - RO
     - 0
     - [15:0] replays started on channel ``c``
   * - ``0x070``
     - ``CELLS_SENT``
     - RO
     - 0
     - [31:0] cells numbered by the segmenter
   * - ``0x074``
     - ``CELLS_DELIVERED``
     - RO
     - 0
     - [31:0] cells delivered to the switch core
   * - ``0x078``
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - [15:0] transmit beats whose start flag broke the start-after-end rule

``CRC_ERRORS_c`` counts checks, not blocks. The receive path checks a row's blocks two at a
time, lanes 0 and 1 and then lanes 2 and 3, and a pair counts once if it holds a cell or an idle
whose CRC fails, or a control block that follows 1 to 7 or more than 8 data blocks. Two bad control
blocks in one pair therefore count once: in one ``return_outage`` case 5,580 corrupted control
blocks gave a count of 2,874, exactly the pairs that held one or more.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A register read in the cycle that a counter counts returns the value before the count.
* A write to ``CLASS_LIMIT_k`` takes effect for the next beat that the segmenter considers.
  Lowering a limit below the credits in use stops new cells of that class until enough credits
  return. It never cancels a cell already numbered.
* A write to ``REPLAY_TIMEOUT`` takes effect at the next comparison. A timer already past the new
  value starts a replay two cycles after the write.
* Reports of a class on any channel but its own (``k`` mod 4) are ignored, so two partitions
  that report one class in a cycle never compete.
* The four channels' cells meet only in the stores, which are banked and rotated so that every
  bank has at most one read and one write a cycle. The order of cells between channels is free,
  because delivery follows sequence numbers.

Resets
------

A reset of ``core_clk`` restarts the link from sequence number 0. It must be applied to both
dies together, with the two assertions overlapping. For 256 cycles after it ends, each receiver
discards everything that arrives before it waits for a marker row.

``rx_rst_n_N`` resets only partition ``N``'s receive lanes and ``tx_rst_n_N`` only its transmit
lanes. ``rx_rst_n_N`` and ``tx_rst_n_N`` are also
synchronized into ``core_clk``, and ``core_rst_n`` into every lane clock, and both pointer sets of
every lane FIFO stay in reset until both of their domains are released.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Everything in ``core_clk`` restarts, with sequence number 0 and all registers at their
       reset values. Cells in flight are lost on both sides, so both dies must reset together.
   * - ``rx_rst_n_N``
     - Partition ``N`` loses lane lock and alignment; cells in flight on that channel are lost and
       the far transmitter's replay resends them. No packet is lost or repeated at the switch core.
   * - ``tx_rst_n_N``
     - Partition ``N``'s transmit lanes restart together from one stream row; cells in flight are
       lost and resent by replay after the far receiver realigns. While held in reset the lanes
       send zeros, and they restart with a marker row.
   * - ``cfg_rst_n``
     - The register handshake restarts. Registers keep their values, because they live in
       ``core_clk``. An access in progress is dropped with no acknowledgement; a write in progress
       may still take effect.

No port accepts a transfer while the logic behind it is in reset: ``sw_tx_ready`` and
``sw_rx_valid`` are low while ``core_clk`` logic is in reset, and ``cfg_ack`` stays low while
either the ``cfg_clk`` or the ``core_clk`` logic is in reset. An access that a core reset catches
is carried out after the reset ends and acknowledged then. The first cycle after a reset ends
is an ordinary cycle: a beat or a request offered then is taken as usual.
