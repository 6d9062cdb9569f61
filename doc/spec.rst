.. ==========================================================================
.. spec.rst -- Praxidike-RRS design specification
.. ==========================================================================

=====================================
Praxidike-RRS Design Specification
=====================================

Praxidike-RRS is the multi-die read-retry scheduler of an eight-channel
enterprise SSD controller, built in ASAP7 at 800 MHz. Read descriptors
enter at one 64-bit port and are distributed to eight channel partitions.
Each partition queues its reads, issues them to free dies oldest first,
steps the read-level offsets of a die after each decoder failure, and keeps
two banks of a table of read-level estimates. The table is interleaved over
the sixteen banks of the block by superblock, so a read fetches and updates
its estimate in whichever partition owns its superblock, through an 8x8
crossbar in the top level.

Everything that is seen at the ports (formats, ordering, reset effects,
rates) is given in the interface specification, which is binding. This
document gives the implementation behind it. Sections of the interface
specification are cited as "interface N".

1 Design
========

The block is built as two levels. The channel partition ``rrs_chan`` is
hardened once and placed eight times, mirrored in the south row. The top
level ``rrs_top`` holds the crossbar, the descriptor distribution and the
configuration decoder. The level names are also the module names, the
sign-off configuration names and the flow design names.

The following table gives the planned size of each level and the
standard cells after synthesis, with the SRAMs counted apart, for the
partition in run C18 (commit 3e44226, ``ROQ_DEPTH`` of 16) and for the
top's own logic in run T11 (commit 5969112, whose top-level RTL is the
same).

========================  ========  ======  =============  ============  =================
Level or unit             Module    Copies  Planned cells  Synthesized   SRAMs per copy
========================  ========  ======  =============  ============  =================
Channel partition         rrs_chan  8       26,000         32,630        2 fakeram_256x64,
                                                                         2 fakeram_256x128
u_xport.g_bank[*].u_bank            2                      9,161
u_xport.u_valley                    1                      4,265
u_xport.u_transmit                  1                      750
u_xport.u_receive                   1                      728
u_xport, own logic                                         2,255
u_roq                               1                      6,158
u_retry_table                       1                      3,444
u_cpl_cdc                           1                      2,243
g_die[*].u_retry_fsm                8                      1,280
u_cmd_out                           1                      1,218
u_dsc_in                            1                      480
clock gates                         8                      8
synchronizers                       5                      27
rrs_chan, own logic                                        613
Top level                 rrs_top   1       17,000 (own)   22,011 (own)  none
Block                                       about 225,000  283,051       32
========================  ========  ======  =============  ============  =================

The reorder queue depth ``ROQ_DEPTH`` sets most of a partition's size. It
is planned at 32, and is set once, between 16 and 48, after the first
synthesis to bring a partition nearest 26,000 cells. Throughput does not
depend on it. The SRAMs are the kit's fakeram views, which have a
typical-corner Liberty only, so every timing and power figure that rests
on them is an estimate.

The first synthesis of the partition (run C1 of the run table) gave
38,650 cells at a depth of 32, so ``ROQ_DEPTH`` is 16, the smallest
accepted depth and the one nearest 26,000 cells. In runs C3 and T2
(commit 30faaac) the partition has 32,842 cells and the top level 22,012
of its own, about 285,000 cells for the block. The retry table, the
valley estimator, the two banks and the crossbar input buffers hold most
of the excess over the plan. The partition's core is 92.88 x 185.76 um
(die 95.04 x 190.08 um) at 53.2% utilization against the target of 54%,
and the top's die is 412.13 x 457.92 um.


2 Clocks and Modes
==================

The following table lists the clocks. Their names are fixed, because the
sign-off limits refer to them.

===================  ==========  ==========  =========  ======================
Clock                Top port    Partition   Frequency  Registers
===================  ==========  ==========  =========  ======================
core_clk             core_clk    core_clk    800 MHz    all but the completion
                                                        receive side
ch0_clk to ch7_clk   chN_clk     chan_clk    400 MHz    completion receive
                                                        side of channel N
shift                every       every       100 MHz    every register, in
                     clock port  clock port             mode shift
===================  ==========  ==========  =========  ======================

The channel clocks are set by the flash bus sequencers and are asynchronous
to ``core_clk`` and to each other. The only crossings are the completion
FIFO of each partition and the reset synchronizers. Two modes are signed
off. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In ``shift``, both are 1 and every clock port runs at 100 MHz.

2.1 Clock Gating
----------------

Each unit's clock passes through one coarse clock gate (``rrs_clock_gate``
around the kit ICG), placed near its level's clock root. The gate is
enabled while its unit has work or its domain's reset is asserted, and
while ``scan_en`` or ``test_mode`` is 1. The reset term is needed because
every register uses synchronous reset, which a closed gate would never
deliver (section 3.3).

The following table gives the gates and their enables. Besides the term
listed, each gate is enabled while any reset view that its registers use
is asserted (section 3), the late views included.

============  =========  ======================  ============================
Gate          Clock      Registers               Enabled while
============  =========  ======================  ============================
queue         core_clk   reorder queue, retry    a descriptor is held in the
                         state machines,         input register, the queue
                         command register        holds a read, a command is
                                                 pending, or a response or
                                                 completion is arriving; also
                                                 while the channel reset is
                                                 seen in the core domain
table         core_clk   retry table             a configuration write
receive       core_clk   FIFO read side and      the FIFO is not empty, a
                         assembly                completion is being
                                                 assembled or presented
bank 0, 1     core_clk   one bank with its       the bank has a request, an
                         valley estimator        update in flight or the
                                                 sweep running
channel       chan_clk   beat framing, FIFO      cpl_valid is 1 or cpl_ready
                         write side              is about to change
descriptor    core_clk   rrs_desc_dist,          a descriptor is held (top)
                         rrs_cfg_decode
request,      core_clk   the two crossbar        the network holds a beat
response                 networks                (top)
============  =========  ======================  ============================

