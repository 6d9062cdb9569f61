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

![Top of run E2 from its merged GDS](doc/images/rrs_top_e2_gds.png)

The picture is the top of run E2, the second round of the top's ECO,
from its GDS merged with the routed partition (`make top-gds-image`);
the signed top E4 has E2's placement and wires, with 93 cells of another
threshold-voltage flavour; `doc/images/rrs_top_r4v_gds.png` is the ECO
revision R4v from its merged GDS (`make top-gds-image
TOP_GDS=<revision GDS>`), with the descriptor port at the spine's west
end;
`doc/images/rrs_top_t11_gds.png` is run T11 before the ECO and
`doc/images/rrs_top_t11_routed.png` its abstract view. The placement of partition run C12 coloured by unit is
`doc/images/rrs_chan_c12_units.png` and its GDS `doc/images/rrs_chan_c12_gds.png`.

## Status

The partition is **signed off**. The top and its ECO revision are
**SIGNOFF OPEN**, so not signed off: at the top every check passes but
crossings, whose open item is a tool row, and the revision is open in
that row and in the frozen check's logic item (below). Flat timing of both levels, the
project's own check, still misses on two classes of path (below). Figures come
from sign-off and from the project's scripts on the databases named in
each row: partition run C13 and top run T11 of release run rel_a (`make
signoff` on a clean clone of 5969112), the rounds E1 and E2 of the top's
ECO made from T11 with the scripts of commit d515369, and E4, the
threshold-voltage round on E2 (`make top-eco`, commit cd9438e). Runs and
the commits of their sources are in `runs/runs.rst`.

`make top-eco` now runs a boundary round between E2 and the
threshold-voltage round (`flow/scripts/eco_boundary.tcl`): the raw
`core_rst_n` gets a trunk of its own to the partition pins, and the top
registers that partition outputs reach under 10 ps of hold at the views
get a hold buffer. Its first routed result, run E5 (E2 with the
boundary round and its threshold-voltage round, commit 9bd1c5f), passes
flat timing in both modes at SS and FF (raw reset 294.0 ps against 300,
hold +0.5 ps at FF), but fails sign-off's electrical check (27 pins over
the slew limit, two crossbar nets that the new route made longer) and
reads core insertion 595.3 ps against 595, since its reset buffers stood
beside the clock trunk's (`runs/rrs_top_route.rst`, section 15). The
round now upsizes drivers near the slew limit, offsets the reset trunk
from the clock trunk and splits its segments; that run, E5c, is being
built. The rows below stay those of E4 until it is signed.

- Partition, run C13: **SIGNOFF PASS, 28 checks**, in sign-off's own
  folder, where the top's levels check reads it
  (`runs/excerpts/signoff_rrs_chan_c13_levels.txt`; the `--record` run of
  rel_a is `signoff_rrs_chan_c13_pass.txt`).
- Top, run E4: **SIGNOFF OPEN, 27 checks passed** (`--record` at commit
  cd9438e, `runs/excerpts/signoff_rrs_top_e4.txt`): setup +8.1 ps at SS,
  hold +3.7 ps, no pin over the 320 ps slew limit at any corner and every
  partition input within 100 ps; drc, lvs, routing, equivalence, gatesim,
  mutants, ir, levels and the goals pass. Open: crossings, the tool row
  (the top's check takes a hardened partition's reset pin for no
  flip-flop; same 16 items on T11, E2 and E4, signoff 1.6d).
- E4 is E2 with 93 cells swapped between threshold-voltage flavours in
  place (`flow/scripts/eco_vt.tcl`): no cell moved and no wire changed,
  so the round reads E2's extraction exactly, and its -31.2 ps at its
  start equals sign-off's on E2 (`runs/rrs_top_route.rst`, section 14).
  E2 had missed setup by 31.2 ps and slew on 19 pins (SIGNOFF FAIL, 24
  checks passed); E3 (a third repair round with a 40 ps margin) and E3b
  (slew repair with only the changed nets routed, stopped at 364 router
  markers after eleven passes) had not closed it.
