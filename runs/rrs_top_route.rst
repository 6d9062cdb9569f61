.. ==========================================================================
.. rrs_top_route.rst -- clock tree and routing of the top level
.. ==========================================================================

========================================
rrs_top Clock Tree and Routing, T3 to T7
========================================

The top was taken from its placement through the clock tree and global
routing on interim views of the partition, written from the partition's
clock-tree database of run C5 with propagated clocks and placement
parasitics. Every top figure below rests on those views and is an
estimate. The top's own chains 32 to 35 were stitched after global
placement, grouped by clock net, 998 flops each.

1 Clock Tree
============

The tree builder first hung partitions up to 200 um apart on one leaf.
Each north and south pair of partitions now gets its own leaf
(``-macro_clustering_size 2 -macro_clustering_max_diameter 90``). The
top's registers are balanced against the partition pin latency plus the
partition's own insertion, read from its slow timing view.

Two early tree runs stopped in hold repair with
``[ERROR RSZ-0060] Max buffer count reached`` (6,010 and then 3,023 hold
endpoints). The chains crossed between gated branches of the tree, and
grouping each chain by clock net brought the count to 826. The completion
inputs of the partitions (512 bits) ask for 94.5 ps of hold at FF behind
their short channel-clock trees, and are repaired with delay cells, so
the buffer allowance was raised to 40%.

The following table gives the clock figures at SS after the tree, with
placement parasitics.

==================================  =============  ==========
Figure                              Measured       Limit
==================================  =============  ==========
Partition clock pins                274 to 330 ps  220 (plan)
Partition insertion (interim view)  220 to 393 ps  310 (plan)
Top registers                       672 to 744 ps  --
Core insertion                      744 ps         595
Skew of the top's own registers     72 ps          --
==================================  =============  ==========

2 Routing
=========

The following table gives the stages reached.

============  ========  ===  =========  ========  ======
Stage         WNS (ps)  TNS  Hold (ps)  Overflow  Cells
============  ========  ===  =========  ========  ======
Placement     +13.1     0    met        --        --
Clock tree    +1.24     0    +10.0      --        28,343
Global route  +1.07     0    +10.02     0         29,021
============  ========  ===  =========  ========  ======

Global routing used 15.0% of the resources (M4 26.3%). Its repair fixed 19
slew and 1 capacitance violations. The first detailed route was stopped
by the kernel after 51 minutes::

    Out of memory: Killed process 27841 (openroad.bin) ... anon-rss:12284120kB

while the partition's own detailed route (about 13 GB) ran beside it.
Detailed routing was then started again from the global route on four
threads. It had 16,375 markers after its first iteration and 4,936 after
its second, about 70 minutes in, and was stopped in its third to leave
the machine to the last checks of the session::

    [INFO DRT-0199]   Number of violations = 16375.
    [INFO DRT-0199]   Number of violations = 4936.

The top has no routed database, GDS or whole sign-off run yet. Its global
route database is the starting point of the next run, which should use
the routed partition views of run C6 and more threads, alone on the
machine.

3 Runs T4 to T6: Tree Builder against an Own Trunk
==================================================

Runs T4 to T6 built the top's tree on the routed views of partition run
C7 (insertion 456.5 ps in its slow view), from one placement of commit
f154449. Figures are at SS with the tree's placement parasitics and the
clock wire estimated on M5.

* T4, the tree builder alone, as in T3: partition pins 260.1 to 310.0 ps,
  the top's registers 727.7 to 792.0 ps, 5,498 hold buffers.
* T5 (uncommitted scripts, tap matched on the mean), an own H-tree (``top_clock_trunk.tcl``, ``TOP_CLOCK_TRUNK = 1``):
  the port feeds a BUFx16f chain along the spine's centre line to its
  centre, which branches to the quarter points and the four pin columns,
  every pin behind the same buffers and wire. The pins arrived at 297.8
  to 301.2 ps. The top's registers hang on a tap at the port, built by the
  tree builder with ``-clk_nets`` on the tap and its gated nets only, and
  delay buffers go in ahead of the tap after the tree. Matched on their
  mean, they spread from 533.6 to 808.8 ps (the two reset synchronizer
  flops hang on the tap itself).
* T6 (the tree scripts of commit 901cad4), T5 with ``clock_balance.tcl`` at the top: the tap is delayed until
  the latest top register is within half a buffer of the partitions'
  latest (pin plus view insertion), then early branches and single early
  registers are raised into a window of 40 ps below it. The top's
  registers then arrived at 716.3 to 750.2 ps against the window 716.0 to
  756.0, with 5,040 hold buffers.

Trial trunks on the placement with other buffers and spacings gave 310 to
484 ps at the pins; BUFx16f every 140 um gave the least. A first buffer
50 um from the port, driven by the SDC's BUFx4 port driver, cost about
65 ps, so the trunk starts beside the port.

4 Run T7
========

Run T7 (tree scripts of commit 901cad4, final step of 7d75325) is T6 on the views of partition run C8, from a
new placement, since the views' change made the flow place again. Its
tree put the partitions' pins at 299.4 to 302.9 ps and the top's registers at
707.5 to 750.0 ps against the window 707.2 to 747.2 (10 tap delay
buffers, 42 pads, 4,458 hold buffers). Global routing had no overflow
(14.7% of resources, M4 25.2%) and added 93 hold buffers.

5 Run T7, Routing and Sign-off
==============================

Detailed routing on ten threads ended with no marker after 27 iterations
and 58 minutes, at a peak of 25 GB (15,585 markers after the first
iteration, 104 after the eighth; 598,590 um of wire). The final step then
failed the sign-off's netlist readers: the tap delay buffers and their
nets shared names (``clk_tap_delay_NN``), because the tree step had run
before the nets were renamed in the script. ``net_names.tcl``, now the
final report's first hook at both levels, renamed the ten nets (commit
7d75325), and the final report and GDS merge were run again on the routed
database, with the GDS of partition run C9.

The first whole sign-off run was stopped by the kernel for memory while
the partition's sign-off and the idle-power simulation ran beside it
(excerpts/signoff_rrs_top_t7_first.txt). The second, with ``--record``,
ended in SIGNOFF FAIL with 25 checks passed, drc (23 minutes) and lvs
among them (excerpts/signoff_rrs_top_t7.txt). Its misses:

* slack: setup -45.5 ps at SS on four crossbar request paths into the
  partitions' ``xreq_rx_data`` pins; hold down to -10.8 ps on the scan
  feedthrough ``scan_in[23]`` to ``u_chan5/scan_in[3]``.
* electrical: slews up to 3.9 ns on the raw ``core_rst_n``, which no
  buffer drives from its port, and two pins at up to 49.8 fF against
  46.1 fF.
* crossings: the raw ``core_rst_n`` reaches clock-gate enables, not only
  synchronizer chains. Not traced yet.
* levels: the partition's last whole run had failed in routing (below).

For this run the top's reset entry was split. The channel resets, which
at the top go only into the partitions' reset pins, and ``core_rst_n``
into those pins, are taken under scheme other, which the check prints as
not verified; the partitions' synchronizers are judged by the partition's
own crossings check, which passed in run C9. ``core_rst_n`` into the
top's own logic stays under scheme reset, and fails as above.

``make target-clock-block`` on the final databases of C9 and T7 read the
block's core_clk registers from 627.1 to 684.5 ps: a skew of 57.4 ps
(limit 100) and a core insertion of 684.5 ps (limit 595)
(excerpts/clock_block_c9_t7.txt). ``make scan-top`` found 0 of 36 chains
failing, ``make target-channels`` 10.15 um, ``make target-slvt`` 27.7% at
the top and 16.7% over the block, and ``make target-idle-power`` 26.6%
(11.906 mW idle, 44.690 mW workload at TT). ``make flat-timing-func-slow``
read setup +39.8 ps and hold -408.2 ps; the hold misses are the partitions'
completion words from the channel clock into core_clk, which the partition
SDC excepts and the flat session does not read, a defect of the script
(excerpts/flat_timing_c9_t7.txt). The other flat sessions were not run.

6 Run T8, Routing and Sign-off
==============================

Run T8 (commit 3ebb4c9, eight threads, from synthesis on the views of
partition run C10) adds three changes that T7's sign-off called for:
``test_mode``, which case analysis holds low in function mode so that the
flow's port buffering and repair_design pass over it, gets its buffer
tree after the clock tree with the hold lifted (26 buffers in 8 nets);
CAP_MARGIN is 20; and SETUP_SLACK_MARGIN is 40 ps, since T7 met setup at
global route and lost 45.5 ps in detailed routing. The partition's die is
1.08 um narrower than C9's, so the top's die is 412.13 x 457.92 um. The
tree put the partition registers at 730.1 ps (placement parasitics) and
the top's registers at 690.8 to 724.7 ps against the window 690.1 to
730.1 (8 tap delay buffers, 46 pads, 4,408 hold buffers). Global routing
had no overflow (14.7% of resources) and added 133 hold buffers, with
setup +56.1 ps and hold +7.6 ps. Detailed routing ended with no marker
after 16 iterations and 73 minutes, beside the partition's ECO, at a peak
of 22.2 GB (596,028 um of wire).

Its first whole sign-off run (``--record``) ended in SIGNOFF FAIL with 26
checks passed, drc, lvs, routing, crossings, IR drop (0.37%), gate-level
simulation, coverage and mutants among them
(excerpts/signoff_rrs_top_t8_first.txt):

* slack: setup -50.8 ps at SS on five crossbar request paths
  (``out_tag`` of the request input buffers) into the partitions'
  ``xreq_rx_side`` and ``xreq_rx_data`` pins, so the 40 ps margin at
  global route did not cover detailed routing; hold -19.9 ps at SS and
  -11.5 ps at TT on the scan feedthrough ``scan_in[23]`` to
  ``u_chan5/scan_in[3]`` (7 and 13 endpoints), and -12.8 ps at FF on 160
  paths from the partitions' ``xrsp_tx_data`` into the crossbar response
  buffers.
* electrical: three placement repair buffers at up to 372.4 ps of slew at
  SS. test_mode's slew (3.9 ns in T7) and the two capacitance pins are
  gone; the check failed rather than stayed open only because the
  pending list still held those rows of T7.
* levels: the partition's run had judged a GDS that the flow's finish
  step had written again (new time stamps only: 1,224 bytes differ, all
  within the first 1.8 MB of 55 MB) after the views had copied it. The
  copy inside the top was put back in the partition's results and the
  partition signed off again (SIGNOFF OPEN, as before), and the top's
  sign-off was run again (section 7).
* crossings passed with the entries of commit 3ebb4c9: scheme reset on
  the top's own synchronizer, scheme other, with its reason and not
  verified, on the raw ``core_rst_n`` through the handshake reset gating
  of both levels. That split made a failing, verified check pass on an
  unverified reason, and was withdrawn after the runs (section 7).

``make target-clock-block`` read the block's core_clk registers from
611.0 to 681.0 ps: skew 70.0 ps (limit 100), core insertion 681.0 ps
(limit 595). ``make scan-top`` found 0 of 36 chains failing,
``make target-channels`` 10.37 um, ``make target-slvt`` 27.3% at the top,
14.9% in the partition and 16.1% over the block, and
``make target-idle-power`` 15.3% (6.051 mW idle, 39.673 mW workload at
TT), against 26.6% on C9 and T7.

Flat timing, now with the partitions' completion-FIFO crossing
exceptions (excerpts/flat_timing_c10_t8.txt):

=========  =========  ========  =====================
Session    Setup WNS  Hold WNS  Hold misses (TNS)
=========  =========  ========  =====================
func, SS   +75.8      -24.2     23 endpoints (-920.6)
func, FF   +166.1     -8.0      23 endpoints (-68.3)
shift, SS  +1325.8    +38.9     none
shift, FF  +1416.1    +15.8     none
=========  =========  ========  =====================

The flat hold misses are all on the descriptor input ports into
``u_desc_dist/u_ingress/entry_data``. The top's SDC sets their budget
from the register whose clock arrival is nearest the mean of the
session's core_clk registers (``at_mean_arrival``). In the flat session
those include the partitions' 40,496 registers, and the reference lands
at 598.6 ps at SS against 721.3 ps at the capturing registers; in the
top's own sign-off, where the partitions are timing models, these paths
meet hold. By this reasoning the misses come from the flat session's
port reference, not from the layout; the script has not been changed to
take the top's reference, so they stay listed. The flat sessions do not
show the 160 hold misses at FF that the top's sign-off reads from the
partition's fast timing model on the ``xrsp_tx_data`` paths, nor the scan
feedthrough's hold miss in shift mode.

