.. ==========================================================================
.. interface.rst -- ports, packet formats and ordering rules
.. ==========================================================================

=====================================
Praxidike-RRS Interface Specification
=====================================

Praxidike-RRS schedules flash reads for eight channels. Read descriptors
enter at one 64-bit port, wait in the reorder queue of their channel's
partition, fetch a read-level estimate from the bank that owns their
superblock, and leave as 80-bit read commands to the channel's flash bus
sequencer. Each command is answered by a four-beat completion on the
channel clock, which carries the decoder result and sixteen bin counts.
A failed read is retried with stepped offsets, and every completion updates
the estimate of its row.

This document gives everything that can be seen at the ports of the two
levels, ``rrs_top`` and ``rrs_chan``. Bits are numbered from 0 at the least
significant end. Every multi-bit field is unsigned unless it is called
signed, and signed fields are two's complement.

1 Clocks and Resets
===================

The following table lists the clock and reset ports of the top level.

=============  =========  ==============================================
Port           Direction  Description
=============  =========  ==============================================
core_clk       in         Core clock, 800 MHz
core_rst_n     in         Core reset, active low, asynchronous
chN_clk        in         Channel clock N (N = 0 to 7), 400 MHz
chN_rst_n      in         Channel reset N, active low, asynchronous
=============  =========  ==============================================

The channel clocks are asynchronous to ``core_clk`` and to each other.
Every reset pin passes through a two-stage synchronizer in its own domain,
which asserts and releases the reset at the second or third rising edge of
the domain clock after the pin changes. Every clock must therefore run
while a reset is asserted. While ``test_mode`` is 1 every one of these
synchronizers is bypassed, and each reset pin drives the reset of its
domain directly. The partition has the same ports for one channel, named
``chan_clk`` and ``chan_rst_n``.

1.1 Minimum Reset Lengths
-------------------------

The following table gives the minimum assertion time of each reset. Each
covers the synchronizer, which can see a reset one cycle shorter than the
pin, the clock-gate enable, two clock edges for the synchronous clears,
and for a channel reset the transfer of the cleared write pointer and of
the reset itself into the core domain. The clocks of every domain that a
reset reaches must run for the whole assertion.

============  ===================  ==================
Reset         Minimum length       In core cycles
============  ===================  ==================
core_rst_n    8 core_clk cycles    8 (10 ns)
chN_rst_n     8 chN_clk cycles     16 (20 ns)
============  ===================  ==================

A reset that is shorter than its minimum has no defined effect. The
resets may be asserted and released in any order relative to each other.

1.2 State After Reset
---------------------

After ``core_rst_n`` alone:

* every core register is cleared, including the crossbar, the reorder
  queues, the retry state machines and the retry tables, whose step count
  becomes 0;
* every bank writes zero into all 256 rows of both of its SRAMs. The sweep
  takes 256 core cycles, and ``desc_ready`` stays low until every
  partition has finished it;
* the per-die outstanding and tag bits of every channel are kept (section
  5.3), so a die that served a read before the reset takes no new command
  until that read's completion has arrived and been dropped;
* completions are still accepted at the port, and the core side drains
  the completion FIFO beat by beat while the reset lasts. Every beat
  carries the die of its completion, so the last beat of each drained
  completion clears that die's outstanding bit. No completion is lost,
  and a die whose read was issued before the reset is freed when that
  read's completion arrives, during the reset or after it.

After ``chN_rst_n`` alone:

* the completion receive side of channel N is cleared, the FIFO write
  pointer included, and the core side follows that pointer while the reset
  lasts, which discards every beat in the FIFO;
* beat framing restarts, so the next beat taken is beat 0;
* every outstanding bit of the channel is cleared, and every read of the
  channel that was issued and not completed returns to the ready state
  with its retry step kept. It is issued again after the reset ends. The
  tag bits are kept, so the reissued command carries the inverse of the
  abandoned command's tag, and a late completion of the abandoned command
  is dropped.

A completion whose last beat was transferred before ``chN_cpl_ready``
closed (section 1.3) can still be inside the partition when the reset
reaches the core domain. The partition's view of the channel reset in the
core domain asserts after the second or third ``core_clk`` edge after the
assertion, and the registers that it clears act at the next edge. The
outcome of the completion depends on how far it has come by then, as the
following table gives. The table holds for every such completion, so a testbench
must accept each of the three outcomes.

==============================  =================  ========================
Completion, when the reset      Estimate update    Read
reaches the core domain
==============================  =================  ========================
In the FIFO or still being      none               issued again at the same
assembled, or assembled and                        step
waiting for its update
Update under way (first of its  applied once       issued again at the same
two beats sent to the bank)                        step
Update sent, read stepped       applied once       at the next step, or
                                                   ended (section 5.1)
==============================  =================  ========================

