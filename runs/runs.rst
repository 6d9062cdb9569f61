.. ==========================================================================
.. runs.rst -- table of implementation runs
.. ==========================================================================

==================
Praxidike-RRS Runs
==================

Every run that decided something is listed below, with the commit of its
sources. Timing is setup WNS and TNS at SS and hold WNS at FF, with ideal
clocks and placement parasitics until a clock tree is built, with the
tree's placement parasitics at the tree and global route, and from the
whole sign-off run on extracted parasitics once routed. Overflow is that
of the global route. DRC is the router's marker count. Area is the core
of a partition and the die of the top.

====  ========  =======  ==============  ========  ======  ======  ========  ===  ===============
Run   Level     Commit   Stage reached   WNS (ps)  TNS     Hold    Overflow  DRC  Area (um)
====  ========  =======  ==============  ========  ======  ======  ========  ===  ===============
C1    rrs_chan  none     placement       +0.7      0       +0.2    0         --   98.28 x 194.40
C2    rrs_chan  3c73e80  placement       +8.9      0       +0.0    0         --   92.88 x 182.52
T1    rrs_top   1e31413  placement       +19.4     0       +15.6   0         --   412.13 x 453.60
C3    rrs_chan  30faaac  placement       +84.7     0       +1.2    --        --   92.88 x 185.76
T2    rrs_top   30faaac  placement       +13.3     0       +15.6   0         --   412.13 x 457.92
C4    rrs_chan  f624094  detailed route  +3.1      0       +10.0   0         2    92.88 x 185.76
C5    rrs_chan  684483d  GDS             -4.7      -19.7   -2.2    0         2    92.88 x 185.76
T3    rrs_top   552598c  global route    +1.07     0       +10.02  0         --   412.13 x 457.92
C6    rrs_chan  497ca97  GDS, sign-off   +14.6     0       +1.1    0         0    92.88 x 185.76
C7    rrs_chan  f154449  GDS, sign-off   +2.7      0       +1.3    0         0    93.96 x 184.68
T4    rrs_top   f154449  clock tree      +7.03     0       +10.04  --        --   416.02 x 457.92
T5    rrs_top   none     clock tree      +15.54    0       +6.36   --        --   416.02 x 457.92
T6    rrs_top   901cad4  clock tree      +15.66    0       +6.89   --        --   416.02 x 457.92
C8    rrs_chan  d1944c0  GDS, sign-off   +31.8     0       +4.3    0         0    93.96 x 184.68
C9    rrs_chan  901cad4  GDS, sign-off   +34.7     0       +2.7    0         0    93.96 x 184.68
T7    rrs_top   7d75325  GDS, sign-off   -45.5     -133.6  -10.8   0         0    416.02 x 457.92
C10   rrs_chan  3ebb4c9  GDS, sign-off   +40.9     0       +1.6    0         0    92.88 x 184.68
T8    rrs_top   3ebb4c9  GDS, sign-off   -50.8     -146.9  -19.9   0         0    412.13 x 457.92
C11   rrs_chan  d5850b4  GDS, ECO        --        --      --      0         0    92.88 x 184.68
C12   rrs_chan  4dc8777  GDS, sign-off   +21.2     0       +3.6    0         0    92.88 x 184.68
T9    rrs_top   160e2d5  detailed route  +39.3     0       +1.9    0         --   412.13 x 457.92
C13   rrs_chan  5969112  GDS, sign-off   +40.0     0       +7.7    0         0    92.88 x 184.68
T10   rrs_top   cfe0c9a  detailed route  --        --      --      0         --   412.13 x 457.92
T11   rrs_top   5969112  GDS, sign-off   -63.8     -199.7  -15.1   0         0    412.13 x 457.92
R1    rrs_top   c7f309b  ECO revision    -61.9     -231.3  -14.9   0         0    412.13 x 457.92
T12   rrs_top   d515369  global route    +42.0     0       +10.0   0         --   412.13 x 457.92
E1    rrs_top   d515369  ECO round 1     -114.1    -1367   met     0         0    412.13 x 457.92
R2    rrs_top   d515369  ECO revision    --        --      --      --        --   412.13 x 457.92
E2    rrs_top   d515369  ECO round 2     -31.2     -39.8   met     0         0    412.13 x 457.92
R3    rrs_top   e8fed69  ECO revision    --        --      --      --        --   412.13 x 457.92
E3    rrs_top   e8fed69  ECO round 3     -29.2     -52.2   met     0         0    412.13 x 457.92
E3b   rrs_top   ac7f58a  ECO, stopped    --        --      --      0         364  412.13 x 457.92
E4    rrs_top   cd9438e  Vt round        +8.1      0       +3.7    0         0    412.13 x 457.92
R4v   rrs_top   cd9438e  ECO revision    +9.3      0       +0.9    0         0    412.13 x 457.92
C14   rrs_chan  919e3c3  GDS, sign-off   +40.0     0       +7.7    0         0    92.88 x 184.68
T13   rrs_top   919e3c3  GDS (rel_b)     --        --      --      0         0    412.13 x 457.92
E5    rrs_top   9bd1c5f  boundary, Vt    +6.1      0       +7.3    0         0    412.13 x 457.92
E5b   rrs_top   --       boundary, stop  --        --      --      0         --   412.13 x 457.92
E5c   rrs_top   344f531  boundary, Vt    +7.9      0       +6.2    0         0    412.13 x 457.92
C15   rrs_chan  6a109f6  GDS, sign-off   +40.0     0       +7.7    0         0    92.88 x 184.68
T14   rrs_top   4d91d31  GDS (rel_c)     --        --      --      0         0    412.13 x 457.92
C16   rrs_chan  3ec5c96  GDS, sign-off   +40.0     0       +7.7    0         0    92.88 x 184.68
T15   rrs_top   ba15c78  detailed route  --        --      --      0         --   412.13 x 457.92
C17   rrs_chan  faabace  GDS, sign-off   +40.0     0       +7.7    0         0    92.88 x 184.68
T16   rrs_top   faabace  GDS (rel_e)     --        --      --      0         0    412.13 x 457.92
E6    rrs_top   7ec782b  ECO round 1     --        --      --      0         0    412.13 x 457.92
E7    rrs_top   7ec782b  ECO round 2     --        --      --      0         0    412.13 x 457.92
E7v   rrs_top   7ec782b  Vt round        +6.4      0       +5.9    0         0    412.13 x 457.92
E8    rrs_top   345c8f6  ECO round 1     --        --      --      0         0    412.13 x 457.92
E9    rrs_top   345c8f6  ECO round 2     --        --      --      0         0    412.13 x 457.92
E9v   rrs_top   345c8f6  Vt round        +3.2      0       +7.8    0         0    412.13 x 457.92
R5    rrs_top   345c8f6  ECO revision    --        --      --      --        --   412.13 x 457.92
E10   rrs_top   1687104  ECO pin round   --        --      --      0         0    412.13 x 457.92
E10v  rrs_top   1687104  Vt round        +5.8      0       +3.2    0         1    412.13 x 457.92
R6    rrs_top   1687104  ECO revision    --        --      --      0         0    412.13 x 457.92
R6v   rrs_top   1687104  Vt round        -24.8     -24.8   +2.8    0         1    412.13 x 457.92
C18   rrs_chan  3e44226  GDS, sign-off   +65.9     0       +4.4    0         0    92.88 x 184.68
C19   rrs_chan  f08ac3e  GDS, sign-off   +66.0     0       +5.5    0         0    92.88 x 184.68
C19v  rrs_chan  7d5a8d2  Vt round        +22.0     0       +7.4    0         0    92.88 x 184.68
T17   rrs_top   f08ac3e  detailed route  --        --      --      0         --   412.13 x 457.92
T18   rrs_top   7d5a8d2  GDS (rel_g)     --        --      --      0         0    412.13 x 457.92
C20   rrs_chan  c9b4e59  GDS (rel_g)     --        --      --      0         0    92.88 x 184.68
C20v  rrs_chan  c9b4e59  Vt round        +13.0     0       +12.9   0         0    92.88 x 184.68
T19   rrs_top   c9b4e59  GDS (rel_g)     --        --      --      0         0    412.13 x 457.92
F1    rrs_top   07c07e3  ECO round 1     --        --      --      0         0    412.13 x 457.92
F2    rrs_top   c5cf268  ECO round 2     --        --      --      0         0    412.13 x 457.92
F3    rrs_top   c5cf268  ECO pin round   --        --      --      --        0    412.13 x 457.92
F3v   rrs_top   c5cf268  Vt round        +2.7      0       +7.4    --        0    412.13 x 457.92
F4    rrs_top   e07413c  Flat round      +15.9     0       +7.4    --        0    412.13 x 457.92
R7    rrs_top   2039e05  ECO revision    --        --      --      0         0    412.13 x 457.92
R7v   rrs_top   2039e05  Vt round        --        --      --      --        0    412.13 x 457.92
R7f   rrs_top   e07413c  Flat round      +12.8     0       +5.9    --        0    412.13 x 457.92
R8    rrs_top   cb31d5b  ECO revision    --        --      --      0         0    412.13 x 457.92
R8v   rrs_top   cb31d5b  Vt round        -9.3      -9.3    +7.0    --        0    412.13 x 457.92
R8f   rrs_top   cb31d5b  stopped         --        --      --      --        --   412.13 x 457.92
====  ========  =======  ==============  ========  ======  ======  ========  ===  ===============