7 Run T8, Second Sign-off
=========================

With the pending list holding T8's and C10's rows (commit 1388b80) and
the partition signed off again on the GDS that the top holds (SIGNOFF
OPEN, excerpts/signoff_rrs_chan_c10.txt), the top's second whole
sign-off run (``--record``) ended in SIGNOFF OPEN with 26 checks passed
(excerpts/signoff_rrs_top_t8.txt). Open: slack and electrical, as in
section 6, and levels, which reads the partition's run as OPEN. The
CI run on a clean clone of commit 1388b80 ran beside it and printed CI
PASS.

With the reset entry of run T7 restored, ``signoff run
signoff/rrs_top.toml --only crossings`` on T8 is OPEN: the raw
``core_rst_n`` reaches 495 clock-gate enables and registers besides the
top's synchronizer, listed in ``signoff/pending``
(excerpts/crossings_rrs_top_t8.txt). The second whole run above was made
with the split entry and was not repeated.

8 Run T9, Tree and Global Route
===============================

Run T9 (commit 160e2d5 with the tree hook of 9b035b9, twelve threads) is
the top of the changed reset rule, on the views of partition run C12. Its
first start stopped in the tree step, because the flow clears the route
step's settings there and the hook read PRE_GLOBAL_ROUTE_TCL; the hook
now sets the layers itself. Two changes to the tree:

- the trunk's ten nets are at double width and spacing on M5 to M7;
- a global route of the tree, in the tree step, measures how far the
  placement parasitics are off for the partition pins and for the top's
  own registers, and the target of the top's registers moves by the
  difference. In run T8 the partition registers arrived 79 ps before their
  estimate at the tree and the top's registers 44 ps before theirs, so the
  top's registers ended up to 30 ps after every partition register.

The tree step's log::

    cts_post: partition insertion delay 398.3 ps
    cts_post: global route moves the partition pins 298.8 -> 263.2 ps and
              the top's registers 439.2 -> 424.9 ps
    cts_post: target of the top's registers corrected by -21.3 ps to
              675.8 ps (placement parasitics)
    cts_post: top registers 636.5 to 683.1 ps against the window 635.8 to
              675.8, 0 delay buffers out, 62 pad buffers in

The tree step added 4,471 hold buffers (4,458 at the tree of run T7,
4,408 in T8) and ended with setup +39.3 ps and hold +7.2 ps. Global
routing had no overflow (14.7% of resources), repaired setup on 11
endpoints with its 40 ps margin and added 6 hold buffers, leaving hold at
+1.9 ps against the 10 ps margin (RSZ-0064).

The top's crossing check (``--only crossings``) on the tree database
found no raw-reset endpoint in the top's logic (495 in run T8). It stops
at the 16 reset pins of the partitions, which it takes for no flip-flop;
that item is pending as a tool row, with ``make target-reset-pins``
standing in (the pins are register inputs in all three views of C12,
with no arc starting at them).

Detailed routing was still running when these records were written (172
to 310 markers in its later passes), so T9 has no sign-off run, flat
timing or target figures yet, and the reconciliation of the partition's
views with flat timing on T9's boundary paths is still to be done.

9 Run T9, Detailed Route Stopped
================================

Run T9's detailed route was stopped at the end of session time, 97
minutes and 20 iterations in, with 157 markers left. Its first iteration
ended with 18,207 markers, 984 of them Rect Only on M5, 107 on M6 and 4
on M7 (T8, without the trunk rule, needed 16 iterations and 73 minutes
in all). The later iterations (``5_2_route.tmp.log``)::

    [INFO DRT-0199]   Number of violations = 169.   (16th)
    [INFO DRT-0199]   Number of violations = 359.   (17th)
    [INFO DRT-0199]   Number of violations = 183.   (19th)
    Viol/Layer          M2     M3     M5     M6
    EOL                  1      0     12      0
    Metal Spacing        0     14     31      6
    Rect Only            0      0     69      3
    Short                1     36      2      1
    eolKeepOut           3      0      4      0

Cause: the technology file gives M4 to M7 the rectangle-only rule
(LEF58_RECTONLY), and a double-width trunk wire joined to a via or a
wire of default width forms an L-shaped polygon at every junction. The
router cannot clear those without giving up the width. The trunk rule
is now double spacing alone (commit 5969112, ``top_clock_trunk.tcl``),
which keeps the trunk apart from its neighbours; its wires are of
default width again, so the trunk's resistance is that of T8.

T9's database of that route was not kept; the release run rel_a
(commit 5969112) builds the top again with the new rule.

10 Release Run rel_a: Runs T10 and T11
======================================

Release run rel_a is ``make signoff`` on a clean clone of commit 5969112
(trunk rule at double spacing only, ten threads). Its partition is run
C13 (SIGNOFF PASS, runs.rst), and its top is run T11.

The tree step of T11, on C13's views::

    cts_post: partition insertion delay 365.7 ps
    cts_post: global route moves the partition pins 298.2 -> 282.8 ps and
              the top's registers 444.3 -> 439.7 ps
    cts_post: target of the top's registers corrected by -10.8 ps to
              653.1 ps (placement parasitics)
    cts_post: top registers 613.2 to 664.4 ps against the window 613.1 to
              653.1, 0 delay buffers out, 51 pad buffers in

Global routing had no overflow (14.8%). Its repair left one endpoint
under the 40 ps setup margin (+38.4 ps, ``u_chan7/core_rst_n``) and
added 134 hold buffers for 160 endpoints. Detailed routing began with
17,029 markers, no Rect Only among them, and ended clean after 18 passes
and 111 minutes (five cores from the 11th pass on). Most markers of the
later passes lay between the north-edge channel pins and the stacked
grid vias under the M7 straps (75 of 113 after ten passes). Run T10
(commit cfe0c9a) took those vias out of the pin columns before detailed
routing, from T11's global route; it was stopped in its third pass once
T11 had routed clean, and the hook was reverted.

