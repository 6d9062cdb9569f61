.. ==========================================================================
.. eco.rst -- ECO revision of the top
.. ==========================================================================

============================
Praxidike-RRS ECO Revision
============================

The ECO revision moves the descriptor port (``desc_valid``,
``desc_data[63:0]``, ``desc_ready``) from the spine's east end into the
window kept free at its west end, and tightens two top-level budgets: the
descriptor input delay to 688 ps (with ``desc_ready``'s output delay) and
the read-command output delay to 625 ps. Every other pin, both outlines,
the clock tree and the partition stay as built. Sections 1 to 4
describe its first run, on top run T11 of release run rel_a (commit
5969112), made with the scripts of commit c7f309b; section 6 its run R4
on the signed base top E4 and its sign-off (SIGNOFF OPEN, the crossing
tool row only); section 8 its run R6 on the previous RTL's newest base,
E10v, which misses the descriptor budget; sections 9 and 10 its runs on
the repaired RTL.

1 Script
========

``flow/scripts/eco_revision.tcl`` runs in the flow's environment
(``make top-eco-revision``, variant ``eco_revision``) on a copy of the
routed base top and its SPEF, with ``constraints/rrs_top_eco.func.sdc``.
Its steps are these:

1. The base SPEF is read for each corner and the port slack is reported
   at the revision's budgets.
2. The 66 descriptor pins are placed in the west window on M4, in their
   east-end order, with their shape and layer unchanged. The stage fails
   if another pin stands in the window.
3. The cells of the descriptor port cones east of the ingress region are
   mirrored about its centre line, so that the west pins see the
   buffering that the east pins had. Cells are moved, not added.
4. Design repair, then setup and hold repair where a port path misses its
   margin (10 ps setup, 5 ps hold), on placement parasitics. Nothing is
   held with dont_touch (a held net stopped the repair with ODB-0373), but
   every cell family of the clock sinks (registers and clock gates) is a
   dont_use target, so that the repair neither sizes nor swaps the
   threshold voltage of a register, and the stage fails if a cell on a
   clock net changed (FLW 945: on F3v, before commit 2039e05, the repair
   resized the register ``u_desc_dist/dsc_valid[1]``). The raw reset
   trunk of ``core_rst_n`` (its nets, its cells and the port's net) is
   held during the repair and free again afterwards, and the stage fails
   if the repair changed it (FLW 955, section 10).
5. Legalization with every unchanged cell locked. Added and moved cells
   are counted against the 3% limit of the top's standard cells.
6. Incremental global route, then the whole top routed again on its
   guides (``flow/scripts/eco_route.tcl``), antenna repair, fill.

The partition is unchanged. Its command outputs meet the 700 ps that the
top's 625 ps and port buffer leave them on the routed partition of run
C12: the worst arrives 251.7 ps after the mean clock arrival, with 280.4
ps of slack (``make eco-command-budget`` on run C12, commit 4dc8777). On
run C16, the partition of release run rel_d, the worst
(``u_cmd_out/cmd_valid``) arrives 282.5 ps after it, with 266.1 ps of
slack (commit 286a071).

2 Counts
========

The stage's own count, of the start's standard cells with signal pins
(the partitions and taps left out):

===============  ==========================
Change           Cells
===============  ==========================
Added            0
Moved            139
Resized          1
Removed          0
Added and moved  0.49% of 28,336 (limit 3%)
===============  ==========================

Sign-off's frozen check on the revision passed 6 of 6 items, with the 66
descriptor pins listed under ``except``.

3 Port Paths
============

The stage reports port slack at SS on placement parasitics:

========================  =========  ==========  =========
Path                      Base       Pins moved  Repaired
========================  =========  ==========  =========
Descriptor inputs, setup  -51.7 ps   -103.3 ps   -62.4 ps
Descriptor output, setup  +68.8 ps   +44.8 ps    +36.7 ps
Command inputs, setup     +127.1 ps  +149.2 ps   +149.2 ps
Command outputs, setup    +299.6 ps  +280.8 ps   +280.8 ps
========================  =========  ==========  =========

The descriptor inputs' worst endpoint is the descriptor clock gate's
enable (``u_desc_gate/u_icg/ENA``), whose check is taken at the gate's
own clock pin. Sign-off's summary on the extracted revision names the
base's crossbar request paths as the worst setup misses (6 endpoints);
whether a descriptor path is among them was not read from its reports.

4 Sign-off
==========

``signoff run signoff/rrs_top_eco.toml`` on the revision (revision R1,
run T11 with the scripts of commit c7f309b) ended in
SIGNOFF FAIL with 26 checks passed (``runs/excerpts/signoff_rrs_top_eco_r1.txt``).
Equivalence with the frozen RTL, frozen, placement, routing, drc, lvs,
ir and the goals (0.49% of cells added or moved) pass. Slack
misses setup by -61.9 ps on the base's crossbar request paths (-63.8 ps
on the base) and hold by -14.9 ps on the base's scan feedthrough, and
adds one hold miss of 0.01 ps at FF (``u_chan5/xreq_tx_data[5]``).
Slew misses on 89 pins at SS (34 on the base), because the whole top was
routed again. The revision is therefore not signed off, with the base's
own misses still open (README, ``signoff/pending``). The levels item
fails as at the base, and the record item because the revision has no
recorded run yet.

5 Fast Enable Path and the Runs on E1 and E2
============================================

Revision R1 missed the 688 ps budget at the descriptor clock gate's
enable (-23.4 ps at sign-off, ``u_desc_gate/u_icg/ENA``). The enable is
``busy || !core_reset_n`` with ``busy = desc_valid || ...``, and synthesis
reached it from ``desc_valid`` through five cells. Since commit a383a4d
the stage ties ``desc_valid``'s entry into the enable's own cells to its
value at ``desc_valid = 0`` and ORs the buffered ``desc_valid`` back in
(one OR2x2 and one tie cell). The two forms are equal wherever the enable
is 1 at ``desc_valid = 1``, which holds by the RTL and which sign-off's
equivalence check must prove on the revision. The enable's own cells are
the path cells whose every load is the gate's enable or another of those
cells, taken as the largest such set: a cell whose loads are all on the
path can still feed the ingress valid through a path cell with other
loads, and a tie there would cut ``desc_valid`` off from it. The stage
leaves the step out, with a note, where ``desc_valid`` reaches those cells
through shared logic other than buffers and inverters, and it fails
(FLW 953) if any register, clock gate or partition pin that ``desc_valid``
reached before the edit is no longer reached after it (section 9).

The revision then ran on the top's ECO rounds (``make top-eco``), with the
partition views of commit a26649f. Its own figures, at SS on placement
parasitics:

===================  ========  ==========  ========
Descriptor inputs    Start     Pins moved  Repaired
===================  ========  ==========  ========
R1 on T11 (c7f309b)  -51.7 ps  -103.3 ps   -62.4 ps
R2 on E1 (d515369)   -47.3 ps  -14.1 ps    -8.1 ps
R3 on E2 (e8fed69)   -43.9 ps  -14.1 ps    -8.1 ps
===================  ========  ==========  ========

R2 added 171 cells and moved 139 (1.00% of 30,888); R3 added 36 and
moved 139 (0.56% of 31,095). Neither reached sign-off. R2's detailed route
was killed by the kernel for lack of memory (26 GB, with a second top
route and a CI run beside it) after 90 minutes, and R3 was stopped in its
detailed route to make room for a third round of the base, since E2 does
not sign off. Section 6 gives the revision on the signed base E4.

6 Revision R4 on E4, and Its Threshold-Voltage Round
====================================================

``make top-eco-revision`` now starts from the signed base top E4 (variant
``eco_vt``, ``runs/rrs_top_route.rst`` section 14) and ends with the
threshold-voltage round of the base (``flow/scripts/eco_vt.tcl``, variant
``eco_revision_vt``) on the revision's own extraction, since the
revision routes every net again. R4 ran by hand at 10 threads with the
scripts of commit cd9438e (the same commands as the make targets); its
stage::

    eco: base layout with the revision's budgets
    eco:   descriptor_in   setup    -43.9 ps  hold     10.7 ps
    eco:   command_out     setup    304.7 ps  hold     71.7 ps
    eco: 66 descriptor pins moved to the west window on M4
    eco: 139 cells of the descriptor cones mirrored to the west of the ingress
    eco: u_desc_dist/_1232_/A tied to 0 (desc_valid = 0)
    eco: u_desc_gate/u_icg/ENA = net7326 | the old enable (6 cells on the paths, 1 entries tied)
    eco:   descriptor_in   setup    -14.1 ps  hold     52.3 ps
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 34 nets.
    eco: port paths repaired
    eco:   descriptor_in   setup     -8.1 ps  hold     52.3 ps
    eco:   command_out     setup    280.8 ps  hold     89.5 ps
    eco: 36 cells added, 139 moved, 0 resized, 0 removed; added and moved are 0.56% of 31095
    eco_route: 730 nets to route again (0 lost a cell, 448 pass a changed cell)

Detailed routing of the whole top took 98 minutes beside a sign-off run
(0 markers). On the routed revision's extraction the threshold-voltage
round read setup +9.3 ps and hold +0.9 ps before any swap; it swapped
two cells on the raw reset's path to ``u_chan6`` (303.6 to 280.2 ps) and
found the paths to ``u_chan3`` and ``u_chan7`` (325.7 and 331.4 ps
against the top's 300 ps) already all SLVT::

    eco_vt: before
    worst slack max 9.3
    worst slack min 0.9
    eco_vt: setup pass 1, 0 endpoints under 3 ps, 0 cells to SLVT
    eco_vt: net u_xbar/u_request/net10247, worst pin slew 316.7 ps, 316.7 ps with lighter loads
    eco_vt: after
    worst slack max 9.3
    worst slack min 0.9
    eco_vt: 2 cells changed flavour, none moved, no wire changed

Sign-off of R4v (``signoff run signoff/rrs_top_eco.toml --record``,
configuration of commit c8873ee,
``runs/excerpts/signoff_rrs_top_eco_r4v.txt``): SIGNOFF OPEN, 28 checks
passed, open only in crossings, the base's tool row. That run's
configuration listed the descriptor distributor's registers under the
frozen table's ``except`` (below); the exception has since been taken
out, and ``--only frozen`` with the configuration as it now stands reads
frozen OPEN (5 of 6 items, the logic item under its pending row), so the
revision stands open in crossings and frozen. Setup +9.3 ps at SS and
hold +0.9 ps, slew met at every corner, equivalence and RTL with the
frozen design, drc, lvs, routing, gatesim, mutants, ir, levels and the
goals pass; the frozen check counts 36 cells added, 139
moved and 3 resized, 0.56% of the start's standard cells against 3%
(``eco_changed_cells_pct``), and 18,966 nets routed again.

Two changes of the configuration came with it (commit c8873ee). The fast
enable path changes the logic ahead of the descriptor clock gate, and
the frozen check's logic item, which allows only sizes, buffers,
inverter pairs, clones and pin swaps, read that as 664 changes on the
descriptor distributor's registers ("its logic differs from
u_desc_gate.u_icg.GCLK on"). Commit c8873ee listed those registers under
the frozen table's ``except``, which made the item pass; that was a
loosened check, and it has been taken out again: the miss stands in
``signoff/pending`` (rrs_top_eco:frozen:logic) with its figure, while the
equivalence and RTL checks pass on the same layout. The revision's raw-reset crossings had been
listed under scheme ``other``, unverified, since R1; they now take the
base's entries under scheme ``reset`` and with them the base's tool row.

``FLAT_TOP_CONSTRAINTS`` names the SDC that flat timing reads for the
top; a name with no SDC stops the session with exit 2 (seen with
``rrs_top_missing``). The project's scripts on R4v (``make eco-checks``,
commit c8873ee):
flat timing at the revision's budgets misses setup by -83.0 ps at SS on
the raw reset into ``u_chan7`` (383.0 ps to its input buffer) and hold by
-3.8 ps at SS and FF from ``u_chan6``'s crossbar outputs into the
request buffers, which the views read as met; the same two classes as on
the base (``signoff/pending``, flat_timing_block). Shift-mode setup is
met. Channels 10.37 um, SLVT 26.5% at the top, core insertion 583.9 ps,
block skew 49.6 ps.

7 The Enable Path Within the Frozen Logic
=========================================

The frozen check's logic item allows sizes, buffers, inverter pairs,
clones and swaps of like pins, and the fast enable path of section 5 is
none of these. Two further attempts kept the enable's logic and let the
repair of the stage do the rest (``ECO_ENABLE_PATH``, default ``fast``;
``flow/scripts/eco_revision.tcl`` of commit 9bd1c5f on E4, stopped after the repair with
``ECO_STOP_AFTER_REPAIR``, placement parasitics, SS). With ``moves``, the
stage takes the inverter pair on the path out (``u_desc_dist/_1238_`` and
``_61_``) and moves the three cells that serve the enable alone next to
the gate, so that the enable's own net is short:

====================================  ==========  ==========
Descriptor inputs at SS               Pins moved  Repaired
====================================  ==========  ==========
``fast``, the fast path (R4)          -14.1 ps    -8.1 ps
no change of the path                 -103.3 ps   -55.8 ps
``moves``, pair out, cells moved      -78.7 ps    -46.3 ps
====================================  ==========  ==========

After ``moves`` the path runs from the west pin through the input
buffer, an inverter, the AND5 of the busy terms and the NAND2 into the
gate's enable (1531.5 ps against 1477.8 ps required), and the check is
taken at the gate's own clock pin, 317.3 ps into the tree against the
port reference's 636.8 ps. With the fast path the same stage read -8.1 ps
and its routed revision +9.3 ps. If the routed figure gains the same
17.4 ps over the stage's, ``moves`` would still miss the 688 ps budget
by about 29 ps; it was not routed. Together with R1
(-23.4 ps at sign-off, the repair alone on T11) that makes three
attempts that keep the logic and miss the budget, and the fast path
stays: the revision meets its budget and the frozen logic item stays
open under its pending row, since no clock cell may change.

8 Run R6 on the base E10v
=========================

Run R6 is the revision on E10v (release run rel_e at commit 1687104,
``make`` of the revision's threshold-voltage GDS, with the views
of C17 that carry the partition's derates in their hold checks), and
R6v its threshold-voltage round. From ``6_eco_revision.log``::

    eco: base layout with the revision's budgets
    eco:   descriptor_in   setup    -32.2 ps  hold      9.8 ps
    eco: 66 descriptor pins moved to the west window on M4
    eco: 139 cells of the descriptor cones mirrored to the west of the ingress
    eco: u_desc_gate/u_icg/ENA = net9246 | the old enable (6 cells on the paths, 1 entries tied)
    eco:   descriptor_in   setup    -31.3 ps  hold     54.4 ps
    [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: port paths repaired
    eco:   descriptor_in   setup    -19.1 ps  hold     54.4 ps
    eco:   descriptor_out  setup     63.1 ps  hold    193.3 ps
    eco:   command_in      setup    120.5 ps  hold      6.0 ps
    eco:   command_out     setup    279.6 ps  hold     87.4 ps
    eco: 10 cells added, 139 moved, 1 resized, 0 removed; added and moved are 0.47% of 31478

R6 routed to 0 markers (detailed route 86.6 minutes at 12 threads beside
E10v's sign-off, peak 28.6 GB). Its threshold-voltage round read setup
-28.9 ps at SS before and after it (8 cells changed flavour; hold +2.8
ps), all of it on the descriptor enable, ``u_desc_gate/u_icg/ENA``; the
next worst endpoint is +5.0 ps. The routed path at SS, from a one-off
session (script not in the repository) timing R6v's databases with the views (-24.8 ps there, since the
flow's session leaves the scan controls free)::

    688.0 1296.4 v input external delay
     80.8 1377.2 v desc_valid (in)                 26.6 fF, slew 58.0 ps
     46.9 1424.1 v wire9247/Y (BUFx12f_ASAP7_75t_SL)
     54.0 1478.1 v desc_enable_fast/Y (OR2x2_ASAP7_75t_SL)
          1453.3   data required time (the gate's clock pin at 1530.9 ps)

The port's own net runs 128 um from the west pin at x = 0 to
``wire9247`` at x = 127.9 um, where the mirroring of step 3 put it, and
takes 80.8 ps; the buffer's net runs another 91 um to the fast path's
OR2 beside the gate at x = 218.6 um. The stage's repair read -19.1 ps on
placement parasitics and could not repair it (RSZ-0062); routed, the
two long nets read 10 ps slower than that. On R4 (base E4 at -43.9 ps)
moving the pins took the path to -14.1 ps, the repair to -8.1 ps, and
the route to +9.3 ps; on R6 moving the pins gained only 0.9 ps (-32.2
to -31.3 ps), since the mirrored buffer stands as far from the west pin
as it stood from the east one. Next: buffer the port net at the west pin
and along the spine towards the gate on the upper layers, as the raw
reset's trunk is, before the repair.

R6v's whole sign-off (``signoff run signoff/rrs_top_eco.toml`` in
rel_e's tree at commit 3c54aea; excerpt
``runs/excerpts/signoff_rrs_top_eco_r6v.txt``) ended SIGNOFF FAIL with 25
checks passed: slack fails on that one endpoint (-24.8 ps at SS), routing
on the M3 corner-spacing marker of its base E10v (the same two nets and
point), and record on the figures recorded from R4v (setup, and the
changed cells, 0.47% against R4v's 0.56%); frozen is open in its logic
item (664 changes, as on R4v) and crossings in the tool row. Frozen's
other items pass: the clock tree, the other pins and the outline are
the base's, and 0.47% of the top's cells were added or moved (3%
allowed). Equivalence, rtl, electrical (no pin over its limit), clocks,
drc, lvs, ir, power (154.33 mW), gatesim and mutants pass, and hold is
+2.8 ps. The slack and routing misses are pending rows since this run.
The project's checks on R6v (``make eco-checks`` in rel_e): flat timing
at the revision's budgets reads setup -24.8 ps at SS on the same path,
hold -2.4 ps at FF on twelve registers of the crossbar's response buffer
behind ``u_chan2`` (the class that E10v reads at -1.0 ps), shift mode
setup met, and the raw reset 260.1 ps (met).

9 The Enable Edit on the Repaired RTL (Trial on T18)
====================================================

Before its first run on a base of the repaired RTL (section 10), the
stage was tried up to the repair (``ECO_STOP_AFTER_REPAIR=1``, 2 to 3 threads,
nothing written) on a copy of T18's routed base (release run rel_g,
commit 7d5a8d2's flow, the top before its ECO rounds; the views of C20v
were loaded, since rel_g had built them by then). With the enable edit of
commit 4784ff8 it read::

    eco: base layout with the revision's budgets
    eco:   descriptor_in   setup    -49.9 ps  hold      4.9 ps
    eco: input4669/A tied to 0 (desc_valid = 0)
    eco: u_desc_dist/_1232_/A tied to 0 (desc_valid = 0)
    eco: u_desc_gate/u_icg/ENA = net4668 | the old enable (7 cells on the paths, 2 entries tied)

``input4669`` is ``desc_valid``'s input buffer, and ``net4668`` its
output. Its only load, the buffer ``u_desc_dist/place18854``, drives the
inverter ``_1232_`` (into the enable's own cells) and the AND2 ``_1258_``,
whose output ``ingress_valid`` feeds the ingress registers as well as the
enable. The old rule took a cell as serving the enable alone when every
load of its output was on a path to the enable, so both buffers passed,
and the tie at ``input4669/A`` cut ``desc_valid`` off from the whole
design; the fast path's OR2 then took the tied net. Sign-off's
equivalence check would have failed the revision. The cells that serve
the enable alone are now the largest set whose every load is the enable
or one of them, and the stage checks that ``desc_valid`` still reaches
each register, clock gate and partition pin that it reached before the
edit. That check, run on the same copy with the old rule
(``eco_revision.tcl`` of commit 4784ff8 with the check added), failed as
it must::

    eco: desc_valid reaches 7 register, gate and partition pins before the enable edit, 0 after
    [ERROR FLW-0953] the enable edit cut desc_valid off from 7 pins: u_desc_dist/u_ingress/_555_/ENA ...

With the new rule (commit f8fafc4) the stage ties one entry and keeps the
port::

    eco: u_desc_dist/_1232_/A tied to 0 (desc_valid = 0)
    eco: u_desc_gate/u_icg/ENA = net4668 | the old enable (7 cells on the paths, 1 entries tied)
    eco: desc_valid reaches 7 register, gate and partition pins before the enable edit, 7 after
    eco: descriptor pins moved
    eco:   descriptor_in   setup   -101.9 ps  hold     43.3 ps
    eco: port paths repaired
    eco:   descriptor_in   setup     11.1 ps  hold     43.3 ps

The repair buffered the port's long net with two BUFx16f
(``desc_valid`` 1.4 ps, the input buffer 28.0, the two buffers 40.9 and
59.4, the OR2 50.7 ps, at SS on placement parasitics). R6 on E10v read
10 ps worse routed than on placement parasitics, so the revision of the
repaired RTL is to be read on its own run.

10 The Revision on the Repaired RTL (R7, R8)
============================================

R7 ran on F3v, the base's threshold-voltage round (release run rel_g,
stage of commit 2039e05; ``runs/rrs_top_route.rst`` section 22). Its
first try stopped with FLW 945 after the repair had resized
``u_desc_dist/dsc_valid[1]``, a sink of the descriptor gate's leaf; the
clock sinks' cell families are now dont_use targets during the repair.
R7 then kept ``desc_valid``'s 7 pins through the enable edit, repaired
the port paths to descriptor_in +17.2 ps and descriptor_out +39.7 ps on
placement parasitics, added 79 cells and moved 153 (0.74% of 31,392),
and routed with no marker. Its threshold-voltage round R7v and its
flat-timing round R7f followed. R7f's whole sign-off with ``--record``
(``runs/excerpts/signoff_rrs_top_eco_r7f_rel_g_record.txt``) met the
descriptor budget (setup +12.8 ps at SS, hold +5.9 ps at FF), passed
equivalence with the fast enable path, and failed only on four pending
rows of the previous RTL with nothing under them (taken out since); it
is open in the frozen logic item (664 changes) and the crossing tool row.

Flat timing of R7v at SS reads the raw reset at 338.8 ps to ``u_chan3``'s
first cell against 300 ps. The repair runs on placement estimates, which
read the trunk's clock-layer wires as signal-layer wires (-76.7 ps at
the raw reset's bound into ``u_reset_sync``), so repair_timing put a
BUFx2 (``rebuffer23855``, 66.3 ps) into the trunk and repair_design a
wire buffer (``wire23843``), and their new nets were routed on the signal
layers. The stage now holds the trunk during the repair (commit cb31d5b)
and the revision starts from the signed-off base F4 again. A trial of
the stage on F3v up to the repair with the trunk's nets held kept every
trunk pin, and the port paths read as before (descriptor_out +39.5 ps).
The stage's check was seen to fail on a bad input: a copy of the stage
whose hold loop was emptied stopped on F3v with FLW 955 after its repair
(``runs/excerpts/flw955_negative.txt``).
R8, the revision on F4 with that stage, held 9 nets and 8 cells, added 56
cells and moved 153 (0.67%), and routed with no marker. Its
threshold-voltage round R8v ended at -3.7 ps at the views on the
descriptor gate's enable, every cell of that path SLVT already, and its
flat-timing round stopped there (FLW 973). R8v's whole sign-off (``-D
top_variant=eco_revision_vt``, ``runs/excerpts/signoff_rrs_top_eco_r8v_rel_g.txt``)
reads setup -9.276 ps at SS on ``desc_valid`` to ``u_desc_gate/u_icg/ENA``
(1 of 10,416 endpoints; pending row), with the raw reset met (234.8 ps
flat at ``u_chan3``'s first cell). So R7 met the descriptor budget and
missed the raw reset's bound, and R8 meets the bound and misses the
budget by 9.3 ps; neither revision of the repaired RTL is signed off.
