Release 1.3: buffers, tie cells and power
=========================================

Release 1.3 is run 24: ``make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6``
in a fresh clone with an empty ``build/`` at dad747d (the design and flow at cd9b0db; dad747d adds
a record). It gave SIGNOFF PASS for ``chan`` (27 checks) and ``lichen`` (29 checks), and ``make
routed-checks`` passed every one of the project's scripts on that build. After its figures were
committed (4d10323), ``make -j 2 signoff-release`` gave SIGNOFF PASS with the release bars for both
levels on the same build (28 and 30 checks), and ``make handoff`` wrote all 24 files
and the manifest (commit 4d10323, clean work tree). A first ``make handoff`` on the build named
the work tree not clean, because a file had been copied into the clone while it ran; it was run
again once the tree was clean.

Two fresh clones before this one were stopped during their layout or sign-off. The first, at
357cfb8, when the clock report of trial 2 showed one tap's leaf a level short (the floor was
extended to the taps' leaves at 533fe70). The second, at 533fe70, when a third trial of the same
flow in the working build, run through sign-off's parasitics, slack, electrical and structure
checks and the project's checks, crashed OpenSTA in the timing set-up on an unconnected carry
output (fixed at cd9b0db). That trial's layout and figures were those of this run, and its other
checks passed.

The causes are in *Buffers and tie cells of release 1.2* and the trials in *Release 1.3 trials:
repair buffers, tie cells and hold buffers*. What changed from release 1.2:

- The top's timed placement pass no longer buffers or sizes, and the place-and-route tool's noise
  cures are off (``tools/layout_settings.tcl``).
- Repair caps unbuffered wires at 100 um at the top, and the top's ECO reads slew in OpenSTA on its
  extraction and buffers each net over 288 ps amid its far loads.
- The top's tied pins share one tie cell of each kind per block and per 20 um square.
- The partition's scan chains are ordered by clock leaf after its tree, behind the scan ports'
  buffers; hold repair may use the delay cells HB1xp67 to HB4xp67.
- Every top port that meets only partition pins has a buffer at the port.
- The top's ECO extracts each routed state as sign-off does and checks its result again, up to three
  passes, with the same margins as before (5 ps, 8 ps in mode ``shift``, 10 ps at ports).
- The tree step holds the leaves of the taps' trees to its floor as well as the early branches.
- The project's timing scripts stop on nets without parasitics; ``make eco-parasitics`` compares the
  ECO's last extraction with sign-off's; ``make power-classes`` sorts sign-off's power by class.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Run 20
     - Run 24
   * - the top's repair buffers
     - 9,500 or fewer
     - 19,060
     - 3,065
   * - the top's tie cells
     - 200 or fewer
     - 1,279
     - 29
   * - the partition's hold buffers
     - 2,000 or fewer
     - 5,453
     - 1,105
   * - the top's hold buffers
     - no more than run 20
     - 3,690
     - 3,199
   * - placed block (``make cell-count``)
     - 145,000 or fewer
     - 168,651
     - 132,950
   * - power, partition / the top's own cells / block (mW)
     - lower than run 20
     - 18.17 / 27.00 / 262.62
     - 16.74 / 21.95 / 252.09
   * - hold at FF, partition / top (ps)
     - +2 or more, both modes
     - +11.3 / +0.4
     - +7.1 / +6.9
   * - the top's latest ``core_clk`` registers at SS
     - 340 ps or less
     - 325.9
     - 315.9
   * - skew across the hierarchy, SS / FF
     - 90 ps or less
     - 84.9 / 53.6
     - 73.1 ps / 50.2 ps

Placed cells by class (``make cell-count``):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, run 20
     - Partition, run 24
     - Top, run 20
     - Top, run 24
   * - logic from synthesis
     - 23,596
     - 23,601
     - 17,675
     - 17,605
   * - repair buffers
     - 1,246
     - 1,266
     - 19,060
     - 3,065
   * - hold buffers
     - 5,453
     - 1,105
     - 3,690
     - 3,199
   * - clock tree
     - 649
     - 429
     - 546
     - 610
   * - port buffers
     - 381
     - 383
     - 1,071
     - 1,172
   * - restructured gates
     - 0
     - 0
     - 2
     - 106
   * - tie cells
     - 7
     - 7
     - 1,279
     - 29
   * - placed
     - 31,332
     - 26,791
     - 43,323
     - 25,786