- ECO revision, run R4v (revision R4 on E4 with its own
  threshold-voltage round, `make top-eco-revision`): **SIGNOFF OPEN, 28
  checks passed** (`--record` with the configuration of commit c8873ee,
  `runs/excerpts/signoff_rrs_top_eco_r4v.txt`), open in the same
  crossing tool row; that run excepted the descriptor distributor's
  registers from the frozen logic item, and with the exception taken out
  again `--only frozen` reads frozen OPEN: the fast enable path reads as
  664 logic changes (pending row rrs_top_eco:frozen:logic). Setup +9.3
  ps, hold +0.9 ps, slew met; equivalence and RTL with the frozen design,
  drc and lvs pass; 0.56% of the top's cells added or moved (3% allowed)
  (`doc/eco.rst`, section 6).

What this step found and changed:

- A round that swaps threshold-voltage flavours in place closes what the
  repair rounds leave, because it moves no wire and so is timed on the
  exact extraction: E2's -31.2 ps and 19 slew pins to E4's +8.1 ps and
  none. Routing only the changed nets between kept wires did not
  converge on the top (E3b), as it had not on the partition.
- The revision's frozen check reads the fast enable path as a logic
  change of the 664 registers behind the descriptor clock gate; it is a
  listed miss, while equivalence passes.

- Flat timing left the registers behind the partitions' always-open clock
  gates untimed: the case analysis on `scan_en` held their enable at 1,
  and OpenSTA passes no clock through such a gate (35,446 endpoints on
  T11). The flat session now leaves the scan controls free after reading
  the SDC, fails on any unconstrained register data input (seen to fail
  with the controls held), and splits the raw-reset bound at the
  partition pins (`runs/rrs_top_route.rst`, section 12).
- The partition's views took every input check at an ideal edge, while
  the top drove partition inputs at up to 716 ps, and their pins had no
  limit that the repair or sign-off saw. The views now take setup checks
  at a 100 ps edge and hold checks at an ideal edge, and every data input
  carries `max_transition` 100 ps (`flow/scripts/view_merge.py`).
- Views against flat on E2, worst path of each direction
  (`make boundary-paths`, `runs/excerpts/flat_targets_c13_e2.txt`): into the partitions, setup -31.2 ps against
  -31.8 ps at SS; out of the partitions, hold +4.7 ps against -0.9 ps at
  FF. Hold into the partitions reads 13 to 16 ps better by the views
  (`scan_in[3]` at FF 18.8 against 5.5 ps): the views' checks carry the
  partition's own clock path without the top's 5% derate. That term is
  not in the views; flat timing covers it.
