Return-path outage on the frozen RTL
====================================

Release 1.3's credit manager takes a returned count only if it lies 1 to 127 ahead of the stored
one. If the return direction is lost while a class's window of cells is delivered, the first
report after the outage lies more than 127 ahead and is refused, and so is every later one. This
run shows that on the frozen RTL, in the testbench and in the message model, and the same runs
passing with the fix of ``eco/credit_rule.patch`` (a count is taken when it lies ahead by at least
1 and by no more than the credits outstanding).

The testbench loops each partition's transmit lanes back to its own receive lanes, so the far die
is the block itself, and cells sent during an outage are lost with their reports. The run
``return_outage`` of the test patch (``eco/return_outage.patch``) therefore first holds
``sw_rx_ready`` low until the reorder store is full, then loses the return direction, lets the
switch core take the held cells during the outage and ends it. It does so four times with one
class at full rate: ``rx_rst_n_0`` to ``rx_rst_n_3`` held low together (every receiver must lock
again and wait a marker interval), and every control block corrupted on all four channels while
the lanes keep lock, each at limit 200 and at 255.

What was run
------------

In the simulator, seed 1, in a build folder of its own::

   make eco-bench-frozen ECO_TEST=return_outage
   make eco-bench-all
   make eco-bench-all ECO_RTL=rtl

and the ECO's sign-off configuration's lock, design and bench groups in Verilator on the build of
run 24 with the ECO (``signoff run signoff/lichen_eco1.toml --only lock,design,bench``: PASS, 25
of 25 bench items). ``make -C model model`` ran the message model with both rules.

Frozen RTL
----------

Every case stops its class::

   FIGURE outage_resets_200_delivered 131
   FIGURE outage_resets_200_report_before 242
   FIGURE outage_resets_200_report_after 117
   FIGURE outage_resets_200_report_ahead 131
   FIGURE outage_resets_200_stop_cycle 3841
   BENCH FAIL at    8875.0 ns: outage_resets_200: class 0 at limit 200 stopped at cycle 3841: 0 beats taken in the 1815 cycles after the outage, CELLS_SENT 1978 and 1978 500 cycles apart
   BENCH FAIL at   16675.0 ns: outage_resets_255: class 5 at limit 255 stopped at cycle 11629: 0 beats taken in the 1816 cycles after the outage, CELLS_SENT 1132 and 1132 500 cycles apart
   BENCH FAIL at   22715.0 ns: outage_control_200: class 0 at limit 200 stopped at cycle 19365: 0 beats taken in the 1502 cycles after the outage, CELLS_SENT 1077 and 1077 500 cycles apart
   BENCH FAIL at   28815.0 ns: outage_control_255: class 5 at limit 255 stopped at cycle 25469: 0 beats taken in the 1501 cycles after the outage, CELLS_SENT 1132 and 1132 500 cycles apart
   BENCH FAIL: 4 failures in test return_outage

The class uses up its credits while the switch core holds off, so it is last numbered at the stop
cycle, shortly before the outage. The first report after the outage lies 131 ahead of the last one
before it (242 to 117, mod 256) and is refused, and every later one lies further ahead, so
``CELLS_SENT`` never moves again. The 131 cells delivered in the outage are the 128 held ones and
three replayed cells that were still in the receive pipeline. The stopped class's beats at
``sw_tx`` also hold back every other class, so the run frees the class with a core reset before
the next case. The other eleven runs pass on the frozen RTL.

The message model, with a class limit equal to its window of 4, gives the same deadlock as a
liveness counterexample with the release 1.3 rule: class 1 numbers four cells, die B delivers them
while only class-0 reports reach die A, and the next class-1 report lies 4 ahead (half the credit
range) and is refused.

Patched RTL
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outage (cycles)
     - Delivered in it
     - First report ahead
     - Frozen RTL
     - Patched RTL
   * - resets, limit 200
     - 4142 to 6420
     - 131
     - 131
     - refused, stopped at 3841
     - taken, numbered again at 6440
   * - resets, limit 255
     - 10789 to 12756
     - 131
     - 131
     - refused, stopped at 11629
     - taken, numbered again at 12779
   * - control blocks, limit 200
     - 17425 to 18316
     - 131
     - 131
     - refused, stopped at 19365
     - taken, numbered again at 18346
   * - control blocks, limit 255
     - 23029 to 23926
     - 131
     - 131
     - refused, stopped at 25469
     - taken, numbered again at 23951

The outage cycles and resume cycles are those of the sign-off bench in Verilator; the simulator's
differ by up to 20 cycles. The frozen run's later cases start later, because it spends a core
reset on each stopped class. On the patched RTL every case resumes 20 to 30 cycles after the
outage, every packet arrives in order, and with the switch core taking nothing exactly the limit
is numbered afterwards. All twelve runs of the ECO's configuration pass. The message model with the
new rule passes every property (4,472,394 states, 103 s on four threads).

``long_flight`` (delay lines of 200, 185, 170 and 155 words, limit 200, a core reset in mid-traffic)
passes on both RTLs. A late report arrived at most 34 deliveries behind the newest one, against the
56 at which the new rule would take it. With longer lines it passed up to 330 words and failed at
340, where stale blocks arrived after the 256-cycle discard.

Mutants of the rule
-------------------

Sign-off's draw of mutants hit the new rule's logic once (a stuck bit of ``returned``, caught by
``low_credit``). ``make eco-rule-mutants`` runs the twelve runs on three mutants of the acceptance
line. At first only the one that refuses a report lying exactly the credits outstanding ahead was
killed (by ``low_credit``); the one without the bound and the one that allows one more passed every
run, because they differ from the rule only on a report that arrives behind the count already
taken. ``long_flight`` therefore ends with a case at limits 32 and 255 in which the class numbers
exactly its limit, the return paths are cut so that the last report to arrive is a late one from the
200-word channel, and the class must then number more cells than the late report would give and no
more than the newest allows. Both mutants now fail it, at seeds 1 to 8; the patched RTL passes, and
the twelve runs take 28.2 s in Verilator. ``make eco-rule-mutants-bad`` shows the check failing on a
patch that changes only a comment.

Not checked
-----------

The runs were not made on a netlist here; sign-off's gate-level runs of the release run do that.
No run takes a late report: the message model's ``stale-report`` target shows the new rule taking
one (a report held on one channel while the class's credits are all out), which is finding 23 of the
design review (Review of the release 1.4 credit rule). ``CRC_ERRORS_0`` counted 1,392 of the 2,688
control blocks that the PHY model corrupted on channel 0, because the partition counts two bad idles
in one cycle once. The runs do not check that count, and the partition is not changed in this
release.