Run C1 used an uncommitted copy of the RTL that preceded commit 7327836,
with ``ROQ_DEPTH`` at 32 (38,650 cells after synthesis). It fixed the depth
at 16. The records are in
rrs_chan_placement.rst (runs C1 and C2, there called A and B) and
rrs_top_placement.rst (run T1).

Runs C3 and T2 are the placements of the corrected RTL (commit 5e396d6)
with the constraints of commit 30faaac, made by ``make top-place`` and
then ``chan-place-check``, ``chan-timing``, ``chan-early``, ``top-timing``
and ``top-congestion``. Run C3 has 32,842 cells after synthesis, 15.4%
SLVT, 53.2% utilization and SIGNOFF PARTIAL in early sign-off; no trial
global route was made of it. Run T2 has 22,012 cells of its own. Short
excerpts of their reports are in excerpts/placement_final.txt.

Between C2 and C3 the crossbar transmit port of the partition became a
skid buffer with a registered ready. In C2 the worst path ran from the
port ``xreq_tx_ready`` through the transmit stall logic into the reorder
queue (+8.9 ps). In C3 that path ends at the buffer (+110 ps), and the
worst path is the raw ``chan_rst_n`` gate on ``cpl_ready`` (+84.7 ps).
In the same step ``test_mode`` was held low in the partition flow. With it
free, the flow's own repair had reported -119.7 ps on a path from
``test_mode`` through the reset-synchronizer bypass into the reorder
queue, a path that exists only in test mode.


