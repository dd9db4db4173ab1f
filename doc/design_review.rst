Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and who reported faults with a failing case. A second reading of the plan and the
requirements added five more cases. Each fault that held for the plan is listed below with its
fix and the test or run that covers it. The review of later architecture changes is added here
in the same form.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Credits taken at first send let channels 2 and 3 send cells s+2 and s+3 of a class with
       limit 2, so cells s and s+1 never get a credit and the far side holds s+2 and s+3 for ever.
       With ``sw_rx_ready`` low and one channel held back, channel 0 reaches s+128 and overwrites
       the undelivered slot s mod 128.
     - serious
     - Credits are taken when the segmenter numbers a cell, in sequence order.
     - Message model (two classes, small limits); testbench run ``low_credit``.
   * - 2
     - The credit loop through delivery takes 160 to 167 cycles against a 148.5-cycle window,
       so a total bound of 128 credits gives 1.25 to 1.47 cycles per cell.
     - serious
     - Reorder slots are protected at the receiver (a cell is accepted only while it lies less
       than 128 after the next cell to deliver). The total bound is dropped, class limits reach
       255, the reported class is offset by channel, and the credit loop is budgeted.
     - Message model (no slot overwritten); testbench runs ``single_class`` and ``workload``
       (throughput figures).
   * - 3
     - A send time in the descriptor bank needs 1.72 writes a cycle on one port, and a timer on
       the oldest cell's age restarts a replay every cycle until the acknowledgement returns.
     - serious
     - No send time in the descriptor. One replay timer per channel in flops, restarted when the
       oldest unacknowledged cell advances, on a send into an empty window and when a replay
       starts.
     - Scheduler pipeline model; testbench run ``bit_errors`` (replays per lost cell).
   * - 4
     - ``rx_rst_n_1`` moves lane 0's write pointer from 5 to 0 in one edge, the core side reads
       stale blocks, keeps its old alignment, and channel 1 fails its CRC for good.
     - serious
     - The lane FIFOs of a partition are one reset unit: resets are cross-synchronized, both
       pointer sets are held until both domains are released, transmit lanes restart together
       and the marker wait is repeated.
     - Testbench runs ``reset_rx``, ``reset_tx``, ``reset_core`` and ``reset_cfg``, each with an
       access in the first cycle after the reset.
   * - 5
     - At elastic depth 3 a reflected Gray pointer wraps from 111 to 000, three bits at once;
       depths 5 and 6 fail the same way.
     - moderate
     - Pointers are Johnson counters with 2 x depth states and one bit changing per step.
     - Elastic FIFO unit test at depths 3, 4, 5 and 6.
   * - 6
     - With one feed point per bump, a sheet model of M8 and M9 gives 2.0 to 3.2% of drop at the
       top alone.
     - serious
     - Each bump is a 16 um pad feeding every M9 strap under it, the bump grid lies over the
       macro row, strap width and pitch follow from the load, and the limit is split 0.5% for the
       partition and 2.5% for the top.
     - Sign-off IR at each level and the sum of both levels (first routed run).
   * - 7
     - Top flops at 350 ps and 100 ps of skew across the hierarchy leave partition flops at most
       450 ps, so the 590 ps figure cannot be used.
     - moderate
     - The partition's own insertion is budgeted separately and the top's tree is balanced to the
       partition's timing view (tightened further by case 5 below).
     - Clock script on the routed levels and flat timing (first routed run).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - A bit error in lane 2's marker lets it pass as an ordinary block while the other lanes drop
       theirs, so lane 2 is one block late in every row, every cell fails its CRC, lock holds and
       the marker wait never runs again.
     - serious
     - Once aligned, markers are dropped by their counted row position whatever their contents.
       A marker missing at its row in two successive intervals on any lane restarts the marker
       wait on all four lanes.
     - Testbench run ``marker_error``.
   * - 9
     - After a core reset of both dies, blocks still in the PHYs can hold a marker, so the
       receiver aligns at once and passes an old control block whose acknowledgement moves the
       restarted transmitter past cells that were never received.
     - serious
     - After a core reset the receiver discards blocks for 256 cycles before the marker wait, and
       the integration notes require the two dies' core resets to overlap.
     - Testbench run ``stale_blocks``.
   * - 10
     - In scan capture every domain is pulsed by ``test_clk`` at once. An elastic FIFO flop
       launched early on the short ``rx_clk`` tree reaches a ``core_clk`` flop clocked 290 ps
       later, and neither mode times the path.
     - serious
     - Mode ``shift`` holds only ``test_mode`` and leaves ``scan_en`` free, so capture paths on
       ``test_clk`` are timed for setup and hold within and across domains and levels.
     - Sign-off timing of mode ``shift`` at SS and FF, and flat timing of the whole block
       (first routed run).
   * - 11
     - ``tx_rst_n`` asserted just before a ``core_clk`` edge reaches flops that use the reset
       synchronously through their data inputs with no timing check, so the framer's counters
       can split.
     - moderate
     - Each reset synchronizer is followed by two plain flops in the receiving domain, and logic
       uses only the last one, so both reset edges are synchronous and timed.
     - Sign-off crossings (reset scheme) and timing of the reset nets; testbench reset runs.
   * - 12
     - Partition flops at 450 ps and top flops at exactly 350 ps leave no room for skew at the
       top, where macros clocked 40 ps early already spread 140 ps.
     - moderate
     - The partition's insertion from its ``core_clk`` pin to its latest flop is at most 250 ps
       (370 ps from the top port), and top flops and macros lie between 270 and 350 ps.
     - Clock script on the routed levels (first routed run).

