Scan shift through the synthesized clock gates
==============================================

The scan shift simulation on the routed netlists of runs 11 and 12 failed 25 of its 60 chains,
each with an unknown bit at the chain's last position::

   scan_shift: chain 6 (758 flops) gives x for 1 at shift 757
   scan_shift: chain 51 (501 flops) gives x for 1 at shift 500
   ERROR: tb/scan_shift_tb.sv:105: scan_shift: FAIL, 25 of 60 chains lose their pattern

The failing chains were the same in all four partitions (chains 6 and 7 on ``core_clk``, 9 to 11
on ``rx_clk``) and five of the top's (51 to 54 on ``core_clk``, 59 on ``cfg_clk``). We ruled out
the chain lengths first: tracing each chain from ``scan_out`` back through the scan inputs of both
netlists gave exactly the lengths of the chain reports, the top's reordered chains included. The
chain inverters are even on every chain, and the test shifts 846 cycles against a longest chain of
782 flops.

The cause is the clock gates that synthesis infers. It ties their test enable to a tie-low cell,
and the layout's scan insertion connected only the gates of the clock-gate wrapper to
``scan_en``. The partition has 20 such gates among 88 and the top 9 among 53, and every failing
chain runs through flops behind one of them. In shift those gates follow their functional enable,
so their flops hold. The flop models also let an x clock edge load a flop, so one more chain per
partition (chain 5, behind a gate whose enable was unknown) passed where silicon could fail.

Fixes:

* Scan insertion now connects the test enable of every clock gate that a tie cell drives to
  ``scan_en`` and removes the tie when nothing else uses it (``flow/scan_insert.tcl``). Mode func
  is unchanged, since the equivalence check holds ``scan_en`` at 0.
* The flop models made from Liberty load on an x clock edge only where the state would not change,
  and the testbench prints the number of wrong bits of each failing chain.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
   * - routed, as in runs 11 and 12, first models
     - 25 of 60 chains fail
   * - routed, as in runs 11 and 12, strict models
     - 29 of 60 chains fail, each with 64 of 64 bits wrong
   * - copies of the routed databases with the gates rewired
     - 60 chains shift 64 bits each through 846 cycles
   * - partition rebuilt with the fix, top as in run 12
     - 5 of 60 fail, the top's chains 51 to 54 and 59 only

The broken-chain case (``make scan-shift-bad``) still fails on the fixed netlists, with 4 of 60
chains and 29 to 35 wrong bits each. The final figure on both rebuilt levels is in the record of
the release run.