Of the top's 3,065 repair buffers, 2,637 came from repair after placement (2,137 for slew, 361 for
wire length and 139 for capacitance), 14 at the tree stage, 407 on global routes and 7 in the ECO
(5 of them from its slew pass); setup repair added none that stayed. Of its 3,199 hold buffers,
1,740 pad the switch-side input registers from the ``sw_tx`` ports, 630 the delivery unit's output
ports, and 661 the register files' inputs (``scripts/buffer_report.py`` on the run's stage DEFs).

.. figure:: ../doc/images/top_buffers_run20.png
   :width: 100%

   The top's repair buffers in run 20 (19,060).

.. figure:: ../doc/images/top_buffers_run24.png
   :width: 100%

   The top's repair buffers in run 24 (3,065). Blue: north ports to the retransmit store. Red:
   retransmit store to the partitions. Green: partitions to the reorder store. Purple: reorder
   store to north ports. Grey: other. The dark blocks are the register files and the pale ones the
   partitions.

Sign-off
--------

From ``runs/signoff.csv`` of this run and the reports in ``build/signoff/``:

.. list-table::
   :header-rows: 1

   * - Figure
     - chan, run 20
     - chan, run 24
     - lichen, run 20
     - lichen, run 24
   * - setup, mode ``func`` at SS (ps)
     - +83.7
     - +131.7
     - +17.4
     - +55.4
   * - hold at FF, ``func`` / ``shift`` (ps)
     - +11.3 (worst)
     - +13.5 / +7.1
     - +4.8 / +0.4
     - +6.9 / +6.9
   * - power at TT (mW)
     - 18.17
     - 16.74
     - 262.62
     - 252.09
   * - static drop
     - 0.343%
     - 0.314%
     - 2.221% / 2.235%
     - 2.20% / 2.22%

The ECO added 617 hold buffers in its first pass and 8 in its second, on the OpenROAD extraction,
and its third pass found no end under its margins and no net over the slew limit. ``make
eco-parasitics`` on this build reads the ECO's last extraction 0.00 ps from sign-off's parasitics on
the 100 worst hold ends of each mode and corner.

The project's checks
--------------------

``make routed-checks`` on the same build, with the hand-off constraints:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 24
   * - flat timing, mode ``func``
     - setup +56.0 ps and hold +33.8 ps at SS; setup +260.3 ps and hold +6.9 ps at FF
   * - flat timing, mode ``shift``
     - setup +3.08 ns and hold +16.8 ps at SS; setup +4.55 ns and hold +6.9 ps at FF
   * - parasitics of every loaded net
     - all annotated at SS and FF; 4,811 drivers without a load left out
   * - clock report
     - 71 targets met at each corner; the top 282.9 to 315.9 ps at SS (189.6 to 217.2 ps at FF);
       partitions' latest 356.0 ps (239.8 ps); skew across the hierarchy 73.1 ps (50.2 ps)
   * - lane report
     - 16 lanes pass at SS and FF; worst setup +169.0 ps (SS), worst hold +72.4 ps (FF)
   * - SLVT share
     - 1.7% partition, 8.2% top
   * - IR sum
     - 2.531% over both levels, at most 3%
   * - four-state check
     - 75 control output bits known over 899 samples
   * - scan shift
     - 60 chains shift 64 bits each through 846 cycles
   * - ECO's parasitics against sign-off's
     - 0.00 ps apart on the 100 worst hold ends of each mode at SS and FF

What was not checked
--------------------

The noise cures being off, no check covers crosstalk on the nets over the partitions and the
register files. The slew pass reads SS only. The partition has no ECO, and its nets are not read by
OpenSTA for slew beyond sign-off's electrical check, which passes. The memories' views are typical
only, so every figure that depends on them is an estimate.
