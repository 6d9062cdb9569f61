.. ==========================================================================
.. rrs_chan_route.rst -- clock tree and routing of the channel partition
.. ==========================================================================

==============================================
rrs_chan Clock Tree and Routing, Runs C4 to C10
===============================================

The channel partition was taken from placement through the clock tree,
global and detailed routing, fill and GDS (``make chan-final``). The clock
tree hooks take the SRAM clock pins off the tree builder's macro tree and
join each to the nearest leaf of its bank's register tree, read the SDC
again on propagated clocks, and repair setup and hold at both corners with
10 ps of hold margin. Clock nets route on M5 and M6. Each run used eight
(C4) or six (C5) threads.

1 Trial Tree on Run C3
======================

The first tree was built on the placement of run C3 (commit 30faaac). The
flow's repair after the tree stopped at -136 ps of setup and was still
adding hold buffers after 3,300 without improving the worst endpoint, so
the run was stopped. Its reports showed three causes.

* The enable of the queue's coarse clock gate included ``dsc_valid``. The
  port arrives 750 ps after the mean register clock, and the gate's own
  clock arrives about 260 ps earlier than the registers' clock, so the
  gating check failed by 158 ps.
* The free scan enable, left unconstrained in the flow only so that shift
  paths get hold repair, was timed for setup against the clock gates' test
  pins at the core period (-283 ps).
* Scan chains ran strictly by location and hopped between gated branches
  of the tree in almost every stage, so 4,083 scan inputs missed the hold
  margin.

The following lines come from the trial's log::

    0* | ... | -281.852 | -10770.1 | -64862.1 | 1631 | u_chan_gate/u_icg/SE
    final | ... | -135.970 | -9417.6 | -1276.1 | 214 | u_queue_gate/u_icg/ENA
    [INFO RSZ-0046] Found 4083 endpoints with hold violations.

The fixes were: the descriptor input register runs on the free clock and
the queue's gate no longer waits for the port; the flow's SDC keeps the
setup of the free scan enable out of repair (sign-off holds it in both
modes); the chains keep the flops of one clock net together.

Removing the inferred second-stage clock gates was also tried, since
they add a gate level to the deepest branch. Synthesis then gave 45,787
cells against 32,842, because every enable became a multiplexer, and the
attempt was dropped.

2 Runs C4 and C5
================

Run C4 (commit f624094 with the RTL of c219811 before the always-open
gates) added the coarse gates placed beside their clock pins. Run C5
(commit 684483d) added an always-open gate at the root of the free units
of each clock, so that every branch starts at a gate beside the pin.

The following table compares the runs.

=================================  ===============  ===============
Figure                             C4               C5
=================================  ===============  ===============
Cells after synthesis              not kept         33,008
Hold buffers after the tree        1,459            1,010
Setup after the tree repair        met              met
Register clock arrival, SS (ps)    253 to 454       253 to 439
Global-route overflow              0                0
Hold buffers at global route       145              146
Detailed route                     2 markers        see section 3
=================================  ===============  ===============

Clock arrivals are read with the tree's placement parasitics at SS,
including the 5% late derate. The low group (253 ps) is the channel clock
domain and the rest the core clock.

The synthesis report of run C4 was overwritten when its make chain
synthesized the newer RTL, so its cell count is not kept. Its routed
database was kept.

3 Run C6
========

Run C6 (commit 497ca97) differs from C5 only in the SRAM columns, which
now leave four rows between the 256x64 and the 256x128. It reused the
synthesis of C5. Its tree met setup and inserted 871 hold buffers, global
routing had no overflow (20.3% of resources used, 167 more hold buffers),
and detailed routing ended with no marker after 71 minutes on six
threads (217,154 um of wire, 372,452 vias).

The whole sign-off run, ``signoff run signoff/rrs_chan.toml``, passed
every timing item in both modes at every corner, and drc, lvs, routing,
equivalence and the rest. Section 4 lists what it failed. The project's
own checks on the same database gave the following figures.

=====================================  ===============  ===============
Check                                  Figure           Limit
=====================================  ===============  ===============
``make scan-chan``                     0 of 4 failing   0
``make target-utilization``            55.3%            54 +- 3
``make target-clock-chan``, insertion  375.4 ps         310 (plan)
``make target-clock-chan``, skew       71.8 ps          80
=====================================  ===============  ===============

