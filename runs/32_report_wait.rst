Report waits on release 1.5's RTL
=================================

Run 32 is the test of release 1.6 before and after its fix: the testbench's new ``report_wait``
cases on the RTL of releases 1.4, 1.5 and 1.6, the per-channel order check and its bad input, the
twelve runs of release 1.6's configuration, the smallest limit at which one class reaches full
rate, the PHY delay at which the link keeps full rate, the change's mutants and the message model.
The testbench runs come from two clones at 58d6ed1 on the simulator with three threads and seed 1,
and ``make model THREADS=1`` from a clone at d1f71e2 with rumur 2025.02.02 on one core. The test
patch (``eco/report_wait.patch``), the RTL patches and the model are those of the release.

The case
--------

Class 5 alone at the reset limit of 200, with a PHY delay of 38 words on every channel, the
longest at which ``workload`` still runs at 1.165 cycles per cell or less each way (below). Class 5
reads channel 1. Two patterns of its report channel: cells back to back, and one idle after each
cell, with the cells offered evenly at 90% of the line (one every 1.2916 cycles). The testbench
loops the block back onto itself, so the return direction carries the class's own cells, a
quarter of them on each channel, and a return direction with idles alone cannot be made. The run
prints the offered and delivered spacing and the wait between reports taken for the class, on
its report channel and on any channel, and fails where the class falls more than 1% short of what
is offered.

With ``+report_slots=class`` the testbench reads the ``credit`` field as release 1.5 wrote it, so
the same testbench runs on the earlier RTL. ``make eco-bench-wait`` runs ``report_wait`` on release
1.5's RTL and passes only when the one-idle case fails and the run ends with exactly that failure.
It passed. The lines of the log::

   FIGURE report_wait_one_idle_offered_cycles_per_cell 1.2916
   FIGURE report_wait_one_idle_delivered_cycles_per_cell 1.3844
   FIGURE report_wait_one_idle_report_wait_max 171.0
   FIGURE report_wait_one_idle_report_wait_mean 28.9
   BENCH FAIL at   12854.5 ns: report_wait_one_idle: class 5 at limit 200 delivered one cell every 1.3844 cycles, offered every 1.2916
   BENCH FAIL: 1 failures in test report_wait

Finding 31 of the design review is therefore right: with one idle after each cell, release 1.5
reports class 5 on its channel at most 171 cycles apart, and the class carries 7% less than it is
offered at the reset limit. With cells back to back the wait is 40 cycles at most, which the limit
of 200 still covers at this flight.

.. list-table::
   :header-rows: 1

   * - ``report_wait``, limit 200, 38 words
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - back to back, delivered against 1.1624 offered (cycles per cell)
     - 1.1632
     - 1.1632
     - 1.1632
   * - back to back, report wait on the report channel, largest and mean
     - 40.0 and 37.2
     - 40.0 and 37.2
     - 13.0 and 9.3
   * - back to back, report wait on any channel, largest and mean
     - 12.6 and 9.3
     - 12.6 and 9.3
     - 13.0 and 9.3
   * - one idle, delivered against 1.2916 offered
     - 1.2920
     - 1.3844 (fails)
     - 1.2920
   * - one idle, report wait on the report channel, largest and mean
     - 151.0 and 34.1
     - 171.0 and 28.9
     - 29.0 and 9.1
   * - one idle, report wait on any channel, largest and mean
     - 40.8 and 8.9
     - 52.0 and 7.4
     - 29.0 and 9.1
   * - result
     - passes
     - fails, one-idle case
     - passes

Release 1.4 takes reports from every channel, so its any-channel wait is the one that applies; on
release 1.6 a class is reported on its own channel only, and the two columns agree. The
design review's hand count for release 1.6 (finding 34) gives 9.3 cycles back to back and 25.8 with
one idle, against 13.0 and 29.0 measured here. The offers fall on whole cycles, so the gaps between
the class's cells on channel 1 vary (137 with no idle between them, 368 with one, 76 with more),
which the hand count does not have.

The order check
---------------

The testbench's monitor checks, on each channel, that a class's reported count never lies behind
the one reported before it on that channel (1 to 127 behind, modulo 256), replays included. It runs
in every run. ``make eco-bench-order`` runs ``report_wait`` on the patched RTL with
``tests/cases/report_pairs_other_class.patch``, which puts class 1's count into partition 1's slot
3, and passes only when the check reports it. It passed::

   BENCH FAIL at    1724.5 ns: link 1 transmit: class 5 reported 0 after 1 on this channel, 1 behind

Release 1.6's runs
------------------

``make eco-bench-all ECO_COPY=eco3`` on release 1.6's RTL: ``workload``, ``single_class``,
``low_credit``, ``bit_errors``, ``reset_core``, ``reset_lanes``, ``register_port``,
``marker_error``, ``stale_blocks``, ``lane_skew``, ``return_outage`` and ``long_flight`` pass, "0
of 12 runs failed". ``late_report`` passes with at most 255 and 200 cells undelivered at its two
limits. With one report channel per class and release 1.6's slots, a class is never reported on
another channel, so ``long_flight`` now requires that no report arrives behind the newest of its
class (``long_flight_report_behind_max`` 0); with ``+report_slots=class`` on release 1.5's RTL it
keeps release 1.5's checks.