The top's whole sign-off inside rel_a (excerpts/signoff_rrs_top_t11.txt)
ended in SIGNOFF FAIL with 24 checks passed::

    fail setup/func/SS: -0.063755 ns, u_xbar/u_request/g_input[2].u_buffer/out_tag[4]$_SDFFE_PN0P_/QN
         to u_chan4/xreq_rx_data[30]; 6 of 10416 endpoints miss, by 0.1997 ns in all
    fail hold/func/SS: -0.015071 ns, scan_in[27] to u_chan6/scan_in[3]; 1 of 10398 endpoints miss
    fail slew/func/SS: 34 pins over; worst u_xbar/u_request/_6400_/A2 0.3605 ns (at most 0.32)
    fail levels: rrs_chan: no run of its own has judged this GDS
    fail record: figures of runs T8 and C12 in runs/signoff.csv

Hold at TT and FF now passes (160 endpoints at FF in T8). The levels
item fails because rel_a judged C13 in the same make run without a
record of its own; the partition's run with ``--record`` (C13) came
after. The partition's sign-off inside rel_a failed only its record item
for the same reason.

The project's targets on C13 and T11 (commit 7bda7d7 and later scripts,
make targets with the build of rel_a):

===========================  ===========  ===========  ==========
Target                       T8 / C10     T11 / C13    Limit
===========================  ===========  ===========  ==========
Core insertion, block        681.0 ps     585.3 ps     595 ps
Skew, block                  70.0 ps      53.5 ps      100 ps
Partition insertion          428.3 ps     360.1 ps     310 (plan)
Skew, partition              --           39.1 ps      80 ps
SLVT share, top / block      27.3 / 16.1  27.7 / 16.1  35%
Idle power against workload  15.3%        14.4%        15%
===========================  ===========  ===========  ==========

Idle power is 5.647 mW against 39.299 mW at TT, with 98.6% of the pins
annotated from the VCDs. By group (``make target-power-groups``), idle
power is other logic 1.160 mW, hold buffers 1.000 mW, registers behind
closed gates 0.663 mW, registers behind open gates 0.401 mW, running
clock pads 0.304 mW and the partitions' trees below their always-open
gates 8 x 0.171 mW; leakage is 1.033 mW of the total. Part of the hold
buffers' idle power comes from the bench, which drives noise on
``chN_cpl_data`` while no completion is valid.

Flat timing at SS (function mode) reads setup -190.1 ps and hold
-17.7 ps. The setup misses are the raw-reset bounds, which flat timing
adds across both levels (signoff/pending, flat_timing_block); the hold misses
are the scan feedthrough that sign-off reads as -15.1 ps. For the
boundary paths, ``make boundary-paths`` timed the views session (as the
top's sign-off does) and found u_chan4/xreq_rx_data[30] at -63.8 ps with
a library setup of -88.6 ps at the pin. The flat session of the same
script and a direct ``report_checks -through`` both report no constrained
path through that pin or its one load inside the partition, so the
term-by-term comparison is still open, and flat timing may leave such
partition inputs unconstrained.

11 ECO Revision on Run T11
==========================

``flow/scripts/eco_revision.tcl`` (commit c7f309b) ran on T11's routed
top in a work folder of its own. Its first run stopped in repair with
ODB-0373 on a net held with dont_touch; the revision now holds nothing.
The port slack that the stage printed, on placement parasitics for the
repair::

    eco: base layout with the revision's budgets
    eco:   descriptor_in   setup    -51.7 ps  hold      7.7 ps
    eco:   command_out     setup    299.6 ps  hold     71.9 ps
    eco: descriptor pins moved
    eco:   descriptor_in   setup   -103.3 ps  hold     52.3 ps
    eco: port paths repaired
    eco:   descriptor_in   setup    -62.4 ps  hold     52.3 ps
    eco: 0 cells added, 139 moved, 1 resized, 0 removed; added and moved are 0.49% of 28336

The descriptor inputs miss the 688 ps budget already on the base layout,
at the descriptor clock gate's enable (``u_desc_gate/u_icg/ENA``), whose
check is taken at the gate's early clock; the repair could not recover
it. The whole design was routed again after the edits (0 markers), and
the revision's sign-off was started on that database.

12 Views Against Flat Timing on Run T11
=======================================

The top's sign-off times the partitions by their Liberty views; flat
timing (``scripts/flat_timing``) times both netlists with both SPEFs in
OpenSTA. On T11 the views gave -63.8 ps of setup into
``u_chan4/xreq_rx_data[30]``, while the flat session found no
constrained path through that pin or its one load. Both sides were
wrong. All figures below are at SS in function mode, on T11 and C13 of
release run rel_a, read in sessions of this section's scripts.

Flat side: unclocked partition registers
----------------------------------------

The flat session held ``scan_en`` at 0 by case analysis, as sign-off
does. The partitions' always-open clock gates (``u_core_free_gate``,
``u_chan_free_gate``) have the enable ``test_mode | ~scan_en``, which the
case analysis held at 1, and OpenSTA passes no rising edge through an ICG
whose ENA or SE is held at 1. Every register behind those gates had no
clock: 35,446 endpoints other than scan inputs were unconstrained, and
``report_checks -through u_chan4/hold12742/A`` found no path (its
``-unconstrained`` report ends at
``u_chan4/u_xport/u_receive/out_data[30]$_SDFFCE_PN0P_``, a flip-flop with
no clock). The flat session now leaves ``scan_en`` free after the SDC,
and ``test_mode`` too in shift mode (commit da40181). What ``check_setup``
still lists as unconstrained are the 25 first stages of the reset
synchronizers, which only the raw-reset bounds reach, the 16 free-gate
enables and the scan-enable inputs, which have no input delay then.

The flat session also applied the top's raw-reset bound of 300 ps across
the partition pin to the partition's first synchronizer stage, adding
both levels' paths under one bound. It now ends at the outputs of the
cells that the pin's net reaches inside each partition (OpenSTA takes no
input pin as an endpoint), and the paths beyond are cut for setup; the
partition's segment is its own sign-off check.

Flat timing of T11 with these scripts::

    flat_timing_block_func_slow  setup_wns_ps -172.5 hold_wns_ps -17.7
    flat_timing_block_func_fast  setup_wns_ps  -71.2 hold_wns_ps  -9.7
    flat_timing_block_shift_slow setup_wns_ps 1511.7 hold_wns_ps -17.7
    flat_timing_block_shift_fast setup_wns_ps 1679.8 hold_wns_ps  -9.7

