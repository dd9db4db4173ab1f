First whole sign-off of the top
===============================

The top was laid out again on the partition's final views (commit a9c7a79's flow) and the sign-off
command ran whole on it, while the partition's own recorded run was still going, so the checks
that read the partition's report (power, ir and levels) could not run then.

::

   PASS  placement, size, structure, design, grid, equiv, corners, bench, rtl, macros, lvs,
         routing, coverage, gatesim, exceptions, constrained, sdc
   FAIL  parasitics  1056 of 45920 loaded nets have no or partial parasitics: phy_rx_data_0[0] ...
   FAIL  electrical  1048 ports meet logic with no buffer or pad between: phy_rx_data_0[0] ...
                     slew/func/SS: 33 pins over; worst u_top_regs.cfg_rdata[1]/CLK 0.4071 ns (at most 0.32)
   FAIL  slack       setup/shift/SS: -4.9464 ns, core_rst_n to u_chan_0/core_rst_n
                     output_setup/shift/SS: -3.3489 ns, u_chan_3/scan_out[9] to scan_out[45]
                     hold/shift/SS: -0.66222 ns, u_top_regs.held_wdata[6] to u_top_regs.replay_timeout[6]
                     output_hold/shift/SS: -0.82032 ns, u_chan_0/phy_tx_data[0] to phy_tx_data_0[0]
   FAIL  crossings   unlisted/shift: 1056 crossings, phy_rx_data_0[127] (test_clk) to u_chan_0.phy_rx_data[127] (rx_clk_0) ...
   FAIL  clocks      slew/func/TT: 262.84 ps (at most 60), u_top_regs.cfg_rdata[1]/CLK
                     port_skew/shift/SS/test_clk: 0.70299 ns (at most 0.5)

Mode ``func`` passes at every corner. The causes, found on a copy of the layout:

* The partitions stand on the die's south edge, so every PHY port lies on its partition pin with
  no wire and no buffer. A band of rows under the partitions with a buffer for each such port routes
  clean only once the partition's abstract opens its south pins on M5, as it already does its north
  pins.
* The clock gate in front of the register block's 32 read-data registers was not among the nets
  given to the tree builder, so it drove them unbuffered. Adding it brings the slew to 16 ps.
* ``test_clk`` had no tree: it reached the register clock's select after one buffer and the core
  clock's after 19, 0.78 ns apart. A placed branch with equal stages to each select cut the top's
  shift hold misses from 674 (worst -662 ps) to 33 (worst -33 ps) at SS.
* The partition's timing views are written from the functional constraints alone, so in mode
  ``shift`` the PHY, reset and scan pins are timed against a 1 ns ``rx_clk`` or ``tx_clk``. The
  views need shift-mode arcs under ``when: test_mode``, which OpenSTA honours under case analysis
  (checked on a small Liberty).

These changes were tried on a copy and are not in the flow yet, because the partition's abstract
and views must change first and the partition had just been signed off. They are the next work,
with the flat timing of mode ``shift`` (run 13).

Once the partition's recorded run had passed, power, ir and levels ran again on the same layout
(``--only power,ir,levels``): power gives 259.4 mW on the workload and levels passes, but the top's
static drop is far over its share.

::

   fail drop/VDD: 16.304 % (at most 2.5), 114 mV at u_top_tx.u_store.g_bank[2].u_bank.u_macro (153.922, 105.504)
   fail drop/VSS: 5.8187 % (at most 2.5), 40.7 mV at u_top_tx.u_store.g_bank[0].u_bank.u_macro (206.14, 105.12)

The worst points are the memories of the retransmit store, so the memory row's supply path from the
bumps through M9, M8 and the via arrays down to the macros' M4 pins needs to be read in the drop
map next; the power document's sheet model counted the bumps and the M8 and M9 straps, not that
path.