The crossbar port registers of a partition (``rrs_xport``), the
descriptor input register, the core side of the completion FIFO's
pointers and every reset view (the synchronizers, the late views and the
channel-in-core view) run on the free clock, so a request, response or
descriptor is never held by a closed gate, and a view asserts and
releases whatever the gates do. In the partition
the free clock of each domain passes an always-open gate beside the clock
pin (``u_core_free_gate``, ``u_chan_free_gate``), so that every branch of
the tree starts at a gate there. Its enable is ``test_mode | ~scan_en``,
high in function, capture and shift modes. The descriptor port itself is not in
the queue gate's enable, because the port arrives too late in the cycle
for a gate at the root.

Port input registers load only on valid. In idle only the tree above the
coarse gates, the valid and wake registers, the crossbar port registers
and leakage remain. This is how idle standard-cell power is to stay
within 15% of full load.

2.2 Insertion Delay
-------------------

``core_clk`` enters at the west end of the spine, runs along the spine to
its centre and branches there into a balanced tree to the eight partition
clock pins, which lie at the middle of each partition's spine edge. The
top's own registers are balanced with the partitions' registers, not with
their pins: their target latency is the pin latency plus the partition's
own insertion delay from its timing abstract. Clock buffers and gates are
LVT. Clock trunks route on M5 and M6 in a partition and up to M7 in the
top.

The following table gives the insertion budget at SS.

=================================================  ========
Segment                                            Budget
=================================================  ========
Port driver and top trunk to a pin (up to 380 um)  220 ps
Partition root buffer and coarse clock gate        80 ps
Partition trunk, distribution and leaf             230 ps
Margin                                             65 ps
Insertion limit                                    595 ps
=================================================  ========

Skew is planned at 50 ps within a partition (limit 80 ps) and 100 ps
across the block. Each channel clock is a short net from its die-edge pin
to its partition's ``chan_clk`` pin.

3 Resets
========

Each clock domain has its own active-low reset (``core_rst_n``,
``chN_rst_n``). The pin passes through a two-stage reset synchronizer
(``rrs_reset_sync``) in its own domain, and the top level has one more
for its own core registers. A synchronizer is two plain flip-flops with
the pin on the first stage's D input and no asynchronous clear. Its
output, the reset view of the domain, therefore asserts as well as
releases at the second or third rising edge of the domain clock after the
pin changes, and the clocks must run while a reset is asserted. Every
register is reset synchronously from a view, and the design has no
asynchronous-reset flip-flop. In test mode every synchronizer of this
kind is bypassed and the pin drives the reset of its domain directly, so
scan controls both domains of a partition in the same way.

In function mode a reset pin reaches no enabled path other than the first
stages of its synchronizers, at either level. The partition's func timing
view is written with ``test_mode`` held at 0, so it has no arc from a
reset pin to an output or a clock-gate enable, and each reset pin is seen
there as a synchronizer input. The raw path from a reset pin
to every first stage that it reaches is at most 300 ps in each level, so
at most 600 ps from a top-level pin. An arrival that late can miss the
first edge after the pin changes but is then captured cleanly at the
second, so the edge counts of this section hold from the top-level pin,
and the margins of section 3.2 need no term for the spread between two
raw paths of one pin.

Registers that a reset keeps (the FIFO pointers and the outstanding,
stale and tag bits) take their reset from a late view, the view
registered twice more in its own domain. A late view asserts two edges
after its view, when the ports in front of the kept state have closed and
their last transfer has been recorded, and releases two edges after it,
when the logic around the kept state is running again. The core domain
also sees the channel reset through a plain two-stage synchronizer of the
raw pin, the channel-in-core view, which has no test-mode bypass. The
following table lists the five reset views of a partition. The delay is
counted in edges of the view's own clock after the pin changes, and it is
the same for assertion and release.

===================  =========  ==========  ====================================
Reset view           Clock      Delay       Used by
===================  =========  ==========  ====================================
core                 core_clk   2 or 3      every core register that the core
                                edges       reset clears, gates of the
                                            descriptor, command and crossbar
                                            ports
core late            core_clk   4 or 5      outstanding, stale and tag bits,
                                edges       FIFO drain
channel              chan_clk   2 or 3      beat framing, cpl_ready register
                                edges       and its port gate, FIFO write
                                            pointer clear
channel late         chan_clk   4 or 5      write pointer enable, cpl_ready
                                edges       load
channel in core      core_clk   2 or 3      cmd_valid port gate, reorder queue,
                                edges       pick and command registers, retry
                                            state machines, FIFO read flush
===================  =========  ==========  ====================================

In test mode the late views and the channel-in-core view are ordinary
scan registers, which follow the pin by two edges.

The FIFO write pointer is stored in Gray code. ``cpl_ready`` closes with
the channel view, and a beat is written only when it is transferred at
the port. From the next channel edge the channel view clears the write
pointer, and the pointer then holds until the channel late view releases.
The first clear is at the third channel edge after the pin falls at the
earliest (more than 5 ns). The core side follows the synchronized write
pointer from the fourth core edge at the latest (5 ns), and a cleared bit
needs two more core edges to pass the synchronizer, so the core side is
following before it can see the pointer jump. It therefore never pops on
a pointer that has changed in several bits at once. The read pointer is
never cleared. While the channel reset is seen in the core domain, the
read pointer follows the synchronized write pointer, which empties the
FIFO and brings the read pointer to 0. A core reset alone drains the FIFO
instead (section 3.3).

3.1 Ports During Reset
----------------------

Every valid and ready output of either level is the AND of its register
and the views of the logic behind it (interface 1.3). The gate is one AND
gate after the port register. Its view is the one that clears that
register, so no port accepts a transfer while the logic behind it is in
reset, and the register agrees with the port about every transfer. The
following table gives the views.

=====================================  =========  ==========================
Outputs                                Level      Gated by
=====================================  =========  ==========================
desc_ready, dsc_valid, xreq_tx_ready,  top        the top's core view
xreq_rx_valid, xrsp_tx_ready,
xrsp_rx_valid
dsc_ready, xreq_tx_valid,              partition  core view
xreq_rx_ready, xrsp_tx_valid,
xrsp_rx_ready
cmd_valid                              partition  core view and channel in
                                                  core view
cpl_ready                              partition  channel view
=====================================  =========  ==========================

A port closes after the second or third edge of its clock after the pin
falls, and after the second in zero-delay simulation. A transfer at an
earlier edge completes normally, and what it brought into the domain is
cleared or flushed with the rest of the domain's state. The top and each
partition resolve ``core_rst_n`` in synchronizers of their own, so the
two ends of a descriptor or crossbar link can close one edge apart. A
transfer needs both ends open, and each end clears its registers at the
edge after it closes, so both ends agree on every transfer.