Changes after the plan
----------------------

Work that changed the plan is listed here with the case that forced it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - With the planned 46 um strip and the descriptor pair at the die centre, only 823 east-west
       tracks remain where the macros stand, and the first global route of the top found 1,981
       nets crossing the centre against 1,408 tracks (189% demand).
     - serious
     - The strip is 60 um tall with a macro-free channel between the two descriptor banks, and
       each store's logic is placed on its own half. The partitions become wider and lower, so
       the die stays at 4:1 (:doc:`floorplan`).
     - Global route of the top with no overflow.
   * - 14
     - At the planned elastic depth of 4, the receiver absorbs only about 55 bits of lane skew,
       and two blocks of skew between lanes leave the channel unaligned for good.
     - moderate
     - ``ELASTIC_DEPTH`` is 6, the deepest accepted depth, which absorbs about 180 bits. It is
       also the depth whose partition comes nearest the planned 26,000 cells.
     - Testbench run ``lane_skew``.
   * - 15
     - Reading lanes 0-1 and 2-3 on alternate cycles, as planned, lets lanes 2-3 overflow at depth
       3 even with no skew, because their entry stays taken for a cycle longer.
     - moderate
     - The reader pops a whole row once all four lanes hold a block, and reads lanes 2-3 in the
       next cycle from the entry just released.
     - Elastic FIFO unit test at depths 3 to 6; testbench run ``lane_skew``.

Review of the port band, the test clock and the top's grid
----------------------------------------------------------

