Power grid
==========

The static drop limit of 3% per rail is shared between the levels: 0.5% inside a partition, from
its M6 supply pins, and 2.5% at the top, from the bumps to the partition pins and the top's own
cells. At the typical corner (0.70 V) that is 3.5 mV in a partition and 17.5 mV at the top. The
sheet resistances are those that sign-off uses for ASAP7 (M1 1.27, M2 0.83, M4 0.49, M5 0.46,
M6 0.38, M7 to M9 0.40 ohm a square; V2 and V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a
cut).

The partition grid was sized on an estimate of 20 mW a partition. The workload now gives the
figures that the top's grid is sized on (run 12): 259.4 mW in all, of which 17.55 mW in each
partition, 9.05 mW in each of the 18 memories (5.55 mW from their Liberty plus the 3.5 mW that
every SRAM counts) and 26.4 mW in the top's own cells. The memories are 63% of the top's load and
sit in one row, about 32 W/mm2 over their footprints.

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

Bumps
~~~~~

The bumps are 16 um pads on a 40 um grid. Their rows alternate between VDD and VSS, with a VDD row
20 um above and a VSS row 20 um below the centre of the memory row, and the columns are centred on
the die. The script finds the memory row by query, so the rows follow it. On the routed die
(131.76 um high, memory row from 88.56 to 122.16 um) they lie at:

.. list-table::
   :header-rows: 1

   * - Net
     - Row centre y (um)
     - Feeds
   * - VDD
     - 125.36
     - the strip and the memory row from the north; the pad runs 1.6 um past the north edge, so its
       feed points lie at the centre of the part over the die (124.56 um)
   * - VSS
     - 85.36
     - the strip and the memory row from the south
   * - VDD
     - 45.36
     - the partitions
   * - VSS
     - 5.36
     - the partitions; the feed points lie at 6.68 um for the same reason

Each pad feeds every M9 strap of its net that lies under it, at the pad's centre row, and these
points are the sources of sign-off's drop analysis (``signoff/lichen_power.toml``, written by
``make power-sources`` from the final stage). Until run 15 the M9 straps stopped at the last M8
strap, 1.7 um below the north row's feed row, so that row had no feed points and the memory row drew
all of its VDD from the row at 45.36 um, 60 um away along M9. That, not the via arrays, was the
16.3% of run 12.

Straps
~~~~~~

M8 and M9 carry power only. Both are drawn at their widest straps (2 um) with the 1 um gap that
wide metal needs, alternating VDD and VSS every 3 um, so each net has a third of each layer. M9
runs north and south over the whole die, M8 east and west over the strip. Below M8 the strip has
the M1 and M2 rails, M5 straps (0.216 um, a pair every 5.4 um), M6 pairs (0.288 um) in every other
gap between the M8 straps, and thin M3 straps (0.018 um, one per net every 2.7 um) that tie each
rail to the next rail of its net.

Two details of the strip come from the pins on its north edge. The grid tool drops every stack that
would touch an M5 pin, so most of the top row's VDD rail has no stack, and an M5 strap ends on its
last stack. The M3 straps feed that rail from the rail below, as they do in the partition, and the
M8 straps are counted down from a VDD strap that ends 0.25 um under the north edge, which keeps the
rows along that edge within 2 um of M8. In an earlier layout of run 15, with the last M8 strap 6 um
lower and no M3 straps, the top row read 39 mV of drop on VDD while the row under it read 6 mV.

The port band under the partitions holds the buffers of the PHY ports, whose wires run straight up
their pins' M5 tracks to the partitions. Its supply went through three layouts:

* Run 17's first top: the band's rails fed only from the M5 straps in the three channels and at
  the die's ends, 130 um apart, which carried the band's current 70 um down from the strip.
  Sign-off read 18.8% on VDD at the port buffers.
* Run 17's release layout: an M4 pair along the band above the buffers' rows (0.12 um wide, VSS
  centred at 0.636 um and VDD at 0.876 um), tied to the rails every 2.7 um by the thin M3 straps,
  and a second M5 pair in each channel. Sign-off read 5.594% (39.2 mV) on VDD and 4.598% on VSS at
  ``port_buffer15868`` (197.1 um, mid-partition), the top's worst point.