``cmd_valid`` takes ``chN_rst_n`` through the channel-in-core view
(``u_chan_reset_to_core``). The same synchronizer flushes the pick and
command registers, returns ISSUED entries to READY and clears the
outstanding bits, so the port, the command register and the record of
each transfer see the channel reset at the same ``core_clk`` edge. A
separate synchronizer for the port would resolve on its own and could
close or reopen one edge apart from the issue logic. Section 5.4 gives
the fate of a command transferred before the port closes.

Each port gate takes the one view of its domain. A copy of the view's
second stage for a group of ports could resolve a metastable first stage
differently, and a third stage for one group would put that group into
reset one edge after the rest of the domain, apart from the command
register and the retry state machines that must agree with it. The path
from the view flip-flop to the port is therefore a timed path with the
port's own budget (section 10).

3.2 Minimum Length
------------------

A reset must last long enough for its views to clear every register that
they reach, with the coarse gates open, in every domain that it must
reach. A view asserts at the second or third edge after the pin falls and
releases at the second or third edge after it rises, so a reset of n
cycles of the view's clock is seen at n - 1 edges at least. A view must be
seen at one edge for its gate to open and at two clearing edges, which
takes a reset of 4 cycles. The late views are in the enables of the gates
behind them, so a late view needs only one edge for its gate. The
following table derives the minimum lengths that interface 1.1 states.

==========  ===============================================  =========  ========
Reset       Path that must complete                          Needs      Minimum
==========  ===============================================  =========  ========
core_rst_n  core views of the partitions and of the top,     4 core     8 core
            gate and two clearing edges                      cycles     cycles
core_rst_n  core late view, gate and stale bits set          3 core     8 core
                                                             cycles     cycles
chN_rst_n   channel and channel late views, gate and two     4 chan     8 chan
            clearing edges                                   cycles     cycles
chN_rst_n   channel in core view, gate and two clearing      4 core     16 core
            edges                                            cycles     cycles
chN_rst_n   write pointer cleared at the fourth channel      13.75 ns   20 ns
            edge (10 ns), cleared pointer through its
            synchronizer (3 core edges, 3.75 ns), both
            before the release
==========  ===============================================  =========  ========

The last beat that can be taken after a raw channel assertion is taken at
the third channel edge, and the write pointer is cleared at the fourth
edge at the latest. The read side follows the write pointer from the
fourth core edge after the assertion until the second core edge after
the release, so it reaches the cleared pointer 15 ns after the assertion
at the latest, and every beat is flushed within the 20 ns minimum with
6.25 ns to spare, the smallest margin of the table. At power-up all
resets are asserted together for at least 20 ns, which also clears the
tag bits (section 5.4). The clear of the write pointer needs no core
reset, so the two resets may be asserted and released in any order.

The release is ordered as well. The following list gives the edges,
counted after the pin rises, at which the flush ends and each output
opens again. The higher
figure applies when a synchronizer misses the first edge after the
release.

* The core side stops flushing after the second or third core edge
  (3.75 ns at the latest).
* ``cpl_ready`` rises after the fifth or sixth channel edge (more than
  10 ns), after the channel view (two edges), the channel late view (two
  more) and its register (one more). The FIFO is empty by then, so nothing
  else holds it low, and no beat taken after the reset is flushed.
* ``cmd_valid`` reopens with the channel-in-core view. The pick and
  command registers take two more edges, so it rises after the fourth or
  fifth core edge when a read is ready for a free die.
* After ``core_rst_n`` is released, ``xreq_rx_ready`` of a partition and
  ``xreq_tx_ready`` and ``xrsp_tx_ready`` of the top rise with their
  views, after the second or third core edge, because they read the empty
  buffers behind them. ``xrsp_rx_ready`` is a register and rises one edge
  later.
* The banks sweep for 256 cycles from the release of the core view.
  ``dsc_ready`` rises after the 259th or 260th core edge and ``desc_ready``
  one edge after the last partition's, after the 260th or 261st.

After ``core_rst_n`` is released, the core late view releases two edges
after the core view, so completions that arrive in those two cycles are
still drained as stale, and no command can be issued before the sweep
ends.

3.3 State After Reset
---------------------

The following table gives the state of each unit after each reset alone.
Interface 1.2 gives the state seen at the ports.

===================  ===================================  ======================
Unit                 After core_rst_n                     After chN_rst_n
===================  ===================================  ======================
rrs_desc_dist,       cleared, desc_ready low until every  not affected
rrs_cfg_decode       partition has shown dsc_ready
rrs_xbar             cleared, every round-robin pointer   not affected
                     at port 0
rrs_roq              every entry free                     every ISSUED entry of
                                                          the channel back to
                                                          READY, step kept
rrs_retry_fsm        owner and step cleared;              outstanding and stale
                     outstanding and tag kept; stale set  cleared, tag kept
                     where outstanding is set
rrs_retry_table      step count 0, every delta 0          not affected
rrs_bank             in-flight table empty, then the      not affected
                     sweep writes zero into all 256 rows
                     of both SRAMs (256 cycles)
rrs_cpl_cdc          assembly cleared, FIFO drained one   beat framing at beat
                     beat per cycle, completion register  0, write pointer
                     retired as stale                     cleared, assembly and
                                                          completion register
                                                          cleared, read side
                                                          flushed
rrs_roq pick,        pick register, command register      pick register,
rrs_cmd_out          and skid empty                       command register and
                                                          skid empty
===================  ===================================  ======================

The outstanding, tag and stale bits are not cleared by a core reset, and
they stay live while it lasts, so no completion is lost in one. The
channel side keeps taking beats, and every beat carries the die of its
completion. The core side pops one beat per cycle and assembles nothing.
Each beat 3 that it pops clears the outstanding and stale bits of its
die, because every read outstanding during a core reset was issued before
it. A completion already in the completion register is retired in the
same way. After the reset, the core side discards beats until the next
beat 0, and a beat 3 among them still frees its die if the die is stale.
A die is therefore freed by its completion whether the beats arrive
before, during or after the reset, or straddle either end of it.