The worst setup is the raw reset into ``u_chan7`` (472.5 ps to the output
of the partition's input buffer ``u_chan7/input7323``, against 300 ps):
the top drives the pin from ``place12331`` (BUFx3) over 48.8 fF, with
359 ps of slew at the pin. The views let sign-off pass this path with
+149.9 ps, since the view's setup check at the reset pin (-229.8 ps)
adds to the bound; the arrival at the pin is 379.9 ps. Next come the
crossbar request paths into the partitions, the worst -133.4 ps into
``u_chan4/u_xport/u_receive/out_data[30]``.

View side: one input edge for every check
-----------------------------------------

``write_timing_model`` gives every input check one value, taken at the
session's input transition, and the views were written with none (an
ideal edge). The worst setup path, term by term (ps):

=====================================  ==========  ======
Term                                   Views       Flat
=====================================  ==========  ======
data arrival at the partition pin      1572.9      1573.1
pin to register D inside (5 cells)     in the arc  258.5
capture clock at the partition pin     1460.5      1460.5
pin to register clock inside           in the arc  297.0
uncertainty                            -40.0       -40.0
register setup                         in the arc  19.3
check at the pin (data + setup - clk)  -88.6       -19.2
slack                                  -63.8       -133.4
=====================================  ==========  ======

The edge at the pin is 226.4 ps. The view written at that edge gives
-38.6 ps for the same check (+50.0 ps), and at 100 ps -58.8 ps. The
remaining 19.4 ps lie inside the check: the flat session derates the
partition's capture clock by 0.95 as early and its data path by 1.05 as
late, which the view's check, a constraint and not a delay, escapes at
the top. That split was not isolated in a run of its own.

In flat timing 1,012 of the 2,472 partition data inputs see an edge over
100 ps, the worst 715.7 ps at ``u_chan0/hold12674/A``
(``u_chan0/xreq_rx_data[43]``, driven by ``place10025``, a BUFx2, over
42.8 fF). Neither the flow's repair nor sign-off's slew check saw them,
since the views' pins had no limit.

Fix (commit a26649f): each view is written twice per corner and joined by
``flow/scripts/view_merge.py``. Setup and recovery checks come from the
session at a 100 ps input edge, hold and removal checks from the ideal
edge, and every data input gets ``max_transition : 100``. The repair of
the top then meets the pins' limit, and sign-off checks it. The hold
checks at the ideal edge are pessimistic for slower edges (121.6 ps for
``scan_in[3]`` at 0 ps, 82.2 ps at 226 ps). The derate term above is not
in the views; flat timing covers it.

13 Top ECO Rounds E1 and E2 on Run T11
======================================

``make top-eco`` repairs the routed top on its own extraction
(``flow/scripts/eco.tcl``) and routes it again on its guides, with the
partition views of commit a26649f (setup checks at a 100 ps input edge,
``max_transition`` 100 ps on every partition data input), written from
C13 in sessions of their own. Both rounds ran at 10 threads in a work
folder of their own, with the scripts of commit d515369.

Round E1 (variant ``eco``), from T11::

    eco: before repair
    worst slack max -93.6
    worst slack min -15.1
    [INFO RSZ-0034] Found 1133 slew violations.
    [INFO RSZ-0038] Inserted 2475 buffers in 1133 nets.
    [INFO RSZ-0094] Found 18 endpoints with setup violations.
    (setup repair: -139.5 ps to +10.9 ps, 14 cells resized, 1 cloned)
    [INFO RSZ-0046] Found 93 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 76 hold buffers.
    eco: 2552 cells added, 29 resized or moved, 0 removed

With the views' new pin limit the repair met 1,133 slew misses, almost
all at partition inputs. Its first form closed the edits with an
incremental global route, which had not ended after 64 minutes in
FastRoute's maze routing (``updateDirtyRoutes``); it was stopped, and the
stage now routes the changed nets globally in one round with the flow's
arguments (11,002 nets, 1 min 15 s, no overflow). Detailed routing of
the whole top on the guides then took 76 minutes and ended with no
marker after 22 passes. The top has 4,540 cells named ``hold*`` after E1
(4,464 in T11, 4,458 at the tree of T7).

E1's sign-off (stopped after the slack, electrical, parasitics, macros,
lvs and power checks, once they had shown that a second round was
needed) read setup -114.1 ps at SS, 38 endpoints into ``u_chan4``, and
hold met at every corner: the scan feedthrough's -15.1 ps is repaired.
The slew check found 92 pins over the views' 100 ps at SS (worst 155.0
ps at ``u_chan4/xreq_rx_side[18]``) and 14 at TT (11 at FF) over 320 ps
on scan-enable inputs of the crossbar response arbiters. Flat timing of
C13 and E1 (scripts of commit d515369, flat scripts as in a2c4c56) read::

    flat_timing_block_func_slow setup_wns_ps -115.3 hold_wns_ps -2.6 unconstrained_data 0
    flat_timing_block_func_fast setup_wns_ps   19.0 hold_wns_ps -2.9 unconstrained_data 0

The worst setup path is the same in both, from
``u_xbar/u_request/g_input[2].u_buffer/out_tag[4]`` into
``u_chan4/xreq_rx_data[62]``: -114.1 ps by the views and -115.3 ps flat,
1.2 ps apart. Its cause is the stage: the session reads the base's SPEF,
and a net that the repair creates has none (EST-0027), so the 2,475 new
buffers' nets were timed without wires. A second round (E2, variant
``eco2``) repairs on E1's own extraction; ``make top-eco`` now runs both.
The raw reset reaches ``u_chan7``'s input buffer at 398.9 ps in flat
timing at SS (300 ps bound), which the views pass as in T11.

Round E2 (variant ``eco2``), from E1 and its extraction::

    eco: before repair
    worst slack max -114.1
    worst slack min 2.6
    [INFO RSZ-0034] Found 161 slew violations.
    [INFO RSZ-0038] Inserted 163 buffers in 161 nets.
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
    (setup repair: 41 cells resized, +10.3 ps at the end)
    [INFO RSZ-0046] Found 43 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: 207 cells added, 31 resized or moved, 0 removed

The session's -114.1 ps equals sign-off's on E1. Global routing of the
2,805 changed nets took 27 s, detailed routing 71 minutes (0 markers
after 25 passes, peak 17.6 GB). The top has 4,584 cells named ``hold*``.
Sign-off of E2 (``--record``, excerpts/signoff_rrs_top_e2.txt): setup
-31.2 ps at SS on four endpoints into ``u_chan4`` (-39.8 ps in all), hold
met at every corner, 19 pins over 320 ps at SS (worst 336.7 ps at
``u_xbar/u_request/_5827_/B1``), TT and FF slew met, every partition
input within its 100 ps.

