Protocol models
===============

The link's ordering and replay rules (protocol rules 1 to 6 of the specification)
are checked in two Murphi models with rumur. ``model/link_messages.m`` follows the
messages between two dies, and ``model/tx_scheduler.m`` follows the top's transmit
scheduler and retransmit ring cycle by cycle. ``make -C model model`` generates
each verifier, compiles it with ``-O2 -mcx16`` and runs it on four threads. It is
not part of CI.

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
in sequence order whenever the switch core takes it. Control blocks from B carry
the cumulative acknowledgement of their channel and one class's delivered count.
Cells and control blocks can be lost (a bad CRC) at any time, the switch core can
stall at any time and the timer can expire at any tick, so every replay timing is
covered.

Only A sends cells. B's own cells use the other direction's tables, which share
nothing with these except the control block that carries both, so a control block
that may arrive at any time covers every mix of B's cells and idles. The credit
report's class can be any class, which covers the rotation and its channel offset.

A message that a state does not expect stops the check: an acknowledgement beyond
the cells sent, a credit report beyond the credits taken, or a cell from another
wrap that passes the receiver's checks. The properties are:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a reorder slot is written only when empty, and a retransmit slot only when its cell is acknowledged
   * - data and order
     - each delivered cell carries the index of the next cell to deliver
   * - credits
     - cells taken minus credits returned stays within the class limit
   * - replay
     - at most one replay start per channel per timer period
   * - deadlock
     - from every state the link can drain: all cells delivered and acknowledged and all credits returned (rumur ``liveness``), and no state without a move (``stuttering`` deadlock detection)

Sizes: two classes with limits 2 and 3, so five cells can be outstanding against a
window of four and the receiver's window check is the only thing that protects the
reorder store. Credit counts are modulo 8. Each channel holds one cell in flight.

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
   * - ``link_messages``
     - 2,565,038
     - 23,669,014
     - 59 s (17 s search, the rest liveness)
     - no error
   * - ``tx_scheduler``
     - 111,422
     - 1,098,198
     - 6.5 s
     - no error

Both runs used four threads. Cover points confirm that the window closes, that the
reorder store fills so the receiver drops a cell, and that a replay reads a cell
whose acknowledgement arrives during the read.

Each model was also run with the faults of the design review seeded into a
scratch copy, and found each of them:

.. list-table::
   :header-rows: 1

   * - seeded fault
     - model
     - result
   * - class credit taken at first send
     - both
     - deadlock, 1,743 and 106,284 states
   * - timer not restarted when a replay starts
     - both
     - second replay within one timeout, 120 and 33 states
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

Stale credit report (found while writing the message model). A class-0 report is
built on channel 1 and held while more than half the credit range of class-0 cells
is delivered. It then reads as ahead and returns credits that were never taken. At
the design's sizes the report would have to be 128 deliveries old, which the link's
latency rules out, so the model now takes control blocks without delay. The
credit manager's RTL should assert that a report taken is never ahead by more than
the credits outstanding. The nearest the testbench comes is the last phase of the
``stale_blocks`` run. It sends one class at full rate through that run's long PHY
delay, where a report can be nearly half the credit range old when it is taken, and
then checks that exactly the class limit is numbered while the switch core takes
nothing.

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
7. A credit report is taken only if it is 1 to 127 ahead of the stored count. This
   relies on a report being less than 128 deliveries of its class old when it
   arrives, and on no more than 127 deliveries of a class between two reports that
   are taken.
8. The receiver's window check, with sequence numbers modulo twice the window, is
   exactly tight: no cell from another wrap ever passes it.

What the models leave out
-------------------------

The message model takes a control block at die A in the step that die B builds it,
so stale credit reports are not checked (see above and decision 7). It sends cells
one way, holds one cell per channel in flight, and fixes the class limits. The
pipeline model has one class, one cell slot per partition, a timeout of two cycles
and an abstract far die without a reorder store. Neither model covers resets,
register writes during traffic, or the partitions' framing and CRC.
