Release 1.4: the functional ECO of the credit rule
==================================================

Release 1.4 is run 27. ``make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6``
started in a fresh clone with an empty ``build/`` at 317485c. It rebuilt both levels of release 1.3
and gave SIGNOFF PASS for ``chan`` (27 checks) and ``lichen`` (29 checks), with the same figures as
run 24 (``runs/signoff.csv`` was written again unchanged). It then built the ECO, and ran the
partition's whole sign-off a second time, because the ECO's target depended on ``signoff-chan``
(SIGNOFF PASS again). While the ECO's sign-off ran, a test change (a late-report case at the end of
``long_flight``, which kills two mutants of the rule, see run 25) was committed, so that run was
stopped. The clone was fast-forwarded to 725db03, which adds that test change, the rule's mutant
targets and a Makefile change that keeps the ECO's target from running the partition's sign-off
again, and changes nothing that the partition or the released top read. ``make -j 2
signoff-lichen-eco1`` then rebuilt the ECO at 725db03 from the patched copies on, and ``make -k routed-checks`` ran
the project's scripts on the ECO's top. The ECO's layout of both attempts, and of the trial on run
24's build, is the same DEF byte for byte.

Results
-------

SIGNOFF PASS for ``lichen_eco1`` (30 checks), and ``make routed-checks`` passed every script
on the ECO's top: flat timing in both modes at SS and FF with the hand-off constraints, the clock
report (71 targets per corner), the lane report (16 lanes), SLVT, the IR sum, the four-state check on
the patched RTL, the scan shift through all 60 chains and the ECO's parasitics against sign-off's.
The release bars ran on the same build: ``make -j 2 signoff-release-chan signoff-release-lichen`` at
725db03, whose recorded figures for the two levels run 27 had written again unchanged, gave SIGNOFF
PASS for ``chan`` (28 checks) and ``lichen`` (30), and ``make signoff-release-lichen-eco1`` after the
ECO's figures were committed (a8fea41) gave SIGNOFF PASS for ``lichen_eco1`` (31 checks),
and ``make handoff`` wrote 24 files and the manifest (commit a8fea41, clean work tree) for the partition
and the ECO's top. ``make lane-report-doc`` and ``make layout-pictures`` then wrote the lane report and
the pictures from the same build.

The ECO's [frozen] table against release 1.3's routed top::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 142 changes
   cells_added 395, cells_removed 142, cells_resized 0, cells_moved 0, nets_rerouted 1191

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 24)
     - Release 1.4 (run 27)
   * - the top's synthesized cells
     - 17,712
     - 17,795 (patched RTL)
   * - the top's placed cells
     - 25,786
     - 26,039
   * - setup at SS, func (sign-off)
     - +55.4 ps
     - +55.2 ps
   * - hold at FF, func and shift (sign-off)
     - +6.9 ps
     - +6.9 ps
   * - the top's latest ``core_clk`` register at SS
     - 315.9 ps
     - 316.0 ps
   * - skew across the hierarchy, SS and FF
     - 73.1 and 50.2 ps
     - 73.3 and 50.4 ps
   * - the top's drop, VDD and VSS
     - 2.20% and 2.22%
     - 2.20% and 2.22%
   * - IR drop over both levels
     - 2.531%
     - 2.531%
   * - SLVT at the top
     - 8.2%
     - 8.2%
   * - power of the block, TT, workload
     - 252.10 mW
     - 252.18 mW
   * - lanes, worst setup (SS) and hold (FF)
     - +169.0 and +72.4 ps
     - +169.0 and +72.4 ps
   * - throughput, each direction
     - 1.1628 cycles per cell
     - 1.1628 cycles per cell
   * - ``return_outage``
     - not in the testbench; fails on this RTL
     - passes

The ECO's configuration ran its twelve testbench runs on the patched RTL and on the ECO's netlist
(gate-level from three random starts and from all ones), with coverage of 99.6% of lines and 99.0% of
branches and 28 of 30 mutants caught (19 of 20 in control). Its three survivors are among those of
run 09, with the reasons given there: a clock-gated register's clock inverted, a partition's core
reset synchronizer's ``meta`` stuck at 1, and the gearbox taking a word while valid is low. Run 09's
survivor in the credit manager (bit 0 of a returned count stuck at 0) was caught under the new rule
in a trial draw, by ``low_credit``.

Not checked
-----------

The power and IR figures rest on the memories' typical-only views and are estimates. The
acknowledgement-loop probe was not run again: the loop lies inside the partition, which the ECO does
not change, and the probe reads the frozen RTL. The ECO's
setup repair ran on global-route estimates; sign-off's figures above are on the extracted wires.
