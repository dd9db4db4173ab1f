Mutant survivors
================

The sign-off command's mutant check passed at both levels from the start, with survivors that got
better tests where a test at the ports can show them. The figures below are from the CI run of
commit 84051bb in a clean clone.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Lines
     - Branches
   * - ``chan``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 99.2%
     - 98.3%
   * - ``lichen``
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 99.6%
     - 98.7%

Thirteen survivors of the first draw led to four changes of the testbench: the PHY model holds its
stream with valid low for one to three cycles in seven runs, the clean runs require zero CRC errors
and sequence drops once the link is up, receive and transmit resets must realign within one marker
interval, and the core reset of ``stale_blocks`` is timed so that a marker row is still in the PHY's
delay line. That caught the gearbox's hold arm, the delineator's hunt condition, the inverted
sequence-drop pulse and a flush that ends at once.

These survive, each with the reason found for it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports shows it
   * - clock of a clock-gated register inverted (two draws)
     - The register captures the same stable data half a cycle early, and the data is read only
       later, so a zero-delay simulation cannot tell.
   * - ``meta`` of a partition's core reset synchronizer stuck at 1
     - The partition leaves reset one cycle early and sees only the top's reset-state outputs.
   * - elastic FIFO read reset stuck inactive on one lane
     - After every reset the reader discards until the pointers agree, so no stale word is used.
   * - transmit FIFO read reset without the core reset
     - The lanes drain during a core reset, and the few stale blocks fall in the far receiver's
       256-cycle discard.
   * - framer advances during a transmit reset
     - The cells in flight at a transmit reset are lost and replayed, and the specification does
       not fix how many.
   * - a write into a full elastic FIFO overwrites
     - The overflow flag and the discard that follows are unchanged, and the overwritten entry is
       always among those discarded.
   * - bit 0 of a class's returned credit count stuck at 0
     - It differs only when a report is exactly 127 ahead and the stored count is odd; a run would
       have to hold all four transmit domains in reset while exactly 127 cells of one class are
       delivered. Not built.
   * - the gearbox taking a word while valid is low (one lane)
     - It shows only when a block is taken at bit offset 0 right after a bubble, about once in 33
       bubbles, and only a control block shows the error. A run with dense bubbles on an idle link
       would catch it. Not built.