The completion path takes no reset from the core view. The
channel-in-core view flushes the FIFO read side, the assembly and the
completion register, and the core late view turns the read side into the
drain, in which nothing is assembled. In the two cycles between the core view and the core late view
they work as usual, so a completion whose last beat is popped then is
assembled. The completion register is decided again in every cycle. A
completion that waits there for ``rrs_xport``, which the core view has
cleared and which never takes it, is retired as stale when the core late
view asserts, and frees its die.

4 Top Level
===========

The top level holds three units on a horizontal spine between the two
rows of partitions, listed in the following table.

==============  ===========================================================
Unit            Function
==============  ===========================================================
rrs_desc_dist   Ingress register with skid buffer at the spine centre,
                decode of kind and channel, drop of malformed descriptors,
                one dsc output register per partition
rrs_cfg_decode  Checks configuration packets (interface 3.2) and passes
                valid ones to every partition
rrs_xbar        Request and response networks, 8x8 each, with an input
                register at the spine centre and round-robin arbitration
                per destination port
==============  ===========================================================

The ingress buffer holds two descriptors, because ``desc_ready`` is
registered. The head is decoded in the cycle after the transfer. A read
goes to its channel's dsc output register, which loads when it is empty
or being emptied at the same edge. A configuration packet waits until all
eight output registers are free at the same edge and is written into all
eight unchanged, so it reaches every partition before any read that
followed it (interface 3.2). A malformed descriptor takes one head cycle
and is dropped, and never reaches a partition. Head-of-line blocking is
accepted to keep the ingress small, so a read for a partition whose queue
is full holds back the descriptors behind it.

After a core reset ``desc_ready`` stays low until every partition has
shown ``dsc_ready`` at least once, and rises two edges after the last of
them. Each partition holds ``dsc_ready`` low until its sweep has ended.

4.1 Crossbar
------------

Each network has eight input ports and eight output ports. The input
buffer of each source at the spine centre holds two beats, because its
ready is registered. Each destination port has a round-robin arbiter over
the eight sources, in which a source takes the lowest priority after the
last beat of its packet, and source 0 comes first after reset. A request
packet of two beats keeps its grant until its last beat, and the output
stays idle if that beat has not yet arrived. A grant is also frozen while
the destination's valid waits for its ready, so valid is never withdrawn.
The switched output goes straight into the destination partition's rx
input register, so every spine wire has one full cycle and the top adds
exactly one register per network crossing. Order is kept per source and
destination pair. A beat granted ahead at the same destination adds one
cycle.

The following table gives the request sideband, ``xreq_tx_side[33:0]``.
The partition receives bits 33:3 as ``xreq_rx_side[30:0]``, without the
destination. Fields that a kind does not use are 0.

=======  ===========  =========================================
Bits     Field        Meaning
=======  ===========  =========================================
2:0      dest         owner partition, sb[2:0]
3        last         last beat of the packet
4        kind         0 lookup, 1 update
5        bank         sb[3]
13:6     row          {sb[7:4], wl[7:4]}
16:14    level        read level (update)
24:17    applied      applied offset of the level, signed (update)
27:25    source       requesting partition (lookup)
33:28    entry        requesting reorder queue entry (lookup)
=======  ===========  =========================================

A lookup is one beat with data 0. An update is two beats: beat 0 carries
bins 0 to 7 and beat 1 bins 8 to 15, bin i of a beat in bits 8i+7:8i,
each an 8-bit saturated count.

The following table gives the response sideband, ``xrsp_tx_side[8:0]``.
The partition receives bits 8:3 as ``xrsp_rx_side[5:0]``.

=======  ======  ================================
Bits     Field   Meaning
=======  ======  ================================
2:0      dest    the lookup's source partition
8:3      entry   the lookup's reorder queue entry
=======  ======  ================================

Response data holds the offsets o[0] to o[6] in bits 55:0 (level k in bits
8k+7:8k) and the confidence in bits 63:56. Every lookup goes through the
crossbar, including one to the partition's own banks, so the round trip
does not depend on the owner.

5 Channel Partition
===================

The following table lists the units of one partition.

==================  ============================================  ==============
Unit                Function                                      Main state
==================  ============================================  ==============
rrs_roq             Allocates an entry per read, requests its     ROQ_DEPTH
                    estimate, issues the oldest READY entry       entries, age
                    whose die is free                             matrix
rrs_retry_fsm (8)   One per die: owner entry, step, applied       per die
                    offset, outstanding, tag and stale bits
rrs_retry_table     Up to 16 steps of seven signed deltas and a   16 x 56 bits,
                    step count                                    count
rrs_valley          Valley search and update arithmetic, one      4 stages
                    shared by both banks
rrs_bank (2)        Grant, row compare, SRAM enable, bypass,      8 in-flight
                    write-back, initialization sweep              updates
rrs_cpl_cdc         Beat framing on chan_clk, asynchronous        8 entries,
                    FIFO, assembly of four beats, 12-to-8-bit     Gray pointers
                    saturation
rrs_cmd_out         80-bit command register                       skid buffer
rrs_xport           Receive buffer, crossbar packing, response    5-slot
                    queue and routing                             response
                                                                  queue
==================  ============================================  ==============

SRAMs, clock gates and synchronizers are used only through their wrappers
(``rrs_sram_256x64``, ``rrs_sram_256x128``, ``rrs_clock_gate``,
``rrs_sync``, ``rrs_reset_sync``).

5.1 Superblock Interleave
-------------------------

The estimate of a read is held by partition ``sb[2:0]``, bank ``sb[3]``,
row ``{sb[7:4], wl[7:4]}``. Each bank has 256 rows, so the sixteen banks
hold the 4,096 superblock and wordline-group pairs once each. Consecutive
superblocks fall in different partitions, which spreads the estimate
traffic of a normal workload over the crossbar. A sweep of one superblock
sends all its traffic to one bank (section 6.4).

5.2 Reorder Queue and Issue
---------------------------

The partition's descriptor input has a head register and a skid
register. A read at the head takes the lowest free entry, in state
LOOKUP, and its lookup is taken by ``rrs_xport`` at the same edge.
``xreq_tx`` is the head of a two-entry buffer whose ready is a
flip-flop, so ``xreq_tx_ready`` reaches no further than that buffer, and
the reorder queue and the descriptor input see only registered state. An
empty buffer loads ``xreq_tx`` at the same edge, so the buffer adds no
cycle to the round trip.