Three later changes of the architecture were reviewed in the same way, by a reviewer who had no
part in them and read only the requirements and the changed plan (:doc:`floorplan`,
:doc:`power` and the clock and test sections of :doc:`specification`): the port band under the
partitions, the ``test_clk`` distribution at the top in mode shift, and the top's grid with the
bump rows that are fed. Delays that the plan does not give were taken as typical ASAP7 values, so
the runs named below give the real figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The band's cells are fed only through their M1 and M2 rails from the M5 straps in the
       channels and at the die's ends, about 130 um apart. One rail pair has 3.6 kohm over that
       span, so 39 uA uses up the top's whole 17.5 mV, and 264 port buffers on scrambled 1 GHz
       data draw several times that. A placement-level analysis of the top agreed: its worst
       drop, 60.9 mV on VDD, was at a port buffer, against 36.7 mV in the strip.
     - serious
     - Open. A feed of the band's rails from a grid of its own is being tried (see the release
       record); the band must not take the M5 tracks of the port wires.
     - Sign-off's static drop on the routed top with the partitions counted (release run).
   * - 17
     - With the partitions' test clock pins delayed to even hold at FF, the longer cell delays at
       SS could leave the partitions 120 to 170 ps behind the top, so that the path worst at FF
       misses hold at SS by about 120 ps.
     - serious (on assumed delays)
     - The delay to each partition's pin is set from the mean arrival at SS, and a per-partition
       step then evens hold at FF on the extracted wires; shift hold is repaired at both corners
       on the top's own registers.
     - Flat mode shift timing at SS and FF, and sign-off's mode shift hold at both corners.
   * - 18
     - The requirements have the partitions abut the south edge; the band puts them 1.08 um
       above it.
     - moderate
     - The departure and its reason are written in :doc:`floorplan` (port band). The floorplan
       check holds the partitions on the band's top and allows only port buffers, taps and fill
       under them.
     - ``make floorplan-check-lichen`` and its bad case ``floorplan_bad_band``.
   * - 19
     - ``tx_clk`` now passes a buffer before the partition pin, and the 350 ps insertion target
       does not say where it is measured from.
     - minor
     - The insertion is measured from the top's port, which includes the buffer.
     - The clock report at SS and FF.
   * - 20
     - The memories' own 0.6 um M6 straps take about 3.5 M6 tracks a micron over the memory
       row, so a macro pair leaves about 1,290 east-west tracks for up to 1,057 nets (1.22 a net,
       where the first strip overflowed at 1.13).
     - minor
     - None needed while global routing shows no overflow there.
     - Global route of the top (no overflow in the release run).
   * - 21
     - Figures in the floorplan and power pages still gave the die of 130.68 um: the bands
       around the memory row, the north feed row and the width sum.
     - minor
     - Corrected from the placed die (bands 17.28 and 9.60 um, north feed row 124.56 um).
     - Floorplan check.

Five further cases held: the ``rx_clk`` capture window with a buffer on the data and on the clock
(setup has about 390 ps, and hold limits the insertion to about 119 ps at SS), the outline
(68,874 um2 against 69,000) and the two buffer rows for 264 south pins a partition, the drop budget
split, the fabric's M7 stripes, and ``core_clk`` insertion and ``test_clk`` port skew.

Review of the release 1.4 credit rule
-------------------------------------

The change of the credit manager's acceptance rule (:doc:`interface`, Link protocol) was reviewed
by a reviewer who had no part in it and read only the requirements and the change: the old and new
rule, the failing case, and the designers' claims on late reports and flight time. The reviewer
worked the return-path outage and the late-report cases through the rule with a cycle model of one
class, at limits 200 and 255. Below, O is the credits outstanding as the manager reads them and s
is how many deliveries a report lies behind the stored count, so the new rule takes a late report
exactly when O + s >= 256.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Return-path outage. With 269 returned and 397 taken when control blocks come back, the first
       report (397) lies 128 ahead at O 128. The old rule refuses it and the class stops at its
       limit for good; the new rule takes it, and O reads 0.
     - serious (old rule)
     - The new rule. A current report never exceeds the cells taken, so it cannot return credits
       that were never taken.
     - Testbench run ``return_outage`` (receive resets and lost control blocks, limits 200 and
       255), which fails on the frozen RTL; the message model's outage counterexample.
   * - 23
     - Late report between channels. At limit 200, with the far switch core stalling the class and
       one channel's reports 73 cycles late, a report 184 behind is taken at O 185, and 184
       credits come back that no delivery stands behind. At limit 255 a lag of 9 cycles is enough
       (a report 5 behind at O 251). The old rule refused every report up to 128 behind at any
       limit.
     - serious at 255, moderate at 200
     - None in this release. The credit field is 8 bits in the link format, which both levels
       build, and limits clamped to 127 would stop one class from reaching full rate (it needs
       about 150). The integration notes bound the spread of the partitions' return latencies to
       less than 256 less the class limit (56 cycles at the reset value) and keep limits above 200
       for a PHY whose spread is known to be small enough.
     - Testbench run ``long_flight``: 45 cycles of spread at limit 200, with reports arriving up to
       34 deliveries behind, and a last case at limits 32 and 255 in which a late report is the last
       to arrive and must be refused. The message model shows the case at its own sizes (its
       ``stale-report`` target in release 1.4, and since release 1.5 the release 1.4 variant that
       ``make model`` runs). In release 1.4 no testbench run reached the distance at which the rule
       takes a late report; release 1.5's ``late_report`` cases do (run 28).
   * - 24
     - After such a take the manager reads 256 credits too few while the lag lasts, so the class
       limit is not enforced: a second stall took the class to 256 undelivered cells against a
       limit of 200. It recovers without a reset about 260 cycles after the lag ends.
     - serious (with 23)
     - As 23. No cell is lost or repeated, because the window and the receiver's reorder check do
       not depend on the credits.
     - As 23.
   * - 25
     - A lowered limit. With 255 outstanding and the limit written from 255 to 100, a bound taken
       from the limit (155 cycles of lag) is wrong until the class drains: a report one behind is
       taken at O 255.
     - moderate
     - The integration notes take the bound from the largest limit in force since the class last
       drained.
     - Not covered by a run.
   * - 26
     - The spread bound is a second latency limit beside the 256-cycle discard after a core reset.
       Flights of 100 and 175 cycles both fit the discard, but their 75-cycle spread is above 55
       at limit 200.
     - moderate
     - The integration notes give both: at most 200 ns one way, and the spread bound of 23.
     - Testbench run ``long_flight``.
   * - 27
     - A replayed cell that carried the credit count of its first send would be a late report
       (R + 5 arriving after R + 128 is taken, at O 133).
     - none
     - The framer builds the ``ack`` and ``credit`` fields when the cell is sent, replays included
       (its header stage reads the delivered counts as it sends).
     - Not covered by a run: the testbench's monitor allows a report to lag, so it would not see
       an old count on a replay.
   * - 28
     - A report left from before a core reset, arriving after the discard, lies between 1 and the
       cells taken: the new rule takes it and the class recovers after that many deliveries,
       where the old rule could stop the class for good.
     - none
     - Ruled out by the flight bound of 26.
     - Testbench runs ``stale_blocks`` and ``long_flight``.
   * - 29
     - Two channels report one class in one cycle; the lower channel wins whatever its age.
     - none
     - A dropped report costs one report interval, and a late one is judged as in 23.
     - As 23.
   * - 30
     - The window and the reorder check let 256 cells of one class be undelivered, one more than
       an 8-bit count holds; only a limit of at most 255 prevents it.
     - minor
     - None needed while no late report is taken (23).
     - As 23.