- The top's ECO repairs on its own extraction and routes the whole top
  again on its guides. Nets that a round creates have no parasitics in
  that round, so a round is optimistic by what their wires cost (E1:
  +10.9 ps in the stage, -114.1 ps at sign-off; E2: +10.3 ps and -31.2
  ps); `make top-eco` runs two rounds.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload`, sign-off of C13 and E4 |
| Estimate round trip, uncontended / same-row hazard | at most 11 cycles | 8 / 11 | bench `test=latency`, sign-off of C13 |
| Partition cells (plan) | 26,000 | 31,988 after synthesis | sign-off, run C13 |
| Top's own cells (plan) | 17,000 | 22,011 after synthesis | sign-off, run T11 |
| Partition setup / hold, routed | 0 ps or more | +40.0 ps (SS) / +7.7 ps (FF) | sign-off, run C13 |
| Partition clock slew / data slew | 60 ps at TT / 320 ps | met / met | sign-off, run C13 |
| Partition crossings | verified | both resets under scheme reset, PASS | sign-off, run C13 |
| Top setup / hold, routed | 0 ps or more | +8.1 ps (SS) / +3.7 ps | sign-off, run E4 |
| Top slew | 320 ps; 100 ps at partition inputs | met at every corner | sign-off, run E4 |
| Top crossings | verified | raw resets reach only synchronizers at the top; stops at the partitions' reset pins (tool row) | sign-off of E4, `make target-reset-pins` on C13 |
| Channels between partitions | at most 12 um | 10.37 um | `make target-channels`, run E4 |
| SLVT share of cells | at most 35% | partition 14.9%, top 26.5%, block 16.1% | `make target-slvt`, C13 and E4 |
| Core insertion delay | at most 595 ps | 582.8 ps | `make target-clock-block`, C13 and E4 |
| Partition insertion (plan) | 310 ps | 360.1 ps | `make target-clock-chan`, C13, miss of the plan |
| Skew within a partition | at most 80 ps | 39.1 ps | `make target-clock-block`, C13 and E4 |
| Skew across the block | at most 100 ps | 51.3 ps | `make target-clock-block`, C13 and E4 |
| Idle power against full load | at most 15% | 14.3% (5.646 of 39.515 mW) | `make target-idle-power`, C13 and E4 |
| Static IR drop | at most 2% (partition), 3% (block) | met at both levels | sign-off of C13 and E4 |
| Flat timing, function mode at SS / FF | 0 ps or more | setup -71.2 / +30.2 ps, hold +0.8 / -2.0 ps, miss | `make flat-timing`, C13 and E4 |
| Scan chains failing | 0 | 0 of 4 (partition), 0 of 36 (block) | `make scan-chan`, `make scan-top`, runs C10 and T8 |
| Coverage, lines / branches | 90% / 90% | met | sign-off, C13 and E4 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass at both levels | sign-off, C13 and E4 |

The flat setup miss at SS is the raw `core_rst_n` reaching `u_chan7`'s
input buffer at 371.2 ps against the top's 300 ps (315.7 ps at the
partition pin, every cell of the top's segment now SLVT); sign-off's views
pass that path, because the partition view's setup check at its reset pin
adds to the bound. The flat hold miss at FF is `u_chan1/xreq_tx_data[44]`
straight into a crossbar register, which the views read as +3.7 ps. Paths through an SRAM rest on
typical-only SRAM models, so those are estimates. The records of the
routed runs are `runs/rrs_chan_route.rst` and `runs/rrs_top_route.rst`,
and short excerpts of the sign-off reports are in `runs/excerpts/`.

### Open

Every open item is listed with its figure in `signoff/pending`.

| Item | State |
|---|---|
| Raw reset into the partitions | flat timing: 371.2 ps to `u_chan7`'s input buffer against 300 ps (E4; 397.3 ps on E2); the threshold-voltage round took the top's segment to the pin from 337.7 to 319.5 ps, and the rest needs the segment buffered again |
| Flat hold at FF | -2.0 ps on `u_chan1/xreq_tx_data[44]` into a crossbar register (views +3.7 ps); needs a hold buffer, which no round after E2 added |
| Views against flat | agree within 10 ps on the worst path of each direction (E2); hold into the partitions 13 to 16 ps optimistic by the views (the top's derate on the partition's clock path is not in the views) |
| Top ECO | each repair round is blind to the wires of the nets it creates and routes the whole top again; routing only the changed nets did not converge (E3b); the threshold-voltage round closes what that leaves, without moving a wire |
| ECO revision | R4v: crossing tool row, and frozen logic (664 changes from the fast enable path, pending row; equivalence passes); flat timing at its budgets: -83.0 ps (raw reset) and -3.8 ps hold (partition outputs into the crossbar), as on the base |
| Top crossings | tool row: the check takes the partitions' reset pins for no flip-flop (signoff 1.6d, again on E2 and E4); `make target-reset-pins` stands in |
| Partition insertion | 360.1 ps against the plan's 310 (the block's 595 ps is met) |
| Hand-off | `make handoff` built GDS, LEF, Liberty (a session a corner), netlist, SPEF and SDC for the partition, the base E4 and the revision R4v (commit c8873ee, `runs/excerpts/handoff_e4_r4v.txt`); not yet from a clean checkout |
| Clean `make signoff` | release run rel_b on a clean clone of 919e3c3 (only PATH, the kit paths and an empty HOME): its partition C14 gave SIGNOFF PASS, 28 checks, with C13's figures (`runs/excerpts/signoff_rrs_chan_c14_rel_b.txt`); its top was in detailed routing when this README was written. With two repair rounds and the revision each routing the whole top again, one run is longer than a session |
| Cell counts | partition and top over the plan (specification section 1 gives the breakdown by unit) |

### Known weaknesses

- Sign-off allows twelve bench runs, so `reset_sweep`'s two seeded runs
  became one run that resets two channels at offsets of 0.11 and 0.42 ns
  in every 0.625 ns step; it covers other phases than the old pair, not a
  superset of them.
- The specification does not say when the tag bits must be cleared after
  a partial overlap of the two resets, so the bench accepts either tag
  there and requires them cleared only after an overlap of 10 ns or more.
- Not tested: the later edge of each closing and reopening pair, the raw
  reset path delays, and a gate-level reset run at several phases.
- Mutants that survive the bench of commit ce945bc: 23 (`rrs_cpl_cdc.sv`),
  26 (the `xreq_tx_valid` reset gate) and five in bank write-back, clock
  gating and the queue.
- The checks inside the RTL start only after the logic has been in reset
  (simulation code, left out of synthesis), and that block is repeated in
  the ten modules that hold checks.
- The bench drives noise on `chN_cpl_data` while no completion is valid,
  which makes part of the idle power (hold buffers on those inputs).
- Two clones of the same commit synthesize the partition 6.3 um2 apart
  (C12 and C13); the source paths in the netlists differ, and the cause
  was not traced.
- The views' input checks are single values: setup at a 100 ps edge is
  pessimistic for faster edges, hold at an ideal edge for slower ones,
  and neither carries the using level's derate.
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
  fails the merge (`make ci`, view-merge-negative).
- The threshold-voltage round (`flow/scripts/eco_vt.tcl`) leaves the scan
  controls free, as the flow does; it then names two nets that are
  constant in both sign-off modes, the scan enable's tree (518.7 ps at a
  pin on E2) and `xrsp_rx_data[506]` (433.8 ps), and cannot change them.
  Sign-off computes no slew on constant nets, so those edges are judged
  by nothing; the partitions' `scan_en` and `test_mode` pins carry no
  slew limit in the views.
- The round cannot mend hold at the top: the short paths there run from a
  partition pin straight to a register, or through RVT hold buffers.
- The revision's sign-off with --record (R4v) ran with the descriptor
  distributor's registers excepted from the frozen logic item; the
  exception was taken out afterwards and only the frozen check was run
  again without it (OPEN under its pending row).
- The round's slack is read in the flow's two-corner session on the
  flow's own extraction; on E2 it equalled sign-off's (-31.2 ps) and its
  result sign-off's (+8.1 ps), but that match is not checked by a script.
- The ECO revision's fast enable path rests on the enable being 1
  whenever `desc_valid` is; sign-off's equivalence check must prove it on
  each revision, and none has been signed off with it yet.

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs `signoff run --only lock,design,bench,coverage` and the mutants
at both levels, the partition flow through placement with its checks
(`chan-place-check`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the placed partition's views and the top's synthesis on them, and
`signoff run --early` on the placed partition and on the synthesized top,
the check that holds the ECO revision's limits file to the locked one
(with its negative), and the check that the views' merge refuses two
sessions that differ outside their input checks. A clean clone of commit
4ec3f25, run with only `PATH` in its environment and an empty HOME,
printed CI PASS in about 35 minutes on this machine, beside a release
run and a sign-off run; the commits after it change documents, records
and a picture only.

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
| `tb/` | testbench |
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
