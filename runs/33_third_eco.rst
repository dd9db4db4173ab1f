Third functional ECO: report slots of two classes
=================================================

The change of ``eco/report_pairs.patch`` goes into release 1.5's routed top as a third functional
ECO (the specification, Functional ECO of release 1.6). Run 33 built it on a build that rebuilt
release 1.5's top from the committed files at 58d6ed1, and sign-off ran on it once without the
partition's report, as a trial. The release run 34 rebuilt every layout from a fresh clone at
e5085c4 to the same DEFs, byte for byte (release 1.3's top, the three ECOs and the partition), so
the sign-off figures below, taken from run 34, are those of the layout that run 33 built.

The goals
---------

The goals of ``signoff/lichen_eco3.toml`` were written after the patch was worked out and before
the ECO's layout stages ran: at most 84 cells added and no cell moved. The patch copies 12 cells,
and the allowance is one repair buffer for each of the 64 rewired count nets and each of the 8
changed registers.

The patch
---------

The patched RTL synthesizes to 17,570 cells, against 17,659 for release 1.5's. Simulated on
random values at every register, macro and port, the two syntheses differ at 232 ends: 56
``delivered_count`` pins of each partition and the credit manager's ``selected_valid[0..7]``. Each
partition pin moves to the buffered copy of its class's count that lies nearest to the partition,
so 64 existing nets take three or four partition pins each, and the rewiring adds no cell. The
eight valid bits take 12 cells copied from the patched synthesis (eight AND3 and four inverters,
all RVT). The patch log::

   patch: register u_top_tx.u_credit.report_class[0][1]$_DFF_P_ kept, which the patched synthesis drops as unread
   ...
   patch: 232 changed ends
   patch: 12 new cells, 12 new nets, 224 ends on existing nets
   patch: cells AND3 8, INV 4

Synthesis drops the eight ``report_class`` registers of slot bits 2:1, which nothing reads once a
report is matched on its slot's lowest bit. ``flow/eco_cone.py`` first stopped on them ("the two
syntheses differ in their ends") and now keeps such registers in the layout as they are, since
taking them out would cut their scan chains and change the clock tree. Sign-off's equivalence and
RTL checks pass with them, in functional mode. The patch stage then removed 149 cells that nothing
read: 134 buffers of release 1.5's copies of the counts that fed other partitions' slots, and
release 1.5's report match (its ECO's 14 cells and one inverter).

Repair
------

The top's ECO stage added 2 slew buffers (ahead of a repeater whose input read 336 ps against the
320 ps limit on the rerouted wires) and 10 hold buffers, each extending an existing hold chain at a
switch-side input register (``u_top_tx.u_input.port_beat``), on ends that its extraction of the
rerouted layout read under the hold margin. Its setup repair touched no net, and the stage ended
with setup +57.1 ps and hold +6.9 ps on the routed wires. No port was buffered. In all 24 cells
were added, 60 below the goal.

The rewired nets are shorter, since a count no longer runs to all four partitions, and the top's
wire length falls by 3%. The worst paths through the 256 ``delivered_count`` pins (``make
wiring-report`` with sign-off's parasitics of run 34, mode ``func``)::

   PASS wiring func  ss setup worst    323.2 ps  from u_top_rx.u_delivery.delivered_count[56]$_SDFFE_PP0P_ to u_chan_3/u_tx_path.u_framer.delivered_q[8]$_DFF_P_
   PASS wiring func  ss hold  worst    146.1 ps  from u_top_rx.u_delivery.delivered_count[46]$_SDFFE_PP0P_ to u_chan_1/u_tx_path.u_framer.delivered_q[46]$_DFF_P_
   PASS wiring func  ff setup worst    656.7 ps  from u_top_rx.u_delivery.delivered_count[56]$_SDFFE_PP0P_ to u_chan_3/u_tx_path.u_framer.delivered_q[8]$_DFF_P_
   PASS wiring func  ff hold  worst     40.8 ps  from u_top_rx.u_delivery.delivered_count[46]$_SDFFE_PP0P_ to u_chan_1/u_tx_path.u_framer.delivered_q[46]$_DFF_P_

``make wiring-report-bad`` shows the report failing with a hold margin of 2 ns on ``core_clk``.

The ECO's [frozen] table against release 1.5's routed top (sign-off, run 34)::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 149 changes
   cells_added 24, cells_removed 149, cells_resized 0, cells_moved 0, nets_rerouted 421

Ports, pins, pin order, outline and clock tree are unchanged. The picture of the routed block in
the README marks the 12 copied cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 31)
     - Release 1.6 (run 34)
   * - the top's synthesized cells
     - 17,659
     - 17,570
   * - the top's placed cells
     - 25,829
     - 25,704
   * - the whole block's placed cells
     - 132,993
     - 132,868
   * - setup at SS, func (sign-off)
     - +55.7 ps
     - +56.6 ps
   * - hold at FF, func and shift (sign-off)
     - +6.9 ps
     - +6.9 ps
   * - hold at SS, shift (sign-off)
     - +16.1 ps
     - +15.2 ps
   * - the top's latest ``core_clk`` register at SS
     - 315.9 ps
     - 316.0 ps
   * - skew across the hierarchy, SS and FF
     - 73.4 and 50.4 ps
     - 72.7 and 49.9 ps
   * - the top's drop, VDD and VSS
     - 2.20% and 2.22%
     - 2.20% and 2.22%
   * - IR drop over both levels
     - 2.531%
     - 2.531%
   * - SLVT at the top
     - 8.3%
     - 8.4%
   * - power of the block, TT, workload
     - 252.11 mW
     - 252.04 mW
   * - wire length of the top
     - 598,289 um
     - 579,856 um
   * - lanes, worst setup (SS) and hold (FF)
     - +169.0 and +72.4 ps
     - +169.0 and +72.4 ps
   * - throughput, each direction (``workload``)
     - 1.1628 cycles per cell
     - 1.1628 cycles per cell
   * - one class at full rate from a limit of (run 32)
     - 104
     - 80
   * - ``report_wait``, one idle after each cell, limit 200 (run 32)
     - fails: 1.3844 cycles per cell against 1.2916 offered
     - passes: 1.2920
   * - coverage, lines and branches (sign-off)
     - 99.6% and 99.0%
     - 99.6% and 99.0%
   * - sign-off mutants, all and control
     - 93.3% and 95.0%
     - 90.0% and 95.0%

Not checked
-----------

The eight kept ``report_class`` registers are read by their scan chains only and toggle with every
report, which costs a little power for nothing. The hold buffers' cause was read from the ECO
stage's end report, not traced net by net. The power and IR figures rest on the memories'
typical-only views and are estimates.
