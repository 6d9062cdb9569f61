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
specification and the protocol models were written, and are fixed. Rows
R12 to R14 come from the top's crossing check and the review of the
changed reset rule, and R15 to R23 from the review of the specification
written for it.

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
     - Tag bits are kept through a channel reset and cleared when both
       resets overlap (interface 1.2). A command that leaves the command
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
   * - R12
     - R5's gating with the raw resets lets the raw ``core_rst_n`` reach
       495 clock-gate enables and registers of the crossbar and the
       descriptor distributor, through the handshakes of both levels. Its
       release is asynchronous to ``core_clk``.
     - serious
     - Every valid and ready output is gated by the synchronized reset
       that clears its register. A raw reset reaches only the first stages
       of its synchronizers. R5's rule stands, counted from the
       synchronized reset.
     - signoff crossings of the partition under scheme reset (run C12),
       of the top (planned), core_reset, random_reset
   * - R13
     - With both synchronizer stages cleared by the raw reset, a port gate
       follows the pin through the clear arc, so ``desc_ready`` falls
       inside the sender's setup window and no closing edge exists.
     - moderate
     - The synchronizers are plain flip-flops with the pin on the first
       stage's D input. Every port closes after the second or third edge
       of its clock. The test-mode bypass stays for the test modes.
     - signoff crossings of the partition in func mode (run C12),
       reset_sweep (each reset in every cycle of a completion and its
       update), command_reset
   * - R14
     - ``cmd_valid`` gated by the channel-clock reset reopens at a random
       core phase, and a read is marked issued that the sequencer never
       took. Gated late, a command taken just after the assertion runs
       twice.
     - moderate
     - ``cmd_valid``, the command register, the queue and the outstanding
       bits all take ``chN_rst_n`` through the one channel-in-core view.
       A send is recorded at its own edge, exactly where the port
       transfers. The sequencer drops every command taken while
       ``chN_rst_n`` is asserted, and the read is issued again once.
     - command_reset (``chN_rst_n`` falling at every quarter cycle around
       a command transfer and released at every cycle around one, each
       read issued and completed exactly once)
   * - R15
     - A raw reset path of 1.7 ns to a far partition moves its closing
       edge to the fourth or fifth and spends the margins of the minimum
       lengths.
     - moderate
     - The raw path to every first stage is at most 300 ps in each level,
       so every edge count holds from the top-level pin.
     - signoff timing of the raw reset paths (planned), gate-level reset
       runs at ten phases (planned)
   * - R16
     - A completion's beat 3 is popped between the core view and the core
       late view, or a completion waits there for an update that is never
       taken, and its die waits for ever.
     - moderate
     - No change to the design: the completion path takes no reset from
       the core view, and the completion register is decided in every
       cycle, so it is retired as stale when the late view asserts. The
       specification states it.
     - core_reset, reset_sweep (core resets in every cycle of a
       four-beat completion and its update)
   * - R17
     - A core reset asserted shortly before or after a channel release
       clears the FIFO write pointer after the core side has stopped
       following it. The core side pops up to 12 stale words, and a
       stale beat 3 frees a die that is still busy.
     - moderate
     - The write pointer is cleared while the channel view is asserted,
       with no core reset needed. The core side is already following when
       a cleared bit arrives. The resets may come in any order. This
       replaces the clear of R6 that waited for both resets.
     - reset_sweep (``core_rst_n`` swept across channel releases in 0.5
       ns steps from -16 to +14 ns)
   * - R18
     - The port gate's view flip-flop also drives every synchronous reset
       of its level, and its path to ``cmd_valid`` and ``desc_ready`` was
       not counted in the port budgets.
     - moderate
     - One view per domain, no copies, because a copy can resolve a
       metastable first stage differently. The view-to-port path is timed
       with the port's own budget and takes its own branch off the view.
     - signoff port budgets at both revisions (planned)
   * - R19
     - A func timing view of the partition written with the test-mode
       bypass live carries arcs from ``core_rst_n`` to the crossbar
       outputs, and the top sees the R12 endpoints again.
     - moderate
     - The func timing view is written with ``test_mode`` at 0, so each
       reset pin appears only as a synchronizer input.
     - signoff crossings of the top in func mode (planned)
   * - R20
     - The reopening edges were lower bounds only, so a ready held low
       for many extra cycles after a reset would pass.
     - minor
     - The interface gives each reopening edge as a pair, and the lower
       one in zero-delay simulation.
     - command_reset (a read ready through the release goes at exactly
       edge 5), checks of the reopening edges in every run
   * - R21
     - ``cpl_ready`` closed but its register still 1, so a beat is
       written into the FIFO without a transfer.
     - minor
     - FIFO writes are gated by the channel view and equal the port's
       transfers.
     - reset_sweep (channel resets every 0.625 ns across a four-beat
       completion)
   * - R22
     - A completion whose last beat is taken just after the channel
       assertion reaches the assembly before the flush, which the outcome
       table did not cover.
     - minor
     - The outcome table covers every completion whose last beat was
       taken before ``cpl_ready`` closed.
     - reset_sweep (channel resets every 0.625 ns across a four-beat
       completion, each outcome of interface 1.2 seen)
   * - R23
     - With a reset of three cycles the late view is seen only after the
       core view has left the gate's enable, so the stale bits are never
       set.
     - minor
     - No change to the design: the late views are in the enables of the
       gates behind them and run on the free clock. The specification
       states it.
     - random_reset, signoff gatesim