* Run 18: the band fed from above. The M9 straps run over the band to the south edge, one of each
  net every 6 um, and no port wire uses M6 or above there. An M8 pair (0.32 um, VSS centred at
  0.45 um and VDD at 0.86 um) runs along the band and meets every M9 strap of its net, and stacks
  from it reach M5 stubs that stand between the pins and meet the M4 pair. While the grid is
  built, M5 obstructions on the pins' tracks keep every stub out of a track (they replace the
  band's M6 obstruction, which had kept all stubs out but a few), and 34 pairs of 0.12 um stubs
  are added under the partitions, VSS and VDD in two neighbouring gaps between pins, at least
  5 um apart, wherever the column above is clear of bus stripes, memories and the grid's own
  straps. M5 obstructions from the partitions' top edge up keep these stubs out of the strip, and
  go with the grid. The band then has 52 stacks to M8 on VDD and 48 on VSS, at most 30 um and
  41 um apart.

Before run 18 was laid out, its band was estimated from run 17's reading. Of the 39.2 mV there,
about 15 mV was lost in the channels' straps, so some 24 mV fell along the M4 pair over the 122 um
between feeds. A uniform load between two feeds drops with the square of their distance, which
gives 1.5 mV over 30 um and 2.7 mV over 41 um; the M9 strap from the VDD bump row at 45.36 um to the
band adds about 2.7 mV for the partitions' share of its current, so the band was expected at 4 to
6 mV. The layout's own analysis of the routed top (activity 0.2, fed at the bumps) read the band at
2.4 mV on VDD and 1.7 mV on VSS, against 16.8 and 13.8 mV for run 17's layout. Sign-off's ir check
on the routed top of run 18 read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 17
     - Run 18, worst point
     - Run 18, port band
   * - VDD
     - 5.594% (39.2 mV) at the port band
     - 2.127% (14.9 mV) at the reorder store's bank 4 (421.0, 105.5 um)
     - 1.03% (7.2 mV) at ``port_buffer15569`` (347.7, 0.27 um)
   * - VSS
     - 4.598% (32.2 mV) at the port band
     - 2.197% (15.4 mV) at the same memory (421.0, 105.1 um)
     - 0.60% (4.2 mV) at ``port_buffer15419`` (190.4, 0 um)

The band's drop on VDD is about what the estimate gave, and the worst point of the top is back at
the memory row, within the share. With the partition's 0.343%, the two levels add up to 2.54%
against 3%.

The release run of 1.1 (run 19) laid out the same grid with the ECO's slew repair added and reads
2.220% (15.5 mV) on VDD and 2.234% (15.6 mV) on VSS, both at bank 4 again. Its band reads 10.96 mV
(1.57%) on VDD, at a filler at the band's west end (0.70, 0.27 um), and 5.12 mV (0.73%) on VSS.

Each stack from M5 to M8 has seven rows of cuts at a 78 nm pitch, so its M6 and M7 landings stay
under the 0.64 um that those layers allow across a wire, and the V6 cuts keep their 45 nm of
space. The stacks from the partitions' M6 pins to M9 have two columns at a 0.34 um pitch for the
same reasons. M8 meets M9 through cuts at a 114 nm pitch.

The chip's M7 bus stripes (8 um in every 24 um) take no stack, so M8 reaches the cells and macros
under a stripe only from its sides. Nine of the 18 memories stand partly under a stripe, with 1.2 to
5.4 um of their width outside it. Each memory therefore has a grid of its own, with M5 straps of
0.312 um every 1.152 um per net over its M4 supply stripes (three columns of cuts in each stack),
placed so that a strap of each net falls in the widest part of the macro outside the stripes, and M6
straps of 0.6 um, one in the middle of each gap between M8 straps, that carry the current across the
stripe. pdngen drops a stack whose M8 strap has an M6 strap of the memory's grid under it, which is
why these M6 straps stay in the gaps. The reorder store's bank 4 is the worst placed: only 1.2 um of
its 8.36 um lie outside a stripe.

