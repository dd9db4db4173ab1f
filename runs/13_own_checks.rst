The project's own checks on the routed levels
=============================================

The project's own checks ran on the routed netlists of both levels (the partition of run 11, the
top of run 12) with sign-off's parasitics, one corner a session in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, mode func
     - setup +25.1 ps, hold +25.2 ps at SS; setup +220.5 ps, hold +4.6 ps at FF
   * - flat timing, mode shift
     - setup +2,699 ps at SS and +4,349 ps at FF; hold -686.1 ps at SS and -372.0 ps at FF
   * - clock report at SS
     - top flops and memories 267.6 to 343.3 ps (skew 75.7 ps); partition pins 154 to 159 ps;
       partition pin to latest flop 206 ps; partition flops at most 365 ps from the port; skew across
       the hierarchy 97.5 ps; ``rx_clk`` 141 to 148 ps to the capture flops, 6.3 ps a lane and 17.3 ps
       a partition at most
   * - lane report at SS and FF
     - all 16 lanes pass; worst setup +270.1 ps (SS), worst hold +52.9 ps (FF), ``rx_clk`` spread at
       most 6.3 ps
   * - threshold share
     - SLVT 1.5% of the partition's cells, 8.7% of the top's
   * - four-state reset check
     - 75 control outputs known over 899 samples after reset
   * - scan shift simulation
     - 25 of 60 chains give an unknown bit at their last position

::

   FAIL ss  core_clk top flops and macros, earliest            267.6 ps  (at least 270)
   ok   ss  core_clk skew across the hierarchy                  97.5 ps  (at most 100)
   FAIL flat shift ss hold  worst   -686.1 ps
   scan_shift: chain 7 (754 flops) gives x for 0 at shift 753

The shift-mode hold misses lie on ``test_clk`` between the top and the partitions, which run 12
traced to ``test_clk`` having no tree of its own at the top. The scan failures show the first bit
missing at the last position of 25 chains, in the same chains of all four partitions and in five
of the top's; the chain reports' lengths against the routed netlists and the clock gates in shift
have not been checked yet. The clock report at FF holds the latencies to the SS budget and fails
on the 270 ps floor there too (earliest 181.7 ps). The IR sum waits for the top's drop.
