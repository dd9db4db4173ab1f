Late credit reports on release 1.4's RTL
========================================

Run 28 is the test of release 1.5 before its fix: the testbench's new ``late_report`` cases on
release 1.4's RTL (the frozen RTL with ``eco/credit_rule.patch``) and on release 1.5's (with
``eco/report_channel.patch`` as well), the runs that the new rule could change, the smallest limit
at which one class reaches full rate, the rule's mutants and the message model. Every figure below
comes from one checkout at 876aa08, whose test patch (``eco/late_report.patch``) and RTL patches are
those of the release, on the simulator with four threads and seed 1, and ``make model`` with
rumur 2025.02.02 on four threads.

The case
--------

Channel 0's PHY delay line is made longer than the other three channels' by a stated lag, so its
control blocks, and the credit reports that they carry, arrive behind newer counts from the other
channels. The far switch core then holds the class back (``sw_rx_ready`` low for it) until every
credit of the class is out, and takes at full rate for a while, six times over. Each cycle the
testbench compares the cells of the class numbered by the near die and not yet delivered on the far
die with the class's limit, and it checks in-order delivery of every packet and, at the end of the
case, that every credit has come back. It prints the lag, the largest undelivered count and the
largest distance by which a report of the class arrived behind the newest count of that class on
any channel.

Two cases, one for each limit that the design review names: class 4 at limit 255 with channel 0
late by 12 cycles, and class 5 at the reset limit of 200 with channel 0 late by 80. Finding 23 of
the design review needs O + s >= 256 for a late report to be taken (O the credits outstanding, s
its distance behind), so 12 cycles at 255 and 80 at 200 are enough once the class holds all of its
credits. Channel 0 is class 4's report channel under release 1.5's rule and not class 5's, so the
two cases cover a class that reads the late channel and a class that ignores it. The cases run in
``late_report`` alone (``+test=late_report``) and at the end of ``long_flight``, which is the run in
the configuration's list, since the sign-off command allows twelve runs and every slot is used.

Results
-------

``make eco-bench-late`` runs ``late_report`` on release 1.4's RTL and requires that each case
numbers past its limit and that the run ends with exactly those two failures. It passed. The lines
of the log::

   FIGURE late_report_255_lag 12
   BENCH FAIL at    2954.5 ns: late_report_255: class 4 at limit 255 has 257 cells numbered and undelivered at cycle 2955
   FIGURE late_report_255_undelivered_max 259
   FIGURE late_report_255_report_behind_max 12
   FIGURE late_report_200_lag 80
   BENCH FAIL at   11010.5 ns: late_report_200: class 5 at limit 200 has 202 cells numbered and undelivered at cycle 11011
   FIGURE late_report_200_undelivered_max 259
   FIGURE late_report_200_report_behind_max 82
   BENCH FAIL: 2 failures in test late_report

The largest undelivered count of each case is read over the whole case, after the first failure,
and the two cases share the counter's peak of 259. Finding 23 is therefore right: release 1.4 takes
a late report at both limits, and the class numbers cells past its limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - ``late_report``, limit 255, lag 12
     - fails: 257 undelivered at cycle 2955, 259 at most
     - passes: 255 at most; reports up to 16 behind arrive on other channels and are ignored
   * - ``late_report``, limit 200, lag 80
     - fails: 202 undelivered at cycle 11011, 259 at most
     - passes: 200 at most; reports up to 80 behind arrive and are ignored
   * - ``long_flight`` (late-report cases at limits 32 and 255 at the end of the run, then the two
       above)
     - fails with 4 failures, by design: class 4 numbers 19 cells (limit 32) and 4 cells (limit
       255) on the credits of channel 3's newer report, which release 1.5's case forbids
       (design review, finding 32), then 257 undelivered at limit 255 and 201 at 200
     - passes; 25,336 reports, the channels' lines 200, 185, 170 and 155 words, reports up to 34
       behind arrive and none is taken
   * - ``single_class``, limit 200
     - 1.1628 and 1.1628 cycles per cell
     - 1.1628 and 1.1628 cycles per cell
   * - ``single_class``, smallest limit at full rate (1.165 or less each way)
     - 84 (1.1641 and 1.1628); 83 gives 1.1655 and 1.1637
     - 104 (1.1637 and 1.1632); 103 gives 1.1650 and 1.1655
   * - ``workload``
     - 1.1628 and 1.1628 (run 27)
     - 1.1628 transmit, 1.1631 receive