The cells in the pin channel between two facing memories are fed only along M5, from up to 17 um
away above and below the memory row when the channel lies under a stripe (the reorder store's banks
0 and 1). The memories' grids and halos leave about 5 um of each channel, which the 5.4 um pitch of
the M5 pairs can miss, so every channel that holds no pair of the pitch gets a pair of its own at
its centre, and the strip's M5 straps are 0.216 um wide, twice the narrowest. In an earlier layout
of run 15 without the channel pairs, two channels had no M5 at all and read 57 mV on VDD and 83 mV
on VSS.

Sheet model
~~~~~~~~~~~

The drop in M8 and M9 was worked out on a sheet model at 1 um resolution: each net's straps as a
sheet that conducts east and west at the M8 share and north and south at the M9 share, the loads
of run 12 spread over the partitions, the memory footprints and the rest of the strip, and the fed
bumps as points on the feed rows. It leaves out the stacks and the memories' own stripes.

.. list-table::
   :header-rows: 1

   * - Grid
     - Fed VDD rows
     - VDD
     - VSS
   * - M8 1.6 um every 10.8 um, M9 two of 1.6 um every 24 um (run 12)
     - 45.36 um only
     - 112.5 mV (16.1%)
     - 40.3 mV (5.8%)
   * - the same
     - 45.36 and 125.36 um
     - 26.8 mV (3.8%)
     - 40.3 mV (5.8%)
   * - M8 and M9 2 um every 6 um
     - 45.36 and 125.36 um
     - 11.3 mV (1.6%)
     - 16.4 mV (2.3%)

The first row matches sign-off's reading of run 12 (16.3% and 5.8%), so the model holds for the
straps. Feeding the north row alone does not close the top: the memory row then lies 20 um from one
row of each net, and with two M9 straps per net every 24 um the straps between the row and the
memories drop 27 mV on VDD and 40 mV on VSS. VSS is the harder rail, because its row under the
memories feeds the 45 um of strip above it from one side, while the VDD row over them is helped from
the partitions' row below.

Sign-off
~~~~~~~~

Sign-off's IR check on the routed top of run 15, fed at the 78 points a net that
``signoff/lichen_power.toml`` lists, reads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 12
     - Run 15
     - Worst point in run 15
   * - VDD
     - 16.3% (114 mV)
     - 2.23% (15.6 mV)
     - the reorder store's bank 4 (421.0, 105.5 um)
   * - VSS
     - 5.8% (40.7 mV)
     - 2.01% (14.1 mV)
     - the same memory (421.0, 105.1 um)

With the partition's 0.313% the two levels add up to 2.55%, against 3%. Run 15 read 190.2 mW,
because sign-off counted the partitions only by their Liberty power in that run, not by the 17.55 mW
of the partition's own report as in run 12. The memories, which set the worst point, are counted in
full. The worst points lie 20 um from the north VDD row and the south VSS row, while the partitions
draw from the rows at 45.36 and 5.36 um, so the partitions' 70 mW should move them little, but the
figure must be read again with the partitions counted.

The bank 4 figure has little margin left (1.9 mV). Moving the memory pairs so that each pair's pin
channel lies under a bus stripe, with both macros beside it, would feed every memory from both
sides.

Power by class
--------------

Sign-off computes the power of each level at the typical corner, in mode ``func``, over the workload
run of the testbench, and lists every instance with its power. ``make power-classes`` sorts these
instances by the flow step that added them, with the name rules of the cell count, and adds the
classes up against sign-off's totals at each level and for the whole block. It reads the sign-off
reports and the synthesized netlists of the build as they stand and starts no run.
``POWER_FORMAT=--rst`` prints the figures as tables and ``POWER_FORMAT=--csv`` as CSV.

The partition's timing view carries no power, so the top's table lists 0 mW for the four partitions
and sign-off adds each copy's own run (18.17 mW) to the top's total. Each memory draws 5.55 mW from
its Liberty, to which sign-off adds the 3.5 mW that every SRAM counts. That Liberty is typical only,
so the memory figures and the totals that hold them are estimates. The block column adds four
partitions to the top class by class, which is why it has no figure for the partitions themselves.