Runs C4 to C6 and T3 are recorded in rrs_chan_route.rst and
rrs_top_route.rst. C4 is the flow's own figure at global route, since its
make chain was stopped before the final report. C5 and C6 are from whole
sign-off runs (``signoff run signoff/rrs_chan.toml``). T3 ran on interim
partition views, written from the clock-tree database of run C5, and its
figures are the flow's at global route.

Runs C7 to C9 and T4 to T7 were made on a new machine, from synthesis,
and are recorded in rrs_chan_route.rst (sections 5 and 6) and
rrs_top_route.rst (sections 3 to 5). T4 to T6 stopped at the clock tree,
on the views of C7, to compare the tree builder with the own trunk; their
figures are the flow's after the tree. T4 ran the flow of commit f154449
(the own-trunk scripts, present but uncommitted, were switched off). T5
ran an uncommitted first form of the own trunk whose tap was matched on
the registers' mean; commit d1944c0 holds its trunk but not that tap
rule. T6 ran the tree scripts as commit 901cad4 holds them. C7 to C9 and
T7 are from whole
sign-off runs. T7 ran from the placement on the views of C8 and took the
GDS of C9, whose layout differs from C8 only in net names. Its tree step
ran the scripts of commit 901cad4 before that commit's renaming of the tap
delay nets, and its final step (commit 7d75325) renamed the ten nets that
therefore shared a cell's name. Its TNS is
the sum of the four missing endpoints.

Runs C10 and T8 were made from synthesis on the RTL of commit 3ebb4c9 and
are recorded in rrs_chan_route.rst (sections 7 and 8) and
rrs_top_route.rst (sections 6 and 7). Both are from whole sign-off runs.
T8 ran on the views of C10 as the flow routed it. The ECO of C10 (section
8) is not signed off, because its routing breaks the rules that
sign-off's routing checks read, and no ECO was run on T8. T8's TNS is the
sum of the five missing endpoints.

Release run rel_a is ``make signoff`` on a clean clone of commit 5969112
(ten threads at both levels). Its partition is run C13, whose synthesis
differs from C12's by 6.3 um2 of cell area (9,041.9 against 9,035.7 um2
in the synthesis report) although the RTL that synthesis reads is the
same. The netlists also differ in the source paths that Yosys records
(the clone's folder against the worktree's); whether those change ABC's
result was not traced. C13 signs off (SIGNOFF PASS, 27
checks, excerpts/signoff_rrs_chan_c13_pass.txt). Its top is run T11, recorded in
rrs_top_route.rst, section 10, with run T10. Revision R1 is the ECO
revision on T11 (rrs_top_route.rst, section 11, and doc/eco.rst).

