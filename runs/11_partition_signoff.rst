Partition sign-off
==================

After the fixes of run 10 (commit 636a004), the partition was laid out again from synthesis and
the sign-off command ran whole on it. An intermediate layout had failed only the static drop, at
0.603% on VDD (4.22 mV at a clock buffer 0.3 um below the north edge), because the thin M3 straps
then stood halfway between the M5 straps and fed the outer rails from 2.7 um away. With a strap
beside each M5 strap as well, and one more M6 pair inside the north edge, every check but
``record`` passed. The run with ``--record`` (commit 636a004 and its layout, 42 minutes on six
cores) then signed the partition off and wrote its figures to ``runs/signoff.csv``:

::

   PASS  slack        33 of 33 items passed, 204 s
   PASS  crossings    9 of 9 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1807 s
   PASS  gatesim      24 of 24 items passed, 2198 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  mutants      2 of 2 items passed, 2537 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.10848 hold_slack_ns=0.012249 power_mw=17.554 cell_area_um2=5682.6 die_area_um2=8582.4

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - This run
   * - ir
     - VDD 66.8%, VSS 34.3%
     - VDD 0.313% (2.19 mV), VSS 0.305%
   * - electrical
     - 19 ports with no buffer, 17 pins over 0.32 ns
     - all ports buffered; worst slew 0.3192 ns
   * - slack
     - shift setup -3.78 ns, shift hold -0.29 ns
     - func setup +108 ps at SS, shift setup +4.50 ns, hold +12.2 ps at FF
   * - sdc
     - shift port delays against the clock edge
     - pass
   * - clocks
     - rx_clk port skew 77.7 ps
     - port skew rx 7.4, core 10.8, tx 5.0 ps (limit 50)

Hold repair in mode ``shift`` took 701 cells at the tree and 552 at global route, and left the
functional setup where it was (112.7 and 86.7 ps). The functional repair took 4,165 cells, most of
them on scan inputs. The layout has 23,785 cells after synthesis and 31,479 placed, at 66.6%
utilization and 17.55 mW. The capture registers stand 155.9 to 163.1 ps from the ``rx_clk`` pin at
SS in the layout tool's report, 3 ps over the 160 ps target on one lane; the project's own clock
report on sign-off's parasitics reads 141 to 148 ps.
