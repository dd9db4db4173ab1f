First whole sign-off of the partition
=====================================

The sign-off command ran whole on the routed partition of run 05's flow (netlist of commit
94c7a2d, layout built before the flow fixes below), from a copy of the configuration that pointed
at that layout. It took 44 minutes on five cores. Eighteen checks passed, among them equiv, rtl,
structure, gatesim, bench, routing, drc, lvs, grid, power, exceptions and constrained, and timing
in mode ``func`` at every corner.

::

   FAIL  slack      setup/shift/SS: -3.7807 ns, scan_en to ...g_entry[1].stored[31]/SE
                    hold/shift/SS: -0.29227 ns, scan_in[0] to ...g_entry[3].stored[61]/SI; 14861 of 26861 endpoints miss
   FAIL  ir         drop/VDD: 66.759 % (at most 0.5), 467 mV at u_tx_path.u_framer.delivered_q[60] (118.989, 70.47)
   FAIL  clocks     port_skew/func/SS/rx_clk: 0.077687 ns (at most 0.05), capture_data[19]/CLK at 0.1378, mean 0.2155
   FAIL  sdc        input_delay/shift: [-0.2739, 3.726] ns against the mean clock arrival (min at most 0, max at least 4)
   FAIL  electrical port_buffers: 19 ports meet logic with no buffer or pad between: core_clk, rx_clk, rx_rst_n, scan_in[0] ...
   FAIL  crossings  unlisted/func: u_tx_path.g_fifo[0].u_fifo.read_gray[0] (tx_clk) to scan_out[11] (core_clk)

The causes, and what followed:

* ``core_clk`` reached the registers in mode ``shift``. Synthesis had built the root clock select
  as OA222 with a consensus term, ``(c|t)``, that a constant ``test_mode`` does not block in
  timing, so the shift paths were timed at 1 ns. The select is now an inverter and an AO22 cell
  instantiated in its wrapper (commit e57d3da).
* Hold in mode ``shift`` was never repaired, because the flow repaired with the functional
  constraints only, where ``scan_en`` is 0 and the chains and the capture paths between domains
  are not timed. The flow now repairs hold in mode ``shift`` too.
* The partition's power grid left a region fed through a far path; the grid script was corrected.
* The ``rx_clk`` capture registers hung on an early spine, 77 ps ahead of the domain's mean
  arrival, against the 50 ps that port registers may stand from it. The ``rx_clk`` tree is now
  balanced as a whole inside the 60 to 160 ps window.
* The shift constraints gave their port delays against the clock edge, not the mean arrival,
  and switching inputs had no buffer; both were fixed in the constraints and the flow.
* The scan outputs in mode ``func`` are listed as a crossing of scheme other, since they carry data
  only while shifting.

Coverage and mutants errored in this run because the bench could not build the newly
instantiated clock-select cells against a layout of the older netlist; the CI run of the same
RTL passed both.