The reviewer confirmed that the outage no longer stops a class and that no report can return
more credits than were taken.

Review of the release 1.5 report channel
----------------------------------------

Release 1.5 changes where the credit manager takes its reports (:doc:`interface`, Link protocol).
Class k takes reports only from channel k mod 4, since the blocks of one channel arrive in the
order in which they were built, and the rule of release 1.4 then takes a report that lies 1 to O
ahead. The change was reviewed by one reviewer who had no part in it and read only the
requirements and the change, with the RTL of the framer, the receive path and the credit manager
to check its claims. The reviewer worked the late report between channels, the return-path
outage, a lowered limit, a report from before a core reset, a replayed cell, a reset or
realignment of one report channel and the wait for a report through the new rule, at limits 1,
200 and 255. Every figure below is the reviewer's hand computation from the framer's sequencer
and the receiver's report pick, and no testbench run was made. As above, O is the credits
outstanding as the manager reads them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The wait for a report is now set by one channel. A channel reports class
       (``seq[4:2]`` + 2c) mod 8, so with cells back to back a class comes once in 8 cells of its
       channel, 72 blocks or about 37 cycles, where the credit loop allows about 9. With idles
       alone it comes once in 16 idle pairs, about 16.5 cycles. When a cell end and an idle pass
       the check in one cycle, ``rx_cell_buffer`` reports only the idle, and an idle's class steps
       once every four idles. If every cell on the report channel is followed by one idle
       (evenly spaced cells at 90% of the line), no cell report gets through, the class is
       reported during 4 cells in every 32 and then waits 29 cells, about 150 cycles. Release 1.4
       waited about 26 cycles in the same pattern with the four channels in step, because the
       other channels report the class too. On the plan's loop (about 150 credits, or 174 cycles
       with 9 spent waiting) one class alone needs about 175 credits with a busy return
       direction, 156 with idles alone and about 270 in the one-idle case, which no limit
       reaches. It then runs at about 1.24 cycles per cell at limit 255 and 1.57 at the reset
       limit of 200.
     - moderate (the rate of one class, with no cell lost and the limit kept)
     - None in this release, which changes only the credit manager, because the partition sets
       the interval by its class offset, its idle count and one report a cycle. The integration
       notes must give the wait and the limits above, and say that one class alone does not reach
       full rate while its report channel carries evenly spaced cells near 90% of the line. A
       partition that kept a cell end's report when an idle shares its cycle would bring the
       one-idle case back to once in 8 cells (about 41 cycles).
     - Partly. The testbench loops the block back onto itself, so while one class runs at full
       rate its return direction carries the same back-to-back cells, and its 3-word PHY keeps
       the loop far inside the plan's. In that case ``single_class`` reaches full rate from a
       limit of 104, against 84 with release 1.4's rule (run 28). The one-idle pattern is not
       covered, and the message model takes a control block at any time, with no interval.
   * - 32
     - ``long_flight`` ends with a late report (limits 32 and 255) in which class 4's newest
       counts come on channel 3 and the last to arrive, the count from before the deliveries, on
       channel 0. The run expects class 4 to number at least one cell on the credits that
       channel 3 returned. Class 4 now reads only channel 0, whose report lies 0 ahead, so it
       numbers none and the run fails as written (traced by hand, and seen in the simulator).
     - minor (test)
     - The release 1.5 test patch rewrites the case for the new rule: class 4 must number no more
       than channel 0's newest report returns, and channel 3's newer report must change nothing.
       The case now fails on release 1.4's RTL by design.
     - ``long_flight`` on the release 1.5 testbench (run 28).
   * - 33
     - The specification and the integration notes still describe reports from every channel.
       :doc:`interface` (Link protocol) does not name the report channel, and its section Where
       requests meet says that of two partitions reporting one class in a cycle one report is
       taken. :doc:`integration` (PHY flight time) keeps the bound on the spread of the return
       latencies and the advice on limits above 200, and its Configuration section gives about
       150 for full rate, which 31 raises.
     - minor
     - The release 1.5 documents name the report channel in the Link protocol, drop the spread
       bound (26 below) and give the wait and the limits of 31.
     - Not covered by a run (documents).

