Floorplan
=========

The die is a 4:1 rectangle. The four partitions stand side by side along the south edge, over a
band of 1.08 um that holds the buffers of their PHY ports, and the top's strip runs over the whole
width above them, with the 18 register files in one row. The
strip's height is set by the wires that run along it, not by the macros: every cell that a
partition exchanges with a store on the other half of the die passes the centre of the strip, and
the crossbars' own buses run the length of each half.

Sizes
-----

The partition's core is its placed cell area over the starting utilization of 58%, and its shape
follows from the die's aspect ratio. With a strip of height ``S``, channels of ``c`` and an edge
margin of ``m`` on each side, the partition's height ``h`` and width ``w`` satisfy::

   w * h = A / 0.58
   4 * (h + S) = 4 * w + 3 * c + 2 * m
   w - h = S - (3 * c + 2 * m) / 4

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - partition cell area ``A`` (after scan insertion)
     - 4,966.5 um2
   * - strip height ``S``
     - 60.48 um
   * - channel between partitions ``c``
     - 8.208 um
   * - edge margin ``m``
     - 5.184 um at the west end, the rest of the width at the east end
   * - partition outline
     - 121.824 by 70.2 um (8,552 um2) in the routed layout, 58.1% at the start
   * - port band under the partitions
     - 1.08 um (two rows of buffers and two rows' height of wires)
   * - die
     - 522.72 by 131.76 um (68,874 um2), of which the strip and partitions take 130.68 um
   * - macro row
     - 88.56 to 122.16 um, 17.28 um band above the partitions, 9.60 um band under the north edge
   * - macro pairs
     - 23.72 um wide (two macros and a 7 um channel), 28.71 um apart
   * - central channel
     - 28.71 um between the two descriptor banks, free of macros

The partitions' sizes are rounded to the placement grid (0.432 um) and the die's height to two
rows. The macro row stands on a multiple of 2.16 um, which is both a row and an M4 track, because
the macros' pins are on M4 and the router finds no access to them off that track. Each half of the strip holds, from the centre outward, its store's descriptor bank facing the
central channel and four facing pairs of data banks. A 30 um stretch at each end of the strip is
kept for the register block and the test logic.

Port band
---------

Every PHY port of the top (data, valid, ``rx_clk``, ``tx_clk`` and the resets) meets exactly one
partition pin. With the partitions standing on the die edge, each port lay on its pin with no wire
and no cell between, so the top had no buffer at 1,056 ports and no parasitics on their nets. The
partitions therefore stand on a band of 1.08 um instead of the edge itself, and each such port gets
a buffer of its own in the band, in line with its pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Buffer
   * - ``phy_tx_data_N``
     - BUFx2 (RVT)
   * - ``phy_rx_data_N``, ``phy_rx_valid_N``, ``rx_rst_n_N``, ``tx_rst_n_N``
     - HB4xp67 (RVT)
   * - ``rx_clk_N``
     - BUFx4 (RVT)
   * - ``tx_clk_N``
     - BUFx12f (SLVT)

The buffers need two rows. A partition has 264 south pins over 122 um, at least 0.144 um apart and
at most six within 2 um, so one row would hold the buffers only with some of them moved well away
from their pins. In two rows every buffer stands within about 0.2 um of its pin. Above the buffer
rows the band keeps two rows' height without rows, for three reasons:

* The partition's abstract closes M1 to M4 some 23 nm beyond its edge, so a cell in a row that
  touches the partition breaks the M1 spacing to it.
* Each port and its pin share one M5 track, and the buffer's wire reaches the pin only along that
  track from below. With 0.14 um between the port's shape and the pin, the wire could not clear the
  port's end, and the router left a short on M5 at every port.
* While the power grid is built, M5 obstructions on the pins' tracks keep every M5 stub of the grid
  out of a track. The band's rails are fed from above: an M8 pair along the band meets every M9
  strap, and stacks from it reach M5 stubs between the pins, which meet an M4 pair in the band's
  upper half (Power grid, Top). Above M5 the band holds only those stacks and the M8 pair, and an
  M6 obstruction keeps the router's M6 out of it until placement.

The band adds 1.08 um to the die's height, which stays inside the goal of 69,000 um2, and the
strip's height is unchanged, so the memory row and the bumps above it stay where they were. The
partition's abstract leaves its south pins open on M5 for 0.5 um, as it does its north pins, so the
band's wires come straight up onto them.

The receive side's buffers are slow on purpose. In mode ``shift`` the partitions' trees speed up
more at the fast corner than the top's, which leaves a narrow hold window at the fast corner
between what a partition captures from its ports and what it launches to them. The hold buffers
widen that window at the cost of receive setup, which has room. With HB3xp67, mode ``shift`` hold
into two PHY inputs of partition 1 missed by 1.8 ps at SS in run 17; HB4xp67 adds about 17 ps at
SS and 8 ps at FF on every PHY input, and in run 18 shift hold at the top reads +9.5 ps at SS and
+2.1 ps at FF, flat +23.0 and +2.2 ps. ``tx_clk`` gets a strong buffer,
because the transmit outputs have the least setup margin of the PHY ports. The port buffers and
their nets are kept from repair, which would otherwise remove them or pad their nets. Global
placement keeps every other cell out of the band, and once the port buffers stand, the rest of the
band is filled. Left open, it took repair buffers of nets that pass over the partitions, placed
some 70 um from their nets with up to 0.5 ns of slew.

Crossing the centre
-------------------

The retransmit store is west of the centre and feeds all four partitions through its read
crossbar, and the reorder store is east of it and takes cells from all four through its write
crossbar. Partitions 0 and 1 are west of the centre and 2 and 3 east of it, so these nets must
cross:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - read crossbar to partitions 2 and 3 (``txc_*``), and their ``txc_free``
     - 2 x 149 + 2 = 300
   * - partitions 0 and 1 to the write crossbar (``rxc_*``), and their ``rxc_phase``
     - 2 x 150 + 4 = 304
   * - ``deliver_next`` and ``delivered_count`` to partitions 0 and 1
     - 72
   * - ``peer_*`` of partitions 2 and 3 to the transmit side
     - 2 x 18 = 36
   * - status of partitions 2 and 3 to the register block
     - 2 x 8 = 16
   * - total
     - 728

The strip routes east and west on M2, M4 and M6. Per micron of height, M2 has 25.9 tracks, M4
20.8 and M6 15.6. After the router's reserve (half of M2, 30% of M4 and 25% of M6) and the M6
power straps (two of 0.288 um in every 5.4 um), these leave 13.0, 14.6 and 10.1 tracks, or 37.7
per micron where M2 and M4 are open. Over a macro only M6 is left::

   old strip, descriptor pair at the centre:   46.44 * 10.1 + 12.84 * 27.6  =  823 tracks
   new strip, central channel:                 60.48 * 37.7                 = 2280 tracks
   new strip, across a macro pair:             60.48 * 10.1 + 26.88 * 27.6  = 1353 tracks

So the old strip had about 1.1 tracks for each crossing net at its narrowest point, and the
global router could not finish. The new strip has 3.1 at the centre and 1.9 across any pair of
macros. On the placed design 807 nets span the centre and at most 1,057 span any other cut along
the strip, because the crossbars' buses add to the crossing traffic inside each half.

Store sides
-----------

Left to itself, the placer spreads each store's logic along the whole strip. The placement
therefore starts with two regions: the retransmit side's registers and the gates whose every
grouped neighbour is on that side are held west of the central channel's far edge, and the reorder
side's east of its near edge. The register block and the test logic join the west side. After this
first pass the regions are dropped and a timing-driven pass goes on from the cells' places, so that
buffers from timing repair and the clock tree can go anywhere.

Clock trunk
-----------

The ``core_clk`` tree has a trunk of placed buffers in the band above the partitions. A root buffer
(BUFx10, SLVT) beside the clock select at the north edge drives one node in each half, then four and
then eight taps. The top's registers are split at their median x three times, so that every tap
carries the same number of sinks (about 690), and each node stands at the mean x of the sinks below
it. The tree builder builds a tree under each tap, with sinks clustered within 100 um. The trunk has no
wide-wire rule, because the router writes any wide rule of this kit as default width, and a
repeater stands on each long run from the select instead. The select itself is an SLVT cell.

Some registers sit on branches of their own, each of at most 64 registers, which hang on the
tap's parent node:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Branch
     - Why
   * - registers behind the four switch-side clock gates
     - a copy of the gate for each branch, an ICGx2 SLVT cell
     - one gate spans half the strip, and its own tree would reach its registers late
   * - registers whose data input is a switch-side input pin
     - a buffer for each branch
     - clocked ahead of the mean, which covers part of their input hold
   * - the register files
     - a buffer beside each macro's clock pins, on the root of the nearest tap's tree
     - clocked ahead of their registers, which covers part of the macro's 50 ps hold need

These branches come out early, and the earliest of them set the skew across the hierarchy against
the partitions' latest registers. Once the trees are built, every such branch whose earliest sink
comes before a floor of 291 ps at SS, on placement estimates, gets delay buffers (BUFx2, SLVT) ahead
of its root, one at a time, until it reaches the floor; the hold that the lost earliness covered
goes to the hold repair. The leaves of the taps' trees are held to the same floor, since the tree
builder can leave one leaf a level short: in a trial of release 1.3 such a leaf clocked ten
registers at 266 ps at SS, 17 ps ahead of the next, and the skew across the hierarchy read
93.9 ps. The floor is the partitions' latest register of release 1.1 (371.3 ps) less 90 ps, with
10 ps for the routed wires. In the release 1.3 run (run 24) this step put 151 delay buffers on 91
branches, 17 of them on 14 leaves of the taps' trees.

Up to release 1.1 the trunk's root stood behind a small delay buffer (BUFx3, SLVT), which moved
every top sink about 19 ps later for the same skew, and the copies of the clock gates were the RVT
drive-1 cells that synthesis chose. In run 19 the two latest copies took some 48 ps from clock to
gated clock, and their registers, at 349.8 ps, were the top's latest, 0.2 ps inside the 350 ps
target. Release 1.2 removed the delay buffer, made the copies ICGx2 SLVT cells and added the floor
(the record of run 20 gives its trials). The top's latest are now the trees of the trunk's taps, and
its spread went from 288.0 to 349.8 ps (run 19) to 289.8 to 325.9 ps (run 20), at SS with
sign-off's extraction. Run 24 reads 282.9 to 315.9 ps.

The root's size matters because the select drives it beside the partitions' own root. With the
delay buffer gone and a BUFx24 root (2.35 fF of input against the delay buffer's 0.63 fF), the
first fresh run of release 1.2 read the partition pins 5 to 6.5 ps later than run 19 did, and the
skew across the hierarchy at 96.2 ps at SS. A BUFx10 root (1.20 fF) brought them back, for 2.5 ps
on the top's latest registers.

After the tree is built, each scan chain keeps its flops but takes them leaf by leaf, so that most
shifts stay under one leaf buffer and need no hold buffer. The copies of the clock gates change the
netlist, and equivalence with the RTL is left to sign-off's equivalence check.

The partitions' clock pins have a branch of their own: a BUFx24 beside the select, an INVx13
halfway along each run of about 180 um, and an INVx13 above each pair of partitions. The project's
clock report, on sign-off's extraction of the routed layouts, gives these latencies from the port
after the change (run 20) and in release 1.3 (run 24). The columns of run 24 replace those of
run 19, whose top registers are given above:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS, run 20
     - SS, run 24
     - FF, run 20
     - FF, run 24
   * - top registers and memories
     - 289.8 to 325.9 ps
     - 282.9 to 315.9 ps
     - 198.7 to 227.8 ps
     - 189.6 to 217.2 ps
   * - top skew
     - 36.0 ps
     - 33.0 ps
     - 29.0 ps
     - 27.6 ps
   * - partition clock pins
     - 150.1 to 156.3 ps
     - 147.4 to 152.5 ps
     - 111.2 to 116.4 ps
     - 107.7 to 111.8 ps
   * - partition pin to latest partition register
     - 217.9 to 218.4 ps
     - 202.9 to 203.4 ps
     - 135.6 to 135.9 ps
     - 127.7 to 128.0 ps
   * - partition registers, latest
     - 374.8 ps
     - 356.0 ps
     - 252.3 ps
     - 239.8 ps
   * - skew across the hierarchy
     - 84.9 ps
     - 73.1 ps
     - 53.6 ps
     - 50.2 ps

The top's latest registers are now 34.1 ps inside their 350 ps in run 24 (24.1 ps in run 20), and
the skew across the hierarchy stays under 90 ps at both corners. The floor step judges branches on
placement estimates, and sign-off reads them up to about 11 ps earlier where no delay buffer went
in (the skid gate's copies in the delivery unit, in the first fresh run) and up to about 21 ps
later where one did. A higher
floor (298 ps), tried on a copy of that run's placement, put a register file's clock pin at
397.4 ps at global route and missed setup there, and was stopped before sign-off.

Test clock
----------

In mode ``shift`` every domain at both levels runs on ``test_clk``: the top's ``core_clk`` and
``cfg_clk`` selects take it, and so does each partition's pin, behind which the partition has its
own selects and trees. The port is at the south end of the west edge, so a buffer beside it at the
foot of the strip drives a repeater and a hub in the band above the partitions, halfway between the
two selects. From the hub one repeater runs to each select, and one to a driver over each pair of
partitions. These buffers and their nets are kept from repair, because the functional constraints
hold ``test_clk`` at 0 and repair would treat them as plain nets.

Once the trees are built, the flow compares the ends by the mean arrival at their registers at the
slow corner: the test input of a select plus the tree behind it, or a partition's pin plus its own
mean latency from pin to registers (282 ps at the slow corner and 164 ps at the fast one, read off
the partition's routed layout in mode ``shift``). Delay buffers go in front of the earlier ends
until they meet the latest, which is the partitions'.

The partition's tree is built of cells, which speed up far more at the fast corner than the top's
trees with their long runs, so a partition balanced at the slow corner is clocked about 85 ps ahead
of the top's registers at the fast one. What it captures from the top then has room, and what it
launches to the PHY outputs and the top's registers misses hold. Each partition's pin therefore
gets further delay buffers until the worst hold into its pins and out of them are alike. That
window is about 30 ps wide at the fast corner, and the routes move it by up to 20 ps, so the hold repair on the routed wires takes one delay buffer off or adds one where a
partition's window has tipped by more than a step. The remaining shift hold misses at the top's own
registers are repaired there, with the partitions' input nets held so that no hold cell goes in
front of a partition pin. The repair keeps 40 ps of functional setup in hand, because many of these
paths run from the partitions to the crossbars, which lose about 100 ps at global route.

Pin access
----------

The partition's abstract closes every layer that the partition uses. Along its north edge it leaves
a band of 0.5 um open on M5 around each pin, with 72 nm (the spacing of wide metal) on either
side, so that the top's wires come straight down onto the pins. An abstract that covers the pins
leaves the router only vias at their inner ends, under the closed M5 and M6, and each of those is a
short.

The register files' M4 pins stand 48 nm from the end of a supply stripe inside the macro. A via on
such a pin puts its M4 landing against the stripe, so M5 is closed over each macro's column of pins
during routing, and the router reaches the pins along M4 from the channel. The first M5 supply pair
of the top stands 1.3 um from the west edge, clear of the ends of the register port's M4 pins.

Partition hold buffers
----------------------

The partition places 5,453 hold buffers beside 23,596 logic cells. ``make cell-count`` breaks them
down by the stage that added them (from each stage's DEF) and by the pin that each chain of hold
buffers ends on (from the routed netlist). The layout logs of the same build split each stage by
mode. Figures from the partition of run 18, which is the same layout as run 17's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode ``func``
     - Mode ``shift``
     - Together
   * - after the clock tree, on placement parasitics
     - 3,949
     - 474
     - 4,423
   * - at global route
     - 505
     - 525
     - 1,030
   * - after detailed routing
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Pin padded
     - Hold buffers
     - Largest groups
   * - scan input (SI)
     - 3,862
     - receive lanes 1,381; transmit cell buffer 1,293; receive cell buffer 571; transmit lane
       FIFOs 385
   * - data input (D)
     - 1,527
     - receive lanes 564 (the capture registers and their pipelines); transmit cell buffer's beat
       data 438; framer's delivered word 260; deskew output 142
   * - other gate inputs
     - 64
     -

So 71% of them pad scan links. The flow leaves ``scan_en`` free in mode ``func``, as sign-off's
mode ``shift`` holds it at 1, so that the shift paths get their hold repair with the rest. A scan
link runs from one flop's output straight into the next flop's scan input with no logic between, so
it meets hold only by the clock-to-output delay against the hold time, the 15 ps hold margin of the
partition's repair and the skew between the two flops. The partition stitches its chains by
location within each domain, after the first global placement and before the tree is built, so a
link often joins two flops under different leaves of the tree. In the routed partition, 2,152 of the
8,836 links between scan flops stay under one leaf buffer, and none of those has a hold buffer;
3,778 of the 6,684 links that cross leaves have one or more (read off the routed netlist by
following each flop's scan input back to the flop that drives it). The top orders each chain by
clock leaf after its tree is built, so that most links stay under one leaf buffer. The data-input groups were not traced path by path.

The same ordering was tried on the partition in a scratch build (run 18): its chains reordered by
leaf after the tree, the rest of the flow unchanged. The partition then placed 1,813 hold buffers in
place of 5,453 (230 on scan inputs in place of 3,862) and 27,736 cells in place of 31,332, and
sign-off's slack, clocks, ir and drc checks passed on it. Its electrical check failed on two scan
input ports (``scan_in[10]`` and ``scan_in[11]``) that then met a flop with no buffer between: the
ordering script stitches each chain anew from the port's own net, which in the partition passes
the port's buffer by, and the buffer, left without a load, is removed.

Release 1.3 orders the partition's chains by leaf after its tree. The ordering now starts each
chain at the net behind the port's buffer, and hold repair may use the delay cells HB1xp67 to
HB4xp67, each of which gives the delay of two to four small buffers. In run 24 the partition placed
1,105 hold buffers (677 at the tree stage and 428 on global routes), 245 of them on scan inputs, and
its electrical check passed.