The smallest limit was found with ``+single_limit``, which sets the class's limit in
``single_class``. The rise from 84 to 104 is the longer wait for a report from one channel
(design review, finding 31). In this testbench the block is looped back onto itself, so the return
direction carries the same back-to-back cells and its PHY delay is 3 words, far shorter than the
plan's credit loop; the integration notes give the figures for the plan's loop by calculation.

Other runs of the release 1.5 test patch on release 1.5's RTL, all passing:

- ``return_outage``: all four cases resume (control blocks lost and partition resets, at limits
  200 and 255), and the partition's ``CRC_ERRORS`` count equals the testbench's own count of block
  pairs with at least one corrupted block: 3,039 counted for 5,957 corrupted blocks at limit 200,
  2,874 for 5,580 at 255 (Interface, Registers).
- ``low_credit`` with the held beat (``credit_hold``): class 2 at limit 8 with the far switch
  core holding it, nine beats of class 2 offered. Eight are numbered and the ninth waits for a
  credit. With nothing offered, ``sw_tx_ready`` was high in 50 of 100 cycles, every second one as the
  interface states (Interface, Ports). Beats of class 3, which has credit, were then offered: the port
  took exactly one (10 beats in all) and held ``sw_tx_ready`` low for the 300 cycles checked. Once
  the far switch core took again, the next beat was taken 168 cycles after class 2's first
  delivery.

The rule's mutants
------------------

``make eco-rule-mutants`` runs the configuration's twelve runs on the patched RTL and on each
mutant of the report channel (``tests/cases/report_channel_*.patch``) and release 1.4's strict
accept line (``tests/cases/credit_rule_strict.patch``). ``make eco-rule-mutants-bad`` shows the
check failing on a patch that edits only a comment. Both are in the results below.

::

   KILLED credit_rule_strict by low_credit long_flight
   KILLED report_channel_any_channel by long_flight
   KILLED report_channel_other_count by low_credit stale_blocks return_outage long_flight
   KILLED report_channel_no_class by low_credit stale_blocks return_outage long_flight
   0 of 4 mutants survived

   SURVIVED credit_rule_comment_only: all 12 runs pass
   1 of 1 mutants survived

``any_channel`` takes a class's reports from every channel again (release 1.4's pick), and only the
late cases of ``long_flight`` catch it. ``other_count`` matches the class on its report channel
but takes the next channel's count, and ``no_class`` takes every report of the report channel
without matching its class. The comment-only
patch survives, as it must, and the check fails on it.

Release 1.4's unbounded and loose mutants of the accept line differ from the rule only on a
report behind the stored count or beyond the cells numbered, which reports from one channel in
order never give, so on release 1.5's RTL they are equivalent and left out of the list.

The message model
-----------------

``make model`` now runs the message model with a control block held on its channel
(``HOLD_CONTROL``), the invariant ``no credit returned before delivery`` (the manager's count of
credits outstanding never below the true one) and the liveness property ``link drains``, at two
channels, two classes with limits 1 and 4, a window of 4 and counts modulo 8
(Protocol models).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - release 1.5 (one report channel)
     - 6,893,212
     - 61,020,581
     - 168 s
     - no error
   * - release 1.4 (reports from every channel)
     - 7,566,533
     - 54,879,582
     - 65 s
     - invariant ``no credit returned before delivery`` fails
   * - release 1.3 (counts 1 to 127 ahead)
     - 1,419,994
     - 13,041,546
     - 56 s
     - liveness ``link drains`` fails (return-path outage)
   * - ``tx_scheduler``
     - 111,422
     - 1,098,198
     - 6 s
     - no error

The release 1.4 and 1.3 variants stop at their first error on four threads, so their sizes vary
between runs. Release 1.5's model holds the outage case (the return direction lost) free of
deadlock, since the liveness property covers it.

Not checked
-----------

The one-idle pattern of finding 31, where one class alone waits about 150 cycles for a report, is
not made by any run. The late cases hold the class at the far switch core, not by a slow receive
path inside the partition, so the lag comes from the PHY delay line.
