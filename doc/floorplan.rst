Floorplan
=========

The die is a 4:1 rectangle. The four partitions stand side by side along the south edge, and the
top's strip runs over the whole width above them, with the 18 register files in one row. The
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
     - 5,026 um2
   * - strip height ``S``
     - 60.48 um
   * - channel between partitions ``c``
     - 8.21 um
   * - edge margin ``m``
     - 4.75 um
   * - partition outline
     - 122.69 by 70.74 um, 57.9% utilization
   * - die
     - 524.88 by 131.22 um
   * - macro row
     - 88.56 to 122.16 um, 17.82 um band above the partitions, 9.06 um band under the north edge
   * - macro pairs
     - 23.72 um wide (two macros and a 7 um channel), 28.71 um apart
   * - central channel
     - 28.71 um between the two descriptor banks, free of macros

The partitions' sizes are rounded to the placement grid (0.432 um) and the die's height to two
rows. The macro row stands on a multiple of 2.16 um, which is both a row and an M4 track, because
the macros' pins are on M4 and the router finds no access to them off that track. Each half of the strip holds, from the centre outward, its store's descriptor bank facing the
central channel and four facing pairs of data banks. A 30 um stretch at each end of the strip is
kept for the register block and the test logic.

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

The ``core_clk`` tree has a trunk of placed buffers in the band above the partitions. A root
buffer beside the clock select at the north edge drives one node in each half, then four and then
eight taps, each pair of branches of equal length. Registers and memories hang on the nearest tap
and the tree builder builds a tree under each tap. The four clock gates of the switch-side
registers each span half the strip, so each is copied once for each tap that its registers lie
under, and the copy is clocked from the tap's parent node. The partitions' clock pins are driven
from the root through a driver at each half node.