The insertion delay counts each register's clock arrival at SS as the
midpoint of its early and late arrival, with the port driver of the SDC.
The core clock registers arrive from 303.6 to 375.4 ps and the channel
clock registers from 226.0 to 231.2 ps. The deepest branches pass a
coarse gate and an inferred gate, each followed by two or three buffer
levels. Three attempts to shorten them (the inferred gates removed, the
tree builder's clustering settings, the coarse gates placed at the clock
pin with always-open gates for the free units) gave 45,787 cells, no
change, and 454 to 439 ps at the tree, so the plan's 310 ps stays open.

4 Found After Routing
=====================

The gate-level runs of sign-off found that ``scan_swap.tcl`` joined the
inferred clock gates to ``scan_en | test_mode``, so test mode alone opened
them and the bench's test-mode run failed on the final netlist. The
inferred gates now take ``scan_en`` alone (commit 376c1e7), after run C6.

In shift mode, ``test_mode`` holds the enable of the always-open gates
low, and the timer passes no clock through a gate whose enable is held at
a constant. The registers behind those gates are then not timed in shift
mode (8,162 timed endpoints in shift against 14,976 in function mode in
run C5). An enable of ``test_mode | ~scan_en`` is high in both modes and
not constant in the flow. It was made in commit f154449, for run C7 (section 5).

The ECO script ``flow/scripts/eco_timing.tcl`` was tried once on run C5
and stopped during its detailed route, to free memory for the top. It has
not completed a run, and runs C7 to C9 did not need it.

5 Runs C7 and C8
================

Run C7 (commit f154449, eight threads, from synthesis) took the RTL
changes that the runs of section 4 and the idle-power target called for:
the always-open gates take ``test_mode | ~scan_en``, and the valley
pipeline, its bank tags and the crossbar response word load only with a
word. It gave 32,998 cells after synthesis and a core of 93.96 x 184.68 um
at 53.8% (die 96.12 x 189.00 um), routed with no marker in 46 minutes
(232,106 um of wire). Shift mode now times the registers behind the
always-open gates: 30,488 timed endpoints against 24,405 in run C6.

Its whole sign-off run passed timing in both modes (setup +2.7 ps, hold
+1.3 ps) and the test-mode gate-level run, and failed electrical: 47 pins
over the 320 ps slew limit at every corner, behind a repair buffer with
77 loads. ``make target-clock-chan`` read core_clk registers from 353.4
to 450.1 ps, a skew of 96.7 ps against the limit of 80. The latest
registers (bank 0's ``entry_row``) sat behind six delay buffers of the
tree builder; the earliest (the reorder queue) behind none. At the tree,
with placement parasitics, the arrivals already spread from 417 to
515 ps.

Run C8 (commit d1944c0) started again from C7's placement with three
changes: ``clock_balance.tcl`` after the tree, a slew margin of 20% in
repair, and setup and hold margins of 10 and 15 ps. The balance step took
22 of the builder's delay buffers out of late branches (407 to 504 ps)
and raised early branches by 29 BUFx12 pads into the 40 ps below the
latest register (441 to 504 ps). ``make target-clock-chan`` then read
398.4 to 434.6 ps, a skew of 36.3 ps. The tree needed 2,235 hold buffers
against 1,332. Sign-off read setup +31.8 ps and hold +4.3 ps and passed
electrical, but the pads' nets had the names of their cells, which the
sign-off's netlist reader refuses (``Cannot add cell `\clk_pad_000'
because a signal with the same name was already created``), so the
netlist checks and the parasitics failed. Run C9 is C8 with the nets
renamed (commit 901cad4).


6 Run C9
========