The findings of the release 1.4 review that the new rule changes:

.. list-table::
   :header-rows: 1
   :widths: 4 12 56 28

   * - #
     - State
     - Reason
     - Covered by
   * - 23
     - closed
     - A class's stored count comes from one channel, whose reports are built from a count that
       only grows and arrive in the order built, so none lies behind it at any spread. At limit
       200 with channel 1 late by 73 cycles, classes 1 and 5 read only channel 1, whose reports
       are all late by the same lag, and the other classes ignore it. The same holds at 255 with
       a lag of 9 cycles. The lag stays in the credit loop of classes 1 and 5, which then need
       about 63 more credits for full rate, where release 1.4 could use a faster channel.
     - The ``late_report`` cases (limits 255 and 200, part of the ``long_flight`` run) and the
       message model, with a control block held on its channel (run 28).
   * - 24
     - closed
     - Follows from 23. The manager's count can no longer fall 256 short, so the class limit holds
       in every cycle.
     - The ``late_report`` cases (undelivered cells at most the limit in every cycle).
   * - 25
     - closed
     - The rule no longer depends on the limit, so a lowered limit needs no bound. With 255 out and
       the limit written to 100, every current report lies 1 to O ahead and is taken, and no
       cell is numbered until O falls below 100.
     - Not covered by a run, and no longer needed by any bound.
   * - 26
     - restated
     - Only the discard after a core reset remains (at most 200 ns one way), because the spread
       bound served only late reports between channels. The order of one channel does not reach
       across a core reset, since the far die's delivered counts restart at 0, so a block from
       before the reset still depends on the discard and 28 stands.
     - Testbench runs ``long_flight``, ``stale_blocks`` and ``reset_core``.

