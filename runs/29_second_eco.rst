Second functional ECO: one report channel per class
===================================================

The rule of ``eco/report_channel.patch`` goes into release 1.4's routed top as a second functional
ECO (the specification, Functional ECO of release 1.5). Run 29 built it on the build of run 27,
which holds release 1.4's layout, with the ECO's stages writing folders of their own. The release
run 30 rebuilt release 1.4's top from a fresh clone to the same DEF as run 27 and then the second
ECO to the same DEF as run 29, byte for byte, so the sign-off figures below, taken from run 30, are
those of the layout that run 29 built. Run 31 rebuilt both from another fresh clone and recorded
the same sign-off figures.

The goals
---------

The goals of ``signoff/lichen_eco2.toml`` were written before the ECO's layout ran in the release
build: at most 86 cells added and no cell moved. The patch copies 14 cells (below), and the
allowance is one repair buffer for each of the 72 changed registers, as release 1.4's goal allowed
one for each of its 64.

The patch
---------

The twice-patched RTL synthesizes to 17,659 cells, against 17,795 for release 1.4's patched RTL.
Simulated on random values at every register, macro and port, the two syntheses differ at 72 ends,
all of them the credit manager's ``selected_valid[0..7]`` and ``selected_count[0..7]``, the
registers that hold the report picked for each class. Every ``selected_count`` bit now takes a
report register's output that the routed top already has, so only the eight valid bits need new
logic: 14 cells copied from the patched synthesis (two AND3, six AND5, five inverters and one OR3;
11 RVT and 3 LVT). Release 1.4's pick of the lowest reporting channel, 224 cells, all RVT, is read
by nothing once the changed registers take the new logic, and the patch stage removes it.

No register is added or removed, so the scan chains, the clock gates and the clock tree are those
of release 1.4.

The three ports
---------------

Release 1.4's ECO stage put a second buffer in front of ``sw_tx_ready``, ``sw_rx_valid`` and
``sw_rx_class[2]``, because logic read each port's net behind its port buffer and the stage's port
check took the port as bare (run 26). The patch stage of release 1.5 moves such readers to the
input of the buffer that drives the port: seven gate inputs at these three ports (four at
``sw_rx_class[2]``, two at ``sw_rx_valid`` and one at ``sw_tx_ready``), which the stage's log lists
by pin. The top's ECO
stage then finds no bare port and adds no port buffer, which the layout rule requires (it stops if
the stage buffers a port on this top). Release 1.4's three second buffers stay, since they are
released cells and the ECO removes only logic that nothing reads; each of the three ports is
driven by two buffers in series, as in release 1.4.

Repair
------

The top's ECO stage found nothing to repair on the patched database: no setup, hold, slew or port
buffer was added, no cell was resized and the setup repair touched no net. Its timing on the
routed wires before extraction read setup +57.2 ps and hold +6.9 ps. The new cells drive only the eight ``selected_valid``
registers beside the credit manager.

The ECO's [frozen] table against release 1.4's routed top (sign-off, run 30)::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 224 changes
   cells_added 14, cells_removed 224, cells_resized 0, cells_moved 0, nets_rerouted 342

Ports, pins, pin order, outline and clock tree are unchanged. The picture of the routed block in
the README marks the 14 new cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 27)
     - Release 1.5 (run 30)
   * - the top's synthesized cells
     - 17,795 (patched RTL)
     - 17,659 (twice-patched RTL)
   * - the top's placed cells
     - 26,039
     - 25,829
   * - the whole block's placed cells
     - 133,203
     - 132,993
   * - setup at SS, func (sign-off)
     - +55.2 ps
     - +55.7 ps
   * - hold at FF, func and shift (sign-off)
     - +6.9 ps
     - +6.9 ps
   * - the top's latest ``core_clk`` register at SS
     - 316.0 ps
     - 315.9 ps
   * - skew across the hierarchy, SS and FF
     - 73.3 and 50.4 ps
     - 73.4 and 50.4 ps
   * - the top's drop, VDD and VSS
     - 2.20% and 2.22%
     - 2.20% and 2.22%
   * - IR drop over both levels
     - 2.531%
     - 2.531%
   * - SLVT at the top
     - 8.2%
     - 8.3%
   * - power of the block, TT, workload
     - 252.18 mW
     - 252.11 mW
   * - wire length of the top
     - 599,083 um
     - 598,289 um
   * - lanes, worst setup (SS) and hold (FF)
     - +169.0 and +72.4 ps
     - +169.0 and +72.4 ps
   * - throughput, each direction (``workload``)
     - 1.1628 cycles per cell
     - 1.1628 cycles per cell
   * - one class at full rate from a limit of (run 28)
     - 84
     - 104
   * - ``late_report`` (run 28)
     - fails: 257 undelivered at limit 255, 202 at 200
     - passes: at most 255 and 200

Not checked
-----------

The ECO's setup and hold repair ran on global-route estimates, and found nothing to do; sign-off's
figures above are on the extracted wires. The power and IR figures rest on the memories'
typical-only views and are estimates.