In the second case the row is updated twice for one read, once by this
completion and once more by the completion of the reissued command. An
update that has started is never cut short, because the bank needs both of
its beats.

The tag bits are cleared when both reset pins are low together for at
least 10 ns, and kept when the pins do not overlap, except that
``chN_rst_n`` falling within 5 ns after ``core_rst_n`` rises may clear
them. After a shorter overlap either outcome can occur.

1.3 Ports During Reset
----------------------

Every valid and ready output is the AND of a register and the
synchronized resets of the logic behind it, so no port accepts a transfer
while that logic is in reset. An output closes when its synchronizer
asserts, after the second or third edge of its clock after the reset pin
falls, and a transfer can still take place at the edges before. A
descriptor taken at those edges is lost with the core state, a completion
whose last beat is taken at those edges has one of the outcomes of
section 1.2, and a command transferred at those edges is issued (section
5.3).

At power-up the registers, the synchronizers among them, hold unknown
values. Every output of either level is therefore unknown until it has
closed, at the second or third edge of its clock after the clocks start
with the reset pins low, and a receiver must ignore it until then.

The following table gives the closing and the reopening of each output of
the top level, in rising edges of its clock counted from the change of
the reset pin. Of each pair of edges, the higher one applies when a
synchronizer misses the first edge after the change. In zero-delay
simulation, with the pin changing away from a clock edge, the lower one
always applies.

=============  ========  ==========  =========  ==============================
Output         Clock     Reset       Low after  High again after
=============  ========  ==========  =========  ==============================
desc_ready     core_clk  core_rst_n  edge 2     edge 260 or 261, when every
                                     or 3       partition has finished its
                                                sweep (section 1.2)
chN_cmd_valid  core_clk  core_rst_n  edge 2     the first read accepted after
                                     or 3       the sweep has reached the
                                                command port
chN_cmd_valid  core_clk  chN_rst_n   edge 2     edge 4 or 5, when a read of
                                     or 3       the channel is ready for a
                                                free die
chN_cpl_ready  chN_clk   chN_rst_n   edge 2     edge 5 or 6
                                     or 3
=============  ========  ==========  =========  ==============================

The ports of a partition and the outputs that the top drives into it close
in the same way, as the following table gives. Each is low after edge 2
or 3 of ``core_clk`` after ``core_rst_n`` falls, or of the clock given.

===============================  =========  ===============================
Outputs                          Driven by  Closed by
===============================  =========  ===============================
dsc_ready, xreq_tx_valid,        partition  its core_rst_n synchronizer
xreq_rx_ready, xrsp_tx_valid,
xrsp_rx_ready
cmd_valid                        partition  its core_rst_n synchronizer and
                                            its chan_rst_n synchronizer on
                                            core_clk
cpl_ready                        partition  its chan_rst_n synchronizer on
                                            chan_clk
dsc_valid, xreq_tx_ready,        top        the top's core_rst_n
xreq_rx_valid, xrsp_tx_ready,               synchronizer
xrsp_rx_valid
===============================  =========  ===============================

The top and each partition resolve ``core_rst_n`` in synchronizers of
their own, so the two ends of a descriptor or crossbar link can close one
edge apart. A transfer needs both ends open, and each end clears its
registers at the edge after it closes, so both ends agree on every
transfer. After ``core_rst_n`` rises, ``xreq_rx_ready`` of a partition and
``xreq_tx_ready`` and ``xrsp_tx_ready`` of the top are high again after
edge 2 or 3, ``xrsp_rx_ready`` after edge 3 or 4, and ``dsc_ready`` after
edge 259 or 260. The valid outputs stay low until they carry a transfer.

2 Top-Level Ports
=================

The following table lists the data ports of ``rrs_top``. Every port is
driven from a flip-flop or captured in one, apart from the reset gating.

===================  =========  =====  ========  ==============================
Port                 Direction  Width  Clock     Description
===================  =========  =====  ========  ==============================
desc_valid           in         1      core_clk  Descriptor valid
desc_ready           out        1      core_clk  Descriptor ready
desc_data            in         64     core_clk  Descriptor (section 3)
chN_cmd_valid        out        1      core_clk  Read command valid
chN_cmd_ready        in         1      core_clk  Read command ready
chN_cmd_data         out        80     core_clk  Read command (section 4)
chN_cpl_valid        in         1      chN_clk   Completion beat valid
chN_cpl_ready        out        1      chN_clk   Completion beat ready
chN_cpl_data         in         64     chN_clk   Completion beat (section 5)
scan_en              in         1      --        Scan shift enable
test_mode            in         1      --        Test mode
scan_in              in         36     --        Scan chain inputs
scan_out             out        36     --        Scan chain outputs
===================  =========  =====  ========  ==============================