.. list-table::
   :header-rows: 1

   * - Smallest limit at full rate, ``single_class``, 3 words
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - limit, and cycles per cell each way
     - 84 (1.1641 and 1.1628)
     - 104 (1.1637 and 1.1632)
     - 80 (1.1646 and 1.1646)
   * - one below
     - 83: 1.1655 and 1.1637
     - 103: 1.1650 and 1.1655
     - 79: 1.1811 and 1.1811

The limit is set with ``+single_limit``, and the testbench of release 1.6 reads the older RTL with
``+report_slots=class``. On release 1.5's RTL ``single_class`` also fails its appended one-idle
case (1.3724 cycles per cell at limit 104), which is left out of the table. The figures of 1.4 and
1.5 are those of run 28. At limit 81 release 1.6 gives 1.1628 each way and at 88 it passes too.

``workload`` on release 1.6 at PHY delays of 37, 38 and 39 words: 1.1628 and 1.1631, 1.1635 and
1.1638, and 1.1658 and 1.1665 cycles per cell (transmit and receive), which fails the goal of
1.165. The link keeps full rate up to 38 words each way.

The change's mutants
--------------------

``make eco-rule-mutants ECO_COPY=eco3`` runs the twelve runs on the patched RTL and on each mutant,
and ``make eco-rule-mutants-bad ECO_COPY=eco3`` shows the check failing on a patch that edits only
a comment::

   KILLED report_pairs_credit_rule_strict by low_credit long_flight
   KILLED report_pairs_any_channel by low_credit stale_blocks return_outage long_flight
   KILLED report_pairs_other_count by low_credit stale_blocks return_outage long_flight
   KILLED report_pairs_no_parity by return_outage long_flight
   KILLED report_pairs_parity_bit by return_outage long_flight
   KILLED report_pairs_swapped by workload low_credit bit_errors reset_core reset_lanes register_port marker_error stale_blocks lane_skew
   KILLED report_pairs_other_class by workload single_class low_credit bit_errors reset_core reset_lanes register_port marker_error stale_blocks lane_skew return_outage long_flight
   0 of 7 mutants survived

   SURVIVED credit_rule_comment_only: all 12 runs pass
   1 of 1 mutants survived

The first three are release 1.5's mutants rewritten for the slot match. ``no_parity`` takes every
report of the class's channel without its slot's parity, ``parity_bit`` reads the parity from slot
bit 1, ``swapped`` puts class 2 in partition 2's odd slots and class 6 in its even ones, and
``other_class`` is the order check's bad input above.

Sign-off's mutants of release 1.6's top later showed a survivor in class 6's accept test (run 34),
and the testbench now kills it. Run 35 repeats the mutants with it as the eighth
(``tests/cases/report_pairs_ahead_bit.patch``), at 56dc69d.

Release 1.4's unbounded and loose mutants of the accept line, run the same way (``ECO_MUTANTS=
"credit_rule_unbounded credit_rule_loose"``), survive all twelve runs on release 1.6's RTL, as on
release 1.5's: they differ from the rule only on a report behind the stored count or past the cells
numbered, which reports from one channel in order never give, so they stay out of the list::

   SURVIVED credit_rule_unbounded: all 12 runs pass
   SURVIVED credit_rule_loose: all 12 runs pass

The message model
-----------------

``make model THREADS=1`` models release 1.6's paired slots by default (``REPORT_SLOTS:
SLOTS_PAIRED``) with a control block held on its channel, at two channels and two classes with
limits 1 and 4, both reported on channel 0 (the design's classes ``c`` and ``c`` + 4), a window of
4 and counts modulo 8 (Protocol models). It passed whole (exit 0):

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Seconds
   * - ``link_messages`` (release 1.6)
     - no error: credits within limit, no credit returned before delivery, the link drains
     - 6,682,541
     - 269
   * - ``link_messages_rotating`` (release 1.5)
     - no error
     - 6,893,212
     - 328
   * - ``link_messages_any_slot`` (a class takes every slot of its channel)
     - fails as it must: "no credit returned before delivery"
     - 7
     - 0
   * - ``link_messages_any_channel`` (release 1.4)
     - fails as it must: "no credit returned before delivery"
     - 6,541,777
     - 144
   * - ``link_messages_half_range`` (release 1.3)
     - fails as it must: "link drains" violated
     - 1,419,994
     - 67
   * - ``tx_scheduler``
     - no error
     - 111,422
     - 10

A third class on channel 1 made the model too large for this run (over 9 million states with 2.5
million still queued after 221 seconds in a trial), so channel 1 carries acknowledgements only and
the model has no class that reads it.

Not run
-------

The return direction with idles alone (the loopback cannot make it), and a die of release 1.5
facing one of release 1.6 (design review, finding 40), which the testbench cannot make either.
