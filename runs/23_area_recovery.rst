Release 1.3 trials: repair buffers, tie cells and hold buffers
==============================================================

Release 1.2 placed 168,651 cells against the specification's estimate of about 123,000. The
record *Buffers and tie cells of release 1.2* found where they came from: at the top, 10,335 repair
buffers from the repair inside timing-driven placement, 6,916 from repair on global routes (of
which 5,405 for a sharper slew on nets over or into the partitions and register files), 1,279 tie
cells, one for each tied pin; in the partition, hold buffers on scan links that cross leaves of its
clock tree. This record gives the trials that decided the fixes, the two trial layouts that were
signed off in part, and what those showed. The release run is in *Release 1.3*.

Trials at global route
----------------------

Each trial took run 20's placed floorplan of the top (``2_pdn``) and its partition views, and ran
the top's placement, clock tree and global route (the route stage up to its repair and second
global route) with the router on 4 threads. Counts are from the global-route DEF by ``make
cell-count``'s classes; slack is the stage's own report at SS (setup) and the worse of SS and FF
(hold) on global-route estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from run 20
     - Repair buffers
     - Hold buffers
     - Setup / hold (ps)
     - Edges over capacity
   * - run 20
     - as built
     - 18,907
     - 3,414
     - +7.7 / -7.6
     - 5,150
   * - 1
     - tie cells shared; the timed placement pass does not buffer or size
       (``-keep_resize_below_overflow 0``)
     - 17,103
     - 3,852
     - -16.5 / +0.9
     - 12,886
   * - 2
     - 1 with signal wire values of M4 and M5 for the estimates
     - 15,562
     - 3,825
     - +15.1 / +3.7
     - 10,426
   * - 3
     - tie cells shared, M4 and M5 wire values, placement buffering kept
     - 19,044
     - 2,786
     - -28.8 / -3.3
     - 13,936
   * - 1n, 2n, 3n
     - 1, 2 and 3 with the noise cures off at global route
     - 7,328, 6,273, 11,562
     - 3,848, 3,820, 2,785
     - +59.0 / +5.6, +6.0 / -2.5, +26.7 / -5.6
     - 7,109, 3,988, 3,830
   * - 4
     - 1 with the noise cures off at every stage and delay cells for hold (79b2296)
     - 3,308
     - 2,633
     - +12.0 / +5.7
     - 3,715

Without its own buffering, timed placement left the top 159 ps short on placement estimates, and
repair after placement buffered 7,824 nets (1,147 slew, 289 capacitance and 2,108 long-wire
violations); the tree stage then met setup without new buffers (+36 ps). The wire values of the
upper layers cut that to 5,769 but left less setup at global route, and they do not touch the
placer's own buffering (trial 3), so they were not kept. The record of release 1.2 also showed
that the kit's values price the routed wires only about a quarter high. The noise cures were the
rest: with them off at every stage (trial 4), repair after placement added 1,950 buffers, setup
repair at the tree stage 2,143 (counted in trial 1's layout) and repair on global routes 185.

The partition's chains were reordered by clock leaf after its tree (``flow/scan_order.tcl``, as
at the top). On run 20's placement its hold buffers went from 5,453 to 1,813, and with the delay
cells HB1xp67 to HB4xp67 allowed in hold repair the tree stage's two rounds took 557 cells in place
of 997.

Trial layouts
-------------

Trial 1 ran the committed flow at 79b2296 (with the capture report's fix of 73f457a) from synthesis
to GDS in the working build, and sign-off's parasitics, slack, clocks, electrical, power, ir and
structure checks alone at both levels (``signoff run --only``, folders of their own). Trial 2 ran
the flow at 3c4c6eb the same way. Neither build is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Trial 1
     - Trial 2
   * - block placed
     - 168,651
     - 133,071
     - 132,326
   * - top: repair / hold buffers / tie cells
     - 19,060 / 3,690 / 1,279
     - 3,675 / 2,788 / 28
     - 2,709 / 2,949 / 29
   * - partition: repair / hold buffers
     - 1,246 / 5,453
     - 1,267 / 1,130
     - 1,266 / 1,105
   * - partition setup / hold (ps)
     - +83.7 / +11.3
     - +127.5 / +3.1 (shift FF)
     - +131.7 / +7.1 (shift FF)
   * - top setup / hold (ps)
     - +17.4 / +0.4
     - +14.4 / +7.7
     - +65.9 / +5.4
   * - partition power (mW)
     - 18.17
     - 16.76
     - 16.74
   * - electrical
     - pass
     - partition: 2 scan inputs without a buffer; top: slew on 5 pins (SS), 22 ports without a buffer
     - partition pass; top: slew on 5 pins (SS)

Trial 1's partition lost the buffers of two scan inputs: the reordering script stitched the first
flop of a chain to the port's own net and then removed the port's buffer as idle. The chain's head
is now the net at its first scan input, behind the buffer (3c4c6eb). At the top, 22 scan and test
ports on the west edge met partition pins with nothing between; the noise cures had buffered them
before. Every top port that meets only partition pins now gets a buffer of its own at the port.

Sign-off read slew over its 0.32 ns limit on the same net in both trials::

   fail slew/func/SS: 5 pins over; worst max_cap27042/A 0.4745 ns (at most 0.32), _31262_/A 0.4634 ns (at most 0.32)

An INVx2 drives 230 um of the strip there (``_19169_``). On the same parasitics, the router's timer
read 137 to 162 ps at those loads and OpenSTA 435 to 475 ps, so no repair of the router saw the
net. Repair now caps unbuffered wires at 100 um, and each ECO pass reads slew in OpenSTA on the
extraction it times with (``flow/slew_check.tcl``, 288 ps at SS, a tenth under the limit) and
buffers each net over it amid its far loads (357cfb8). Run again from trial 2's routed top, the
ECO buffered 10 nets in its first pass and 1 in its second, and its third found none.

Trial 2's top gave a skew across the hierarchy of 93.9 ps at SS in the project's clock report on
its sign-off parasitics: the partitions' latest register at 360.2 ps and the top's earliest at
266.2 ps, where 90 ps is aimed at. The earliest were ten registers under one tap
(``clock_trunk_3_7``), whose tree had a leaf a level short; the next registers came at 283 ps. The
floor step now holds the taps' leaves to the floor as well (533fe70): on trial 2's placement 30 of
the 94 leaves got delay buffers, the short one's from 264 to 298 ps on estimates.

The ECO's parasitics
--------------------

Trial 2 ran the ECO on the OpenROAD extraction (*The top ECO's extraction against sign-off's
parasitics*). It added 394 hold buffers in its first pass, against 182 on the router's own
extraction in trial 1, found one end under its margins in the second and none in the third. Sign-off
then read hold at FF at +5.4 ps in both modes, against +0.4 ps in run 20.

What was not checked
--------------------

Neither trial ran the whole sign-off, the project's own checks or the hand-off. The trials at global
route were judged there and not routed. The delay cells were tried in the partition together with
the chain order, not alone. The slew check of the ECO reads SS only, where slew is worst.
