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

![Top of run T11 from its merged GDS](doc/images/rrs_top_t11_gds.png)

The picture is the top of run T11 from its GDS, merged with the routed
partition (`make top-gds-image`); `doc/images/rrs_top_t11_routed.png` is
its abstract view. The placement of partition run C12 coloured by unit is
`doc/images/rrs_chan_c12_units.png` and its GDS `doc/images/rrs_chan_c12_gds.png`.

## Status

The partition is **signed off**; the top is **not**. The figures below
come from release run rel_a, which is `make signoff` on a clean clone of
commit 5969112 (partition run C13, top run T11), unless a row names
another run. The reset rule changed after RTL freeze (design review R12
to R14, commit 4dc8777), for a reason from a report: in the top's
crossing check of run T8 the raw `core_rst_n` reached 495 clock-gate
enables and registers.

- Partition, run C13: `signoff run signoff/rrs_chan.toml --record` gave
  **SIGNOFF PASS with 27 checks passed** (`runs/excerpts/signoff_rrs_chan_c13_pass.txt`).
  Inside rel_a the same partition failed only the record item, because
  `runs/signoff.csv` of commit 5969112 still held C12's figures.
- Top, run T11: SIGNOFF FAIL with 24 checks passed
  (`runs/excerpts/signoff_rrs_top_t11.txt`): setup -63.8 ps at SS on six
  crossbar request paths into the partitions, one scan-feedthrough hold
  miss of -15.1 ps at SS, 34 pins over the 320 ps slew limit at SS (20 at
  TT and FF), the levels and record items, and the crossing tool row.
- The rest of `make signoff` in rel_a stopped at `flat-timing`, so its
  project checks were run again from the later scripts on rel_a's build
  (the table names them).

Runs and the commits of their sources: C10 and T8 at 3ebb4c9, C11 at
d5850b4, C12 at 4dc8777, T9 at 160e2d5 with the tree hook of 9b035b9,
C13 and T11 at 5969112, T10 at cfe0c9a (`runs/runs.rst`).