Flat timing of C13 and E2 (scripts of commit e8fed69, whose flat scripts
are those of a2c4c56; excerpts/flat_targets_c13_e2.txt)::

    flat_timing_block_func_slow  setup_wns_ps  -97.3 hold_wns_ps  0.8 unconstrained_data 0
    flat_timing_block_func_fast  setup_wns_ps   21.2 hold_wns_ps -2.0 unconstrained_data 0
    flat_timing_block_shift_slow setup_wns_ps 1523.7 hold_wns_ps  0.8 unconstrained_data 0
    flat_timing_block_shift_fast setup_wns_ps 1713.4 hold_wns_ps -2.0 unconstrained_data 0

Views against flat, from ``make boundary-paths`` on C13 and E2 (ps; the
views session reads OpenROAD's SPEF, as the flow does):

===============================  ======  =====  =====
Pin, check                       Corner  Views  Flat
===============================  ======  =====  =====
u_chan4/xreq_rx_data[62], setup  SS      -31.2  -31.8
u_chan0/xreq_rx_side[9], setup   SS      -4.8   -10.3
u_chan3/xrsp_tx_data[63], setup  SS      794.2  784.1
u_chan1/xrsp_tx_data[2], hold    FF      4.7    -0.9
u_chan2/xreq_rx_data[60], hold   FF      98.1   83.9
u_chan4/scan_in[3], hold         FF      18.8   5.5
u_chan1/scan_in[3], hold         SS      66.1   49.7
===============================  ======  =====  =====

The worst path of each direction agrees within 10 ps: into the
partitions at setup (0.6 ps apart) and out of them at hold (5.6 ps).
Hold into the partitions reads 13 to 16 ps better by the views. The
views' hold checks are taken at an ideal input edge, which is
pessimistic, so the difference must lie elsewhere; it fits the
partition's capture clock, which flat timing derates by 1.05 as late for
hold while the view's check, a constraint, escapes the top's derate: 5%
of the partition's clock path of about 300 ps is 15 ps. That was not
isolated in a run of its own. The same term would explain the 19.4 ps by
which T11's setup check was optimistic at equal edges (section 12); at
setup on E2 the views' 100 ps edge against faster real edges offsets it. The flat setup
miss of -97.3 ps is the raw ``core_rst_n`` into ``u_chan7`` (397.3 ps to
its input buffer's output against 300 ps), which the views pass.

Round E3 (variant ``eco3``) started from E2 with a setup margin of 40 ps,
the amount by which E2's stage had been optimistic (+10.3 ps in the
stage against -31.2 ps at sign-off): 15 slew buffers, 36 cells resized,
one cloned, 9 hold buffers (25 cells added), +40.1 ps at the end of its
repair.

E3's detailed route ended with no marker. Sign-off limited to slack,
electrical, equivalence and routing (the scripts of commit e8fed69,
excerpts/signoff_rrs_top_e3_partial.txt): setup
-29.2 ps at SS on four endpoints (-52.2 ps in all, worst into
``u_chan0/xreq_rx_side[9]``), hold met, and 49 pins over 320 ps at SS (28
at TT, 41 at FF, worst 345.7 ps at FF at ``u_xbar/u_request/_8029_/A2``);
equivalence and routing pass. The margin bought nothing at setup, and the
slew misses rose, all on crossbar request nets that the round routed
again.

Three rounds (-114.1, -31.2 and -29.2 ps of setup; 92 partition inputs
and 14 scan-enable pins, then 19 and 49 pins of slew) have not closed the
top. What limits them is the same in each: a round repairs on the
previous extraction, is blind to the wires of the nets it creates, and
then routes the whole top again, which moves the long crossbar request
nets between the spine and ``u_chan0`` and ``u_chan4`` by tens of ps
(E3: +40.1 ps in the stage, -29.2 ps after routing). A round that routes
only its changed nets and keeps the rest, or a repair that estimates its
new nets' wires, is the next attempt. E2 stays the signed-off candidate
of ``make top-eco``.


14 Third Attempts at the Top: Changed Nets Alone, Then Threshold Voltage
========================================================================

Two further attempts followed the three rounds of section 13, each aimed
at the cause found there: every round routed the whole top again.

Round E3b (variant ``eco3``, on E2, by hand with the scripts of commit
ac7f58a and an electrical-repair-only option of ``eco.tcl`` that was not
kept) repaired slew alone, to 5% inside the limit, and routed only the
changed nets between the kept wires of every other net
(``ECO_ROUTE_SCOPE=changed``, incremental global route)::

    eco: before repair
    worst slack max -31.2
    worst slack min 3.7
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco_route: 32 nets to route again (0 lost a cell, 30 pass a changed cell)
    eco: 1 cells added, 0 resized or moved, 0 removed
    eco_route: scope changed, 33465 nets keep their wires

The session's -31.2 ps equals sign-off's on E2. The router's first pass
over the die then found 1,295 violations, most far from the one new
buffer, and eleven passes (45 minutes, peak 19.2 GB) brought them only to
364 (1,295, 428, 398, 372, 367, 367, 367, 367, 365, 364, 364). The run was
stopped as not converging. Routing the changed nets between kept wires
did not converge on this top, as it had not on the partition's run C12
(``runs/rrs_chan_route.rst``, section 13: 2,327 markers, then DRT-1231),
so the ECO rounds keep ``ECO_ROUTE_SCOPE=all``.

Round E4 (variant ``eco_vt``, ``make top-eco``, commit cd9438e) changes
no cell's place and no wire: ``flow/scripts/eco_vt.tcl`` swaps cells
between ASAP7's threshold-voltage flavours, whose layouts differ in their
implant layers only (outline, pins and obstructions are equal in the
LEFs), so E2's extraction stays exact and the round's slack is the
sign-off's. Cells on paths under 3 ps of setup go to SLVT, as do the
cells on the raw reset's path to a partition reset pin over its 300 ps
and the drivers of nets within 30 ps of the 320 ps slew limit; a net
still over the limit less 8 ps gets lighter loads (an RVT input is 3 to
7% smaller than the SLVT one), a load kept only where every path through
it still meets setup by 3 ps; clock-network cells and registers are not
touched, and a swap on a path under 3 ps of hold is undone. On E2, at 10
threads::

    eco_vt: before
    worst slack max -31.2
    worst slack min 3.7
    tns max -39.8
    eco_vt: setup pass 1, 5 endpoints under 3 ps, 23 cells to SLVT
    eco_vt: raw reset at u_chan3/core_rst_n 339.3 ps, 2 cells to SLVT, now 313.4 ps (bound 300)
    eco_vt: raw reset at u_chan7/core_rst_n 337.7 ps, 1 cells to SLVT, now 319.5 ps (bound 300)
    eco_vt: 3 drivers of nets within 30 ps of the 320 ps slew limit to SLVT
    eco_vt: net u_xbar/u_request/net10247, worst pin slew 322.9 ps, 316.7 ps with lighter loads
    eco_vt: 90 load swaps to a slower flavour
    eco_vt: after
    worst slack max 8.1
    worst slack min 3.7
    tns max 0.0
    eco_vt: 93 cells changed flavour, none moved, no wire changed
    eco_vt: SLVT 8239 of 31068 standard cells (26.5%)

The two other nets that the slew step names (``net12539`` at 518.7 ps and
``xrsp_rx_data[506]`` at 433.8 ps) are constant under sign-off's case
analysis, which holds ``scan_en`` and ``test_mode`` in each mode while
this stage leaves the scan controls free as the flow does; a session
set up as sign-off's (E2, SS, its SPEF, scan_en held low) reports no
slew above 250 ps on either. They are listed in the README.

Sign-off of E4 (``signoff run signoff/rrs_top.toml --record``, commit
cd9438e with the pending rows of E2's setup and slew removed,
excerpts/signoff_rrs_top_e4.txt): **SIGNOFF OPEN, 27 checks passed**,
open only in crossings, whose tool row stands (the same 16 items as on
T11 and E2). Slack passes at every corner and mode (setup +8.1 ps at SS,
hold +3.7 ps), electrical passes (no pin over 320 ps at any corner, every
partition input within its 100 ps), and drc, lvs, routing, equivalence,
gatesim, mutants, ir, levels and the goals pass. The recorded power,
154.33 mW against E2's 6.94 mW, counts the eight partitions' own runs
now that the levels check finds C13's run on the same GDS (8 x 18.4 mW
and the top's own).

The project's scripts on C13 and E4 (scripts of commit cd9438e)::

    flat_timing_block_func_slow  setup_wns_ps  -71.2 hold_wns_ps  0.8 unconstrained_data 0
    flat_timing_block_func_fast  setup_wns_ps   30.2 hold_wns_ps -2.0 unconstrained_data 0
    flat_timing_block_shift_slow setup_wns_ps 1523.7 hold_wns_ps  0.8 unconstrained_data 0
    flat_timing_block_shift_fast setup_wns_ps 1713.4 hold_wns_ps -2.0 unconstrained_data 0
    slvt_share_pct_top 26.5, partition_channel_um 10.37, reset_pins_failing 0
    clock_insertion_ps_block 582.8, clock_skew_ps_block 51.3, clock_skew_ps_partition 39.1

The flat setup miss is the raw ``core_rst_n`` into ``u_chan7``: 315.7 ps
to the partition pin and 371.2 ps to the output of the partition's input
buffer, against the top's 300 ps, with every cell on the top's segment
now SLVT; it needs the segment buffered again, which no round has done.
The flat hold miss at FF (-2.0 ps) is ``u_chan1/xreq_tx_data[44]``
straight into a crossbar register, with no cell between, which the views
read as +3.7 ps; it needs a hold buffer. Views against flat at SS, worst
setup into the partitions: +14.7 ps by the views, +8.8 ps flat
(``u_chan0/xreq_rx_side[11]``). Both misses stay in ``signoff/pending``
(flat_timing_block). E4 is the signed top of ``make top-eco``.

15 Boundary Round: Raw Reset Trunk and Boundary Hold (Run E5)
=============================================================

Flat timing of C13 and E4 left two classes of miss that the top's own
sign-off does not see. The raw ``core_rst_n`` reached ``u_chan7``'s pin
at 319.5 ps through the repair's tree of small buffers (two BUFx3 in
series and 58.8 to 80.2 ps edges on its long nets), against the top's
300 ps; the partition view's setup check at the reset pin adds 214.2 ps
to that bound, so no repair saw a miss. Hold from the partitions'
crossbar outputs into the crossbar buffers read up to 5.7 ps worse flat
than by the views (-2.0 against +3.7 ps at FF).