The partition's views were written again from C13 with the scripts of
commit a26649f (setup checks at a 100 ps input edge, every data input
limited to 100 ps), and C13 was signed again in sign-off's own folder
for the top's levels check (SIGNOFF PASS, 28 checks,
excerpts/signoff_rrs_chan_c13_levels.txt). T12 is a trial of the top's
flow from synthesis on those views, at 4 threads and stopped after global
route; its figures are the flow's after the repair at global route (the
placement repair met 1,419 slew misses, most at partition inputs, with
3,856 buffers). E1 to E3 are the rounds of ``make top-eco`` on T11 with
those views, each routed again in full at 10 threads
(rrs_top_route.rst, section 13); their figures are from sign-off, E1's
from a sign-off run stopped after its slack and electrical checks. E1
and E2 show hold as met at every corner. R2 and R3 are the ECO revision
on E1 and E2 (doc/eco.rst, section 5): R2 was killed by the kernel for
lack of memory in detailed routing, and R3 was stopped there for E3.
E3 is a third round from E2 with a setup margin of 40 ps, run by hand
(``make top-eco`` runs two rounds); its figures are from a sign-off run
limited to slack, electrical, equivalence and routing.
E3b is a third round from E2 that repaired slew alone and routed only
its changed nets between the kept wires of the rest; its detailed route
was stopped after eleven passes at 364 markers (DRC column: the router's
count when stopped). E4 is the threshold-voltage round of
``make top-eco`` on E2 (variant ``eco_vt``, rrs_top_route.rst, section
14): no cell moved and no wire changed; its figures are from its whole
sign-off run (SIGNOFF OPEN, the crossing tool row only). R4v is the ECO
revision R4 on E4 with its own threshold-voltage round
(``make top-eco-revision``, doc/eco.rst section 6; SIGNOFF OPEN in the
same tool row, with the frozen logic item excepted for the fast enable
path; without that exception, since removed, frozen is open too). C14 is the partition of release run rel_b, ``make
signoff`` on a clean clone of 919e3c3: SIGNOFF PASS, 28 checks, with
C13's figures (excerpts/signoff_rrs_chan_c14_rel_b.txt). T13 is that
run's routed top: the partition's views now carry the 100 ps input limit,
so its repair differs from T11's (187,174 instances against 183,232). Its
first repair round was written (its session read -36.4 ps of setup and
-4.7 ps of hold at its start), and its second round was ended by the
kernel for lack of memory beside run E5's detailed route; the release run
goes on from there. E5 is the boundary round on E2 with its
threshold-voltage round (rrs_top_route.rst, section 15): SIGNOFF FAIL in
electrical (27 pins over the slew limit), flat timing met in both modes,
core insertion 595.3 ps against 595. E5b, the same with the slew step,
was stopped in its detailed route. E5c adds the slew step, the reset
trunk off the clock trunk's line and two trunk buffers between taps
(section 15): SIGNOFF OPEN in the crossing tool row only, insertion 584.4 ps,
flat hold met, and the raw reset 316.9 ps at ``u_chan3``'s pin.

The build machine was replaced after E5c, and its results were lost.
C15 and T14 are release run rel_c on the new machine (rrs_top_route.rst,
section 16): ``make signoff`` on a clean clone of 6a109f6, pulled to
4d91d31 before the top's synthesis and later to 6c6b6f4, whose changes
lie in the boundary round and the bench. C15 signs off with C13's
figures (excerpts/signoff_rrs_chan_c15_rel_c.txt). T14 routed to 0
markers and, like T13, reads -36.4 ps of setup and -4.7 ps of hold at
the start of its first repair round.

