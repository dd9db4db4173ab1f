Release 1.5: the second functional ECO
======================================

Run 30
------

``make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6`` started in a fresh clone
with an empty ``build/`` at a93f700 and ran for 91 minutes. It rebuilt the partition, release 1.3's
top and release 1.4's ECO to the same DEFs as run 27, byte for byte, built release 1.5's ECO on
release 1.4's routed top to the same DEF as run 29, and gave SIGNOFF PASS for ``chan`` (27 checks)
and ``lichen_eco2`` (30 checks). ``make routed-checks`` then passed every one of the project's
scripts on ``lichen_eco2``. The figures that sign-off wrote for ``lichen_eco2`` were committed
(96adeee); ``chan``'s were unchanged. Nothing was committed while it ran. Its build was lost with
its machine before the release bars and the hand-off had run on it, so run 31 made the release
from one build again.

Run 31
------

The same command started in another fresh clone with an empty ``build/`` at 876aa08, which adds
the message model's new targets and the tools' notes to 96adeee and changes nothing that the
layout or sign-off reads. It started at 07:18 and ended at 08:53 (UTC), 95 minutes. It rebuilt the partition
and the three tops, gave SIGNOFF PASS for ``chan`` (27 checks) and ``lichen_eco2`` (30 checks), and
wrote the same figures into ``runs/signoff.csv`` as run 30 (the file unchanged in the clone).
``make routed-checks`` passed every script on ``lichen_eco2``. Nothing was committed while it ran.

On the same build, after it: ``make -j 2 signoff-release THREADS=4 TOP_THREADS=6`` gave SIGNOFF
PASS for ``lichen_eco2`` (31 checks, record 104 of 104 figures within the bars) and ``chan`` (28
checks, record 31 of 31), ending at 09:45. ``make handoff`` on the clean tree then wrote 24 files
and ``MANIFEST.txt`` (commit 876aa08, clean work tree, both SIGNOFF PASS runs named), and ``make
lane-report-doc layout-pictures`` wrote the lane report (figures unchanged from run 27) and the
picture of release 1.5's top.

Sign-off of ``lichen_eco2``, excerpt::

   PASS  frozen       7 of 7 items passed, 172 s
         note: placement: frozen.except allows 224 changes
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  slack        39 of 39 items passed, 452 s
   PASS  bench        25 of 25 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  drc          3 of 3 items passed, 2765 s
   PASS  mutants      2 of 2 items passed, 2838 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lichen_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   cells_added 14, cells_removed 224, cells_resized 0, cells_moved 0, nets_rerouted 342

The project's scripts on release 1.5's top (``make routed-checks``), excerpt::

   PASS flat func  ss setup worst     56.4 ps
   PASS flat func  ff hold  worst      6.9 ps
   PASS flat shift ss hold  worst     16.5 ps
   PASS flat shift ff hold  worst      6.9 ps
   ok     ss  core_clk top flops and macros, latest              315.9 ps  (at most 350)
   ok     ss  core_clk skew across the hierarchy                  73.4 ps  (at most 100)
   PASS   ss  clock targets                                    71 checked, 0 missed
   ok     ff  core_clk skew across the hierarchy                  50.4 ps  (at most 100)
   PASS   ff  clock targets                                    71 checked, 0 missed
   PASS lichen: SLVT 8.3%, at most 25%
   PASS static IR drop over both levels is 2.531%, at most 3%
   xcheck: PASS, 75 control output bits known over 899 samples
   scan_shift: PASS, 60 chains shift 64 bits each through 846 cycles

What the runs show
------------------

Every result of release 1.4 holds on release 1.5's top (run 29 gives the before-and-after table):
setup +55.7 ps at SS and hold +6.9 ps at FF in mode ``func``; in mode ``shift`` setup +3.07 ns and
hold +16.1 ps at SS and +6.9 ps at FF; the top's latest ``core_clk`` register at 315.9 ps at SS
(limit 340 ps for this release) and the skew across the hierarchy at 73.4 ps (SS) and 50.4 ps (FF),
with every other clock target met; the top's drop 2.20% on VDD and 2.22% on VSS, 2.531% over both
levels; SLVT 1.7% in the partition and 8.3% at the top; all 16 lanes pass, worst setup +169.0 ps at
SS and hold +72.4 ps at FF; all 60 scan chains shift; the four-state check passes on 75 control
outputs; flat timing with the hand-off constraints passes in both modes at SS and FF (func setup
+56.4 ps, hold +33.8 ps at SS, +6.9 ps at FF); throughput 1.1628 cycles per cell each way in
``workload``; coverage 99.6% of lines and 99.0% of branches; the sign-off mutants 93.3% of all and 95.0% of control mutants caught, and
the rule's own mutants all killed (run 28); 25,829 cells placed at the top and 132,993 in the block;
outline 522.72 by 131.76 um.

Not checked
-----------

The earlier tops' sign-off (``make signoff-lichen``, ``make signoff-lichen-eco1``) was not run in
runs 30 and 31; their layouts were rebuilt as inputs of the second ECO, and run 30 found them the
same as run 27's. The power and IR figures rest on the memories' typical-only views and are
estimates. The acknowledgement-loop probe was not run again, since it reads the frozen RTL of the
partition, which neither ECO changes.