The flat scripts first changed to the specification's bound (section 2:
at most 300 ps in each level, so at most 600 ps from the port). The
top's part is read at the first cell inputs inside each partition, the
whole path into a partition is bounded at 600 ps, and a top part over
300 ps fails the run (seen to fail with ``FLAT_RAW_RESET_BOUND_PS=100``).
On C13 and E4 that reads setup +4.5 ps at SS (the earlier -71.2 ps had
counted the partition's input buffer to the top) and the raw reset at
334.5 ps at ``u_chan7/input7323/A``, a miss.

The boundary round (``flow/scripts/eco_boundary.tcl``, variant
``eco_boundary`` between E2 and the threshold-voltage round) makes two
edits on E2's extraction and routes the whole top again: every buffer of
``core_rst_n``'s tree (19) gives way to a trunk of three BUFx16f and a
BUFx12f tap for each pair of partition pins, and each top register that a
partition output reaches under 10 ps of hold at the views gets a BUFx2
(RVT) ahead of its data pin, where setup keeps 30 ps. The edits were
judged on placement parasitics against the same reading of the unedited
top; the global route's estimate was no judge, since after the edits it
read long nets with almost no wire (``desc_data[14]``'s net 9.3 ps
against 35.4 ps on the extraction, and hold -62.4 ps that the extraction
does not have)::

    eco_boundary: before
    eco_boundary:   u_chan7/core_rst_n     raw reset arrival  345.7 ps
    eco_boundary:   worst hold from a partition output 3.7 ps at u_xbar/u_request/g_input[1].u_buffer/entry_data[139]$_DFFE_PP_/D
    eco_boundary: 268 registers buffered for hold under 10 ps, 0 left out for setup under 30 ps
    eco_boundary: 19 reset tree buffers replaced by 4 taps and 3 trunk buffers at y 228.4 um, 2 own loads on the tap at x 251.7 um
    eco_boundary: legalized (placement parasitics)
    eco_boundary:   u_chan7/core_rst_n     raw reset arrival  241.7 ps

The unedited top read 383.6 ps at ``u_chan7`` on the same placement
parasitics. Run E5 (scripts of commit 9bd1c5f, by hand at 7 threads
beside the release run) routed in 90 minutes to 0 markers (peak 27.4
GB), and its threshold-voltage round swapped 92 cells::

    eco_vt: before
    worst slack max -39.1
    worst slack min 7.3
    eco_vt: net u_xbar/u_request/net10247, worst pin slew 354.4 ps, 347.6 ps with lighter loads
    eco_vt: net u_xbar/u_request/net11048, worst pin slew 329.8 ps, 329.1 ps with lighter loads
    eco_vt: after
    worst slack max 6.1
    worst slack min 7.3
    eco_vt: SLVT 8235 of 31324 standard cells (26.3%)

Sign-off of E5 (``--record``, configuration of commit c6b935f):
**SIGNOFF FAIL, 26 checks passed**. Setup +6.1 ps at SS, hold +7.3 ps
at FF (+3.7 on E4), drc, lvs, routing, equivalence, gatesim, mutants, ir,
levels and goals pass; crossings is open in its tool row, and electrical
fails on 27 pins over 320 ps at SS, the loads of two nets in the request
crossbar whose wires the new route made longer (``net10247``, a BUFx5
to 73 loads: 322.9 ps on E2, 354.4 ps here)::

    fail slew/func/SS: 27 pins over; worst u_xbar/u_request/_5827_/B1 0.3476 ns (at most 0.32)

The project's scripts on C13 and E5 (scripts of commit 9bd1c5f)::

    flat_timing_block_func_slow  setup_wns_ps    6.8 hold_wns_ps 10.7 raw_reset_pin_ps 294.0
    flat_timing_block_func_fast  setup_wns_ps  107.2 hold_wns_ps  0.5 raw_reset_pin_ps 238.8
    flat_timing_block_shift_slow setup_wns_ps 1502.9 hold_wns_ps 10.7 raw_reset_pin_ps 269.0
    flat_timing_block_shift_fast setup_wns_ps 1686.9 hold_wns_ps  0.5 raw_reset_pin_ps 238.8
    slvt_share_pct_top 26.3, partition_channel_um 10.37, reset_pins_failing 0
    clock_insertion_ps_block 595.3 (limit 595), clock_skew_ps_block 62.8, clock_skew_ps_partition 39.1

Flat timing passes in both modes at SS and FF for the first time. The
trunk reaches ``u_chan7``'s pin at 277.7 ps (flow extraction); its
segments are slow (edges of 60.5, 97.0 and 122.1 ps at the trunk
buffers' inputs), so the margin is 22 ps at the pin and 6 ps at the first
cell inside the partition. Core insertion rose from 582.8 to 595.3 ps,
over the 595 ps limit: the partitions ``u_chan2`` and ``u_chan6`` are
clocked 12 ps later than on E4 (``u_chan3`` and ``u_chan7`` 4 ps). The
reset trunk's buffers stood beside the core clock's own trunk buffers,
which sit on the same line and columns (``clk_trunk_buf_08`` at 251.7,
228.4 um, beside ``reset_tap_2``), and the clock's routes to those pins
came out longer.

Three changes followed, all in ``eco_boundary.tcl``: the reset trunk
stands 10 um below the spine's centre line (``ECO_RESET_TRUNK_OFFSET_UM``),
it has two buffers between taps in place of one
(``ECO_RESET_TRUNK_STAGES``, segments of about 35 um), and a buffer or inverter that drives a pin within 40 ps of the slew
limit on the start's extraction takes the smallest size of its flavour
with twice its drive (on E2 one driver, ``net10247``'s BUFx5 to BUFx10).
A run with the slew step alone (E5b) was stopped in its detailed route
once E5's clock figures were read, and run E5c carries all three. On
placement parasitics the offset trunk reads 252.5 ps at ``u_chan3`` with
one buffer between taps and 250.0 ps with two; that reading does not
show the trunk's slow routed segments, which the split is meant for.

Run E5c (scripts of commit 344f531 with two trunk buffers between taps,
by hand at 12 threads, the release run stopped) upsized one driver
(``net10247``'s BUFx5 to BUFx10, 336.7 ps on E2's extraction), set the
trunk at y 218.4 um and routed in 62 minutes to 0 markers (peak 35.2
GB). Its threshold-voltage round::

    eco_vt: before
    worst slack max -39.3
    worst slack min 6.2
    eco_vt: raw reset at u_chan3/core_rst_n 316.9 ps, 0 cells to SLVT, now 316.9 ps (bound 300)
    eco_vt: raw reset at u_chan7/core_rst_n 310.6 ps, 0 cells to SLVT, now 310.6 ps (bound 300)
    eco_vt: after
    worst slack max 7.9
    worst slack min 6.2
    eco_vt: 51 cells changed flavour, none moved, no wire changed
    eco_vt: SLVT 8291 of 31327 standard cells (26.5%)

Sign-off's slack and electrical checks on E5c (``--only
slack,electrical``) pass: setup +7.9 ps at SS, hold +6.2 ps at FF, no pin
over 320 ps at any corner. The clock came back with the offset: core
insertion 584.4 ps, block skew 51.5 ps, partition skew 39.1 ps. Flat
timing (scripts of commit 344f531)::

    flat_timing_block_func_slow  setup_wns_ps   7.1 hold_wns_ps  4.8 raw_reset_pin_ps 333.0
    flat_timing_block_func_fast  setup_wns_ps  96.2 hold_wns_ps  0.5 raw_reset_pin_ps 256.1

The boundary hold holds (+0.5 ps at FF flat, -2.0 ps on E4), but the
split trunk is slower than E5's: every stage adds a buffer of 23 to 31
ps, and the segment that passes each tap stays 70 um long, with 60 ps
edges and 20 ps of wire, so ``u_chan3``'s pin is reached at 316.9 ps and
its first cell at 333.0 ps, against 300. The flow therefore goes back to
one buffer between taps, with the offset kept (``mk/flow_top.mk``); that
combination has not been routed yet. The trunk's wire delays (19 to 40
ps on 70 to 105 um) are those of the lower metals, and a trunk on the
upper layers or with wider wires is the next step if one buffer with the
offset does not leave margin.