The outlines are fixed at the dies measured at RTL freeze, 95.04 x 189.00
um for the partition and 412.13 x 457.92 um for the top; both are locked
goals and both are met.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload`, sign-off of C13 and T11 |
| Estimate round trip, uncontended / same-row hazard | at most 11 cycles | 8 / 11 | bench `test=latency`, sign-off of C13 |
| Partition cells (plan) | 26,000 | 31,988 after synthesis | sign-off, run C13 |
| Top's own cells (plan) | 17,000 | 22,011 after synthesis | sign-off, run T11 |
| Partition setup / hold, routed | 0 ps or more | +40.0 ps (SS) / +7.7 ps (FF) | sign-off, run C13 |
| Partition clock slew / data slew | 60 ps at TT / 320 ps | met / met | sign-off, run C13 |
| Partition crossings | verified | both resets under scheme reset, PASS | sign-off, run C13 |
| Top setup / hold, routed | 0 ps or more | -63.8 ps / -15.1 ps (SS); TT and FF hold met | sign-off, run T11, miss |
| Top slew | 320 ps | 34 pins over at SS, worst 360.5 ps | sign-off, run T11, miss |
| Top crossings | verified | raw resets reach only synchronizers at the top; stops at the partitions' reset pins (tool row) | sign-off of T11, `make target-reset-pins` on C13 |
| Channels between partitions | at most 12 um | 10.37 um | `make target-channels`, run T8 |
| SLVT share of cells | at most 35% | partition 14.9%, top 27.7%, block 16.1% | `make target-slvt`, C13 and T11 |
| Core insertion delay | at most 595 ps | 585.3 ps | `make target-clock-block`, C13 and T11 |
| Partition insertion (plan) | 310 ps | 360.1 ps | `make target-clock-chan`, C13, miss of the plan |
| Skew within a partition | at most 80 ps | 39.1 ps | `make target-clock-chan`, C13 |
| Skew across the block | at most 100 ps | 53.5 ps | `make target-clock-block`, C13 and T11 |
| Idle power against full load | at most 15% | 14.4% (5.647 of 39.299 mW) | `make target-idle-power`, C13 and T11 |
| Static IR drop | at most 2% (partition), 3% (block) | met at both levels | sign-off of C13 and T11 |
| Flat timing, function mode at SS / FF | 0 ps or more | setup -190.1 / -80.6 ps, hold -17.7 / -9.7 ps, miss | `make flat-timing`, C13 and T11 |
| Scan chains failing | 0 | 0 of 4 (partition), 0 of 36 (block) | `make scan-chan`, `make scan-top`, runs C10 and T8 |
| Coverage, lines / branches | 90% / 90% | met | sign-off, C13 and T11 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | pass at both levels | sign-off, C13 and T11 |

Paths through an SRAM rest on typical-only SRAM models, so those are
estimates. The run table is `runs/runs.rst`, and the records of the
routed runs are `runs/rrs_chan_route.rst` and `runs/rrs_top_route.rst`.
Short excerpts of the sign-off reports are in `runs/excerpts/`.

### Closed in this step

- Routing ECO with real edits: on C12, 17 cells added and 3 moved, the
  whole partition routed again on its guides, and sign-off's routing,
  drc, lvs, slack, clocks and electrical checks pass on the variant
  (`runs/rrs_chan_route.rst`, section 13). Routing only the changed nets
  between kept wires stopped on DRT-1231 and is not used.
- Core insertion 585.3 ps against 595 (681.0 in T8), top skew 53.5 ps.
- Idle power 14.4% against 15%, with a breakdown by group (`make
  target-power-groups`). The idle simulation traces the dut alone,
  because Verilator 5.046 stops in V3Localize on the bench's own code,
  and the power run now fails when under 95% of the pins are annotated.
- Top detailed routing converges with the trunk at double spacing only
  (T9's double-width trunk broke the rectangle-only rule of M4 to M7).
- Top hold at TT and FF (160 misses at FF in T8) is met.
- Hand-off target (`make handoff`) and the ECO revision with its
  sign-off added to `make signoff`; neither has run to the end inside a
  `make signoff` yet.

### Open

Every open item is listed with its figure in `signoff/pending`.

| Item | State |
|---|---|
| Top timing | -63.8 ps setup (crossbar request paths into u_chan4), -15.1 ps hold (scan feedthrough), 34 slew pins, run T11 |
| Views against flat | the views time u_chan4/xreq_rx_data[30] at -63.8 ps; flat timing reports no constrained path through that pin, so one of the two is wrong and the term-by-term comparison is open |
| Top ECO repair | legal only as a full detailed route (partition, run C12); not yet run on the top |
| Flat timing | raw-reset bounds add across the levels in the flat session (-190.1 ps); the script does not split them at the partition pin |
| Top crossings | tool row: the check takes the partitions' reset pins for no flip-flop (signoff 1.6d, again on T11); `make target-reset-pins` stands in |
| Partition insertion | 360.1 ps against the plan's 310 (the block's 595 ps is met) |
| ECO revision | revision R1 on T11, scripts of commit c7f309b (`doc/eco.rst`): SIGNOFF FAIL, 26 checks passed; equivalence, frozen (0.49% of cells moved), routing, drc and lvs pass; slack and slew fail (the base's misses, and 89 slew pins after the full reroute); the descriptor inputs miss 688 ps on placement parasitics at the descriptor gate's enable |
| Clean `make signoff` | rel_a stopped at flat timing after both sign-off runs; no PASS at the top. CI printed CI PASS on a clean clone of ea6239a; this commit changes only documents, excerpts and `signoff/pending` |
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
- The routing ECO routes the whole level again, so unchanged nets do not
  keep their wires.

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs `signoff run --only lock,design,bench,coverage` and the mutants
at both levels, the partition flow through placement with its checks
(`chan-place-check`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the placed partition's views and the top's synthesis on them, and
`signoff run --early` on the placed partition and on the synthesized top,
and the check that holds the ECO revision's limits file to the locked one
(with its negative). A clean clone of commit b65aa20, run with only `PATH` in its environment
and an empty HOME, printed CI PASS in 37 minutes on this machine, beside
the top's detailed routing.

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
