Power grid
==========

The static drop limit of 3% per rail is shared between the levels: 0.5% inside a partition, from
its M6 supply pins, and 2.5% at the top, from the bumps to the partition pins and the top's own
cells. At the typical corner (0.70 V) that is 3.5 mV in a partition and 17.5 mV at the top. The
sheet resistances are those that sign-off uses for ASAP7 (M1 1.27, M2 0.83, M5 0.46, M6 0.38,
M8 and M9 0.40 ohm a square; V2 and V3 17.2, V4 and V5 11.8 ohm a cut).

Until the workload gives sign-off's power figure, we count 20 mW for a partition (about 2 W/mm2
over its 124 by 86 um core), 15 mW for the top's own logic and 3.5 mW for each of the 18 SRAMs.
The grid is sized so that it still meets its share with some room when these grow.

Partition
---------

The cells are fed from the M1 and M2 rails (0.018 um, every 0.54 um per net), the rails from
vertical M5 straps, and the M5 straps from horizontal M6 straps, which are the partition's supply
pins. Each term is the drop of a uniform load between two feeds, or the current of one via stack
through its cuts.

.. list-table::
   :header-rows: 1

   * - Path
     - Setting
     - Drop at 20 mW
   * - M1 and M2 rails between M5 straps
     - M5 strap every 5.4 um per net
     - 0.15 mV
   * - Via stack M2 to M5 at each rail
     - one cut a level
     - 0.36 mV
   * - M5 strap between M6 straps
     - M5 0.12 um wide, M6 every 5.4 um per net
     - 0.20 mV
   * - Vias M5 to M6
     - two cuts at each crossing
     - 0.46 mV
   * - Total
     -
     - 1.17 mV (0.17%)

The partition's signal pins stand on M5 along both long edges, about every 0.28 um, and the grid
tool drops every via stack that would touch one and cuts the M5 straps short behind it. The outer
rail pairs along the north and south edges would then hang on the single strap in a pin-free
corner, which the first sign-off read as a drop of 66.8%. Thin M3 straps (0.018 um, one per net
beside each M5 strap and one halfway between) therefore run the full height and tie every M2 rail
to the next rail that has a stack, and one more M6 pair stands 1.3 um inside the north edge. The
sign-off of the routed partition reads 0.313% on VDD and 0.305% on VSS at 17.55 mW, against 0.5%.
The hand figure above leaves out both the M3 path of the outer rails and the clock tree's share of
the power.

An M6 pitch of 10.8 um would give 0.32%, which leaves too little room for the power estimate, so
both strap layers keep a pitch of 5.4 um. The M6 straps are 0.288 um wide, enough for the two cuts
that the M5 crossings need and for the top's M9 vias to land on.

Top
---

The bumps are 16 um pads on a 40 um grid. Their rows alternate between VDD and VSS, with a VDD row
20 um above and a VSS row 20 um below the centre of the macro row, so the SRAMs, which draw about
7.9 W/mm2 locally, sit between a pair of rows of opposite nets. The columns are centred on the die.
Each pad feeds every M9 strap of its net that lies under it, and these points are the sources of
the drop analysis (``power_sources.toml`` from the final stage). M9 runs north and south, M8 east
and west, and the partitions' M6 pins meet M9 through stacked vias.

The drop was worked out on a sheet model of M8 and M9 at 1 um resolution, with the loads spread
over the partitions, the SRAM footprints and the strip. The via stacks down to M6 and M5 add about
2 mV to the figures below.

.. list-table::
   :header-rows: 1

   * - M8 straps per net
     - M9 straps per net
     - Load
     - VDD
     - VSS
   * - 1.6 um every 10.8 um
     - two of 1.6 um every 24 um
     - estimate
     - 8.3 mV (1.19%)
     - 10.3 mV (1.48%)
   * - 1.6 um every 10.8 um
     - one of 1.6 um every 24 um
     - estimate
     - 14.8 mV (2.11%)
     - 18.7 mV (2.66%)
   * - 3.2 um every 10.8 um
     - two of 3.2 um every 24 um
     - estimate
     - 4.2 mV (0.59%)
     - 5.2 mV (0.74%)
   * - 1.6 um every 10.8 um
     - two of 1.6 um every 24 um
     - twice the estimate
     - 15.5 mV (2.21%)
     - 12.2 mV (1.74%)

We use the first row: 1.8% with the vias against the limit of 2.5%. One M9 strap per net would
fail on VSS, and doubling the widths costs M9 and M8 tracks that the top does not need at the
estimated load. The M9 straps stand in pairs in each 16 um gap between the chip's M7 bus stripes,
so the stacked vias into the partitions never land in a stripe, and every pad covers at least one
strap of each net.

These figures rest on a power estimate and a sheet model. Sign-off's IR check on the routed levels,
fed at the bump points, is the measurement, and the sum of the two levels must stay under 3%.

Sign-off's first reading of the routed top disagrees with this model by far: 16.3% of drop on VDD
and 5.8% on VSS at 259 mW, worst at the retransmit memories. The model counts the bumps and the M8
and M9 straps, but not the via arrays down to M4 and the memories' own supply pins, so the path
from the straps to the memory row is the first thing to read in the drop map. This is open.