A configuration packet is written into the retry table at the edge after
it is accepted, from the head register or from the skid register,
whichever took it. A packet enters the skid only behind a read that holds
the head, because the queue is full or the lookup port is busy, and it is
written from there without waiting for that read. It never moves to the
head, so the two registers never hold a packet in the same cycle.
``dsc_ready`` falls when the skid register would be filled. Behind a
waiting read it stays low until that read leaves, and behind a
configuration packet for one cycle. It stays low from a core reset until
both banks have ended their sweep. The partition does not check
descriptors again, because the top drops malformed ones.

An entry holds die, sb, wl, level, the estimate offsets and a state
(FREE, LOOKUP, READY, ISSUED). Age is the order of allocation, kept in a
triangular age matrix. The response writes the offsets and moves the
entry to READY. A response for an entry that is not in LOOKUP is ignored.

Reads of one die are issued in the order of allocation, which is the
order in which the partition accepted them (interface 6.3). A register
per die holds the die's youngest entry and whether it is still allocated.
At allocation an entry records that entry as its predecessor and sets a
wait bit when the predecessor is still allocated. The wait bit clears
when the predecessor is freed. Reads of one die end in allocation order,
so the predecessor is the last of the older reads of the die to end. The
wait bit is a register, so the pick cycle gains one input per entry and
no compare between entries.

Each cycle the queue picks the oldest READY entry that does not wait,
whose die has no read outstanding and is not owned by another entry. The
picked entry becomes ISSUED and owns its die until the read ends, so a
retrying read keeps its die. The pick register loads only when the
command register has room. The command is formed from the pick register
and registered in ``rrs_cmd_out`` at the next edge, which has an output
register and a skid register. Eight reads to eight free dies give
commands on eight consecutive cycles.

A command is issued when it is transferred at the port. The transfer sets
the die's outstanding bit and its tag bit at its own edge. Setting them at
the pick instead would mark a die stale for a command that a core reset
discarded inside the partition, and that die would wait for a completion
that never comes.

``cmd_valid`` is gated by the two views that clear the command register
(section 3.1), and a send is recorded only when the gated valid and
``cmd_ready`` are both 1. The record is therefore exactly the set of
transfers at the port, whatever the phase of a reset. A core reset
asserted after a send marks the die stale when the core late view
asserts, two edges after the port has closed.

5.3 Retry Steps
---------------

A read is issued first at step 0, with its estimate's offsets. At step s
(1 to 16) each offset is the estimate's offset plus delta k of table step
s-1, saturated to -128 and +127 (interface 4.1). The estimate from the
read's lookup is kept for all of its retries. The table is read when the
command is formed, so a packet accepted at edge E is written at edge E+1
and reaches every command that enters the command register at edge E+2
or later. The read in the pick register at edge E and the two commands
in the command register and its skid can keep the old offsets
(interface 6.4). The retry bit of the command is 1 when the step is not
0.

The retry state machine of the die keeps the applied offset of the read's
level, because the bins of the completion are measured around it and the
update needs it. On an accepted completion the read ends if pass is 1 or
its step has reached the step count. Otherwise it returns to READY at the
next step. The outcome of each completion is given in interface 5.1 to
5.3.

5.4 Tags, Outstanding and Stale Bits
------------------------------------

Each die has an outstanding bit, a tag bit and a stale bit. The first
two are kept through a core reset, and a core reset marks every die whose
outstanding bit is set as stale. A completion is decided in this order:

1. If the die has no read outstanding, it is dropped.
2. If the die is stale, or the core late view shows the reset asserted,
   it is dropped and clears the outstanding and stale bits, whatever its
   tag. The die then
   takes a new command.
3. If its tag differs from the die's tag bit, it is dropped.
4. Otherwise it is accepted, and waits until ``rrs_xport`` takes the
   second beat of its update. The outstanding bit is then cleared, and the
   read either ends or returns to READY at the next step.

A dropped completion leaves the completion register in one cycle. Because the bits are kept, two core resets
in a row still leave the die busy until its completion arrives, and no
command is sent to a die whose sequencer is still serving a read. This
replaces a one-bit epoch carried in the command, which two core resets
would bring back to its old value.

A channel reset clears every outstanding and stale bit of its channel,
and the sequencer must abandon every command that it has accepted and
any completion it has partly sent (interface 4). The pick register, the
command register and its skid, and the completion assembly are flushed.
Every ISSUED entry returns to READY with its step and its die kept, and
is issued again after the reset. The tag bits are kept, so the reissued
command carries the inverse of the abandoned command's tag, and a late
completion of the abandoned command is dropped by rule 3. The tag bits
are cleared when both resets overlap, as interface 1.2 gives.

``cmd_valid`` stays open until the channel reset reaches the core domain,
so a command can still be transferred at the first two or three core
edges after ``chN_rst_n`` falls. It is recorded like any other, and the
sequencer drops it, because it takes it while ``chN_rst_n`` is asserted
(interface 4). The channel-in-core view clears the outstanding bit that
the transfer set one to three edges later and returns the entry to READY.
The read is issued again after the reset with the inverse tag, so it runs
once and its die waits for no completion of the dropped command. A
command taken before the assertion is abandoned by the sequencer and
issued again in the same way.

5.5 Completion Path
-------------------

The receive side on ``chan_clk`` takes a beat when ``cpl_valid`` and
``cpl_ready`` are both 1, and writes it into an 8-entry asynchronous FIFO
with its beat number and the die of its completion. The die is taken from
beat 0 and registered for beats 1 to 3. Beat framing is counted in the
channel domain and is reset by the channel reset alone. The core side
reads the FIFO, discards beats until a beat 0, assembles beats 0 to 3,
saturates each 12-bit bin to 255 and passes die, tag, pass and sixteen
8-bit bins to the retry state machines. An accepted completion sends a
two-beat update to the owning bank through ``rrs_xport``.

The first beat of the update copies its header (sb, wlg, level and
applied offset) into ``rrs_xport``, and the second beat is sent from that
copy and from the bins of the completion register. While the second beat
waits, the last beat of the next completion is not popped, so those bins
stay in place. A channel reset that reaches the core domain between the
two beats clears the completion register and returns the read to READY
at the same step, but the update still leaves whole, with the header and
bins of its own completion. Its second beat retires nothing, because no
other completion can have entered the register. This is the second
outcome of interface 1.2. A completion flushed before its first beat has
left gives the first.

