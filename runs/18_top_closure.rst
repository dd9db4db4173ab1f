Top closure: GDS merge, band feed, PHY input hold, trunk delay
==============================================================

Run 17 left the top with four sign-off misses (ir, drc, lvs, slack) and three of the project's own
(flat shift hold, ``core_clk`` skew across the hierarchy, IR sum). This run found or fixed each at
its cause, judged each fix with sign-off's checks of that class alone, each in an ``--out`` folder
of its own, and laid out the top once more with all of them. The partition was rebuilt from the
same commit in the same build folder; its ``final.def``, ``final.v`` and timing views came out equal
to run 17's, file for file, so its sign-off parasitics and report from run 17 stood in for it in the
checks below, which read the top with the partition as its views.

GDS merge (drc, lvs)
--------------------

Failing lines in run 17::

   FAIL  lvs    gds/wires: 352 wires, vias or pins of the database are missing from the GDS: on M4 at 53.596 88.578 um ...
   FAIL  drc    gds/wires: the same 352

Cause, read off run 17's build: the top's DEF and the partition's DEF both define a via named
``VIA45_1_2_58_58``, the top's with an M4 rectangle of (-76 -48) (76 48) and the partition's with
(-52 -12) (52 12). The merge read the partition's GDS into the top's layout with same-named cells
overwritten, so every placement of that via in the top took the partition's narrow landing. Eleven
cell names are shared between the two GDS files; only this one differs today.

Fix (cf8bbb3): the partition's GDS is merged as a partition. Its top cell fills the abstract, its
other cells are renamed with the prefix ``chan_`` unless they equal a library cell, and a name met
twice with two different layouts, or a file in another database unit, stops the merge.
``make gds-merge-check`` builds a small case (a top and a partition that both define that via with
the two landings), checks that each keeps its own, and that merging the partition as a plain
library stops with an error; the merge before the fix gave the top's via the narrow landing on
the same case. It runs in CI.

Judged on run 17's routed top, merged anew (``signoff run signoff/lichen.toml --only drc,lvs
-j 4``)::

   PASS  lvs          7 of 7 items passed, 477 s
   PASS  drc          3 of 3 items passed, 2752 s

Port band drop (ir, ir_sum)
---------------------------

Failing line in run 17::

   FAIL  ir     drop/VDD: 5.594 % (at most 2.5), 39.2 mV at port_buffer15868 (197.1, 0.27)
                drop/VSS: 4.5977 % (at most 2.5), 32.2 mV at port_buffer15868 (197.1, 0)

Cause: the band's rails were fed only from the channels, 122 um apart, along an M4 pair; the worst
point was mid-partition. Fix (eda9052): an M8 pair along the band meets every M9 strap, and stacks
from it reach M5 stubs between the pins (the Power grid page, Top, has the layout and the estimate
made before the run). On the routed top::

   PASS  ir     drop/VDD: 2.127 % (at most 2.5), 14.9 mV at u_top_rx.u_reorder_store.gen_bank[4].u_data.u_macro (421.006, 105.504)
                drop/VSS: 2.1967 % (at most 2.5), 15.4 mV at u_top_rx.u_reorder_store.gen_bank[4].u_data.u_macro (421.006, 105.12)

The band itself reads 7.2 mV (VDD) and 4.2 mV (VSS), from 39.2 and 32.2 mV. The power check in the
same run read 189.9 mW, against 262.3 mW in run 17's whole run; that run took the partition's
power from the partition's own report, which this partial run read from run 17's partition, so the
difference is not explained here and the whole run of release 1.1 gives the figure.

Mode shift hold on the PHY inputs (slack, flat_timing)
------------------------------------------------------

Failing line in run 17::

   FAIL  slack  hold/shift/SS: -0.001782 ns, phy_rx_data_1[16] to u_chan_1/phy_rx_data[16]; 2 of 19655 endpoints miss

Cause: every PHY input passes only its port buffer, which repair leaves alone, and HB3xp67 gave too
little delay at SS. Fix (895f9dc): HB4xp67 on every PHY input, about 17 ps more at SS and 8 ps at
FF. On the routed top (``--only slack``), every mode and corner passes; the worst of each:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +28.7 ps (``sw_rx_ready`` to ``slot_valid[97]``)
     - +36.3 ps
   * - func FF
     - +240.4 ps
     - +5.2 ps (``g_skid[1].stored[50]`` to ``write_data[39]``)
   * - shift SS
     - +3.62 ns
     - +9.5 ps (``scan_in[9]`` to ``u_chan_0/scan_in[9]``)
   * - shift FF
     - +4.74 ns
     - +2.1 ps (``sw_tx_data[322]`` to ``port_beat[333]``)