These cases held. After an outage with 269 returned and 397 taken (O 128), class 1's first report
comes on channel 1, reads 397, lies 128 ahead and is taken, so O reads 0 (``return_outage``). The
class waits for channel 1 to realign even when another channel is up first, but the window stops
the whole direction until every channel's acknowledgements return in any case. Control blocks lost
on the report channel alone lengthen its two classes' wait by one interval each. A replayed cell
carries the count of its resend, because the framer builds the field as it sends, and it follows
every older block of its channel (27 stands). A receive reset or marker realignment of the report
channel alone loses blocks but never reorders or repeats them. Both pointer sets of its lane FIFOs
restart together, the reader realigns on a whole marker row, and the delineator drops everything
up to its first control block (``reset_lanes``). A transmit reset on the far die stalls the
framer, whose header stage then sends a block built before the reset, and that block still
follows every older block of its channel. Where a cell end and an idle pass the check in one cycle,
the idle is the later block and both carry counts read in the same cycle, and a repeated count
lies 0 ahead and is not taken. A block sent before a core reset also arrives first on its channel,
but its count belongs to the run before the reset. At limit 200 with 40 cells taken since the
reset, an old count of 30 is taken, O reads 10 where 40 are undelivered, and the class can reach
230 undelivered cells until 30 have been delivered, as in 28, which the discard and the flight
bound rule out (``stale_blocks``, ``reset_core``). At low limits the rule is exact. At limit 1 a
report is taken only when it lies 1 ahead at O 1, and the class runs at one cell per credit loop,
which 31 lengthens. Case 29 is gone, because each class reads one channel, and case 30 needs a
report taken wrongly, which can no longer happen.

Review of the release 1.6 report slots
--------------------------------------

Release 1.6 changes which count a control block carries (:doc:`interface`, Link format). The top
gives partition c its own copy of the delivered counts, in which slot s holds class
c + 4 (s mod 2), so the framer's slot (``seq[4:2]`` + 2c) mod 8 carries class c in even slots and
class c + 4 in odd ones. The credit manager still reads class k from channel k mod 4 only, and
now matches a report to class k when the slot's lowest bit equals k / 4. The ``credit`` field
therefore no longer means what it did in earlier releases. The change was reviewed by one reviewer
who had no part in it and read only the requirements, the architecture and the change, against
the RTL of releases 1.5 and 1.6 (``make eco2-copies eco3-copies``): the framer's sequencer, the
receive cell buffer's report pick and the credit manager. Every figure below is a hand
computation from that RTL, and no simulation was run.