C16 and T15 are release run rel_d, ``make signoff`` on a clean clone of
830d41d on the machine that followed rel_c's, pulled to 3ec5c96 in the
partition's synthesis and to ba15c78 after the top's synthesis had
started. C16 signs off with C13's figures
(excerpts/signoff_rrs_chan_c16_rel_d.txt). T15 reached its detailed
route (16,695 markers after the first iteration), and the run was lost
with that machine; its figures at the tree and global route are in
rrs_top_route.rst, section 17. C17 is the partition of release run
rel_e, a clean clone of faabace on the machine after that, and signs off
with the same figures (excerpts/signoff_rrs_chan_c17_rel_e.txt); its
detailed route took 50 minutes at 10 threads (0 markers at its end,
peak 16.1 GB). T16 is rel_e's top, routed to 0 markers in 61 minutes at
12 threads; its ECO rounds are recorded in rrs_top_route.rst, section 17.
E6 and E7 are the two repair rounds of the chain of 3ec5c96 on T16, the
first with the boundary edits, and E7v their threshold-voltage round;
E7v's figures are from its sign-off run's slack check (electrical failed
there, 43 pins over the slew limit at SS), and E6 and E7 were judged by
flat timing only.
E8 and E9 are the two rounds again on T16, with the first round of
commit 345c8f6 (crossbar nets near the slew limit split among clones of
their driver, the long register leaves split in two, hold buffers on
the scan feedthrough), and E9v their threshold-voltage round; E8 and E9
were judged by sign-off's electrical, clock and routing checks, E9v by
its whole sign-off runs (the second SIGNOFF OPEN, 27 checks passed;
rrs_top_route.rst, section 18). R5 is the ECO
revision on E9v (``make top-eco-revision`` in rel_e).
E10 is the pin round of commit 1687104 on E9 (drivers of pins over
their own slew limit on E9's extraction swapped to stronger cells, then
hold repaired at the partition's views, whose hold checks now carry the
partition's derates), and E10v its threshold-voltage round; E10v's DRC
column is sign-off's routing check (one M3 corner-spacing marker, the
router's own count being 0), its whole sign-off SIGNOFF FAIL in that
check only, open in the crossing tool row (rrs_top_route.rst, section
19). R6 is the ECO revision on E10v (``make`` of its threshold-voltage
GDS in rel_e) and R6v its threshold-voltage round; R6v's figures are
from its whole sign-off (SIGNOFF FAIL, 25 checks passed; doc/eco.rst,
section 8).

RTL freeze
==========

The RTL was frozen at its state of commit 684483d, the RTL of run C6. From
then on an RTL change needs a reason from a report, a review or a failing
test. Commit f154449 made the two that the reports gave: the enable of the
always-open gates, since shift mode did not time the registers behind them
(rrs_chan_route.rst, section 4), and loads only with a word in the valley
pipeline, its bank tags and the crossbar response register, since the
idle-power target read 39.2%. Commit 3ebb4c9 made the next: the idle-power
target read 26.6% on runs C9 and T7, and the instance power report of run
C7 named the 386 data registers of each partition's crossbar skid
buffers, whose synchronous reset over the load enable kept them off any
clock gate; their reset now goes through the load enable (15.3% on runs
C10 and T8). The RTL is frozen at commit 3ebb4c9.

Two RTL changes followed the freeze, each with its reason. Commit 4dc8777
changed the reset rule after the top's crossing check of run T8 named 495
endpoints of the raw core reset. Commit 766e864 repaired three faults at
the partition's ports, each shown by a test that failed before it (an
update's second beat after a channel reset, a configuration packet held
in the descriptor skid register, and the order of two reads of one die),
and runs C18 and C19 lay the repaired RTL out (rrs_chan_route.rst,
section 14). Run C19v is C19 with the threshold-voltage round that takes
logic with setup slack to RVT for leakage (rrs_chan_route.rst, section
15); the top is laid out on its views as run T18 (rrs_top_route.rst,
section 21) after run T17 on C19's views was stopped in its detailed
route (section 20). T18 read a core insertion of 608.4 ps against 595
before its ECO rounds, and run C20 builds the partition again from its
tree stage with the coarse clock gates ICGx4 (rrs_chan_route.rst,
section 16); its leakage round C20v is signed off, and the top is laid
out on its views as run T19, whose ECO rounds are F1 (the boundary round,
with the global route retry of commit 07c07e3) and F2 (the second round,
with the tap alignment of commit c5cf268; rrs_top_route.rst section 22).
Then come the pin round F3, the threshold-voltage round with leakage
recovery F3v, and the flat-timing round F4, the signed-open top; the ECO
revision R7 on F3v with its rounds R7v and R7f, and R8 on F4 with R8v
(its flat-timing round R8f stopped with FLW 973, since setup at the views
stayed under zero).

The measured outlines are these. The partition's standard cells take
4,857 um2 after synthesis and 5,340 um2 after routing, with 4,213 um2 of
SRAMs. At 54% the partition's core is 92.88 x 184.68 um in a die of
95.04 x 189.00 um (run C10). The top's die is 412.13 x 457.92 um (run T8).