A beat 3 that is popped without its beat 0 (during a core reset, or after
one) is registered with its die for one cycle and clears that die's
outstanding and stale bits when the die is stale or the core late view is
asserted. The completion FIFO word is 69 bits wide (beat 2 bits, die 3
bits, data 64 bits).

6 Estimate Access
=================

A lookup reads the 256x64 SRAM of the owning bank and returns one 64-bit
response. An update carries its header in the request sideband and the
sixteen saturated bins in two beats. The owning bank reads both SRAMs,
runs the valley estimator and writes both back.

6.1 Receive Path
----------------

Requests from the crossbar enter a two-beat buffer in ``rrs_xport``,
whose ready is the empty skid slot. Beat 0 of an update leaves the head
in the cycle it arrives and is parked, and that cycle grants nothing, so
both banks' SRAMs are free for a write-back. A lookup, or the last beat
of an update, is a request for the bank given by its bank bit and leaves
the head when that bank grants it. Requests are served in arrival order,
so a stalled request for one bank also holds back a request for the
other. Because an update takes two beats of a port that carries one beat
per cycle, two update grants in a partition are at least two cycles
apart. The shared valley estimator, the count write buffer and the
same-row bypass rely on this.

6.2 Bank Pipeline
-----------------

Each bank has an in-flight table of 8 entries, allocated and retired in
grant order. An entry holds valid, live and busy bits, the row, and the
new offsets and confidence once they are ready. An entry is live while it
is the youngest update of its row, so at most one live entry holds a row.
It is busy from its grant until its result is written into it.

The following table gives the pipeline. Cycle G is the cycle in which a
request is at the head of the receive buffer. It is the partition's
critical cycle, because the grant, the row compare and the SRAM enable
must all settle in it.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
G      Grant. The row is compared with every live entry. The estimate
       SRAM (256x64) is read only without a match. The count SRAM
       (256x128) is read by every granted update. An update takes the
       tail entry, and a live entry of the same row stops being live.
       Minimum search over the returned bins, first two levels.
G+1    SRAM data. Minimum search, last two levels, valley offset, decay
       of the stored counts. An uncontended lookup is registered into
       ``xrsp_tx``.
G+2    Stored offsets and confidence arrive. Blend of the level's offset,
       first half of the spread search over the new counts.
G+3    New confidence. The result is written into the entry and the new
       counts into the count write buffer at the end of the cycle.
=====  ===================================================================

The grant does not wait for the compare. An update is not granted while
the table is full, even one whose row is in it, to keep the compare out of
the grant. A lookup is granted only while fewer than five lookups of the
partition wait for ``xrsp_tx``, which is the head of a queue of five, so
no response is lost whatever ``xrsp_tx_ready`` does.

The data of a row that is still in flight comes from the youngest update
of that row, by the bypasses in the following table.

================  =====  ==================================================
Data              Cycle  Source, first that applies
================  =====  ==================================================
stored counts     G+1    the same-row update granted two cycles earlier,
                         now in G+3; the count write buffer if it holds
                         the row; the count SRAM
stored estimate   G+2    the live entry that matched at G (finished,
                         because it was granted two or more cycles
                         earlier); the estimate SRAM
lookup response   G+1    the estimate SRAM, or a matched entry that is no
                         longer busy
lookup response   G+3    a matched entry that was busy at G, or any lookup
                         held back by another lookup in G+3
================  =====  ==================================================

A run of updates or lookups to one row is therefore granted at one per
cycle. Only one lookup answers per cycle, and a lookup in G+3 has
priority over one in G+1 in either bank. A lookup that meets an unfinished
update is answered at G+3 instead of G+1, which adds 2 cycles to its
round trip.

Write-back is in grant order. The head entry, once it is not busy, is
written into the estimate SRAM in any cycle in which G does not read that
SRAM. A head entry that is no longer live is retired without a write,
which is how a younger update replaces the pending write-back of an older
one. A head entry that has waited 8 cycles holds back every grant of its
bank for one cycle, and takes that cycle. New counts wait in a one-row
write buffer and are written into the count SRAM in the next cycle in
which it is not read, at most two cycles after the result, because
lookups never read it and updates read it at most every second cycle.

After a core reset each bank writes zero into all 256 rows of both SRAMs,
one row per cycle, and grants nothing until it has finished.

6.3 Valley Estimator
--------------------

One valley estimator in ``rrs_xport`` serves both banks of a partition,
because updates are granted at most every second cycle. It applies the
update arithmetic of interface 6.1. The minimum is found on the sixteen
returned counts of the update's own level, never on the stored decayed
counts, so a row that alternates between levels does not pull one level
towards another's valley. The decay of the stored counts is a separate
step. The minimum search is a four-level compare tree in which the lower
index wins a tie. The blend uses the confidence that the row held before
the update and always lies between the old offset and the valley offset,
so it needs no saturation. A decayed count never exceeds 255.

6.4 Round Trip
--------------

The estimate round trip is limited to 11 cycles without contention. The
following table gives the stages of an uncontended lookup. They take 8
cycles. A lookup that meets an unfinished update is answered at G+3
(section 6.2), which gives 10 cycles in the bank alone. The testbench's
``latency`` run measured 11 at a hazard (commit 5e396d6), because a
lookup sent while an update is in flight also waits behind the update's
second beat at the owner's crossbar port. Against the limit of 11, the first
leaves 3 cycles for timing repair and the second none.

=====  =============  ==================================================
Cycle  Place          Step
=====  =============  ==================================================
0      requester      lookup registered in xreq_tx
1      spine centre   registered at the request network input
2      owner          arbitrated, switched, registered in xreq_rx
3      owner bank     granted, compared, SRAM enabled
4      owner bank     SRAM data registered in xrsp_tx
5      spine centre   registered at the response network input
6      requester      arbitrated, switched, registered in xrsp_rx
7      requester      offsets written into the queue entry, entry READY
=====  =============  ==================================================

