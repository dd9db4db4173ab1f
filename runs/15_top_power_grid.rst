The top's power grid and static drop
====================================

Run 12 read 16.3% of static drop on VDD and 5.8% on VSS at the top, against 2.5% a rail, and the
sign-off DRC found 18,586 V6 spacing markers and 359 M6 and M7 straps over the 640 nm width
limit, all in the top's grid::

   FAIL  ir   VDD 16.30% (114 mV) at the retransmit store bank 2, 153.9, 105.5 um
   FAIL  drc  V6.S.1-2-3 18,586; M6.W.2 257; M7.W.2 102

The bump script places a VDD row over the memory row, but the M9 straps stopped at the last M8
strap (y = 122.35 um), below that row's feed points, so the memory row drew all its VDD from the
row at 45.36 um, 60 um away along M9. A sheet model of M8 and M9 gives 112.5 mV for that case,
against sign-off's 114 mV. VSS was fed from both its rows but M9 was sparse (two 1.6 um straps a
net every 24 um), and nine of the 18 memories lie partly under the fabric's M7 stripes, through
which no via stack may pass. The DRC markers came from 1.6 um M6 landings of the M5 to M8 stacks,
1.6 um M7 landings of the partitions' stacks and V6 cuts on a 66 nm pitch.

Fixes, all in ``flow/lichen/pdn.tcl``:

* M9 runs the whole height, and M8 and M9 are 2 um straps with 1 um gaps, alternating nets
  every 3 um, so the north VDD row gets its feed points.
* The M5 to M8 stacks use seven rows of cuts at 78 nm, and the partitions' M6 to M9 stacks two
  columns at 0.34 by 0.08 um.
* Each memory has a grid of its own: M5 straps placed so that one of each net lies outside the
  stripes, M6 links between the M8 straps to carry current across a stripe, and an M5 pair in
  every pin channel that the regular pitch misses (without them two channels read 57 and 83 mV).
* Thin M3 straps feed the top row's VDD rail, which the north M5 pins cut off from its stacks.

The bump map is unchanged. The sign-off feed points are written by the layout flow's bump script
and committed in ``signoff/lichen_power.toml``: 39 points a row, VDD at 45.36 and 124.56 um,
VSS at 6.68 and 85.36 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Test layout, without the port band
   * - IR drop, VDD
     - 16.30% (114 mV)
     - 2.233% (15.6 mV), reorder bank 4
   * - IR drop, VSS
     - 5.82% (40.7 mV)
     - 2.008% (14.1 mV), reorder bank 4
   * - Sum with the partition's 0.313%
     - 16.6%
     - 2.55%
   * - Grid rule markers (KLayout, the kit's M5 to M9 rules)
     - 18,945
     - 0

On the test layout sign-off counted the partitions by their Liberty power only (190.2 mW in all,
against 259.4 mW in run 12), so its drop is an estimate until the whole run. The reorder store's
bank 4 keeps 1.9 mV of margin, because only 1.2 um of it lies outside a stripe. The sign-off DRC
group was not run on the test layout; the whole run's figures are in the release record.
