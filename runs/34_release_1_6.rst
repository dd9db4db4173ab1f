Release 1.6: the third functional ECO
=====================================

Release 1.6 is signed off by run 35. Run 34 made the same release from an earlier commit and passed
too, but showed one more sign-off mutant surviving than release 1.5, which run 35 has the test for.

Run 34
------

``make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6`` started in a fresh clone
with an empty ``build/`` at e5085c4 at 17:47 and ended at 18:43 (UTC), 56 minutes. It rebuilt the
partition, release 1.3's top and the first two ECOs to the same DEFs as the build of run 33, byte
for byte, built release 1.6's ECO on release 1.5's routed top to the same DEF as run 33,
and gave SIGNOFF PASS for ``chan`` (27 checks) and ``lichen_eco3`` (30 checks). ``make
routed-checks`` then passed every one of the project's scripts on ``lichen_eco3``. Nothing was
committed while it ran. The figures that sign-off wrote for ``lichen_eco3`` were committed
(2292a2f); ``chan``'s were unchanged.

On the same build, with the clone moved to 2292a2f (which adds the record, the wiring report and
documents, and changes nothing that the layout or sign-off reads): ``make -j 2 signoff-release
THREADS=4 TOP_THREADS=6`` gave SIGNOFF PASS for ``chan`` (28 checks, record 31 of 31 figures within
the bars) and ``lichen_eco3`` (31 checks, record 129 of 129), ending at 19:26. ``make handoff`` on
the clean tree then wrote 24 files and ``MANIFEST.txt`` (commit 2292a2f, clean work tree, both
SIGNOFF PASS runs named), and ``make lane-report-doc layout-pictures`` wrote the lane report and
the picture of release 1.6's top. ``make wiring-report`` on the same build gave the paths through
the rewired pins that run 33 lists.

Sign-off of ``lichen_eco3``, excerpt::

   PASS  frozen       7 of 7 items passed, 95 s
         note: placement: frozen.except allows 149 changes
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  bench        25 of 25 items passed, 567 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lichen_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   cells_added 24, cells_removed 149, cells_resized 0, cells_moved 0, nets_rerouted 421

The project's scripts on release 1.6's top (``make routed-checks``), excerpt::

   PASS flat func  ss setup worst     56.6 ps
   PASS flat func  ss hold  worst     33.8 ps
   PASS flat func  ff hold  worst      6.9 ps
   PASS flat shift ss hold  worst     16.1 ps
   PASS flat shift ff hold  worst      6.9 ps
   ok     ss  core_clk top flops and macros, latest              316.0 ps  (at most 350)
   ok     ss  core_clk skew across the hierarchy                  72.7 ps  (at most 100)
   PASS   ss  clock targets                                    71 checked, 0 missed
   ok     ff  core_clk skew across the hierarchy                  49.9 ps  (at most 100)
   PASS   ff  clock targets                                    71 checked, 0 missed
   PASS lichen: SLVT 8.4%, at most 25%
   PASS static IR drop over both levels is 2.531%, at most 3%
   xcheck: PASS, 75 control output bits known over 899 samples
   scan_shift: PASS, 60 chains shift 64 bits each through 846 cycles

What the run shows
------------------

Every result of release 1.5 holds on release 1.6's top (run 33 gives the before-and-after table):
setup +56.6 ps at SS and hold +6.9 ps at FF in mode ``func``; in mode ``shift`` setup +3.07 ns and
hold +15.2 ps at SS and +6.9 ps at FF; the top's latest ``core_clk`` register at 316.0 ps at SS
(limit 340 ps for this release) and the skew across the hierarchy at 72.7 ps (SS) and 49.9 ps (FF),
with every other clock target met; the top's drop 2.20% on VDD and 2.22% on VSS, 2.531% over both
levels; SLVT 1.7% in the partition and 8.4% at the top; all 16 lanes pass, worst setup +169.0 ps at
SS and hold +72.4 ps at FF; all 60 scan chains shift; the four-state check passes on 75 control
outputs; flat timing with the hand-off constraints passes in both modes at SS and FF (func setup
+56.6 ps, hold +33.8 ps at SS, +6.9 ps at FF); throughput 1.1628 cycles per cell each way in
``workload``; coverage 99.6% of lines and 99.0% of branches; 25,704 cells placed at the top and
132,868 in the block; outline 522.72 by 131.76 um.