Run C9 (commit 901cad4, six threads, from C7's placement) is C8 with the
pad nets named apart from their cells. Its tree and balance step gave the
same figures as C8 at the tree (441 to 504 ps, 29 pads, 2,235 hold
buffers); detailed routing ended with no marker after 61 minutes (230,530
um of wire, 383,848 vias, peak 13.9 GB).

Its whole sign-off run (``--record``) passed 26 checks: timing in both
modes at every corner (setup +34.7 ps, hold +2.7 ps), drc, lvs,
equivalence, crossings, electrical, parasitics, power (19.08 mW), IR drop,
gate-level simulation, coverage and mutants
(excerpts/signoff_rrs_chan_c9.txt). Its routing check failed: the kernel
killed the rule run for memory (exit -9) while the top's sign-off ran
beside it. Run alone (``--only routing``) the check passed. A second whole
run, again beside the top's, lost the same rule run the same way.

``make target-clock-chan`` read core_clk registers from 399.9 to 437.1 ps
(skew 37.2 ps, limit 80; insertion 437.1 ps against the plan's 310), and
``make scan-chan`` 0 of 4 chains failing, ``make target-utilization``
55.7% and ``make target-slvt`` 15.6%.

7 Run C10
=========

Run C10 (commit 3ebb4c9, eight threads, from synthesis) is the RTL change
that the idle-power report of run C7 called for: the two crossbar skid
buffers of each partition reset their words through the load enable, so
that synthesis gives their 386 data registers clock gates (synthesis:
386 more registers with the enable over the reset, 127 clock gates
against 123, 32,205 cells against 32,998). The outline follows the
synthesized area: a core of 92.88 x 184.68 um in a die of 95.04 x 189.00
um. At the tree, the balance step read the core_clk registers from 449.6
to 489.6 ps (C9: 440.9 to 504.0). Detailed routing ended with no marker
after 50 minutes (226,732 um of wire, 378,364 vias, peak 17.4 GB, beside
other runs).

Its whole sign-off run (``--record``, alone but for the top's flow)
passed 25 checks, among them timing in both modes at every corner (setup
+40.9 ps, hold +1.6 ps at FF), drc, lvs, routing, equivalence, crossings,
power (18.42 mW), IR drop, gate-level simulation, coverage and mutants
(27 of 30, control 16 of 20). It failed in two checks:

- clocks: the clock slew at TT reached 71.7 ps against 60 at five
  registers of the transmit skid buffer. Their new clock gate's leaves
  each spread over 92 to 96 um of the partition (half perimeter), since
  the skid buffer's words sit beside the banks that read them.
- electrical: 16 pins at SS (24 at FF) over the 320 ps slew limit, by up
  to 23 ps, all in bank 1, behind six drivers whose nets the extraction
  made slower than the repair's estimate.

``make target-clock-chan`` read core_clk registers from 387.9 to 428.3
ps (skew 40.4 ps; insertion 428.3 ps against the plan's 310),
``make target-utilization`` 56.1% (planned 54, tolerance 3), and
``make scan-chan`` and ``make xcheck`` 0 of 4 chains and 0 of 61 outputs
failing.

8 Partition ECO on Run C10
==========================

Both misses were addressed by the scripted ECO stage ``make chan-eco``
(``flow/scripts/eco.tcl`` as commit 543938c holds it, run before that
commit) on the routed database of C10. It splits every
clock leaf whose sinks spread over more than 80 um into two buffers of
the same cell on the same input, each at the centre of its half (three
leaves of the transmit skid buffer's gate), frees ``test_mode`` from its
case analysis for the electrical repair, repairs slew and capacitance (6
buffers), setup (none needed) and hold with 5 ps of margin (15 buffers),
legalizes only new and moved cells, and routes every net again from its
guide. A first form, which removed only the wires of the changed nets,
was tried on the top of run T7: the detailed router then routed every
net from its guide over the old wires and counted 716,398 violations at
40% of its first pass, so that run was stopped and the stage now removes
every signal wire before routing. A second try on T7 in that form was
stopped in its last router iterations (33 markers left, 22 GB) to make
room in memory for runs T8 and C10's ECO.

The ECO's detailed route ended with no marker after 49 minutes (peak
16.1 GB), and its whole sign-off run (``--record``, variant eco) passed
25 checks, among them the two that C10 failed: clocks (clock slew 39.8
ps against 71.7) and electrical, with setup +42.1 ps and hold +4.0 ps.
But it failed routing, drc and lvs:

- routing: 13,816 minimum-area markers on M2, 990 on M3, 1,136 on M4,
  182 on M5, and 2,251 corner-spacing markers on M3 (3,238 on M2 to M5),
  in the database itself, which the router had reported clean;
- drc and lvs: ten wires or vias of the database missing from the GDS,
  and 10,843 V1 enclosure, 838 M3 and 142 M2 corner-spacing markers.

The router in the ECO session is called with the flow's via-in-pin
settings but not from the flow's own detailed-route step, and the
difference that makes its result break the rules was not found in this
session. The ECO variant is therefore not signed off: the partition's
signed-off result stays run C10 as routed by the flow (variant base),
with its two misses listed in ``signoff/pending``, and the top, run T8,
was routed and signed off on the views of that variant.

9 Routing ECO, Runs C11 and C10's ECO Explained
===============================================

Run C11 rebuilt the partition from the frozen RTL at commit d5850b4,
whose only change from C10 is the outline fixed at C10's measured die
(95.04 x 189.00 um, 54.0% of the core after synthesis). Its detailed
route ended with no marker after 62 minutes on eight threads (peak 17.8
GB). A change of RTL in the work tree then restarted its finish step from
synthesis, so the run was stopped, its routed database (``5_route.odb``)
was copied aside and finished by the flow's own finish step on the
sources of d5850b4. Sign-off's routing, drc and lvs passed on that base.

The ECO stage was then run on it with no edit (variant ``eco_noop``).
Two causes of C10's failure showed up one after the other:

- The stage extracted parasitics in its own session. Extraction drops the
  router's patch wires from the database, and sign-off says so::

      fail rules/Min_Area/M2: 13786 in .../routing/violations.txt
      note: no wire has a patch: extract_parasitics drops them, so write
      the database and the DEF before it

  These are C10's minimum-area markers (13,816 there), with no edit at
  all. The stage now reads the base's own SPEF (``6_final.spef`` of the
  flow's final report, copied in as ``6_eco_start.spef``) for each corner
  and never extracts; the flow's final report extracts after it has
  written the database, as for the base.
- The detailed router routes every net that has a guide, over the wires
  that the net already has. On the no-op round with every guide kept it
  counted 488,254 violations at 30% of its first pass (C10's ECO removed
  every wire to avoid this, and C7's first form on T7 counted 716,398).
  The stage now clears the guides of every net that it does not route
  again, so those nets keep their wires and the router works around them.
  With no changed net the router has no guide at all (DRT-0626), so it is
  not called.

With both changes the no-op round (commit 8db3a48) passed sign-off's
routing, drc and lvs exactly as the base did.

=================  ===========  ===========  ===========
Check              C11 base     no-op, old   no-op, new
=================  ===========  ===========  ===========
routing            PASS         FAIL         PASS
drc                PASS         FAIL         PASS
lvs                PASS         FAIL         PASS
Min_Area M2        0            13,786       0
=================  ===========  ===========  ===========

10 Run C12
==========

Run C12 (commit 4dc8777, ten threads) is the first partition of the
changed reset rule (design review R12 to R14), with two changes to the
clock tree:

- inferred clock gates whose registers span more than 60 um are copied
  by location before the tree, each copy at the centre of its group (31
  copies; C10's transmit skid buffer gates fed 101 and 102 registers over
  97 and 110 um);
- the tree builder's delay buffers ahead of the coarse gates (seven BUFx12
  on core_clk in C11, which run while every gate is closed) go below each
  gate that they feed, and the balance step no longer raises a net that
  feeds a gate.

The tree step's log::

    cts_pre: 31 gate copies
    cts_post: core_clk registers 392.0 to 468.4 ps, 365.1 to 447.4 with
              the delay below the gates (10 buffers below)
    cts_post: core_clk registers 407.2 to 445.4 ps after raising, 21 pad
              buffers in

Synthesis gave 31,938 cells (C10: 32,205; the new reset rule removed 26
flip-flops a partition). The tree added 2,249 hold buffers and global
routing 185, with no overflow (21.3% of resources). Detailed routing ended
with no marker after 58 minutes (peak 15.7 GB).

Its whole sign-off run (``--record``) ended in SIGNOFF FAIL with 25
checks passed, crossings among them with both resets under scheme reset
and verified. Clocks and electrical failed only because their pending
rows of C10 had nothing left under them, so those rows were removed.
Gate-level simulation failed in every run from random register states:
the crossbar's single-destination check fired at time zero, because a
synchronizer now comes up unknown for its first edges, and then the
bench judged a command offered before the ports had first closed. The
RTL's checks now start once the logic has been in reset (simulation
only), and interface 1.3 says that every output is unknown until it has
first closed.

=========================  ===========  ===========
Figure                     C10          C12
=========================  ===========  ===========
Setup WNS, sign-off        +40.9 ps     +21.2 ps
Hold WNS, sign-off         +1.6 ps      +3.6 ps
Clock slew at TT           71.7 ps      met
Slew over 320 ps, SS       16 pins      none
Insertion, SS              428.3 ps     391.7 ps
Skew, core_clk             40.4 ps      37.2 ps
Power at TT                18.42 mW     18.4 mW
Cells after synthesis      32,205       31,938
=========================  ===========  ===========

Insertion and skew come from ``make target-clock-chan``; the other figures
from sign-off (excerpt ``excerpts/signoff_rrs_chan_c12.txt``).

11 Routing ECO with Edits on Run C11
====================================

The same stage with its edits (variant ``eco``, commit b65aa20, four
threads) split three clock leaves of the transmit skid buffer, repaired 6
slew violations, and added 15 hold buffers: 24 cells added and 21 resized
or moved. With only the changed cells' 78 nets routed again, the router
kept 939 markers after two passes, because wires of untouched nets ran
over the pins of the new and moved cells. The stage now also routes again
every net whose M1 to M3 guide touches such a cell (860 nets, 782 of them
for that reason). That round came down from 4,144 markers in the first
pass to 1,108 in the second, and then stopped::

    [ERROR DRT-1231] Pin u_roq/wl\[5\]\[1\]$_DFFE_PP_/SI does not have access point

on a pin of an untouched cell whose net had kept its wires and lost its
guide. The ECO with edits is therefore not shown legal: the next form
keeps the guides of every net with a pin on a cell beside a changed one,
and answers DRT-1231 by routing that net again, as the flow's notes
advise. Until then ``make chan-eco`` and ``make top-eco`` are not used for
sign-off, and no level depends on them.

12 Run C12, Second Sign-off
===========================

With the RTL's checks armed after reset and the bench ignoring outputs
until they first close at power-up (commit b65aa20), the whole sign-off
run of C12 (``--record``, configuration of commit 3597102) ended in
SIGNOFF PASS with 28 checks passed, gate-level simulation 24 of 24
among them (excerpts/signoff_rrs_chan_c12_pass.txt). Its figures are
those of the first run (setup +21.2 ps, hold +3.6 ps, 18.4 mW, IR drop
0.18%); the bench's idle window moved 1.2 ns earlier.

13 Routing ECO with Edits on Run C12
====================================

The ECO stage was run twice on C12's routed partition (variant ``eco``,
scripts of commits d232aac and b75cc5a, ``ECO_HOLD_MARGIN`` 5 ps). Both
made the same edits: three clock leaves split, three slew buffers and 11
hold buffers, so 17 cells added and 3 moved, with 340 nets selected
(304 of them pass a changed cell).

The first run routed the selected nets alone, between the kept wires of
the other 34,639. The router's first pass counted 2,327 markers at 80%
and then stopped::

    [ERROR DRT-1231] Pin u_roq/wl\[4\]\[4\]$_DFFE_PP_/SE does not have access point

The net of that pin was itself a selected one (the scan enable), so the
retry that gives a blocked net its guides back could not apply. The kept
wires of the neighbours had taken every access point of the pin.

The second run (``ECO_ROUTE_SCOPE`` all, now the default) removed every
wire after the incremental global route and routed the whole partition
again on its guides, with the arguments of the flow's own route step.
Its markers by pass were 13,231, 1,800, 1,246, 13, 3, 3 and 0, in 1 h
51 min on five threads. Sign-off on the variant (``--only
routing,drc,lvs,slack,clocks,electrical -D run=.../eco``)::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=2.2611e+05 period_ns=1.25 setup_slack_ns=0.02215 hold_slack_ns=0.004377

The table compares the base with the ECO variant.

============================  ===========  ===========
Figure                        C12 base     C12 ECO
============================  ===========  ===========
Setup slack at SS             +21.2 ps     +22.2 ps
Hold slack                    +3.6 ps      +4.4 ps
Wire length                   226,050 um   226,110 um
Cells added / moved           --           17 / 3
============================  ===========  ===========

A routing ECO with edits is thereby legal, at the cost of a full
detailed route; the unchanged nets do not keep their wires, which the
closure item asked for. The changed-nets scope stays in the script
(``ECO_ROUTE_SCOPE=changed``) and is not used.

14 Runs C18 and C19, the Repaired RTL
=====================================

The RTL was repaired at the partition's ports in commit 766e864: the
second beat of an estimate update is sent from a copy of its header and
from a completion register that stays in place until the beat has left,
a configuration packet in the descriptor skid register is written at the
next edge, and a younger read of a die waits on a registered wait bit
until the older read has ended. Both levels are therefore laid out
again from synthesis.

Run C18 is the partition of release run rel_f, ``make signoff`` on a
clean clone of 3e44226 with only PATH, the kit paths and an empty HOME,
pulled to 509f3cc before its views were written. Synthesis gave 32,630
cells (C17: 31,988); the reorder queue grew by 470 cells with its
per-die wait bits and predecessor registers. Detailed routing ended with
no marker after 59 minutes at 10 threads (peak 16.3 GB). Sign-off
(excerpts/signoff_rrs_chan_c18_rel_f.txt) failed in clocks and record::

    FAIL  clocks       14 of 16 items passed, 352 s
            fail slew/func/TT: 64.685 ps (at most 60), u_dsc_in/skid_valid$_SDFF_PN0_/CLK; 3 of 7336 pins over

The three registers hang on ``clknet_2_3__leaf_core_free_clk_regs``, a
leaf of the free clock's register tree whose BUFx12 stands at y = 135.8
um and whose farthest sinks, ``u_dsc_in``'s, at y = 67.8 um (84.5 um
half perimeter, the only register leaf over 64 um of 849). The tree
builder's log shows the cause: the 42 registers of that tree stand in a
region 12.8 um wide and 110 um tall, which the builder halves once across
and once along, so each of its four leaves covers half of the height::

    [INFO CTS-0025]     Width:  12.7600.
    [INFO CTS-0026]     Height: 110.0311.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The tree stage now cuts a register leaf wider than 70 um (width plus
height) in two by location (``cts_post.tcl`` with
``eco_split::clock_leaves``, ``CHAN_CLOCK_LEAF_SPAN_UM``, commit
f08ac3e), each half under a BUFx12 at its centre, so the branch keeps its
depth. Record failed on figures that the new RTL changes (cells, wire
length, setup slack, excepted endpoints, one bench figure) and on two new
bench figures not yet recorded. Setup was +65.9 ps at SS and hold +4.4
ps at FF. Release run rel_f was stopped when its top had reached
detailed placement, and release run rel_g was started on a clean clone of
f08ac3e.

Run C19 is the partition of release run rel_g, ``make signoff`` on a
clean clone of f08ac3e in the same way. Its tree stage split the one
leaf (``cts_post: clock leaf clknet_2_3__leaf_core_free_clk_regs split,
8 loads over 84.5 um``) and read the same register window as C18's
(404.7 to 444.5 ps after the pads), since both halves keep the depth.
Detailed routing ended with no marker after 51 minutes at 10 threads
(peak 16.5 GB). Sign-off (excerpts/signoff_rrs_chan_c19_rel_g.txt)
passed every check but record, whose recorded figures are C13's::

    PASS  clocks       16 of 16 items passed, 396 s
    FAIL  record       21 of 27 items passed, 0 s
    SIGNOFF FAIL rrs_chan (not signed off): 27 passed; failed: record

==========================  ===========  ===========
Figure                      C18          C19
==========================  ===========  ===========
Cells after synthesis       32,630       32,630
Setup slack at SS           +65.9 ps     +66.0 ps
Hold slack at FF            +4.4 ps      +5.5 ps
Clock slew at TT, worst     64.7 ps      met (60)
Wire length                 234,100 um   234,210 um
Power (sign-off, TT)        18.507 mW    18.516 mW
==========================  ===========  ===========

The mutants check drew partition draw 105, a grant term of the queue,
among its survivors (15 of 20 control mutants caught against the bar of
14), where CI's run on 8cb923c had caught it.

A second sign-off of C19 with ``--record`` (``-j 4``, beside the top's
flow) wrote C19's figures to signoff.csv and read SIGNOFF PASS, 27
checks (excerpts/signoff_rrs_chan_c19_rel_g_record.txt), with the same
survivors.

15 Run C19v, Leakage Recovered to RVT
=====================================

The plan gives logic with slack to RVT, to recover leakage, but the
flow's repairs leave it LVT and SLVT. At SS, 0.63 V and 100 C, C19's
standard cells leaked 0.606 mW (report_power at the slow corner in the
round's session, with the partition's constraints), where at TT they
leak about a tenth of that. The partition's signed-off database is now a
threshold-voltage round on the routed partition (variant ``vt``,
``flow/scripts/eco_vt.tcl`` with ``flow/scripts/vt_leakage.tcl``, commit
7d5a8d2): logic cells whose worst setup slack exceeds 200, 120 and then
60 ps go to RVT in place, and a swap is undone on every path that falls
under 15 ps of setup, on every net that comes within 40 ps of the slew
limit and on every path under the 5 ps hold margin. Flip-flops, clock
gates, ties and clock-network cells keep their flavour, so the tree and
its latencies are those of C19.

The first trial of the round, in this tree on C19's database, ended at
-33.3 ps on paths through ``u_xport/g_bank[0].u_bank``: eco_vt.tcl's
path_cells looked each cell up by the timer's name, with plain brackets,
where the database keeps them escaped, so no cell under a generate block
was ever undone (nor, in the top's round, swapped for setup or undone for
hold). It now maps each instance by object and stops on a cell it
cannot map (same commit).

Run C19v is that round in release run rel_g, whose clone of f08ac3e was
pulled to 7d5a8d2 after C19 was built, so make kept C19 and ran the round,
the views and the sign-off again::

    vt_leakage: standard-cell leakage at SS before 0.6060 mW
    vt_leakage: tier 200 ps, 6896 cells to RVT, undone 229 for setup (2 passes), 4 for slew, 0 for hold; worst setup slack 22.0 ps
    vt_leakage: tier 120 ps, 608 cells to RVT, undone 145 for setup (3 passes), 0 for slew, 0 for hold; worst setup slack 22.0 ps
    vt_leakage: tier 60 ps, 295 cells to RVT, undone 321 for setup (4 passes), 0 for slew, 0 for hold; worst setup slack 22.0 ps
    vt_leakage: 7100 cells to RVT, standard-cell leakage at SS 0.3579 mW, was 0.6060 mW
    eco_vt: SLVT 825 of 35521 standard cells (2.3%)

Of the 0.358 mW left, the LVT flip-flops leak 0.202 mW and the clock
network 0.095 mW (the trial's report_power at SS, which read 0.355 mW in
all). The release run's sign-off of C19v
(excerpts/signoff_rrs_chan_c19v_rel_g.txt) passed every check but
record, which compares with C19's recorded setup slack::

    FAIL  record       28 of 29 items passed, 0 s
            fail setup_slack_ns: 0.02197, recorded as 0.065959 (within 0.025)
    SIGNOFF FAIL rrs_chan (not signed off): 27 passed; failed: record

==========================  ===========  ===========
Figure                      C19          C19v
==========================  ===========  ===========
Setup slack at SS           +66.0 ps     +22.0 ps
Hold slack at FF            +5.5 ps      +7.4 ps
Leakage at SS (round)       0.606 mW     0.358 mW
Power (sign-off, TT)        18.516 mW    18.382 mW
Wire length                 234,210 um   234,210 um
==========================  ===========  ===========

The setup slack is traded for leakage by design: every swap keeps 15 ps
on its paths in the round's session, which read C19v's worst setup
slack as 22.0 ps, as sign-off did (on C19 the session read 73.5 ps
against sign-off's 66.0). The mutants' survivors are C19's (draws 18, 19, 20,
94, 97, 99, 102 and 105).

A second sign-off of C19v with ``--record`` (``-j 3``, beside the top's
flow) wrote C19v's figures to signoff.csv and read SIGNOFF PASS, 27
checks (excerpts/signoff_rrs_chan_c19v_rel_g_record.txt), with the same
survivors: the partition of the repaired RTL is signed off as C19v.

16 Runs C20 and C20v, Coarse Gates ICGx4
========================================

Top run T18 on C19v read a core insertion of 608.4 ps against the
block's 595 ps (rrs_top_route.rst section 21), and the partition's own
insertion was 385.4 ps on C19 and 386.4 ps on C18, whose tree had no
split leaves, against 360.1 ps on C13. C19's tree showed the RTL's
coarse gates (ICGx1) driving their units' root buffers weakly:
``u_core_free_gate`` took 75.6 ps into 10.6 fF with 133 ps of slew at SS,
and bank 0's gate of ``u_xport``, on the deepest branch, 43.9 ps. ICGx4
has the same clock pin load (2.13 fF) and a stronger output (29.0 against
43.7 ps into 5.76 fF at SS in the kit's Liberty, input slew 20 ps).
``cts_pre.tcl`` now sets the coarse gates to ``CHAN_COARSE_GATE_CELL``
(ICGx4 for the partition, commit c9b4e59). A trial of the tree stage on
C19's placement (3 threads, outside the release run) gave::

    cts_post: core_clk registers 379.6 to 419.5 ps after raising, 43 pad buffers in

against C19's 404.7 to 444.5 ps, with the stage's setup slack after its
repair at 18.7 ps (C19: 63.9 ps), both on the receive gate's enable from
the reset synchronizer. The flow's tree stage depends on the placed
database alone, so the copy of the placement that starts it now depends
on the tree's scripts and the configuration, and the tree and every
stage after it are built again when they change.

Run C20 is that partition in release run rel_g, pulled to c9b4e59, from
its tree stage on (the tree stage read the same window as the trial).
The global route used 22.02% of the resources with no overflow (297,078
um); detailed routing ended with no marker after 63 minutes at 10 threads
beside a CI run (peak 15.4 GB, 233,317 um). Its threshold-voltage round
(run C20v) read::

    vt_leakage: standard-cell leakage at SS before 0.6048 mW
    vt_leakage: tier 200 ps, 6893 cells to RVT, undone 223 for setup (2 passes), 7 for slew, 0 for hold; worst setup slack 25.5 ps
    vt_leakage: tier 120 ps, 543 cells to RVT, undone 162 for setup (3 passes), 0 for slew, 0 for hold; worst setup slack 17.9 ps
    vt_leakage: tier 60 ps, 314 cells to RVT, undone 224 for setup (4 passes), 0 for slew, 0 for hold; worst setup slack 17.9 ps
    vt_leakage: 7134 cells to RVT, standard-cell leakage at SS 0.3559 mW, was 0.6048 mW
    eco_vt: SLVT 796 of 35461 standard cells (2.2%)

The round's session read C20's worst setup slack as 28.2 ps before the
round (C19: 73.5 ps) and 17.9 ps after it, and hold as 5.1 and 8.5 ps.

``make target-clock-chan`` on C20v's netlist and extraction reads the
partition's insertion as 367.1 ps (core clock registers 322.4 to 367.1
ps, skew 44.7 ps; channel clock 206.3 to 213.6 ps), 18.3 ps under C19's
385.4 ps and still over the plan's 310 ps.

The release run's sign-off of C20v (excerpts/signoff_rrs_chan_c20v_rel_g.txt)
read SIGNOFF PASS, 28 checks, record against C19v's recorded figures
included::

    PASS  clocks       16 of 16 items passed, 380 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS rrs_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========================  ===========  ===========
Figure                      C19v         C20v
==========================  ===========  ===========
Setup slack at SS           +22.0 ps     +13.0 ps
Hold slack at FF            +7.4 ps      +12.9 ps
Leakage at SS (round)       0.358 mW     0.356 mW
Power (sign-off, TT)        18.382 mW    18.354 mW
Wire length                 234,210 um   233,320 um
Partition insertion         385.4 ps     367.1 ps
==========================  ===========  ===========

Sign-off read the setup slack 4.9 ps under the round's session (17.9 ps).
The mutants' survivors are C19's.

17. Trial: flip-flops with setup slack to RVT on C20v
-----------------------------------------------------

The idle power target misses on T18 (rrs_top_route.rst section 21), and
of the partition's standard-cell leakage at SS after its round (C20v,
0.356 mW) the flip-flops, which the plan gives LVT, are 0.202 mW. A trial
outside the chain (``flow/scripts/trial_flop_rvt.tcl``, run through the
flow's ``run`` target at 3 threads on a copy of C20v's final database,
SDC and SPEF from release run rel_g, commit f4b58b4's scripts; nothing
written back) took every LVT or SLVT flip-flop whose worst setup slack at
its data, scan and output pins was above 200, 120 and 60 ps to its RVT
twin, tier by tier, and undid every swap on a path under 15 ps of setup
or under 5 ps of hold, as the leakage round does for logic. It read::

    trial: before Sequential 0.2024 Combinational 0.0594 Clock 0.0940 Macro 0.5156
    trial: 7323 LVT/SLVT flip-flops
    trial: tier 200: 6387 to RVT, 0 undone setup, 0 undone hold, kept 6387, wns 17.9
    trial: tier 120: 517 to RVT, 0 undone setup, 0 undone hold, kept 6904, wns 17.9
    trial: tier 60: 303 to RVT, 1 undone setup, 0 undone hold, kept 7206, wns 16.7
    trial: after Sequential 0.0324 Combinational 0.0594 Clock 0.0940 Macro 0.5156, 7206 flip-flops RVT

(leakage in mW at SS), with worst setup slack 17.9 -> 16.7 ps and worst
hold slack 8.5 -> 11.7 ps in the session. The partition's standard-cell
leakage at SS would go from 0.356 to 0.186 mW. The trial did not check
pin slew or capacitance after the swaps, nor the partition's views, and
was not signed off. Eight partitions would save 1.36 mW, which by
arithmetic on T18's figures (8.026 mW idle, 35.157 mW workload) would
give about 19.7%, still over the 15% target. The round is not in the
chain: it changes the partition's views, so the top would be laid out
again from synthesis, and the target needs more than it gives
(rrs_top_route.rst section 23).