The descriptor path is counted from the edge at which the descriptor is
transferred at the top port (edge 0), which writes it into the ingress
register. It is in the top's dsc output register for its partition at
edge 1 and in the partition's dsc input register at edge 2. The lookup is
in xreq_tx at edge 3 (cycle 0 above), the entry is READY at edge 10, the
pick is registered at edge 11 and the command register is loaded at
edge 12. With ``cmd_ready`` at 1 the command is transferred at edge 13.
The descriptor to command latency, from transfer to transfer, is
therefore the round trip plus 5 cycles: 13 cycles uncontended and at
most 16 at a same-row hazard, the limits of interface 7. A lookup that
asks for xreq_tx in the same cycle as its own partition's update to the
row waits for both update beats, and its descriptor reaches the command
port in at most 17 cycles. A testbench finds the round trip as that
latency less 5.

Updates to different rows need a read and a write of single-port SRAMs
each, so a bank serves them at one per two cycles, which is also the rate
at which a 64-bit port delivers two-beat updates. A read sweep of one
superblock sends every lookup and update to one partition's port, and the
block then completes about one read per three cycles, because the owner
partition's request port carries the lookup and both update beats of
every read.

7 Protocol Models
=================

Two Murphi models check the ordering rules, run by ``make model`` outside
CI. The message model has two requesters, one bank and two rows, with
lookups, two-beat updates, per-path order, backpressure and a core reset
with completions in flight. The bank model follows the bank pipeline of
section 6.2 cycle by cycle, with its in-flight table, bypasses, merged
write-backs and write-back priority. Both check that a lookup returns the
latest update granted before it, that no update is lost, that the
in-flight table never overflows and that nothing deadlocks.

The following table gives the results of ``make model``.

==========  =========  ===========  ========  =========
Model       States     Rules fired  Time (s)  Result
==========  =========  ===========  ========  =========
rrs_msg     2,143,886  11,773,676   123       no error
rrs_bank    461,403    5,536,836    75        no error
==========  =========  ===========  ========  =========

The models settled four rules that the plan left open, and each was shown
to fail without its rule:

* the outstanding bit is set when a command is transferred at the port,
  not when it is picked, or a core reset that meets a command in the
  command register leaves its die busy for ever (section 5.4);
* a core reset must not drop completions, or a stale die is never freed
  and its reads deadlock. Completions are drained during the reset and
  free their dies (section 3.3);
* a crossbar port stays with an update from its first beat to its last,
  or a lookup from another partition falls between the beats (section 4.1);
* two lookups must never capture data in the same cycle. The model holds
  the lookup data stage while a lookup waits at a hazard. The design
  instead answers lookups through a short response queue (section 6.2),
  which the model does not cover.

The message model leaves out the descriptor distribution, configuration
packets, the second bank, more than one die a channel, more than one retry
step and the beats of a completion. The bank model has four in-flight
entries instead of eight, two rows, and one version number for the
estimate and the decayed counts of a row, so the separate count write
path of the design is not covered. At most four updates of one bank were
in flight in the modelled pipeline, so an eight-entry table never fills
there. The lost-completion counterexample is a directed case of the
``core_reset`` run, and the ``latency`` run moves a lookup cycle by cycle
against an update to its row. The other counterexamples have no directed
case in the testbench yet.

8 Scan
======

Every register is a scan flip-flop, the stages of the reset
synchronizers included. The following table gives the chains.

===========  =============  =========  ====================================
Chains       Ports          Clock      Registers
===========  =============  =========  ====================================
4N to 4N+2   scan_in[4N+k]  core_clk   core registers of partition N
4N+3         scan_in[4N+3]  chN_clk    channel registers of partition N
32 to 35     scan_in[32+k]  core_clk   the top's own registers
===========  =============  =========  ====================================

A partition has ``scan_in[3:0]`` and ``scan_out[3:0]``, chains 0 to 2 on
``core_clk`` and chain 3 on ``chan_clk``. The chains are stitched after
placement, so the RTL ties the scan outputs low. In shift mode every clock
gate is open and every reset synchronizer of a pin's own domain is
bypassed.

9 Floorplan
===========

The top level is two rows of four partitions around a horizontal spine.
Channels 0 to 3 form the north row and 4 to 7 the south row, each from
west to east. The north row is placed R0 and the south row MX, so every
partition's crossbar, descriptor and clock pins face the spine and its
command and completion pins face outward.

9.1 Partition
-------------

Each partition holds four SRAMs, listed in the following table with the
kit's macro sizes.

=================  ======  ================  ============
Macro              Count   Size (um)         Area (um2)
=================  ======  ================  ============
fakeram_256x64     2       16.72 x 42.00     702
fakeram_256x128    2       16.72 x 84.00     1,404
Total                                        4,213
=================  ======  ================  ============

A partition holds about 8,500 flip-flops. The reorder queue takes about
3,200 (32 entries of about 85 bits and a triangular age matrix), the bank
side about 3,000 (two in-flight tables of 8 rows and estimates, the valley
pipeline, the receive buffer and the response queue), and the retry
table, the completion FIFO and the descriptor and command registers about
2,300. At about 0.36 um2 per scan flip-flop and about 0.09 um2
for each of the other 17,500 cells, the standard cells take about
4,600 um2. With the SRAMs that gives about 8,800 um2, which at 54%
utilization needs 16,400 um2. At the planned two-to-one aspect this is
about 90 x 180 um. These cell areas are estimates, and the outline is set
from the measured area of the first synthesis.

Drawn as placed in the north row, the four SRAMs stand against the west
and east edges in the southern two thirds, with their pins facing the
centre. Bank 0 is on the west and bank 1 on the east, and in each column
the 256x64 is nearest the spine. Each column is 126 um tall, so the north
54 um of the partition is free of macros. The bank controllers and the
valley estimator sit between the columns near the spine, the reorder queue
and retry machines in the middle, and the completion FIFO and command
register at the north edge.

The crossbar, descriptor, clock, reset, part_id and scan pins of a
partition are on its spine edge, about 425 pins in all (section 9.2). They
fit between the two SRAM columns on M5 at twice the track pitch (0.096 um),
which takes about 41 um of the 56 um between the columns. The command and
completion pins, ``chan_clk`` and ``chan_rst_n`` are on the outward edge.

9.2 Spine
---------

The spine is sized by the cut at its centre. The following table counts
the nets that cross it, for the four partitions on one side.