One result got worse. Sign-off's mutants on the top's configuration caught 27 of 30 (90.0%), where
release 1.5's caught 28 (93.3%); control mutants stayed at 19 of 20 (95.0%). The new survivor lies
in the changed module::

   survivor 11 (all): build/eco3/rtl/top_credit.sv:89: bit 0 of 'returned[k]' stuck at 0, in the logic of u_top_tx.u_credit.g_class[6].ahead

For class 6, a stored returned count that is odd makes a report that returns every outstanding
credit read one too far ahead, so it is refused, and so is every repeat of it. No run stops
traffic with class 6 holding an odd returned count and checks that its last credits come back.
The test patch now ends ``workload`` with every class at limit 1 for three single-cell rounds, where
a class that refuses its last report stops at once, and then with every limit at 4 while the switch
core holds off, where exactly 32 cells must be numbered. On the mutant (``make eco-rule-mutants
ECO_COPY=eco3`` with ``tests/cases/report_pairs_ahead_bit.patch``) the run fails with
``workload: class 6 at limit 1 stopped after 1 of 3 cells for 2000 cycles``. A check that class 6
gets its credits back after an odd number of cells did not catch it, because the class takes the
refused report as soon as it numbers another cell. Release 1.6 was therefore signed off again with
this testbench (run 35).

Run 35
------

The same command started in another fresh clone with an empty ``build/`` at 56dc69d, which adds
the credit-return check at the end of ``workload`` (``eco/report_wait.patch``), its hand mutant and
the records of runs 33 and 34. It started at 19:45 and ended at 20:43 (UTC), 58 minutes. It rebuilt
the partition and the four tops to the same DEFs as run 34, byte for byte, and gave SIGNOFF PASS for
``chan`` (27 checks) and ``lichen_eco3`` (30 checks); ``make routed-checks`` passed every script on
``lichen_eco3``. Nothing was committed while it ran. Its figures were committed (02163e3): for
``lichen_eco3`` the workload's length (11,018 cycles against 7,855), its two new figures and the
power changed, and ``chan``'s were unchanged.

On the same build at 02163e3: ``make -j 2 signoff-release THREADS=4 TOP_THREADS=6`` gave SIGNOFF
PASS for ``chan`` (28 checks, record 31 of 31) and ``lichen_eco3`` (31 checks, record 131 of 131),
ending at 21:14, and ``make handoff`` on the clean tree wrote 24 files and ``MANIFEST.txt`` (commit
02163e3, clean work tree, both SIGNOFF PASS runs named). ``make lane-report-doc layout-pictures``
then wrote the lane report, with the figures of run 34, and the same picture.

Sign-off's mutants of ``lichen_eco3`` now catch 28 of 30 (93.3%) and 19 of 20 control mutants
(95.0%), as in release 1.5; survivor 11 of run 34 is caught, and the survivors left are the partition's
clock gate and reset synchronizer and, among control mutants, its gearbox, as before. The power of the block reads
249.85 mW, 2.2 mW below run 34, because ``workload`` now ends with about 3,200 quiet cycles over
which sign-off averages its activity; the top's drop follows it to 2.19% on VDD and 2.20% on VSS,
2.517% over both levels. Every other figure of run 34 above is unchanged.

The testbench runs of run 32 were repeated at 56dc69d (``ECO_COPY=eco3``): ``eco-bench-all`` 0 of
12 runs failed; ``eco-rule-mutants`` 0 of 8 mutants survived, ``report_pairs_ahead_bit`` killed by
``workload``; ``eco-rule-mutants-bad`` failed on the comment-only patch as it must;
``eco-bench-wait`` gave its one failure on release 1.5's RTL (1.3844 cycles per cell against 1.2916
offered) and ``eco-bench-order`` its order failure. ``workload`` on release 1.6's RTL::

   FIGURE tx_cycles_per_cell 1.1628
   FIGURE rx_cycles_per_cell 1.1631
   FIGURE workload_limit_one_cycles 234
   FIGURE workload_credit_return_cells 32
   BENCH PASS

Not checked
-----------

The earlier tops' sign-off (``make signoff-lichen``, ``make signoff-lichen-eco1``, ``make
signoff-lichen-eco2``) was not run; their layouts were rebuilt as inputs of the third ECO, to the
same DEFs as before. The power and IR figures rest on the memories' typical-only views and are
estimates. The acknowledgement-loop probe was not run again, since it reads the frozen RTL of the
partition, which no ECO changes.
