.. ==========================================================================
.. design_review.rst -- faults found in the plan and their fixes
.. ==========================================================================

=============================
Praxidike-RRS Design Review
=============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan and the
requirements again. Each fault below was
shown with a failing case. Rows R1 to R11 come from the first review and
S1 to S7 from the second. Rows O1 to O3 were found while the
specification and the protocol models were written, and are fixed.

1 Findings
==========

The following table lists the findings. A name in the last column is a
testbench run (``+test=NAME``) unless it says otherwise. "Planned" marks a
check that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Every die reads one superblock, so every update goes to one row.
       With a hold until write-back, a second update to the row waits
       about 8 cycles and a lookup that meets an update takes 14 cycles.
     - serious
     - A match suppresses the estimate SRAM read and bypasses the youngest
       matching update. A younger update replaces the older pending
       write-back. Updates to different rows stay at one per two cycles,
       the rate of a two-beat port, and the specification states it.
     - Murphi bank model, latency, order
   * - R2
     - A row settled on level 1 (valley at bin 3) gets a level 5 update
       with its valley at bin 12. Taking the minimum of the decayed counts
       moves level 5 towards bin 3.
     - moderate
     - The minimum is taken on the returned counts of the update's level.
       The decay is a separate step.
     - estimates, model self-test
   * - R3
     - Two beats of a completion are taken, a core reset clears the beat
       count, and beat 2 is taken as beat 0.
     - serious
     - Beat framing is reset by the channel reset alone.
     - core_reset
   * - R4
     - From a random start a bank's in-flight entry is valid and its gate
       is closed, so synchronous reset never reaches it and the block
       hangs on the first lookup to that row.
     - serious
     - Every coarse gate is enabled while its domain's reset is asserted.
       Each minimum reset length covers the gate and two edges.
     - random_reset, signoff gatesim
   * - R5
     - A reset falls just after an edge and the port's ready is still 1 at
       the next edge, so a transfer is taken and lost.
     - moderate
     - Every valid and ready output is gated by the raw resets of the
       logic behind it.
     - core_reset, channel_reset, random_reset (port assertions)
   * - R6
     - A channel reset clears the Gray write pointer from 12 to 0, two
       bits change at once, and the core side counts 3 or 7 entries.
     - moderate
     - The write pointer stops and keeps its value. The core side flushes
       to it. Both pointers clear only while both resets are asserted.
     - channel_reset, random_reset, signoff crossings
   * - R7
     - West-end port to partition 3's pin in RVT takes 270 ps and the
       partition adds 333 ps, 600 to 650 ps against a 595 ps limit.
     - serious
     - LVT clock buffers and gates, trunks on M5 to M7, and a budget that
       gives the coarse gate its own line.
     - insertion-delay script after clock tree synthesis (planned)
   * - R8
     - The top's registers balanced with the partition pins sit about
       300 ps early, which leaves no hold margin at FF on crossbar bits.
     - serious
     - The top's registers are balanced with the partitions' registers
       through the partition's insertion delay from its abstract.
     - flat skew script, flat hold at FF (planned)
   * - R9
     - The locked cell limit of twice the estimate admits a partition of
       78,000 cells.
     - moderate
     - No change. Synthesis settings alone move the count by half. The
       plan is held by ROQ_DEPTH, set after the first synthesis.
     - first synthesis record
   * - R10
     - The locked base port budgets come first and bind, so an ECO
       constrained at the base budgets would pass.
     - moderate
     - The ECO configuration includes its own limits file with the two
       tighter budgets, held equal to the locked file otherwise by a
       project check.
     - ECO limits check (planned), ECO sign-off
   * - R11
     - The drop analysis adds the stated SRAM power to the macros' own
       Liberty power.
     - minor
     - No change, because the analysis is then stricter than the
       requirement.
     - partition IR check
   * - S1
     - A channel reset while a die serves a read, and the sequencer later
       returns the old completion, which is taken for the reissued read.
     - moderate
     - The sequencer must abandon every accepted command and any partly
       sent completion at a channel reset. A completion whose tag differs
       from the die's tag is dropped.
     - channel_reset
   * - S2
     - A one-bit epoch in the command toggles at each core reset, so after
       two core resets a completion from before them is accepted again.
     - serious
     - No epoch. Each die's outstanding and tag bits are kept through a
       core reset and the die is marked stale until its completion
       arrives, which is then dropped.
     - core_reset, Murphi message model
   * - S3
     - After a core reset a die that is still serving a read gets a new
       command.
     - moderate
     - A stale die takes no command until its completion has arrived.
     - core_reset
   * - S4
     - After a retry the bins are measured around the applied offset, but
       the update uses the estimate, so the valley is off by the delta.
     - moderate
     - Each update carries the applied offset of its level, and the valley
       is found relative to it.
     - retry, model self-test
   * - S5
     - The raw channel reset stops a binary write pointer in the middle of
       an increment and leaves several bits changed. A Gray pointer
       stopped by the raw reset can still see its enable change inside the
       setup window.
     - moderate
     - The pointer is stored in Gray code, and its enable uses the channel
       reset synchronized on assertion and release. Only the ``cpl_ready``
       port sees the raw reset. Beats written before the stop are flushed
       within the minimum reset length.
     - channel_reset, reset_sweep, random_reset, signoff crossings
   * - S6
     - The sweep clears the offsets but not the decayed counts, so a fresh
       row starts with a high confidence and the quarter weight.
     - moderate
     - The sweep zeroes both SRAMs. The confidence is the spread of the
       decayed counts and sets the blend weight.
     - estimates, reset_sweep
   * - S7
     - Port budgets counted from the clock port lose the 500 ps insertion
       delay, which leaves about 85 ps for the command output at the ECO
       budget.
     - none, the case does not hold
     - No change. Budgets count from the mean clock arrival at the port
       registers, which leaves 585 ps after the register's own clock for
       the ECO command output.
     - placed partition timing with the command outputs at 700 ps, the
       ECO budget plus the top's port buffer (run C3, +258.8 ps from the
       ``cmd_valid`` register); the top's ECO budgets are timed at the ECO
   * - O1
     - A completion of a stale die is taken while the core reset is
       asserted, or sits in the FIFO when it is asserted. The flush drops
       it, and the die stays busy until a channel reset.
     - serious
     - Every beat carries its die. A core reset drains the FIFO beat by
       beat, and each beat 3 clears its die's outstanding and stale bits.
       After the reset a beat 3 without its beat 0 still frees a stale die.
     - core_reset, reset_sweep, random_reset
   * - O2
     - A channel reset clears the tag bits, so the reissued command of a
       die's first read carries tag 1 again, and a duplicate of the
       abandoned completion would be accepted.
     - moderate
     - Tag bits are kept through a channel reset and cleared only while
       both resets are asserted. A command that leaves the command
       register after the port has dropped ``cmd_valid`` does not change
       the tag.
     - channel_reset, reset_sweep
   * - O3
     - A configuration packet lowers the step count below the step of a
       read in flight, and a rule that ends the read at an equal step
       never ends it.
     - minor
     - The read ends when its step has reached or passed the step count.
     - model self-test, retry (planned case)
