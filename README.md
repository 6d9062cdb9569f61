# Praxidike-RRS

Praxidike-RRS is the multi-die read-retry scheduler of an eight-channel
enterprise SSD controller, implemented in ASAP7 at 800 MHz. Read
descriptors enter at one 64-bit port and are distributed to eight channel
partitions (`rrs_chan`). Each partition queues its reads, issues them to
free dies oldest first, steps the read-level offsets of a die after each
decoder failure, and keeps two banks of a table of read-level estimates.
The table is interleaved over the sixteen banks of the block by
superblock, and the top level (`rrs_top`) joins the partitions through an
8x8 crossbar. The partition is hardened once and placed eight times.

![Top of run F4 from its merged GDS](doc/images/rrs_top_f4_gds.png)

The picture is the signed-open top of the repaired RTL, run F4 (release
run rel_g: T19 on the partition C20v with its five ECO rounds, the last
the flat-timing round of commit e07413c), from its GDS merged with the
routed partition (`make top-gds-image` in rel_g). The top of run E10v of
the previous RTL (release run rel_e: T16 with the two ECO rounds of
commit 345c8f6, the pin round of commit 1687104 and their
threshold-voltage round) is `doc/images/rrs_top_e10v_gds.png`;
`doc/images/rrs_top_r6v_gds.png` is the ECO
revision R6v on it (`make top-gds-image TOP_GDS=<revision GDS>` in
rel_e); `doc/images/rrs_top_e9v_gds.png` is run E9v;
`doc/images/rrs_top_e5c_gds.png` is run E5c (the boundary round on E2
with its threshold-voltage round, commit 344f531);
`doc/images/rrs_top_e2_gds.png` is run E2, whose placement and wires E4
keeps; `doc/images/rrs_top_r4v_gds.png` is the ECO
revision R4v from its merged GDS (`make top-gds-image
TOP_GDS=<revision GDS>`), with the descriptor port at the spine's west
end;
`doc/images/rrs_top_e7v_routed.png` is run E7v's abstract view (`make top-eco-image` in release run rel_e);
`doc/images/rrs_top_t11_gds.png` is run T11 before the ECO and
`doc/images/rrs_top_t11_routed.png` its abstract view. The placement of partition run C12 coloured by unit is
`doc/images/rrs_chan_c12_units.png` and its GDS `doc/images/rrs_chan_c12_gds.png`.
The partition of the repaired RTL, run C20v (coarse gates ICGx4, with
its threshold-voltage round), is `doc/images/rrs_chan_c20v_gds.png`
(`make chan-gds-image` in release run rel_g), and run C19 is
`doc/images/rrs_chan_c19_gds.png`. The newest routed top of the repaired
RTL, run T19 on C20v before its ECO rounds (not signed off), is
`doc/images/rrs_top_t19_gds.png` (`make top-gds-image TOP_GDS=<base
GDS>` in rel_g, c9b4e59's flow); its second ECO round F2 (c5cf268's ECO
scripts, not signed off) is `doc/images/rrs_top_f2_gds.png`
(`make top-gds-image TOP_GDS=<eco2 GDS>`), and run T18 on C19v is
`doc/images/rrs_top_t18_gds.png` (commit 7d5a8d2's flow).

## Status

The RTL was repaired at commit 766e864 at three faults of the
partition's ports (table below), so the layouts listed under "Layouts of
the previous RTL" are of the RTL before it. The partition of the
repaired RTL is **signed off** as run C19v; run C20v, the partition that
the top is now laid out on, is **signed off** too (SIGNOFF PASS, 28
checks, record included, and again with `--record`, 27 checks, which wrote
its figures to `runs/signoff.csv`:
`runs/excerpts/signoff_rrs_chan_c20v_rel_g_record.txt`). The top of the repaired RTL, run F4 (T19 with its five ECO rounds), is
**SIGNOFF OPEN, 27 checks passed**, open only in the crossing check's
tool row (`runs/excerpts/signoff_rrs_top_f4_rel_g_record.txt`, a run
with `--record`, which wrote its figures to `runs/signoff.csv`, where the
revision's recorded figures are R7f's, which met its budget): setup
+15.9 ps at SS, hold +7.4 ps at FF, electrical, routing, drc, lvs, ir,
power, clocks, gatesim and mutants pass. Flat timing meets every path
and the raw reset's bound, and the block's insertion reads 589.5 ps
against 595 (targets table). The ECO revision of the repaired RTL, run
R8 on F4, is routed with no marker and meets the raw reset's bound, but
misses the descriptor budget (-9.3 ps at SS in sign-off, -3.7 ps at the
views in its own round), so its flat-timing round stops (FLW 973) and its
threshold-voltage round R8v is the newest revision (Open table, ECO
revision row). The repaired RTL is laid out in release
run rel_g, `make signoff` on a clean clone of f08ac3e with only PATH, the
kit paths and an empty HOME, pulled to 7d5a8d2 once its partition C19
was routed and to c9b4e59 once T18 was routed, then to the later
commits of the ECO scripts as its top went on (f4b58b4 for T19's
detailed route, 07c07e3 and c5cf268 for its ECO rounds, 2039e05 for the
revision R7, e07413c for the flat-timing rounds F4 and R7f, cb31d5b
for the revision R8 and its rounds); the sign-offs, targets and checks
of F3v, F4, R7f and R8v were started by hand in rel_g with the commands
of `make signoff`'s recipe, in folders of their own (R8v's with `-D
top_variant=eco_revision_vt`, since its chain stops at its flat-timing
round). The
figures below come from that run at those commits (C19 and T17 at
f08ac3e, C19v and T18 at 7d5a8d2, C20, C20v and T19 up to its routed
base at c9b4e59's flow, F1 at 07c07e3's, F2, F3 and F3v at c5cf268's ECO
scripts, F4 and R7f at e07413c's, R7 at 2039e05's, R8 and R8v at
cb31d5b's):

- Partition, run C20v (commit c9b4e59, `runs/rrs_chan_route.rst`
  section 16): the coarse clock gates are ICGx4 (they were the RTL's
  ICGx1), which took the partition's insertion from 385.4 ps (C19) to
  367.1 ps; routed with no marker; its threshold-voltage round took 7,134
  logic cells with setup slack to RVT and the standard-cell leakage at
  SS from 0.605 to 0.356 mW, with setup +17.9 ps and hold +8.5 ps in the
  round's session. The release run's own sign-off of C20v read
  **SIGNOFF PASS, 28 checks**, record against C19v's recorded figures
  included (`runs/excerpts/signoff_rrs_chan_c20v_rel_g.txt`): setup
  +13.0 ps at SS, hold +12.9 ps at FF, power 18.354 mW at TT; clocks,
  slew, crossings, drc, lvs, routing, equivalence, gatesim, coverage and
  mutants pass.
- Partition, run C19v: **SIGNOFF PASS, 27 checks**, in a sign-off run
  with `--record`, which wrote its figures to `runs/signoff.csv`
  (`runs/excerpts/signoff_rrs_chan_c19v_rel_g_record.txt`). C19v is the
  routed partition C19 with the threshold-voltage round that takes logic
  with setup slack to RVT for leakage, as the plan asks (commit 7d5a8d2,
  `runs/rrs_chan_route.rst` section 15): 7,100 cells to RVT, leakage at
  SS 0.606 -> 0.358 mW, setup +66.0 -> +22.0 ps at SS, hold +5.5 -> +7.4
  ps at FF. The release run's own sign-off of C19v failed only in
  record, against C19's recorded setup slack
  (`runs/excerpts/signoff_rrs_chan_c19v_rel_g.txt`); the `--record` run
  then lowered the recorded partition setup slack from C19's 66.0 ps to
  C19v's 22.0 ps, since the round spends that slack on leakage by design,
  and C20v's `--record` run then wrote its own (+13.0 ps), with which
record now compares (`runs/signoff.csv`). The
  limits themselves (setup 0 ps or more) are unchanged. C19 was signed off
  in the same way before the round
  (`runs/excerpts/signoff_rrs_chan_c19_rel_g_record.txt`), and its
  predecessor C18 (release run rel_f, clean clone of 3e44226) missed the
  clock slew limit at TT on one long leaf of the free clock (64.7 ps
  against 60), which the tree stage now splits (commit f08ac3e,
  `runs/rrs_chan_route.rst` section 14).
- Top, run F4 (`runs/rrs_top_route.rst` section 22): T19, routed on
  C20v's views with no marker (1 h 38 min at 12 threads), read a core
  insertion of 603.0 ps against 595 on its base, set by the top's own
  registers. Its first ECO round (F1, the boundary round) routed after a
  global route retry around the congestion that had stopped it (commit
  07c07e3); its second (F2, commit c5cf268) took one delay buffer out of
  the top registers' tap (28.7 ps), after which the block reads 589.5 ps.
  The pin round (F3) found nothing over its limits. The threshold-voltage
  round with leakage recovery (F3v) took 13,939 logic cells to RVT and
  the top's standard-cell leakage at SS from 0.662 to 0.274 mW, but its
  sign-off failed in electrical (15 partition data inputs over the views'
  100 ps, `runs/excerpts/signoff_rrs_top_f3v_rel_g.txt`), and flat timing
  read -7.8 ps of setup on a path out of `u_chan3` and the raw reset at
  332.6 ps against 300: the leakage round guards only the level's 320 ps
  slew limit and setup at the views, whose clock-to-output arcs leave the
  partitions' derates out, and it had taken the SLVT reset trunk to RVT.
  The flat-timing round F4 (`flow/scripts/eco_flat.tcl`, commit e07413c)
  takes the top's cells on flat setup paths under 15 ps and on raw reset
  paths near their bound, and the drivers of pins over their own slew
  limit, to faster flavours in place (100 cells; no cell moved, no wire
  changed). F4's sign-off is above.
- Top, run T18 on C19v's views (`runs/rrs_top_route.rst` section 21):
  routed with no marker (1 h 33 min at 12 threads), then stopped in its
  first ECO round when the partition's tree changed. Read before the ECO
  rounds, core insertion was 608.4 ps and idle power 22.8% at SS
  (`runs/excerpts/targets_t18_c19v.txt`). Run T17, on C19's views, was
  stopped in its detailed route when the partition got its
  threshold-voltage round.

The following table gives the three repairs and the tests that failed
before them and pass after them.

| Fault | Repair | Test |
|---|---|---|
| An estimate update under way at a channel reset left with the next completion's second beat, or with its two beats to two owners | 9d3a998: the second beat is sent from a copy of its header, and the completion register keeps its bins until the beat has left | partition bench, `make chan-bench` (runs `joined`, `owners`, `table`, `stalls`), also an extra bench of the partition's sign-off; the top's crossbar never holds the port long enough (Known weaknesses) |
| A configuration packet in the descriptor skid register waited behind a read with no free entry, without bound | ab13a19: a packet is written into the retry table from either register at the next edge | top bench, `retry` and `retry +test_mode` (table write behind a full queue) |
| A younger read of a die was issued before an older one still waiting for its estimate | 381871e and b827544: a registered wait bit per entry, cleared when the die's previous entry is freed | top bench, `order` (late older estimate), and the scoreboard's per-die order check in every run |

The partition's sign-off runs the top's twelve bench runs
(`designs/rrs_chan.json`). The idle power target is read at SS
(`make target-idle-power`), and `make handoff` writes plain SDC for each
level, mode and corner (`doc/integration.rst` section 6).

### Layouts of the previous RTL

The partition was **signed off** on the previous RTL (runs C13 to C17).
The top and its ECO revision were **not signed off**. The newest top, E10v (release run rel_e: T16, the
rounds E8 and E9 of commit 345c8f6, the pin round E10 of commit 1687104
and their threshold-voltage round), is **SIGNOFF FAIL, 27 checks
passed**, failed only in routing (one M3 corner-spacing marker that the
router's own count does not see, the same two nets and point as on E7v,
now a pending row) and open in the crossing tool row
(`runs/excerpts/signoff_rrs_top_e10v.txt`). Its partition-input slew,
E9v's one electrical miss, passes: the pin round swapped that pin's
driver on the second round's extraction. The partition's views now carry
the partition's own derates in their hold checks, which
`write_timing_model` leaves out; E10v's setup (+5.8 ps) and hold (+3.2
ps) are read on those views. Flat timing, the project's own check,
meets every path of E10v but three crossbar response registers behind
`u_chan2` at FF (-1.0 ps); the scan feedthrough that missed on E9v is
met, and the raw reset reads 240.3 ps against 300. The revision R6v (on
E10v) is **SIGNOFF FAIL, 25 checks passed**
(`runs/excerpts/signoff_rrs_top_eco_r6v.txt`): it misses the descriptor
budget by 24.8 ps at SS, has the same routing marker, and fails record
against R4v's figures; it is open in the frozen logic item and the
crossing row (Open table below, `doc/eco.rst` section 8). Runs and the commits of their sources
are in `runs/runs.rst`; figures below name their run. The figures of
this step come from release run rel_e at commits 1687104 to 3c54aea
(the views, E10, E10v, R6 and R6v made at 1687104; E10v signed at
279e135, R6v at 3c54aea; the flow is the same at all three).