Every interface is valid/ready. A transfer takes place at a rising clock
edge at which both valid and ready are 1. A sender never withdraws valid or
changes data while valid is 1 and ready is 0.

In function mode ``scan_en`` and ``test_mode`` are 0. Scan chains 4N to
4N+3 pass through partition N, chains 4N to 4N+2 on the core clock and
chain 4N+3 on channel clock N. Chains 32 to 35 hold the top level's own
registers, on the core clock.

3 Descriptors
=============

A descriptor is one 64-bit word. Bits 63:62 give its kind.

=========  ==================================
Kind       Meaning
=========  ==================================
00         Read descriptor
01         Configuration packet
10, 11     Malformed, dropped
=========  ==================================

3.1 Read Descriptor
-------------------

The following table gives the fields of a read descriptor.

========  =======  ===============================================
Bits      Field    Description
========  =======  ===============================================
63:62     kind     00
61:59     channel  Channel and partition that serves the read
58:56     die      Die on the channel
55:48     sb       Superblock
47:40     wl       Wordline; bits 47:44 are the wordline group wlg
39:37     level    Read level whose bin counts are returned, 0 to 6
36:0      --       Reserved, must be 0
========  =======  ===============================================

A read descriptor with level 7 or with a reserved bit set is malformed.
A malformed descriptor is accepted and dropped with no other effect.

The estimate of a read is held by the bank that owns its superblock. The
owner partition is ``sb[2:0]``, the bank within it ``sb[3]`` and the row
within the bank ``{sb[7:4], wl[7:4]}``.

3.2 Configuration Packet
------------------------

A configuration packet loads the retry tables. The top level checks it and
writes it into the retry table of every partition. The following table
gives its fields.

========  =======  ===============================================
Bits      Field    Description
========  =======  ===============================================
63:62     kind     01
61:60     op       00 write one step, 01 set step count, else malformed
59:56     index    op 00: the step written, 0 to 15; op 01: must be 0
55:0      value    op 00: seven signed 8-bit deltas, level k in
                   bits 8k+7:8k; op 01: step count in bits 4:0, 0 to 16,
                   all other bits 0
========  =======  ===============================================

A packet with op 10 or 11, with a step count over 16, or with a nonzero
bit where the table asks for 0, is malformed and is dropped. A packet is
applied in descriptor order: it takes effect in every partition before any
read descriptor that follows it is accepted by that partition.

4 Read Commands
===============

A read command is one 80-bit word. The following table gives its fields.

========  ========  =================================================
Bits      Field     Description
========  ========  =================================================
55:0      offsets   Seven signed 8-bit read-level offsets, level k in
                    bits 8k+7:8k
58:56     level     Read level whose bin counts are to be returned
61:59     die       Die
69:62     sb        Superblock
77:70     wl        Wordline
78        tag       Issue tag of the die, echoed by the completion
79        retry     1 when the retry step is not 0
========  ========  =================================================

Each partition issues at most one command per core cycle. A command is
issued only to a die that has no read outstanding (section 5.3). Among the
reads whose estimate has arrived and whose die is free, the oldest is
issued first. The sequencer must abandon every command that it has
accepted, and any partly sent completion, when its channel reset is
asserted. It must also drop every command that it takes while
``chN_rst_n`` is asserted, because a command can still be transferred at
the first two or three ``core_clk`` edges after the assertion (section
1.3). Every read
whose command was abandoned or dropped is issued again after the reset at
the same retry step, so the sequencer serves it once.

4.1 Offsets
-----------

A read is issued first at retry step 0, with the offsets of its estimate.
At step s (1 to 16) each level's offset is the estimate's offset plus
delta k of table step s-1, saturated to -128 and +127. The estimate is
the one returned by the read's lookup and is kept for all of its retries.

5 Completions
=============

A completion is four 64-bit beats on the channel clock, beat 0 first.
Beats of different completions are never interleaved.

======  ========  ====================================================
Beat    Bits      Field
======  ========  ====================================================
0       2:0       die
0       3         tag
0       4         pass, 1 when the decoder corrected the page
0       63:5      Reserved, ignored
1 to 3  all       Sixteen 12-bit bin counts. Bin i is bits 12i+11:12i
                  of the 192-bit word {beat 3, beat 2, beat 1}
======  ========  ====================================================

Bin i was measured at the applied offset of the command's level plus
2(i - 8), so bin 8 is at the applied offset.

5.1 Accepted Completions
------------------------

A completion is accepted when its die has a read outstanding, that read
was issued after the last core reset, and the tag equals the tag of the
command last issued to the die. On an accepted completion:

* if pass is 1, or the read's step has reached the step count (equals
  or exceeds it), the read ends and its reorder queue entry is freed;
* otherwise the read returns to the ready state at the next step, keeps
  its die, and is issued again;