The commit message of 895f9dc gives func hold at FF as +10.6 ps: that was the first path of one
report, not the worst; the worst is +5.2 ps, as above. Flat timing in mode shift (``make
flat-timing-shift-ss flat-timing-shift-ff`` on sign-off's parasitics): hold +23.0 ps at SS and
+2.2 ps at FF, setup +3.55 ns and +4.74 ns.

core_clk skew across the hierarchy (clock_report)
-------------------------------------------------

Failing line in run 17::

   FAIL   ss  core_clk skew across the hierarchy                 100.6 ps  (at most 100)

Cause: the partitions' registers come after their own trees, up to 371.8 ps from the port, while
the top's earliest registers (port registers and small gate copies on the taps' parent nodes, kept
early for hold) came at 271.2 ps. Fix (895f9dc): a BUFx3 (SLVT) ahead of the trunk's root, which
moves every top sink later. The clock report on the routed top::

   ok     ss  core_clk top flops and macros, latest              349.8 ps  (at most 350)
   ok     ss  core_clk top skew                                   62.9 ps  (at most 80)
   ok     ss  core_clk skew across the hierarchy                  84.5 ps  (at most 100)
   ok     ff  core_clk skew across the hierarchy                  59.6 ps  (at most 100)

The top's earliest registers moved from 271.2 to 286.9 ps and its latest from 325.8 to 349.8 ps.
The latest moved by more than the buffer because the taps' own trees came out differently: the
wire from the trunk node ``clock_trunk_2_2`` to its two taps took 19 ps in place of 12 ps, and the
trees under the taps span 64 to 86 ps. So the top's latest registers are 0.2 ps inside their own
target; that figure has no margin and is listed in the README.

The top's views and abstract
----------------------------

The top's Liberty views now hold both modes (017198c), merged as the partition's are; a clock
pin's insertion delay keeps the envelope of the two modes, which had stopped the merge. Each
corner's merge gives 4,475 timing groups under ``!test_mode``, 4,588 under ``test_mode`` and 22
clock tree paths. The abstract opens M7 over the 22 bus stripes and gives the 87 M9 straps of each
net as supply pins; ``make abstract-bad`` shows it refusing a block with an M7 shape in a stripe.

Partition hold buffers
----------------------

The partition's 5,453 hold buffers break down as the floorplan page shows: 71% pad scan links, and
every padded link joins two flops under different leaves of the tree. As a trial, the partition's
chains were reordered by clock leaf after its tree (``flow/scan_order.tcl``, which the top uses,
sourced in the partition's tree stage) in a scratch build, and the partition laid out and signed
off from there (``signoff run signoff/chan.toml -j 4`` with an ``--out`` of its own)::

   hold buffers            5,453 -> 1,813   (scan inputs 3,862 -> 230)
   placed cells           31,332 -> 27,736
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11]

The ordering script stitches each chain anew from the scan input port's own net; in the partition
that net feeds the port's buffer, which the new stitch passes by and the script then removes as
idle. The run was stopped after drc to free the machine for the release run, so its other checks
were not read. The partition of release 1.1 stays as signed off, without the ordering.

How the checks were run
-----------------------

The top was laid out with ``make gds-lichen`` at 895f9dc's flow (6 minutes from the floorplan on
8 threads). Sign-off ran as ``signoff run signoff/lichen.toml --only slack``, ``--only ir,power``
and ``--only drc,lvs``, each with ``-j 4`` and an ``--out`` of its own; the clock report and the
flat shift timing ran as their make targets with the top's parasitics from the slack run and the
partition's from run 17. In the middle of this, a make call for the top's views started the top's
layout again from its floorplan, because a change of the mode merge made the partition's merged
views newer; it was stopped during routing, the rebuilt stages gave the same figures as before, and
the later stages' files were dated anew. The drc check of this layout did not finish before the
release run started; the release run (run 19) has it.
