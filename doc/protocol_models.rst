Protocol models
===============

The link's ordering and replay rules (protocol rules 1 to 6 of the specification)
are checked in two Murphi models with rumur. ``model/link_messages.m`` follows the
messages between two dies, and ``model/tx_scheduler.m`` follows the top's transmit
scheduler and retransmit ring cycle by cycle. ``make -C model model`` generates
each verifier, compiles it with ``-O2 -mcx16`` and runs it on four threads. It also
runs the message model with the report slots of release 1.5, with the credit handling
of releases 1.4 and 1.3 and with a credit manager that ignores the slot's parity, and
passes only if each of the last three runs fails in its own way, so the late credit
report, the return-path outage and a misread slot are shown on every run. It is not
part of CI.

Both models run at the smallest size at which requests collide: sequence numbers
modulo 8 with a window of 4 (the design's 256 and 128), and two channels instead of
four, so cell ``s`` goes on channel ``s mod 2`` and each channel has two cells in the
window. Slot ``s mod 4`` of either store is then wanted by cell ``s`` and cell
``s + 4``. Every counter is kept with one bit more than the design's, which the
protocol logic never reads, so a cell from the wrong wrap is caught by the checks.
Idle fields (free store slots, empty links) are undefined to keep the state count
down.

Message model
-------------

Die A numbers cells, sends them on their channel and resends from the oldest
unacknowledged cell when the channel's replay timer expires. Die B accepts a cell
only if its CRC is good, its ``seq`` is the channel's expected value and it lies
less than the window after D, writes it into reorder slot ``seq mod 4`` and delivers
in sequence order whenever the switch core takes it. Control blocks from B carry the
cumulative acknowledgement of their channel and, in one report slot, one class's
delivered count. A takes the acknowledgement of every control block, and takes a
report only for the class that its slot carries on that channel. In release 1.6
channel c carries class c in its even slots and class c + 4 in its odd ones, so A
maps the slot's parity back to the class. The model's classes 0 and 1 are such a
pair on channel 0, with limits 1 and 4. The classes of channel 1 number no cell at
this size, so its blocks carry only acknowledgements. In release 1.5 slot s carries
class s on every channel, and A takes a report of class k only from channel k mod 2
(the design's k mod 4) and ignores the class's reports on the other channel. Cells
and control blocks can be lost (a bad CRC) at any time, the switch core can stall at
any time and the timer can expire at any tick, so every replay timing is covered. A
lost control block loses its acknowledgement and its credit report together, and any
run of them can be lost while B goes on accepting and delivering. That is how the
model sees an outage of the return path.

Only A sends cells. B's own cells use the other direction's tables, which share
nothing with these except the control block that carries both, so a control block
that may arrive at any time covers every mix of B's cells and idles. The credit
report's slot can be any slot, which covers the rotation and its channel offset.

With ``HOLD_CONTROL`` set, one control block can be held on its channel while the
other channel's blocks pass, and later blocks of its channel wait behind it. Its
acknowledgement is dropped, as a lost one would be, and its credit report arrives
after newer ones from the other channel. Only a block whose report its class counts
is held, because holding any other block is the same as losing a run of blocks on
its channel. In release 1.6 a block held on channel 0 holds the reports of both
classes behind it. Three more constants select the report slots and the credit
handling. ``REPORT_SLOTS`` is ``SLOTS_PAIRED`` for release 1.6 and ``SLOTS_ROTATE``
for the releases before it. ``CREDIT_RULE`` is how A judges a report:
``RULE_OUTSTANDING`` is decision 7 below, and ``RULE_HALF_RANGE`` is the rule of
release 1.3, which takes a report 1 to 3 ahead (the design's 1 to 127).
``CREDIT_SOURCE`` is where a class's reports come from: ``SOURCE_ONE_CHANNEL`` as
above, ``SOURCE_ANY_CHANNEL`` as in releases 1.3 and 1.4, or ``SOURCE_ANY_SLOT``, a
fault in which both classes of a channel take every report of that channel. The
model file holds the release 1.6 settings, and the make targets write the others
into copies of it in the build folder:

.. list-table::
   :header-rows: 1

   * - run
     - ``REPORT_SLOTS``
     - ``CREDIT_RULE``
     - ``CREDIT_SOURCE``
     - ``HOLD_CONTROL``
     - expected result
   * - ``link_messages`` (release 1.6)
     - ``SLOTS_PAIRED``
     - ``RULE_OUTSTANDING``
     - ``SOURCE_ONE_CHANNEL``
     - true
     - no error
   * - ``link_messages_any_slot`` (fault)
     - ``SLOTS_PAIRED``
     - ``RULE_OUTSTANDING``
     - ``SOURCE_ANY_SLOT``
     - true
     - invariant ``no credit returned before delivery`` fails
   * - ``link_messages_rotating`` (release 1.5)
     - ``SLOTS_ROTATE``
     - ``RULE_OUTSTANDING``
     - ``SOURCE_ONE_CHANNEL``
     - true
     - no error
   * - ``link_messages_any_channel`` (release 1.4)
     - ``SLOTS_ROTATE``
     - ``RULE_OUTSTANDING``
     - ``SOURCE_ANY_CHANNEL``
     - true
     - invariant ``no credit returned before delivery`` fails
   * - ``link_messages_half_range`` (release 1.3)
     - ``SLOTS_ROTATE``
     - ``RULE_HALF_RANGE``
     - ``SOURCE_ANY_CHANNEL``
     - false
     - liveness ``link drains`` fails, and nothing else

The release 1.3 run has no held blocks because the outage needs none. Its target
accepts only the liveness failure, so it stays a check of the outage alone. The
release 1.4 run takes the place of the former ``stale-report`` target.

A message that a state does not expect stops the check: an acknowledgement beyond
the cells sent, a credit report beyond the credits taken, or a cell from another
wrap that passes the receiver's checks. With reports from any channel, a held report
may lie behind the stored count and then reads as far ahead, so it is exempt from
the second check. With one source channel every counted report must pass it, held
ones included. The properties are:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a reorder slot is written only when empty, and a retransmit slot only when its cell is acknowledged
   * - data and order
     - each delivered cell carries the index of the next cell to deliver
   * - credits
     - cells taken minus credits returned stays within the class limit (``credits within limit``) and never falls below the cells taken and not yet delivered (``no credit returned before delivery``)
   * - replay
     - at most one replay start per channel per timer period
   * - deadlock
     - from every state the link can drain: all cells delivered and acknowledged and all credits returned (rumur ``liveness``), and no state without a move (``stuttering`` deadlock detection)

The second credit property replaces the error that the release 1.4 model raised when
a held report was taken after a later count of its class. That error needed two
fields on the held block that only the check read, which added states, and it
watched one path to the fault. The invariant compares the manager's count with the
true one, taken from B's delivered count, so it costs no state and fails whatever
lets the manager count too few credits outstanding. Counting too many is allowed,
because reports lag deliveries.

Sizes: two classes with limits 1 and 4, so five cells can be outstanding against a
window of four and the receiver's window check is the only thing that protects the
reorder store. Class 1's limit equals the window, which is the smallest limit at
which a whole window of one class can be delivered with no report taken. At limits
2 and 3 the cover point for that state is never hit (a scratch run, 2,565,038
states), which is why the model at those limits could not show the outage. Credit
counts are modulo 8, so class 1's four credits are half the credit range, as 128 of
256 are in the design. Each channel holds one cell in flight, and one control block
at a time can be held.

Class 0 had a limit of 2 before held blocks joined ``make model``. With held blocks
at limits 2 and 4, a single-thread scratch run had explored 16.5 million states in
455 s with 1.1 million still queued, against 6.9 million states in all at limits 1
and 4. Class 0's limit was cut to 1 to keep the run within five minutes.

The liveness property asks that draining be reachable from every state. With a
finite state space this means that under fair scheduling of the far side, the
switch core and the timer every run drains, and a cycle that avoids draining can
only come from losses that repeat for ever.

Pipeline model
--------------

One rule is one core cycle. Per channel it has the tables of the plan: next cell to
send, one past the highest cell sent, oldest unacknowledged cell, replay timer and
the partition's cell-slot credits, plus the read crossbar state. Tables are read
at the start of a cycle and written at its end. The segmenter checks the window
and the class credit and writes the cell and descriptor in one cycle. A send
decision registers the slot address, and the crossbar reads one bank pair a cycle
in the next two cycles, so with two channels a cell takes two cycles to read. The
decision for the next cell can be taken in the last read cycle. Acknowledgements
are taken only in (oldest, one past highest sent], a replay restarts the channel
from its oldest unacknowledged cell, and the timer restarts on the three events of
rule 4. The far die, the link and the partitions' slot returns are rules between
cycles, so they can be arbitrarily fast or slow.

It checks that a slot is written only when its cell is acknowledged and not being
read, that a read never sees another cell and never falls in the cycle its slot is
written, at most one replay start per timer period (timeout 2 cycles), and the same
liveness property as the message model. Sizes: one class with a limit of 2 and one
cell slot per partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``link_messages`` (release 1.6)
     - 6,682,541
     - 59,325,016
     - 283 s (178 s search, the rest liveness)
     - no error
   * - ``link_messages_any_slot`` (fault)
     - 7
     - 13
     - under 1 s
     - invariant ``no credit returned before delivery`` fails (misread slot)
   * - ``link_messages_rotating`` (release 1.5)
     - 6,893,212
     - 61,020,581
     - 311 s (198 s search)
     - no error
   * - ``link_messages_any_channel`` (release 1.4)
     - 6,541,777
     - 46,551,342
     - 151 s
     - invariant ``no credit returned before delivery`` fails (late credit report)
   * - ``link_messages_half_range`` (release 1.3)
     - 1,419,994
     - 13,041,546
     - 65 s (40 s search)
     - liveness ``link drains`` fails (return-path outage)
   * - ``tx_scheduler``
     - 111,422
     - 1,098,198
     - 9.7 s
     - no error

All six rows are one run of ``make model THREADS=1`` at the commit that pairs the
report slots, on one core with rumur 2025.02.02 and with other jobs on the machine
(833 s in all). The release 1.5 and 1.3 runs give the same states and rules fired as
before the slots were added to the model. The release 1.4 run stops at its first
error, so its size and time vary between runs (7,117,177 states in 51 s on four
threads before the slots were added). Cover points confirm that the window closes,
that the reorder store fills so the receiver drops a cell, that a class has a whole
window delivered with no report taken, and that a replay reads a cell whose
acknowledgement arrives during the read.

The fault run's counterexample takes three steps. Class 0 numbers a cell, and a
channel 0 block arrives whose odd slot carries class 1's count, one ahead of class
0's stored count. A manager that ignores the parity takes it for class 0 as well,
so class 0 counts no credit outstanding while its cell is undelivered.

Each model was also run with one fault at a time seeded into a scratch copy of
release 1.5's model files, and with the release 1.4 target pointed at the release 1.5
model. Every one was caught. The pipeline model is unchanged since its seeded runs,
so its figures stand. A search that stops at its first error can end a few hundred
states apart between runs on four threads.

.. list-table::
   :header-rows: 1

   * - seeded fault
     - model
     - result
   * - class credit taken at first send
     - both
     - message model: liveness ``link drains`` fails, 16,096,481 states in 496 s;
       pipeline: deadlock, 106,284 states
   * - timer not restarted when a replay starts
     - both
     - second replay within one timeout, 177 and 33 states
   * - credit report taken only 1 to 127 ahead (release 1.3)
     - message
     - class stops for good after a return-path outage (liveness), the ``make model`` run above
   * - credit reports taken from every channel (release 1.4)
     - message
     - ``no credit returned before delivery``, the ``make model`` run above
   * - both classes of a channel take every report of that channel (slot parity ignored)
     - message
     - ``no credit returned before delivery``, the ``make model`` run above
   * - far die counts a credit when the cell enters the reorder store instead of at delivery
     - message
     - ``no credit returned before delivery``, 43 states
   * - a held report taken from the channel that its class ignores
     - message
     - credit report beyond the cells taken, 2,137 states
   * - release 1.4 target run on the release 1.5 model (its ``CREDIT_SOURCE`` left at one channel)
     - message
     - target fails: no error in 6,893,212 states (182 s), so ``make model`` stops
   * - send time written to the descriptor bank at first send
     - pipeline
     - two descriptor writes in one cycle, 3 states

Counterexamples as testbench runs
---------------------------------

Credits at first send. Cells s to s+3 have classes 0, 0, 1, 0 and class 0 has a
limit of 2. Channel 1 sends s+1 and s+3 first and takes both class-0 credits, so
channel 0 never gets a credit for s. The far die holds s+1 and s+3 and waits for s,
which is never sent. The testbench run sets ``CLASS_LIMIT_0`` to 2, sends mostly
class-0 packets and holds channel 0 back with bit errors so that the other channels
run ahead, then checks that every packet arrives and every credit returns.
This is the last phase of the ``low_credit`` run.

Replay storm. Two cells are numbered and channel 0 sends the first. No
acknowledgement comes back, the timer expires and a replay starts, and in the next
cycle a second replay starts. The testbench run drops single cells by bit errors
with acknowledgements otherwise flowing and checks that ``REPLAYS_c`` grows by one
per lost cell per timeout. This is the ``bit_errors`` run.

Descriptor writes. The segmenter writes cell 1 in the cycle that channel 0 first
sends cell 0. Only the structure of the store covers this, so no run is needed
beyond the sustained workload (the ``workload`` run).

Replay read against an acknowledgement (found while writing the pipeline model).
Cells 0 to 2 are numbered and channel 0 sends cell 0. The timer expires and the
channel restarts from cell 0, and in the cycle it decides to resend cell 0 the
acknowledgement of cell 0 arrives. Slot 0 is freed while it is read, and without
decision 5 below the segmenter may write cell 4 into it during the read. The testbench
run sets ``REPLAY_TIMEOUT`` just under the loop time with a full window, so that
replays overlap acknowledgements, and checks every packet.
This is the last phase of the ``bit_errors`` run.

Return-path outage (found by the message model once a class limit reached the
window). Class 1 has a limit of 4. Four class-1 cells are numbered, sent and
accepted, and B's switch core takes all four while every control block from B is
lost. When control blocks come back the acknowledgements are taken, but the class-1
count is four ahead of the stored one, which is half the credit range. The rule of
release 1.3 refuses it. No class-1 cell can be numbered while all four credits are
out, so the count never moves again and every later report is refused too. Class 1
stays at its limit while class 0 runs on, and the link never drains. In the design
this is a class with a limit of 128 or more that has a whole window of 128 cells
delivered on the far die while the return direction is down. The testbench run
``return_outage`` loses the return direction four times, by the receive resets of all
four partitions pulsed together in mid-traffic and by the far die's control blocks lost
for a stretch, each with one class at full rate at limits 200 and 255. It checks that
every packet is delivered in order and that every credit of the class returns. With
the rule of decision 7 the first report after the outage is taken.

Late credit report (found with ``HOLD_CONTROL`` in the release 1.4 variant, which
``make model`` runs as ``link_messages_any_channel``). Four class-1 cells are
numbered, sent and accepted, two on each channel. Channel 0 builds a control block
that reports class 1 with none of the four delivered, and the block is held. B
delivers the four cells, channel 1 reports all four and the report is taken, so no
credit is outstanding. Four more class-1 cells are numbered, which puts four credits
out again. The held report then arrives 4 behind the stored count. It reads as
8 - 4 = 4 ahead, which is within the 4 outstanding, and is taken. The manager now
counts no credit outstanding while four cells are undelivered, which breaks ``no
credit returned before delivery``, and the class could number four cells beyond its
limit. With one source channel the held report on channel 0 is ignored, because
class 1 takes its reports from channel 1 only, and a report held on channel 1 holds
every later report of the class behind it.

In the design, release 1.4's rule takes a late report wrongly once it lies 256 minus
the credits outstanding behind. With every credit out that is 56 deliveries of its
class at the reset limit of 200, and a single delivery at a limit of 255 (all 255
can be out after the far switch core has held ``sw_rx_ready`` low for long enough).
The rule of release 1.3 did so at 129 behind, whatever the limit. A report can only
fall behind when two channels' reports of one class arrive out of order, so release
1.5 takes each class's reports from one channel. The testbench run ``long_flight``
delays the four channels by 200, 185, 170 and 155 words, so reports arrive out of
order by up to 34 deliveries, and its last case leaves a late report as the last to
arrive and checks that it is refused. No run reaches the distance at which release
1.4's rule takes one.

Decisions for the specification
-------------------------------

1. Window check. For each channel, the distance from its oldest unacknowledged cell
   to the next sequence number must be less than 128, or 253 to 255. The second
   range is a channel with no numbered cell unacknowledged, whose oldest cell is
   the next cell it will carry, up to three ahead of the segmenter.
2. An acknowledgement is taken if it lies in (oldest, one past the highest cell
   sent], measured against the highest cell ever sent and not the next to send,
   which a replay moves back. A repeat of the oldest is ignored. No other value
   occurs while both dies are out of reset.
3. When an acknowledgement passes the channel's next cell to send, the next cell to
   send moves to the new oldest, so acknowledged cells are not resent. This also
   applies in the cycle a replay starts.
4. A replay start and a send decision on one channel in one cycle: the replay wins
   and the send waits one cycle. A replay starts only while the channel has sent
   cells unacknowledged, never for cells numbered but not yet sent.
5. The cell that a channel is reading holds its retransmit slot until the read
   ends. The segmenter's window check therefore also counts each channel's cell
   being read as unacknowledged.
6. A channel's next send decision may be taken in its last read cycle, so reads run
   back to back.
7. A credit report of class k is taken only from channel k mod 4, and only if it lies
   ahead of the stored count by at least 1 and by no more than the credits
   outstanding (cells taken minus the stored count, modulo 256). Reports of class k
   on the other channels are ignored, and their acknowledgements are still taken.
   The far die can never have delivered a cell that was not numbered, so a report
   that is truly ahead is always taken, also the first one after an outage of the
   return path. Control blocks of one channel arrive in the order in which they were
   built, so a report from the class's own channel never lies behind the stored
   count. Release 1.4 took reports from every channel, and there a late report that
   lay s deliveries behind was taken as ahead once the credits outstanding plus s
   reached 256.
8. The receiver's window check, with sequence numbers modulo twice the window, is
   exactly tight: no cell from another wrap ever passes it.

What the models leave out
-------------------------

The message model delivers straight from the reorder store and has no delivery queue: in the
design the delivery unit frees a cell's slot when it reads the cell, up to three cells before the
switch core takes it, and its read pointer is the D of the window check.

The message model takes a control block at die A in the step that die B builds it,
except the one block that ``HOLD_CONTROL`` can hold, whose acknowledgement it drops.
Blocks of one channel are never reordered among themselves, which decision 7 relies
on. An outage of the return path is a run of lost control blocks, so neither its
cause (resets, block lock and the marker wait) nor its length is modelled. The model
sends cells one way, holds one cell per channel in flight, and fixes the class
limits at 1 and 4, so a class with a limit of 2 or 3 is not checked with held
blocks. In the release 1.6 run only channel 0 carries reports, and the release 1.5
run has one class on each channel, so no run has two channels that both carry the
reports of a pair. A third class, reported on channel 1, made the release 1.6 run
too large (a single-thread scratch run had explored 9,000,000 states with 2,491,495
still queued after 221 s). The model has no time, so how long a class waits for a
report on its own channel, and what that adds to the credit loop, is not checked
here. The pipeline model has one class, one cell slot per partition, a timeout of
two cycles and an abstract far die without a reorder store. Neither model covers
resets, register writes during traffic, or the partitions' framing and CRC.