* in both cases the die's outstanding bit is cleared, and an update with
  the sixteen bin counts, each saturated to 255, is sent to the owning
  bank.

5.2 Dropped Completions
-----------------------

A completion is dropped, with no effect but the one stated, when:

* its die has no read outstanding (a completion for a read not in flight);
* its die's outstanding read was issued before the last core reset. The
  outstanding bit is then cleared, whatever the tag, and the die can take
  a new command;
* its tag differs from the die's last issued tag.

5.3 Outstanding and Tag Bits
----------------------------

Each die has an outstanding bit and a tag bit. A command is issued when
it is transferred at the command port. Issuing a command to the die sets
the outstanding bit and inverts the tag bit at the edge of the transfer,
and the command carries the new tag. A command that has been formed but
not transferred when its port closes is discarded and sets no bit.

A command can still be transferred at the first two or three
``core_clk`` edges after ``core_rst_n`` or ``chN_rst_n`` falls (section
1.3), and a command transferred at those edges is issued like any other. After a core reset
its die is marked stale, and its completion is dropped when it arrives
and frees the die. After a channel reset the sequencer has dropped it, the
outstanding bit is cleared, and the read is issued again with the inverse
tag. An accepted or stale completion clears the outstanding bit. Both
bits are kept through a core reset. A channel reset clears the
outstanding bits and keeps the tag bits. The tag bits are cleared when
both reset pins are low together for at least 10 ns, and kept when the
pins do not overlap, except that ``chN_rst_n`` falling within 5 ns after
``core_rst_n`` rises may clear them. After a shorter overlap either
outcome can occur. After a core reset every die whose outstanding bit
is set is marked stale until its completion arrives. A completion drained
during a core reset clears its die's outstanding bit at its last beat
(section 1.2).

6 Estimate Table
================

The estimate of a row holds seven signed 8-bit offsets o[0..6], a
confidence byte c and sixteen 8-bit decayed bin counts h[0..15]. A row
reads as all zeros after the initialization sweep.

6.1 Update Arithmetic
---------------------

An update for level L with applied offset a and saturated bin counts
r[0..15] changes the row as follows, in this order:

1. k is the index of the smallest r[i]; the lowest index wins a tie.
2. The valley offset is v = a + 2(k - 8), saturated to -128 and +127.
3. With d = v - o[L] as a 9-bit signed value, the new offset is
   o[L] + (d >>> 2) when c is at least 128, and o[L] + (d >>> 1)
   otherwise. >>> is an arithmetic shift. The other six offsets are kept.
4. Each decayed count becomes h[i] - (h[i] >> 2) + (r[i] >> 2).
5. The new confidence is the largest new h[i] minus the smallest.

Step 3 uses the confidence that the row held before the update.

6.2 Ordering at One Row
-----------------------

Lookups and updates to one row are served in the order in which their
bank grants them. A lookup returns the row as left by every update
granted before it, and no update is lost. Updates to one row from several
partitions, and lookups against them, are granted in the order in which
they leave the crossbar, which is round robin over the source partitions.
The order between requests from different partitions is therefore free,
and the order between requests of one partition is kept.

6.3 Two Reads for One Die
-------------------------

Two reads for one die are issued one after the other, older and younger
in the order in which the partition accepted them. The younger waits in
the reorder queue until the older has ended, even if its estimate arrived
first.

6.4 Configuration Against Reads in Flight
-----------------------------------------

A table write takes effect for every command that the partition forms
after it has accepted the packet. Up to three commands that were formed
before and still wait in the partition (in the command register, its skid
buffer and the pick register) keep their offsets. A read that is already
outstanding is not changed; its next retry, if any, uses the new table.
A step count write decides every completion whose last beat is taken
after the partition has accepted the packet. A completion taken before it
may be decided by either count.

7 Throughput and Latency
========================

The following table gives the rates and latencies that the design
guarantees. A cycle is a core clock cycle.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Commands per partition                      1 per cycle at most
Requests granted per bank                   1 per cycle
Updates to different rows per bank          1 per 2 cycles
Estimate round trip, uncontended            8 cycles (limit 11)
Estimate round trip, same-row hazard        11 cycles at most
Descriptor to command, uncontended          13 cycles
Descriptor to command, same-row hazard      16 cycles at most
Commands over 8 channels, per 100 cycles    100 with completions back
                                            to back
==========================================  ===========================

The figures hold without contention. Under contention a request waits for
the requests ahead of it in round-robin and arrival order, and no further
bound is given. A lookup that asks for ``xreq_tx`` in the same cycle as an
update of its own partition to the row is contention. Descriptor to
command is then at most 17 cycles.

A sweep of one superblock sends every lookup and update to one bank, so
the block then completes about one read per three cycles, because the
owner partition's request port carries the lookup and both update beats
of every read.
