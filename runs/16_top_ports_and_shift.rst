Port band, clock trees and mode shift at the top
================================================

Run 12 left five of the top's sign-off checks failing on ports, clock trees and mode ``shift``
(see its record). The partition's views and abstract changed first: each corner's view now carries
both modes, the functional arcs under ``!test_mode`` and the shift arcs under ``test_mode``, and
the abstract opens the south PHY pins on M5 as it opens the north ones. On the top of run 12 that
alone took mode ``shift`` setup from -4.95 ns to +2.53 ns at SS and removed the 1,056 shift
crossings, and left hold at -0.68 ns::

   shift SS   setup +2.526 ns   hold -0.684 ns (1,472 of 19,652 ends)   output hold -0.595 ns

The hold misses came from ``test_clk``: the partitions' pins got it at 0.124 ns and the top's
registers at 1.178 ns, through 18 buffers, the core clock select and the trunk.

Then the top changed in its floorplan, tree and repair stages (layout 8 of this closure):

* A port band of 1.08 um under the partitions, with two rows, holds one buffer for each south
  port in line with its partition pin. Half that height left an M5 short at every port, since the
  port and the pin share a track. The rest of the band is filled, so that repair buffers do not
  collect there.
* The gated register clock is given to the tree builder.
* ``test_clk`` has a placed distribution: a buffer at its port, a repeater, a hub, repeaters to
  both clock selects and a driver over each pair of partitions. Delay cells balance the mean
  arrival at SS between each select with its tree and each partition pin plus the partition's
  own 282 ps, and a per-partition step evens hold into and out of each partition.
* Shift-mode hold is repaired at the tree stage and after routing on the top's own registers only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Layout 8
   * - Nets without parasitics, bare ports
     - 1,056 and 1,048
     - 0 and 0
   * - ``cfg_clk`` slew at TT
     - 263 ps
     - 29.0 ps
   * - Shift port skew (SS, TT, FF)
     - 0.703 ns
     - 72, 73, 75 ps
   * - Shift setup and output setup at SS
     - -4.95 and -3.35 ns
     - +3.13 and +4.57 ns
   * - Shift hold at SS and FF
     - -0.66 ns
     - +12.3 and +0.3 ps
   * - Shift output hold at SS and FF
     - -0.82 ns
     - +91 and +44 ps
   * - Func setup at SS
     - +68 ps
     - +22 ps
   * - Flat shift hold at SS and FF
     - -686 and -372 ps
     - +29.8 and 0.0 ps
   * - Die
     - 522.72 by 130.68 um
     - 522.72 by 131.76 um (68,874 um2)

Two misses were left on layout 8. The scan enable's leaf nets reached 0.3317 ns of slew at 39 SE
pins at SS (limit 0.32), where global routes had them under the limit, so global-route repair now
keeps a 10% slew margin. Flat mode ``func`` read -25.1 ps of setup at SS on ``sw_rx_ready``,
where the top's sign-off read +22 ps: the committed SDC counts the switch port budgets from the
register nearest the mean ``core_clk`` arrival, and in the flat netlist that mean takes in the
partitions' registers too, which come about 45 ps later. The flat checks now read the hand-off
constraints, which name the register that the top's own timing chose; on layout 8 they give
+27.4 ps of setup and +29.8 ps of hold at SS. Shift hold at FF has almost no margin, because the
partitions' hold window in shift is only about 30 ps wide at FF. The release record has the
figures of the rebuilt layout.