=============================================  =====
Nets                                           Count
=============================================  =====
xreq_tx (valid, 64 data, 34 sideband, ready)   400
xreq_rx (valid, 64 data, 31 sideband, ready)   388
xrsp_tx (valid, 64 data, 9 sideband, ready)    300
xrsp_rx (valid, 64 data, 6 sideband, ready)    288
Descriptor bus and its handshakes              72
Scan and test                                  about 30
Total                                          about 1,480
=============================================  =====

The count takes each partition's dsc output register as placed near its
partition, so one 64-bit descriptor bus runs along the spine. If those
registers stayed at the centre, the descriptor nets would grow to 264.

M4 and M6 give 20.8 and 15.6 horizontal tracks per micrometre, 36.4 in
all. At 70% use the signal nets need about 58 um, or 66 um with the
descriptor registers at the centre. The top's floorplan script counts
1,738 nets across the centre line, sideband and scan included, and at
25.5 usable tracks per micrometre sets the spine to 70.2 um on the track
grid. That leaves room for the 66 descriptor nets of the ECO revision,
the spine-centre registers and the top's own cells. A trial global route
of the placed top (runs T1 and T2) had no overflow, with 51.9% of the M4
tracks on the centre line in use (run T1).

9.3 Top Level
-------------

The top was planned at about 400 x 440 um: four partitions of 90 um,
three channels of 10 um and two 5 um edge strips across, and two
partitions of 180 um, the spine, two 5 um strips that hold the port
buffers of each channel beyond its partition, and a 3 um gap between each
row and the spine from south to north. Built from the partition's
abstract and the 70.2 um spine, the die is 412.13 x 457.92 um with
channels of 10.37 um (run T2, commit 30faaac).

The spine's west end holds ``core_clk``, ``core_rst_n``, ``scan_en``,
``test_mode`` and the scan chains, and keeps a free window for the 66
descriptor pins of the ECO revision. The spine's east end holds the
descriptor pins. Each channel's pins, ``chN_clk`` and ``chN_rst_n``
included, lie on the die edge beyond its partition. Partitions route M1
to M6, and the top routes to M7.

10 Port Budgets
===============

Port budgets are counted from the mean clock arrival at the port
registers, not from the clock port, so the insertion delay does not eat
into them. A path at an output port has the period less the setup
uncertainty and the output budget, after its register's own clock
arrival, for clock-to-output, the reset gate, the wire and the port
buffer. An input path has the same time less the register's setup. The
following table gives these figures.

=====================  =====  ==========  ===========  =============
Ports                  Clock  Budget      Period       Left inside
=====================  =====  ==========  ===========  =============
desc_*                 core   563 ps      1,250 ps     647 ps
ch*_cmd_*              core   500 ps      1,250 ps     710 ps
ch*_cpl_*              chN    1,000 ps    2,500 ps     1,460 ps
desc_* (ECO)           core   688 ps      1,250 ps     522 ps
ch*_cmd_* (ECO)        core   625 ps      1,250 ps     585 ps
=====================  =====  ==========  ===========  =============

Every switching top port has the driver BUFx4_ASAP7_75t_L and a load of
10 fF in every mode. The descriptor ingress register sits at the spine
centre, so the descriptor ports have about 200 um of wire from either end
within the 522 ps left at the ECO budget. Read-command outputs leave the partition straight
from flip-flops at its outward edge, 5 um from the die edge.

The reset gate of a valid or ready output has a second timed input, the
reset view of its domain (section 3.1). That view flip-flop also drives
the synchronous resets and gate enables of its level, so the port gates
must take a branch of their own off it, ahead of that tree, and the path
from it to the port must meet the same figure as the port register
(``cmd_valid`` about 180 um from the partition's spine edge, and
``desc_ready`` at either end of the spine from the top's view). This path
is checked by sign-off's port budgets at both revisions, and it has not
yet been timed.

11 Power
========

The partition grid has M1 and M2 rails and M5 and M6 straps, with M5
straps over the SRAMs to reach their M4 supply pins, and its supply pins
on M6. The top adds M7 straps over the whole die, which join the
partitions' M6 straps. The static drop limit of 3% is shared out as 2.0%
inside a partition and 1.0% in the top level, because the drops add. The
drop analysis takes 2.0 mW for each 256x64 macro and 3.5 mW for each
256x128 macro.

LVT is the primary threshold voltage (flip-flops, clock buffers, clock
gates, taps and ties). RVT takes logic with slack, to save leakage, and
SLVT only the critical paths, at most 35% of cells.

12 Verification
===============

The Python reference model (``model/rrs_model.py``) was written from this
specification and the interface specification before the RTL. It covers
descriptor decode, configuration packets, the estimate table with the
sweep and the update arithmetic, the retry rules, tags, outstanding and
stale bits, and both resets, at transaction level. A read takes its
estimate when it is accepted, so a test that compares offsets exactly
must let every update to the row be granted before the next read of the
row is accepted. ``python3 model/rrs_model.py --selftest`` checks the
model against worked cases.

``model/make_cases.py`` writes ``tests/cases/estimate_sequence.txt``, a
fixed sequence of reads to one row with the row expected after each
update. It moves the valley to both saturation limits, alternates two
levels with valleys at opposite ends, and crosses the confidence of 128 in
both directions.

The self-checking top-level testbench is written from the two
specifications by another author than the RTL. Its runs cover a sustained
workload, which prints ``FIGURE command_rate_pct`` (read commands over the
eight channels per 100 core cycles, 100 when every channel's completions
arrive back to back), an idle run for the idle power ratio, retries,
configuration, bank hazards, one command per cycle per partition, the
lookup round trip and each reset.

A partition testbench (``tb/rrs_chan_tb.sv``) drives one ``rrs_chan`` at
its ports, with the crossbar and the owner banks modelled at packet
level. It holds ``xreq_tx_ready`` low for as long as a case needs, which
the top's crossbar never does for more than about 15 cycles, and checks
that every estimate update across a channel reset leaves whole, with the
bins of one completion, to the owner of its own row (interface 1.2, 5.1
and 6.2).
In one of its runs the retry table is rewritten at the read's step during
the channel reset, so the reissued command takes a new applied offset
while the second beat of the held update waits. That update must still
carry the header of its first beat (section 5.5).