The framer's idle counter ``command_idle_seq`` steps once for every idle sent. An idle pair
carries n and n + 1 (``fetch_idle_seq`` is n plus ``first_idle``), and a cell's control block
that shares its cycle with an idle goes out beside idle n. The receiver reports one block a
cycle: the second idle of a pair, or the idle where a cell end and an idle pass the check
together. Because 2c is even, the slot's lowest bit is ``seq[2]``, so a class is reported while
``seq[2]`` has its value and skipped for the next four sequence values. A wait below is the
longest gap between two reports of one class, in core cycles at the lane rate of 1.939 blocks a
cycle. Cells are 1.1602 cycles apart at full rate.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 34
     - Report wait of one class alone. With cells back to back every cell end is reported and
       the cells of one channel step ``seq[4:2]`` by one, so the class comes in every second
       cell, a gap of 18 blocks (9.3 cycles) where release 1.5 had 72 (37.1 cycles). With one
       idle after each cell (90% of the line) only the idle is reported, the idle count steps
       once a cell, and the class is reported in four cells and skipped in the next four, a gap
       of 5 cells or 50 blocks (25.8 cycles) against 29 cells (149.5 cycles). With idles alone
       the class is reported in two pairs and skipped in two, a gap of 3 pairs (3.1 cycles)
       against 15 (15.5 cycles). These are release 1.4's gaps with the four channels in step.
     - none
     - None needed. Finding 31 is closed (below).
     - ``report_wait`` (run 32, limit 200, also at the end of ``single_class``): largest wait
       13 cycles back to back and 29 with one idle after each cell, mean 9.3 and 9.1. The
       loopback puts the class's own cells on its report channel, so the idles-only pattern is
       not run.
     - no fault
   * - 35
     - Late report between channels. With channel 1 late by 73 cycles at limit 200, classes 1
       and 5 read only channel 1, each in its own slot parity, from counts that only grow, so
       their reports arrive in the order built and none lies behind the stored count. The other
       six classes ignore channel 1. The receiver matches on ``seq[2]`` alone, which does not
       depend on either die's channel number.
     - none
     - None needed. 23 and 24 stay closed, and the lag stays in the loop of classes 1 and 5
       (about 63 credits at 73 cycles).
     - ``late_report`` (part of ``long_flight``) and the message model with a held control
       block (``make model``).
     - no fault
   * - 36
     - Return-direction outage. With 269 returned and 397 taken (O 128), class 1's first report
       after the outage comes in an even slot of channel 1 within one gap, reads 397, lies 128
       ahead and is taken, so O reads 0. Class 5 takes the next odd slot of the same channel.
     - none
     - None needed.
     - ``return_outage``.
     - no fault
   * - 37
     - Core reset on one die. The slot map is wiring at the top, so the change adds no state,
       and the taken, returned and delivered counts restart at 0 as before. A block built before
       the reset still depends on the 256-cycle discard (28 stands). A core reset of one die
       without the other restarts its sequence numbers and counts while the far die keeps its
       own, which no release allows.
     - none
     - None needed. The integration notes keep the rule that both dies reset together.
     - ``reset_core`` and ``stale_blocks``, which reset both ends of the loop together. The
       one-die reset is outside the protocol and is not run.
     - no fault
   * - 38
     - Replayed cell. A replayed control block takes its slot from the resent cell's own
       ``seq`` (the descriptor's), so it carries the same class as the first send, and its
       count from ``delivered_q`` as it is sent, so the count is current and follows every older
       block of the channel. At the rewind two cells of one parity can follow each other, and
       the other class then waits three cells (13.9 cycles) once.
     - none
     - None needed (27 stands).
     - ``bit_errors`` and ``marker_error`` (replays), with the testbench's per-channel order
       check, which fails when a class's count on one channel goes back (run 32).
     - no fault
   * - 39
     - Realignment of one channel. Receive channel 2 stops for up to one marker interval (512
       blocks a lane, about 1,056 cycles) and resumes. Classes 2 and 6 get no report meanwhile
       and stop at their limits, the delineator drops everything up to its first control
       block, and each class's first report afterwards is current and taken within one gap.
       The window stops the whole direction anyway, because channel 2's acknowledgements are
       lost with its reports.
     - none
     - None needed.
     - ``return_outage`` (receive resets and lost control blocks).
     - no fault
   * - 40
     - A die of release 1.5 facing one of release 1.6. The release 1.5 die takes slot k of
       channel k mod 4 as class k, but release 1.6 sends class 0 in slot 4, class 2 in slot 6,
       class 5 in slot 1 and class 7 in slot 3. Classes 4, 6, 1 and 3 there read the counts of
       0, 2, 5 and 7 and never their own. Class 4 sent alone from reset reads class 0's count
       of 0, stops at its limit after 200 cells and holds the segmenter's head, so the whole
       direction stops for good. With 100 cells of class 0 delivered and the far switch core
       then stalled, class 4 reaches 200 out, takes the report of 100 (100 ahead, within O)
       and numbers more cells while 200 are undelivered. The release 1.6 die takes every even
       slot of channel c as class c and every odd one as class c + 4, so each class reads four
       classes' counts. Classes 1, 3, 4 and 6 stop in the same way, and every class takes a
       foreign count that lies 1 to O ahead, so no limit is kept.
     - serious (mixed releases)
     - None in the RTL. The link carries no release number, so nothing detects the mix. The
       Link format and the integration notes state the new meaning and require both dies of a
       link to be release 1.6.
     - None. The testbench loops one die back onto itself, so both ends are one release. The
       message model's slot-parity fault (``link_messages_any_slot``) shows the same kind of
       foreign count being taken.
     - accepted (documented restriction)
   * - 41
     - :doc:`integration` (PHY flight time and Configuration) gives one channel's wait as 37
       and 150 cycles, and says the plan's credit loop of about 26 cycles needs about 175
       credits with a busy return direction and about 270 with one idle per cell. The README
       repeats 175. Both figures are release 1.5's and wrong for 1.6. The 26 cycles are only the
       far die's share from its elastic FIFO to its framer's header stage and would need 23
       credits. The whole loop is about 83 cycles of both dies' own stages, plus the PHY flight
       both ways and the report gap (table below). At the longest flight that the window allows
       at full rate (38 cycles each way) it is 168 cycles with cells back to back (145
       credits), 185 with one idle per cell (159) and 162 with idles alone (140). The figure of
       about 150 in this review (23 and 31) is right for a busy return direction. The plan
       reached it by adding 26 cycles to the whole 148.5-cycle window, which counts the far
       die's first 8 stages twice.
     - minor (documents)
     - The release 1.6 integration notes and README give the loop and limits below, and say
       that the reset limit of 200 reaches full rate in all three patterns at every flight the
       window allows.
     - ``single_class``, ``workload`` and ``report_wait`` (run 32).
     - closed
   * - 42
     - The testbench's transmit monitor decodes ``credit`` as class (``seq[4:2]`` + 2c) mod 8,
       both in its check that a report never leads the deliveries and in the report log that the
       ``late_report`` cases read, and the change leaves the testbench as in release 1.5. In
       ``single_class`` (class 5) channel 1's odd slots carry class 5's count, which the monitor
       compares with the deliveries of classes 1, 3 and 7, so the run fails once class 5 has 1
       to 128 deliveries (traced by hand). Any run in which two classes that share a channel
       differ in deliveries fails the same way.
     - moderate (test)
     - A release 1.6 test patch maps slot s of channel c to class c + 4 (s mod 2) in the
       monitor and the report log (``eco/report_wait.patch``).
     - Every run of release 1.6's configuration passes with it (run 32).
     - closed
   * - 43
     - :doc:`interface` (Link format and Link protocol) still defines ``credit`` as the count of
       class (``seq[4:2]`` + 2c) mod 8 and does not say that release 1.6 cannot face an earlier
       release. :doc:`specification` and :doc:`integration` still describe release 1.5.
     - minor
     - The release 1.6 documents give the slot map, the credit manager's parity match, the
       release rule of 40 and the figures of 41.
     - None (documents).
     - closed

The credit loop of one class was counted from the RTL, with the far die's share from its
elastic FIFO to its framer's header stage taken from the plan's budget (17 cycles). Full lane
FIFOs hold a block for 8.25 cycles on each die. The acknowledgement round trip is about 72 cycles
of the same stages plus the flight both ways, so the 148.5-cycle window allows at most 38 cycles
each way at full rate.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Core cycles
   * - Near die, numbering to the control block at the PHY pins
     - 29
   * - Far die, PHY pins to the elastic FIFO read
     - 7
   * - Far die, elastic FIFO to the framer's header stage
     - 17
   * - Far die, header stage to the PHY pins
     - 13
   * - Near die, PHY pins to the report register
     - 13
   * - Credit manager to the segmenter's take
     - 4
   * - Both dies' own stages
     - 83
   * - PHY flight, both ways
     - 2F
   * - Report gap
     - G

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Report channel
     - Gap, 1.5
     - Gap, 1.6
     - Credits, 1.6, F 3
     - Credits, 1.5, F 38
     - Credits, 1.6, F 38
   * - Cells back to back
     - 37.1
     - 9.3
     - 85
     - 169
     - 145
   * - One idle after each cell
     - 149.5
     - 25.8
     - 99
     - 266
     - 159
   * - Idles alone
     - 15.5
     - 3.1
     - 79
     - 150
     - 140

At a flight of 3 cycles, the testbench's PHY delay, the loop gives 85 credits with release 1.4's
gap and 109 with release 1.5's, against 84 and 104 measured by ``single_class`` (run 28). The
reset limit of 200 covers a loop of 232 cycles, so one class alone keeps full rate in the
one-idle pattern up to 61 cycles of flight each way, beyond what the window allows.

The finding of the release 1.5 review that the change closes:

.. list-table::
   :header-rows: 1
   :widths: 4 12 56 28

   * - #
     - State
     - Reason
     - Covered by
   * - 31
     - closed
     - The report wait is bounded: two cells of the report channel with cells back to back
       (9.3 cycles), five cells with one idle after each (25.8 cycles) and three idle pairs with
       idles alone (3.1 cycles). One class alone then needs 145, 159 and 140 credits at the
       longest flight the window allows, all below the reset limit of 200.
     - ``report_wait`` and ``single_class`` (run 32).