The table gives run 20 (release 1.2) and run 24 (release 1.3) at TT over the workload (7,854.5 ns),
each from ``make power-classes`` on that run's build. Scan output inverters, restructured gates,
taps, decaps and fill draw nothing in run 20 and no cell is left without a class, so these rows are
left out.

.. list-table:: Power by class at TT over the workload (mW)
   :header-rows: 1

   * - Class
     - Top, run 20
     - Top, release 1.3
     - Partition, run 20
     - Partition, release 1.3
     - Block, run 20
     - Block, release 1.3
   * - Memories, from their Liberty (18)
     - 99.94
     - 100.18
     -
     -
     - 99.94
     - 100.18
   * - Memories, 3.5 mW each
     - 63.00
     - 63.00
     -
     -
     - 63.00
     - 63.00
   * - Partitions, in the top's table
     - 0.00
     - 0.00
     -
     -
     - 0.00
     - 0.00
   * - Partitions, own sign-off figure times four
     - 72.68
     - 66.98
     -
     -
     -
     -
   * - Logic from synthesis
     - 8.93
     - 10.65
     - 13.38
     - 13.16
     - 62.47
     - 63.28
   * - Clock tree
     - 4.73
     - 4.85
     - 3.07
     - 2.46
     - 17.00
     - 14.70
   * - Repair buffers
     - 11.65
     - 4.85
     - 0.83
     - 0.79
     - 14.98
     - 8.00
   * - Hold buffers
     - 1.06
     - 0.94
     - 0.66
     - 0.17
     - 3.70
     - 1.61
   * - Port buffers
     - 0.63
     - 0.63
     - 0.23
     - 0.17
     - 1.53
     - 1.30
   * - Tie cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total, equal to sign-off's
     - 262.62
     - 252.09
     - 18.17
     - 16.74
     - 262.62
     - 252.09
   * - Of it leakage
     - 2.382
     - 2.365
     - 0.035
     - 0.032
     - 2.524
     - 2.492

Leakage over the whole block, by class:

.. list-table:: Leakage of the block at TT (mW)
   :header-rows: 1

   * - Class
     - Run 20
     - Release 1.3
   * - Memories, from their Liberty
     - 2.320
     - 2.320
   * - Clock tree
     - 0.142
     - 0.134
   * - Repair buffers
     - 0.032
     - 0.004
   * - Logic from synthesis
     - 0.026
     - 0.032
   * - Hold buffers
     - 0.002
     - 0.000
   * - Port buffers
     - 0.001
     - 0.001
   * - Total
     - 2.524
     - 2.492

In run 20 the memories take 162.9 mW, 62% of the block, and the four partitions 72.7 mW. Of the
27.0 mW in the top's own cells, 11.65 mW is in repair buffers, more than in its logic from
synthesis (8.93 mW). In the partition the logic from synthesis takes 13.38 of the 18.17 mW and the
clock tree 3.07 mW. Hold buffers take 3.70 mW over the block (1.4%), and leakage is about 1% of the
block, nearly all of it in the memories. Sign-off's own clock figure (4.78 mW at the top and
3.21 mW in the partition) groups cells by the clock network rather than by the step that added
them, and it is a little higher than the clock tree class.

In run 24 the top's own cells take 21.95 mW, 5.05 mW less than in run 20: its repair buffers went
from 11.65 to 4.85 mW with 3,065 cells in place of 19,060, while its logic from synthesis rose from
8.93 to 10.65 mW, since it now drives the wires that the buffers drove. The partition went from
18.17 to 16.74 mW, mostly in its clock tree (3.07 to 2.46 mW) and hold buffers (0.66 to 0.17 mW,
1,105 cells in place of 5,453). The block fell from 262.62 to 252.09 mW; the memories' share is the
same within 0.3 mW.

Grid drop at the new load
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of run 24 reads the partition's static drop at 0.314% (0.343% in run 20) at 16.74 mW, and
the top's at 2.20% on VDD and 2.22% on VSS (2.221% and 2.235%) at 252.1 mW. The sum over both levels is 2.531% (2.578% in run 20).