- Top, run E10v (release run rel_e, commit 1687104): **SIGNOFF FAIL, 27
  checks passed** (`runs/excerpts/signoff_rrs_top_e10v.txt`,
  `runs/rrs_top_route.rst` section 19): setup +5.8 ps at SS, hold +3.2
  ps at FF, electrical passes (E9v: one partition input at 162.9 ps),
  clocks, drc, lvs, ir, power (154.31 mW), gatesim, mutants, levels,
  record and goals pass; routing fails on one M3 corner-spacing marker,
  now a pending row under which `--only routing` reads OPEN, and
  crossings is open in its tool row. Flat timing with
  C17: setup +11.6 ps and hold +8.1 ps at SS, hold -1.0 ps at FF on
  three response-buffer registers of the crossbar behind `u_chan2`, raw
  reset 240.3 ps; core insertion 585.3 ps against 595, block skew 56.5
  ps.
- Top, run E9v (release run rel_e, commit 157dc42, the flow of 345c8f6):
  **SIGNOFF OPEN, 27 checks passed** in its second whole run
  (`runs/excerpts/signoff_rrs_top_e9v_second.txt`; the first,
  `runs/excerpts/signoff_rrs_top_e9v.txt`, SIGNOFF FAIL with 25 in levels
  and record from the partition's re-merged GDS; `runs/rrs_top_route.rst`
  section 18), on the views of that time, without the partition's
  derates: setup +3.2 ps, hold +7.8 ps; open in electrical (one
  partition input at 162.9 ps against the views' 100 ps) and in the
  crossing tool row. Flat timing: hold -1.0 ps at FF on the scan
  feedthrough into `u_chan1`, which the views read at +9.8 ps.
- Partition, run C13 (release run rel_a, clean clone of 5969112):
  **SIGNOFF PASS, 28 checks** (`runs/excerpts/signoff_rrs_chan_c13_levels.txt`),
  and again as C14 in release run rel_b (clean clone of 919e3c3, same
  figures, `runs/excerpts/signoff_rrs_chan_c14_rel_b.txt`) and as C15
  in release run rel_c (clean clone of 6a109f6, same figures,
  `runs/excerpts/signoff_rrs_chan_c15_rel_c.txt`), as C16 in rel_d and
  as C17 in rel_e, each on a replaced machine (same figures).
- Top, run E4 (E2 with its threshold-voltage round, commit cd9438e):
  **SIGNOFF OPEN, 27 checks passed** (`runs/excerpts/signoff_rrs_top_e4.txt`):
  setup +8.1 ps at SS, hold +3.7 ps, slew met; open only in crossings,
  the tool row (the top's check takes a hardened partition's reset pin
  for no flip-flop; the same 16 items again with signoff 1.6d on E4 in
  this step).
- Top, run E5 (the boundary round on E2 and its threshold-voltage round,
  commit 9bd1c5f): **SIGNOFF FAIL, 26 checks passed**, electrical failed
  on 27 pins over 320 ps (`runs/excerpts/signoff_rrs_top_e5.txt`); flat
  timing met in both modes, core insertion 595.3 ps against 595.
- Top, run E5c (the boundary round with its slew step, the reset trunk
  off the clock trunk's line and two trunk buffers between taps, commit
  344f531): **SIGNOFF OPEN, 27 checks passed** (`--record`,
  `runs/excerpts/signoff_rrs_top_e5c.txt`), open only in the crossing
  tool row: setup +7.9 ps at SS, hold +6.2 ps at FF, no pin over 320 ps,
  drc, lvs, routing, equivalence, gatesim, mutants, ir, levels and goals
  pass; core insertion 584.4 ps; flat timing met but the raw reset
  (333.0 ps to `u_chan3`'s first cell against 300 ps).
- ECO revision, run R4v (revision R4 on E4, commit cd9438e): **SIGNOFF
  OPEN, 28 checks passed** with the configuration of c8873ee, whose
  frozen exception has since been taken out; `--only frozen` now reads
  OPEN (664 logic changes from the fast enable path, pending row). Setup
  +9.3 ps, hold +0.9 ps, 0.56% of the top's cells added or moved (3%
  allowed) (`doc/eco.rst`, sections 6 and 7). It has not yet been run on
  the boundary round.
- Top, run E7v (release run rel_e: T16, the two rounds of the chain of
  3ec5c96 and their threshold-voltage round, scripts of 7ec782b):
  **SIGNOFF FAIL, 24 checks passed** (`runs/excerpts/signoff_rrs_top_e7v.txt`):
  electrical (43 pins over 320 ps at SS, worst 358.4 ps), clocks (72.7
  ps of clock slew at TT at one register pin), routing (one M3
  corner-spacing marker from E7's route), levels (the partition's GDS
  was merged again at 01:57, after its own sign-off, by the defect that
  2600326 fixes, the likely cause; not traced) and record (power 6.92 mW
  against the 154.36 mW that `runs/signoff.csv` holds) fail, crossings is open in its tool
  row; slack passes (setup +6.4 ps at SS, hold +5.9 ps at FF), as do
  drc, lvs, ir, power, the top's 24 gate-level runs and its mutants on
  the bench of e662446. Flat timing
  meets the raw reset for the first time with the trunk routed on the
  clock layers (242.8 ps to `u_chan3`'s first cell; E5c 333.0 ps).

The build machine of the last step stayed, and with it release run
rel_e (a clean clone of faabace, pulled to each commit it ran). Its
partition C17, its top T16 and the rounds E8 and E9 are the starting
point of this step. In this step:

- The partition's views were reconciled with flat timing term by term
  (`runs/rrs_top_route.rst` section 19). OpenSTA's `write_timing_model`
  leaves `set_timing_derate` out, so the views' input checks carried
  none of the partition's 0.95 and 1.05, and the top derated only its
  own side of a boundary path: on E9v the views read +9.8 ps of hold at
  `u_chan1/scan_in[3]` at FF, flat timing -1.0 ps. The hold checks now
  take the partition's derates, measured in each view's own session as
  the difference that they make to each pin's slack
  (`flow/scripts/view_derate.tcl`, `view_merge.py --derate-checks
  hold`; 8.9 to 14.2 ps at FF, 15.6 to 25.5 ps at SS): the views then
  read -0.1 ps on that path against flat's -1.0. The setup checks keep
  their plain values: written at the 100 ps edge that a pin allows and
  at an ideal clock edge, they were already 6.6 ps pessimistic against
  flat timing on E9v's worst setup path (+3.2 ps against +9.8), and
  32.5 ps with the derates added (-22.7 ps).
- A pin round (`flow/scripts/eco_pin.tcl`, variant `eco_pin`, between
  the second round and the threshold-voltage round) swaps the driver of
  each pin over its own slew limit on the second round's extraction to
  the smallest stronger cell of its kind and flavour (a round's repair
  reads the nets that it creates without wire), and then repairs hold at
  the views. On E9 it swapped `wire23290` from BUFx2 to BUFx12f (162.9
  ps at `u_chan5/xreq_rx_data[24]` to 89.1 ps on the same extraction)
  and added twelve hold buffers on partition inputs fed from top ports.
  Run E10 routed to 0 markers in 55.8 minutes; with its threshold-voltage
  round E10v the two took 70 minutes.
- The crossing tool row was tried again, alone on E9v and in E10v's
  sign-off: the same 16 items with signoff 1.6d.
- The views' merge refuses a hold check without a derate figure and a
  derate line that does not parse, each read by its message in CI
  (`make ci`, view-merge-negative); clean clones of 1687104 and 4335128
  printed CI PASS (41 and 37 minutes at 4 threads).
- The ECO revision R6 was run on E10v (`make top-eco-revision` in
  rel_e); see the Open table.

Earlier steps found and changed:

- The first ECO round fixes each of E7v's failures at its cause, before
  any route (commits f7ddb34 and 345c8f6, `flow/scripts/eco_split.tcl`):
  a net of more than 32 loads within 80 ps of the 320 ps slew limit has
  its loads split by location among clones of its driver (32 crossbar
  nets on T16, 59 clones); register leaves of the tree over 70 um are
  split in two; a partition input that a top input reaches (the scan
  feedthrough) gets a hold buffer under the 10 ps boundary margin. With
  it, E8, E9 and E9v took 3 hours 9 minutes on T16, and E9v's second
  whole sign-off read SIGNOFF OPEN, 27 checks passed, after the
  partition was signed again on the top's copy of its GDS
  (`runs/excerpts/signoff_rrs_chan_c17_rel_e_views_gds.txt`).
- The ECO chain is shorter (commit 3ec5c96): the boundary edits (the
  raw reset's own trunk to the partition pins, the boundary hold
  buffers and the slew step) open the first repair round instead of
  forming a round of their own, the second round repairs on the first
  round's extraction, and the threshold-voltage round follows; the top
  is routed three times instead of four. The finish targets run only
  when their inputs are newer (commit 2600326), since the flow's GDS
  merge depends on a phony check.
- The boundary edits (`flow/scripts/eco_boundary.tcl`) fix at their
  cause the two flat misses that the top's sign-off cannot see. The raw
  `core_rst_n` gets a trunk of its own to the partition pins, since the
  partition view's setup check at a reset pin adds 214.2 ps to the top's
  300 ps bound and no repair saw the 319.5 ps of E4. The 268 top
  registers that partition outputs reach under 10 ps of hold at the
  views get a hold buffer, since flat timing reads those paths up to 5.7
  ps worse: flat hold at FF went from -2.0 ps (E4) to +0.5 ps (E5, E5c).
- Every round reroutes the whole top, and two things moved with the
  wires: crossbar nets near the slew limit went over it (E5), so drivers
  within 40 ps of the limit are upsized first, and reset buffers beside
  the clock trunk's buffers made the clock 12 ps later at `u_chan2` and
  `u_chan6` (E5), so the reset trunk stands 10 um off that line (E5c:
  584.4 ps). Two buffers between taps made the trunk slower, not faster
  (E5: 277.7 ps at `u_chan7`'s pin; E5c: 316.9 ps at `u_chan3`'s), so the
  flow has one again.
- The reset trunk's wires take the clock layers in the global route: a
  clock on the port buffer's output stands for that step only and stops
  at the trunk's loads. On T14's global route the worst partition pin is
  reached at 169.3 ps (`u_chan3`), against 281.7 ps with the trunk on the
  signal layers; routed, it reads 242.8 ps to `u_chan3`'s first cell on E7v (flat).
- Flat timing bounds a raw reset as the specification does: 300 ps for
  the top's part, read at the first cell inputs inside the partitions,
  and 600 ps for the whole path (seen to fail at a 100 ps bound).
- The revision's enable path was tried twice more within the frozen
  logic: -55.8 and -46.3 ps at the stage, where the fast path reads -8.1
  ps and +9.3 ps routed (`doc/eco.rst`, section 7). The fast path stays,
  and the frozen logic item stays pending.

The following table gives the targets against the measured results.
The figures are of the previous RTL's runs, unless a row names a run of
the repaired RTL (C18 to C20v, T18 to F4, R7 to R8f).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload`, sign-off of C13 and E5 |
| Estimate round trip, uncontended / same-row hazard | at most 11 cycles | 8 / 11 | bench `test=latency`, sign-off of C13 |
| Partition cells (plan) | 26,000 | 32,630 after synthesis (C13: 31,988) | sign-off, run C19 |
| Top's own cells (plan) | 17,000 | 22,011 after synthesis | sign-off, run T11 |
| Partition setup / hold, routed | 0 ps or more | +13.0 ps (SS) / +12.9 ps (FF) (C19v: +22.0 / +7.4 ps after the leakage round; C19: +66.0 / +5.5 ps; C13: +40.0 / +7.7 ps) | sign-off, runs C20v, C19v and C19 |
| Partition clock slew / data slew | 60 ps at TT / 320 ps | met / met (C18: 64.7 ps clock slew, miss) | sign-off, runs C19, C19v and C20v |
| Partition crossings | verified | both resets under scheme reset, PASS | sign-off, runs C13, C19, C19v and C20v |
| Top setup / hold, routed | 0 ps or more | repaired RTL F4: +15.9 ps (SS) / +7.4 ps (FF) (F3v: +2.7 / +7.4 ps); previous RTL E5c: +7.9 ps / +6.2 ps; E9v: +3.2 ps / +7.8 ps; E10v: +5.8 ps / +3.2 ps (hold on views with the partition's derates) | sign-off, runs F4 and F3v (rel_g), E5c, E9v and E10v |
| Top slew | 320 ps; 100 ps at partition inputs | repaired RTL F4: met at every corner (F3v: 15 partition inputs over 100 ps, worst 114.2 ps, miss); previous RTL E5c: met at every corner; E9v: one partition input at 162.9 ps (SS), miss; E10v: met at every corner | sign-off, runs F4, F3v, E5c, E9v and E10v |
| Top crossings | verified | raw resets reach only synchronizers at the top; stops at the partitions' reset pins (tool row; again the same 16 items on T17's tree database, on T19's routed base and in F3v's and F4's sign-offs of the repaired RTL) | sign-off of E4, E5, E5c, E9v, E10v, F3v and F4, `make target-reset-pins` on C13 and E5c (C17 with E9v and E10v: 0 failing) |
| Raw reset, top's part | at most 300 ps | repaired RTL F4: 243.7 ps to `u_chan3`'s first cell, met (F3v: 332.6 ps, miss); previous RTL E5c: 316.9 ps at `u_chan3`'s pin (333.0 ps to its first cell), miss; E7v, E9v and E10v (not signed off): 242.8, 243.7 and 240.3 ps to `u_chan3`'s first cell, met | threshold-voltage round and `make flat-timing`, runs F4 and F3v (C20v), E5c, E7v, E9v and E10v (C17) |
| Channels between partitions | at most 12 um | 10.37 um | `make target-channels`, run E5c |
| SLVT share of cells | at most 35% | partition 14.9%, top 26.4%, block 16.1% (E9v: top 25.3%, block 16.0%; E10v: top 25.4%, block 16.0%; C19v 2.3%, T18 25.3%, block 4.6%; C20v 2.2%, T19 base 25.5%, block 4.5%; C20v 2.2%, F4 4.4%, block 2.5%) | `make target-slvt`, C20v with F4 (e07413c), C13 and E5c, C17 with E9v and E10v, C19v with T18 (7d5a8d2), C20v with T19's base (c9b4e59's flow) |
| Core insertion delay | at most 595 ps | repaired RTL **589.5 ps on F4, met** (the same on F2; T19's base 603.0 ps and T18 608.4 ps, miss); previous RTL 584.4 ps (E9v: 582.7 ps; E10v: 585.3 ps) | `make target-clock-block`, C13 and E5c, C17 with E9v and E10v (595.3 ps on E5); C19v with T18 (7d5a8d2); C20v with T19's base (c9b4e59's flow), with F2 (c5cf268's ECO scripts) and with F4 (e07413c), release run rel_g |
| Partition insertion (plan) | 310 ps | 367.1 ps on C20v (C19: 385.4 ps; C13: 360.1 ps) | `make target-clock-chan`, C20v, C19 and C13, miss of the plan |
| Skew within a partition | at most 80 ps | 39.1 ps (alone: C19 43.1 ps, C20v 44.7 ps) | `make target-clock-block`, C13 and E5c; `make target-clock-chan`, C19 and C20v |
| Skew across the block | at most 100 ps | 51.5 ps (E9v: 54.0 ps; E10v: 56.5 ps; T18 with C19v: 58.7 ps; T19 base with C20v: 68.9 ps; F2 and F4: 53.9 ps) | `make target-clock-block`, C13 and E5c, C17 with E9v and E10v, C19v with T18 (7d5a8d2), C20v with T19's base (c9b4e59's flow), F2 (c5cf268) and F4 (e07413c) |
| Idle power against full load | at most 15% at SS | repaired RTL **21.5% at SS on F4, miss** (7.353 of 34.204 mW; T19's base 22.8%, T18 22.8%: 8.026 of 35.157 mW); previous RTL at TT 14.3% (5.651 of 39.548 mW; C17 with E10v: 5.654 of 39.513 mW) | `make target-idle-power`, C20v with F4 (e07413c), C19v with T18 (SS); C13 and E5, C17 with E9v and E10v (TT) |
| Static IR drop | at most 2% (partition), 3% (block) | met at both levels | sign-off of C13 and E5c |
| Flat timing, function mode at SS / FF | 0 ps or more | repaired RTL F4: setup +5.4 / +139.8 ps, hold +18.7 / +7.4 ps, raw reset met, shift mode met (F3v: setup -7.8 ps at SS, miss); revision R8v at its budgets: setup **-9.3** / +144.2 ps (the descriptor gate's enable, miss), hold +18.7 / +7.0 ps, raw reset 234.8 ps (met); R7v: raw reset 338.8 ps, miss; previous RTL E5c: setup +7.1 / +96.2 ps, hold +4.8 / +0.5 ps, raw reset miss; E7v: setup +14.3 / +146.2 ps, hold +10.2 / -0.4 ps (scan feedthrough), raw reset met; E9v: setup +9.8 / +141.7 ps, hold +4.1 / -1.0 ps (scan feedthrough into `u_chan1`), raw reset met; E10v: setup +11.6 / +145.0 ps, hold +8.1 / -1.0 ps (three crossbar response registers behind `u_chan2`), raw reset met | `make flat-timing`, C20v with F4 and F3v, `make eco-checks` on R8v, C13 with E5c, C17 with E7v, E9v and E10v |
| Scan chains failing | 0 | 0 of 4 (partition), 0 of 36 (block) | `make scan-chan` (C10), `make scan-top` (E5c) |
| Coverage, lines / branches | 90% / 90% | met (C19, C19v and C20v: 100% / 99.7%) | sign-off, C13, E5c, C19, C19v and C20v |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass at both levels (C19, C19v and C20v: 27 of 30 / 15 of 20) | sign-off, C13, E5c, C19, C19v and C20v |

Paths through an SRAM rest on typical-only SRAM models, so those are
estimates. The records of the routed runs are `runs/rrs_chan_route.rst`
and `runs/rrs_top_route.rst`, and short excerpts of the sign-off reports
are in `runs/excerpts/`.

### Open

Every open item is listed with its figure in `signoff/pending`: the
partition's insertion against the plan, the idle power, the crossing
tool row of both top configurations, the revision's frozen logic item
and its descriptor budget. Rows whose items sign-off or `make targets` read as passing on
F4, R7f or R8v were taken out. They are in the table below, with items
that have no row.

| Item | State |
|---|---|
| Layout of the repaired RTL | Release run rel_g (clean clone of f08ac3e, pulled to later commits as its stages went on): partition C19v SIGNOFF PASS (with `--record`); partition C20v (coarse gates ICGx4) SIGNOFF PASS, 28 checks; top F4 (T19 on C20v's views with five ECO rounds) SIGNOFF OPEN, 27 checks passed, open only in the crossing tool row (with `--record`). The revision R7f (R7 on F3v, before the base's flat-timing round, with its own two rounds) read SIGNOFF FAIL in its whole sign-off only on four pending rows of the previous RTL that had nothing under them (taken out since), open in the frozen logic item and the crossing tool row, and misses the raw reset's bound in flat timing (see the ECO revision row); the revision R8, on F4 with the reset trunk held during its repair, routed with no marker and meets the raw reset's bound, and misses the descriptor budget by 9.3 ps at SS (ECO revision row) |
| Idle power at SS | 21.5% against 15% on F4 with C20v (7.353 mW idle, 34.204 mW workload, `runs/excerpts/targets_f4_idle.txt`), after 22.8% on T19's base and on T18. Three attempts: the partition's leakage round (C19v and C20v: standard-cell leakage at SS 0.606 to 0.356 mW), a trial outside the chain that took 7,206 of the partition's 7,323 flip-flops with setup slack to RVT (0.356 to 0.186 mW in its session, not signed off; about 19.7% on T18 by arithmetic; `runs/rrs_chan_route.rst` section 17), and the top's leakage round in the chain (F3v: 13,939 logic cells to RVT, the top's standard-cell leakage at SS 0.662 to 0.274 mW, which F4's flat-timing round gave back 100 cells of). At T19's idle switching (3.634 mW) the ratio allows at most 1.21 mW of idle leakage, and the LVT clock network, LVT by the plan, leaks 0.968 mW on its own, so threshold-voltage recovery alone cannot meet the target (`runs/rrs_top_route.rst` section 23). Next: the flip-flop round in the partition's chain with the top laid out again, and less idle switching (the trees above the coarse gates, the flip-flops' clock pins, the hold buffers) (pending row `idle_power_pct`) |
| Raw reset into the partitions | repaired RTL: met on F4, 243.7 ps to `u_chan3`'s first cell at SS against 300 ps (flat, with C20v); F3v 332.6 ps, miss (the leakage round had taken the reset trunk to RVT); the revision R7f 338.8 ps, miss (its repair buffered the trunk, see the ECO revision row); the revision R8v, with the trunk held, 234.8 ps, met. Previous RTL: met on E10v, 240.3 ps |
| Top routing | repaired RTL: F4, R7f and R8v pass sign-off's routing check, and both M3 corner-spacing rows of the previous RTL's E10v and R6v were taken out after sign-off read nothing under them. Previous RTL: one corner-spacing marker on M3 on E7v, E10v and R6v between `u_xbar/u_response/g_input[4].u_buffer/net17605` and `net17635`, which the router's own count did not see |
| Levels on a release run | F4's sign-off in rel_g passes levels, with the partition signed in the same release run; on the previous RTL E9v's first whole run failed levels and record, since rel_e's partition GDS had been merged again after the top's views copied it (defect fixed in 2600326) |
| Top flat hold at FF | repaired RTL: met on F4 (+7.4 ps at FF in both modes; pending row `flat_timing_block` taken out). Previous RTL: E10v -1.0 ps on `u_xbar/u_response/g_input[2].u_buffer/entry_data[15]` and two more from `u_chan2`'s outputs, which the views read at +4.5 ps |
| ECO revision | Repaired RTL: R7, the revision on F3v (commit 2039e05's stage, whose clock sinks are kept from the repair after its first try stopped with FLW 945 on a resized register), moved the 66 descriptor pins, added 79 cells and moved 153 (0.74% of 31,392) and routed with no marker (1 h 12 min at 12 threads); its threshold-voltage round R7v and its flat-timing round R7f (0 changes) followed. R7f's whole sign-off with `--record` (rel_g, commit e07413c's configuration, `runs/excerpts/signoff_rrs_top_eco_r7f_rel_g_record.txt`) read SIGNOFF FAIL, 25 checks passed: it met the descriptor budget (setup +12.8 ps at SS, hold +5.9 ps at FF), so the pending slack row of the previous RTL read nothing under it, as did the M3 routing row and the two record rows (all four taken out since); it passed equivalence with the fast enable path, electrical, drc, lvs, ir and gatesim, and is open in the frozen logic item (664 changes, as on R4v and R6v) and the crossing tool row. Flat timing at its budgets reads the raw reset at 338.8 ps to `u_chan3`'s first cell against 300: the revision's repair, on placement estimates that read the clock-layer reset trunk at -76.7 ps, put a BUFx2 and a wire buffer into the trunk, whose new nets were routed on the signal layers. R8 starts from F4 and holds the trunk during the repair (commit cb31d5b; the stage fails if the repair changes it, FLW 955): its stage kept the trunk (9 nets, 8 cells), added 56 cells and moved 153 (0.67% of 31,392), and routed with no marker (1 h 17 min at 12 threads, 43 iterations, peak 44.4 GB of the machine's 47). Its threshold-voltage round R8v read -45.8 ps on R8's extraction and ended at -3.7 ps on the descriptor gate's enable (`desc_valid`, its input buffer, two wire buffers and the fast path's OR2, all SLVT), with the raw reset at 169.8 ps at `u_chan3`'s pin; its flat-timing round R8f read -9.3 ps flat on the same path, swapped 11 cells and stopped with FLW 973, since setup at the views stayed under zero. R8v's whole sign-off (`-D top_variant=eco_revision_vt`, `runs/excerpts/signoff_rrs_top_eco_r8v_rel_g.txt`) reads setup -9.276 ps at SS on that path (1 of 10,416 endpoints, pending row `rrs_top_eco:slack:setup/func/SS`), and reads SIGNOFF OPEN, 26 checks passed, open in slack, the frozen logic item (664 changes) and the crossing tool row; equivalence, electrical, routing, drc, lvs, ir, clocks, power and gatesim pass, hold +7.0 ps at FF, 0.67% of the top's cells added or moved; flat timing at its budgets (`make eco-checks` on R8v, `runs/excerpts/eco_checks_r8v.txt`) reads setup -9.3 ps on the same path, hold met and the raw reset at 234.8 ps (met); block insertion 586.0 ps, scan chains 0 of 36 failing. The trunk check FLW 955 was seen to fail on a copy of the stage without the hold (`runs/excerpts/flw955_negative.txt`). Neither revision of the repaired RTL is signed off: R7 met the budget and missed the raw reset's bound, R8 meets the bound and misses the budget. Previous RTL: R6v SIGNOFF FAIL (descriptor budget -24.8 ps), R4v open in the crossing row and frozen logic only |
| Top crossings | tool row: the check takes the partitions' reset pins for no flip-flop (signoff 1.6d; again alone on E9v and in E10v's sign-off, and alone with both top configurations on T17's tree database and on T19's routed base of the repaired RTL, the same 16 items each time); `make target-reset-pins` stands in |
| Partition insertion | 367.1 ps on C20v against the plan's 310 (C19: 385.4 ps; C13: 360.1 ps). C19's coarse gates, the RTL's ICGx1, drove their units' root buffers weakly (`u_core_free_gate` 75.6 ps into 10.6 fF with 133 ps of slew at SS); as ICGx4 they took the tree stage's register window 25 ps earlier and the partition's insertion 18.3 ps lower (`runs/rrs_chan_route.rst` section 16). The deepest branch still passes a coarse gate, three buffer levels, an inferred gate and three more levels. The block read 603.0 ps on T19's base (T18 on C19v: 608.4 ps), set by the top's own registers; after the second round's tap alignment it reads 589.5 ps on F2, set by the partitions' registers (pending rows) |
| Hand-off | `make handoff` in rel_g built GDS, LEF, Liberty (a session a corner), netlist, SPEF and plain SDC of each mode and corner for the partition C20v and the top F4, each SDC passing the hand-off's own check (`runs/excerpts/handoff_f4.txt`); the revision's part was not built, since its chain stops at its flat-timing round (ECO revision row). Earlier: the partition, E4 and R4v (commit c8873ee) |
| Clean `make signoff` | release run rel_g of the repaired RTL (clean clone of f08ac3e, pulled to later commits as its stages went on) built every stage from synthesis to F4 and the revision with `make`; its `make signoff` failed in the revision's first try (FLW 945) and went on to the sign-off of F3v, and the later sign-offs, targets, hand-off and the revision's later runs were then started by hand in rel_g with the recipe's own commands, so no single `make signoff` has run from end to end on this layout. Before it, release runs rel_d (partition C16 SIGNOFF PASS, top T15 lost in its detailed route) and rel_e (partition C17 SIGNOFF PASS; top T16 and three chains of ECO rounds on it; the revision R6 on E10v). A release here takes longer than a session: about 5 hours to the routed base, about 3 hours for the ECO rounds, 2 hours for the revision and its rounds, then the hand-off and two top sign-offs of 25 to 45 minutes each |
| Cell counts | partition and top over the plan (specification section 1 gives the breakdown by unit) |

### Known weaknesses

- Sign-off allows twelve bench runs, so `reset_sweep`'s two seeded runs
  became one run that resets two channels at offsets of 0.11 and 0.42 ns
  in every 0.625 ns step; it covers other phases than the old pair, not a
  superset of them.
- Not tested: the later edge of each closing and reopening pair, and a
  gate-level reset run at several phases. The raw reset path delays are
  checked by flat timing only, not simulated.
- The top's bench cannot reach an update under way at a channel reset
  whose second beat waits until the next completion has arrived. That
  needs the partition's request port held for at least 45 ns (the 20 ns
  reset, the reopening of `cpl_ready` and four beats), and the crossbar's
  round robin holds it for at most seven packets of two beats (15 cycles
  seen in the bench). The partition bench (`tb/rrs_chan_tb.sv`,
  `make chan-bench`) tests it instead. It drives `rrs_chan` alone, holds
  `xreq_tx_ready` as long as a run needs, and checks that every update
  leaves whole, with the bins of one completion, to the owner of its own
  row. Its runs `joined` and `owners` hold one update across a reset
  until the reissued read has completed, `table` also changes the read's
  retry step in the table before the reissue, and `stalls` repeats stalls
  of up to 120 cycles around channel resets.
- Mutants that survive the benches of commit 8cb923c, from sign-off's
  mutants check at both levels in CI (clean clone of 8cb923c: partition
  27 of 30 and 16 of 20 caught, top 28 of 30 and 19 of 20), and why no
  port test reaches them. In the whole sign-offs of runs C19, C19v and
  C20v the partition's draw 105, of the same grant term as draw 94,
  survived as well (15 of 20); CI's run had caught it, and the cause of
  the difference was not traced. Partition draws 18 and 102 hold a bank's clock
  gate open, which only gives clock edges to registers that then load
  what they already hold, and draw 99 enables a bank's count SRAM in
  every cycle, which writes the last pending row again with the counts
  that it already holds. The gate's
  enable is given in the Design Specification (section 2.1), but its
  output can be seen only from inside the design, and sign-off's design
  check fails a bench that reaches there (`bench/inside`, tried with a
  monitor bound into the kit ICG). Partition draws 19 and 20 take the
  die's ownership away from a picked read (`owned` in the retry state
  machine, `holds_die` in the queue). Since the per-die order repair, a
  younger read of the die also waits on its wait bit until the picked
  read has ended, so by reasoning no port sequence tells the two apart;
  no proof was run. Partition draws 94 and 105 remove one pair of the
  queue's 16-by-16 grant terms (an older eligible entry at the higher
  index no longer holds back the younger one). Each shows only when exactly those
  two entries are eligible together with the higher index older, which
  no run reaches. Partition draw 97 loads the register of an update's
  first beat from every beat at the head of the receive buffer, which
  matters only while an update's last beat waits there. A bank never
  holds that beat: the first beat's cycle grants nothing, so a waiting
  head entry is written back then and the write-back priority stall never
  falls on the last beat. Top draw 23 (`rrs_cpl_cdc.sv`) takes the die of
  a freed beat 3 from the last beat 1 popped. Outside a channel reset
  that is the beat 1 of the same completion. The FIFO words popped while
  the read side follows the write pointer in a channel reset can name
  another die, but that reset clears every die's outstanding and stale
  bits in those cycles. Top draw 27 takes the reset gate off `u_chan7`'s
  `xreq_tx_valid`. The top's `xreq_tx_ready` closes at the same edge in a
  bench without delays, so no transfer changes. The two ends close an
  edge apart only when their synchronizers resolve the reset pin
  differently. Top draw 94 reloads the update header's copy in
  `u_chan1`'s `rrs_xport` in every cycle. The copy differs from the live
  fields only when a table write reaches the read's step while the second
  beat waits across a channel reset, which the top's crossbar never holds
  that long (see above). The partition bench's `table` run fails under
  the same change (a one-off edit of `rrs_xport.sv` in a scratch clone,
  not committed).
- The checks inside the RTL start only after the logic has been in reset
  (simulation code, left out of synthesis), and that block is repeated in
  the eleven modules that hold checks.
- The bench drives noise on `chN_cpl_data` while no completion is valid,
  which makes part of the idle power (hold buffers on those inputs).
- Two clones of the same commit synthesize the partition 6.3 um2 apart
  (C12 and C13); the source paths in the netlists differ, and the cause
  was not traced.
- The views' input checks are single values: setup at a 100 ps edge is
  pessimistic for faster edges, hold at an ideal edge for slower ones.
  The hold checks carry the level's own derates, measured as the
  difference that they make to each pin's worst slack in the view's
  session (`flow/scripts/view_derate.tcl`); the setup checks do not,
  since with them the views read E9v's worst boundary setup path 32.5 ps
  more pessimistic than flat timing, and the two pessimistic terms (the
  100 ps edge at the pin, the ideal clock edge) were not separated. Flat
  timing remains the check of setup across the boundary. Each clock pin
  keeps an ideal edge in the views: on the feedthrough into `u_chan1`
  the corrected view still reads hold 0.9 ps better than flat timing.
- The views' clock-to-output arcs read a partition-to-top hold path at
  FF 5.9 ps better than flat timing (E10v, `u_chan2` into the crossbar's
  response buffer: the arc 256.0 ps at plain delays against 250.1 ps
  flat); the cause of that term was not traced. The first round's 10 ps
  hold margin at the views covered it on T16's extraction, but later
  routes moved those paths (E10v: flat -1.0 ps on three registers).
- Flat timing reads the top's part of a raw reset path at the first cell
  inputs inside each partition, so it counts the partition's wire from
  its pin to the top's side (15 ps at `u_chan7` on E4); the partition's
  own segment is bounded flat only as part of the 600 ps from the port,
  and alone by the partition's sign-off.
- The views' merge (`flow/scripts/view_merge.py`) was relaxed after a
  CI failure on a clean clone of e8fed69: the two sessions' files must
  still match as text outside the input checks, but their numbers now
  only within 0.01 ps, since the placed partition's clock-to-output
  tables differed by 0.005 ps between the sessions; the merged view keeps
  the setup session's values there. A capacitance changed by 90 fF still
  fails the merge (`make ci`, view-merge-negative). A clean clone of
  8cb923c failed that bound by 0.0154 ps at FF, in the clock-to-output
  tables of the reset-gated valid and ready outputs: the raw resets'
  transition (0 in the hold model, 100 ps in the setup model) reaches
  their merged output slew. Both models now take the raw resets at the
  setup edge (`flow/scripts/write_views.tcl`), which left no difference
  at all on that partition; the views' hold checks at the reset pins are
  then taken at that edge, and no check uses them, since both levels time
  no hold from a raw reset.
- The threshold-voltage round (`flow/scripts/eco_vt.tcl`) leaves the scan
  controls free, as the flow does; it then names two nets that are
  constant in both sign-off modes, the scan enable's tree (518.7 ps at a
  pin on E2) and `xrsp_rx_data[506]` (433.8 ps), and cannot change them.
  Sign-off computes no slew on constant nets, so those edges are judged
  by nothing; the partitions' `scan_en` and `test_mode` pins carry no
  slew limit in the views.
- The round cannot mend hold at the top: the short paths there run from a
  partition pin straight to a register, or through RVT hold buffers.
- From the round's first version (commit cd9438e) until commit 7d5a8d2
  its path_cells looked cells up by the timer's name, in which a generate
  block's brackets are plain where the database keeps them escaped, so
  its setup and hold passes skipped every cell under a generate block
  (the crossbar's `g_input[...]` and `g_output[...]` buffers at the top).
  Every threshold-voltage round of the previous RTL (from E2 on, R4v and
  R6v among them) ran with that fault; their sign-off figures stand as
  read, but what those rounds could have mended there was not done.
- The leakage part of the round (`flow/scripts/vt_leakage.tcl`) keeps 15
  ps of setup in its own session; on C20v sign-off read 4.9 ps less than
  that session (+13.0 against +17.9 ps), so the margin, not sign-off, is
  what it holds.
- The revision's sign-off with --record (R4v) ran with the descriptor
  distributor's registers excepted from the frozen logic item; the
  exception was taken out afterwards and only the frozen check was run
  again without it (OPEN under its pending row).
- The round's slack is read in the flow's two-corner session on the
  flow's own extraction; on E2 it equalled sign-off's (-31.2 ps) and its
  result sign-off's (+8.1 ps), but that match is not checked by a script.
- The boundary round's hold margin (10 ps at the views) rests on the
  views' optimism seen on E4 (5.7 ps at most); flat hold at FF on E5 and
  E5c is +0.5 ps, so little is left. Its reset trunk was judged on
  placement parasitics, which read 241.7 ps where the routed E5 reads
  277.7 ps and do not show the lower metals' wire delay.
- Each ECO round's repair reads the nets that it creates as having no
  wire (EST-0027), and every round routes the whole top again, so a
  repair buffer can stand far from its loads (E9v: a BUFx2 77 um from
  `u_chan5/xreq_rx_data[24]`, 162.9 ps at SS) and a net repaired on one
  round's wires can move in the next route. The pin round now repairs
  the second round's slew misses on its extraction by swapping drivers,
  which adds no net; its hold buffers are new nets, timed without wire
  (which reads their delay short), and its own route is again judged
  only at sign-off.
- The router's own rules do not hold one M3 corner of the crossbar's
  response buffer for `u_chan4` (`net17605` and `net17635` at (134.667,
  209.173) um): sign-off found it on E7v and E10v, whose routes ended at
  0 markers by the router's count, and not on E8 or E9.
- The first round's boundary hold margins are taken at the views (10
  ps). On E9v flat timing read the feedthrough into `u_chan1` 10.8 ps
  worse than the views of that time (-1.0 ps at FF); the views' hold
  checks now carry the partition's derates and the pin round repairs
  hold at them (E10v: met).
- The ECO revision's fast enable path rests on the enable being 1
  whenever `desc_valid` is; sign-off's equivalence check must prove it on
  each revision (it did on R4v and R7f), and the frozen logic item
  reads it as 664 changes (pending row).
- The second ECO round's tap alignment (`flow/scripts/tap_align.tcl`)
  compares the top's and the partitions' latest registers in the round's
  session, at the slow corner's late arrival with the partitions' views
  (their insertion from the slow view times the SDC's late derate). On
  T19's base that put the top 3.4 ps after the partitions where flat
  timing read 15.3 ps; where the two disagree in sign, the rule leaves
  the tap as it is although flat timing reads a miss. Taking a buffer out
  moves every top register alike, so their own skew is unchanged, and
  the paths from the top's registers into the partitions lose the hold
  that it gave (28.7 ps in the trial), which the round's hold repair
  mends at the views.
- The ECO rounds' global route retry takes up every unchanged signal net
  near any region of the round's congestion reports, the intermediate
  iterations' regions included (53 regions and 6,922 nets on T19's first
  round, for 7 overflows left at the end), so it routes more nets again
  than the overflows need.
- `flow/scripts/tap_align.tcl` repeats code that the tree step already
  has: its walk to the register clock pins below a net and its reading of
  the partition view's insertion are those of `top_cts_post.tcl`, and its
  arrival and output-net helpers those of `clock_balance.tcl` (whose
  `sinks` counts only flip-flop clock pins, where the copy takes every
  CLK pin). They were copied, not shared, because the second round's
  script had to land while T19's first round ran, and a change to
  `clock_balance.tcl` builds the partition's tree again and every stage
  of both levels after it (`mk/flow_chan.mk`); the copies are to be
  folded into `clock_balance.tcl` with the next change that builds the
  trees again.
- `make -n signoff` is no dry run: the recipe calls make for its
  stages, so make runs the recipe's lines, and with them the three
  `signoff run` commands, on whatever the build folder holds.
- The leakage part of the threshold-voltage round guards setup at the
  views and the level's 320 ps slew limit only. On F3v it left 15
  partition inputs over their own 100 ps, a flat setup miss on a path out
  of a partition (the views' clock-to-output arcs carry no derate) and
  the raw reset trunk at RVT, over its flat bound. The flat-timing round
  after it (`flow/scripts/eco_flat.tcl`) mends what flat timing and the
  timer's own slew check then show; it is a repair after the fact, and
  the leakage round itself was not changed, since its script is an input
  of the partition's stages.
- The flat-timing round takes cells one flavour faster and does not time
  the block flat again in its own session; `make targets` after it is
  what shows that flat timing is met (F4: +5.4 ps at SS).
- `flow/scripts/eco_flat.tcl` repeats code that other ECO scripts
  already have: its session set-up (libraries, database, SDC and SPEF of
  each corner) is that of `eco_vt.tcl`, `eco_pin.tcl`,
  `eco_revision.tcl` and `eco_boundary.tcl`, its flavour test and its
  walk of a path's cells are those of `eco_vt.tcl`, and the same path
  walk stands again in `scripts/flat_timing/flat_paths.tcl` (one in
  OpenROAD on the database, one in plain OpenSTA on the flat netlists).
  They were copied, not shared, because `eco_vt.tcl` is an input of the
  partition's threshold-voltage stage, so a shared file would build the
  partition and both tops again, and because F4 and the revision were
  made with this copy. They are to be folded into one sourced file with
  the next change that builds the threshold-voltage rounds again.
- The revision's enable edit took a cell as serving the enable alone
  when all of its loads were on the enable's paths, which held for the
  previous RTL's netlists (R4v and R6v passed sign-off's equivalence
  check) and cut `desc_valid` off on T18's (`doc/eco.rst` section 9). The
  rule and the check that guards it (FLW 953) held in revisions R7 and
  R8 (7 pins before and after the edit), and R7f's sign-off passed
  equivalence with the fast enable path.

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs the partition bench (`make chan-bench`),
`signoff run --only lock,design,bench,coverage` and the mutants at both
levels, the partition flow through placement with its checks
(`chan-place-check`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the placed partition's views and the top's synthesis on them, and
`signoff run --early` on the placed partition and on the synthesized top,
the check that holds the ECO revision's limits file to the locked one
(with its negative), and the checks that the views' merge refuses two
sessions that differ outside their input checks, a hold check without a
derate figure and a derate line that does not parse. A clean clone of
commit a48bd52, run with only `PATH` and the partition's and top's thread
counts (`CHAN_THREADS=3 TOP_THREADS=3`, to run beside other runs) in its
environment and an empty HOME, printed CI PASS on this step's machine in
46 minutes beside the revision R8's detailed route (33c4fe3 in 57
minutes beside the revision R7 and two top sign-offs, 31bbb67 in 40);
the commits after a48bd52 change the README, the run records and
excerpts, `signoff/pending` and `runs/signoff.csv`. CI itself runs with the default thread
counts.

## Tools

The project needs `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
KLayout, Python 3, Icarus Verilog for the scan and four-state simulations,
OpenSTA (`sta`) for flat timing, and `rumur` for `make model`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of the top and of the partition |
| `model/` | reference model, case generator, Murphi models |
| `doc/` | specification, interface, review table, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | ORFS configurations, hooks and make targets |
| `scripts/` | floorplan check, scan shift and four-state simulations, flat timing, target scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items (`pending`) |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |

`build/` holds every result and is never committed. `make signoff`,
`make chan-views`, `make top-final`, `make model` and `make ci` rebuild from the committed
files.
