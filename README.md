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

![Routed channel partition, run C10](doc/images/rrs_chan_routed.png)

The routed top of run T8 is in `doc/images/rrs_top_routed.png`.

## Status

The block is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run: the channel partition in run C10, SIGNOFF OPEN,
and the top in run T8, whose GDS holds the routed partition of C10, also
SIGNOFF OPEN. Each miss is listed below and, with its figure, in
`signoff/pending`.

The RTL is frozen at its state of commit 3ebb4c9: an RTL change needs a
reason from a report, a review or a failing test. That commit made the
change that the idle-power figure of runs C9 and T7 and the instance
power report of run C7 called for (the
crossbar skid buffers' words reset through their load enable, so that
their 386 registers a partition get clock gates); commit f154449 made the
earlier ones. The partition's standard cells take 5,340 um2 after routing
(run C10) and 4,857 um2 in 32,205 cells after synthesis, with 4,213 um2
of SRAMs. The
partition outline at 54% is a core of 92.88 x 184.68 um in a die of
95.04 x 189.00 um, and the top die is 412.13 x 457.92 um (run T8).

The figures below come from run C10 of the partition and run T8 of the
top, both built from the RTL, flow and constraints of commit 3ebb4c9 and
signed off with the configurations of commit 1388b80 (later commits
change records and make targets, no input of those runs), as each row
says.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload`, sign-off of run T8 |
| Estimate round trip, uncontended | at most 11 cycles | 8 | bench `test=latency`, sign-off of run T8 |
| Estimate round trip, same-row hazard | at most 11 cycles | 11 | bench `test=latency`, sign-off of run T8 |
| Partition cells (plan) | 26,000 | 32,205 after synthesis | sign-off, run C10 |
| Top's own cells (plan) | 17,000 | 22,012 after synthesis | sign-off, run T8 |
| Partition setup / hold, routed | 0 ps or more | +40.9 ps (SS) / +1.6 ps (FF) | sign-off, run C10 |
| Top setup / hold, routed | 0 ps or more | -50.8 ps (5 endpoints) / -19.9 ps (SS), -12.8 ps (FF, 160 endpoints), miss | sign-off, run T8 |
| Partition utilization | 54% | 56.1% after routing | `make target-utilization`, run C10 |
| Channels between partitions | at most 12 um | 10.37 um | `make target-channels`, run T8 |
| SLVT share of cells | at most 35% | partition 14.9%, top 27.3%, block 16.1% | `make target-slvt`, runs C10 and T8 |
| Core insertion delay | at most 595 ps | 681.0 ps | `make target-clock-block`, runs C10 and T8, miss |
| Partition insertion (plan) | 310 ps | 428.3 ps | `make target-clock-chan`, run C10, miss |
| Skew within a partition | at most 80 ps | 40.4 ps | `make target-clock-chan`, run C10 |
| Skew across the block | at most 100 ps | 70.0 ps | `make target-clock-block`, runs C10 and T8 |
| Idle power against full load | at most 15% | 15.3% (6.051 of 39.673 mW) | `make target-idle-power`, runs C10 and T8, miss |
| Static IR drop | at most 2% (partition), 3% (block) | 0.16% partition, 0.37% top | sign-off, runs C10 and T8 |
| Flat timing, function mode at SS | 0 ps or more | setup +75.8 ps, hold -24.2 ps | `make flat-timing-func-slow`, runs C10 and T8, miss |
| Flat timing, function mode at FF | 0 ps or more | setup +166.1 ps, hold -8.0 ps | `make flat-timing-func-fast`, runs C10 and T8, miss |
| Flat timing, shift mode at SS / FF | 0 ps or more | hold +38.9 / +15.8 ps, setup over 1.3 ns | `make flat-timing-shift-slow`, `-shift-fast`, runs C10 and T8 |
| Scan chains failing | 0 | 0 of 4 (partition), 0 of 36 (block) | `make scan-chan` (run C10), `make scan-top` (runs C10 and T8) |
| Control outputs unknown after reset | 0 | 0 of 61 | `make xcheck`, RTL of commit 3ebb4c9 |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.7%, partition 100% / 99.6% | sign-off, runs T8 and C10 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 27 / 17, partition 27 / 16 | sign-off, runs T8 and C10 |

Paths through an SRAM rest on typical-only SRAM models, so those are
estimates. The run table is `runs/runs.rst`, and the records of the
routed runs are `runs/rrs_chan_route.rst` and `runs/rrs_top_route.rst`.
Short excerpts of the sign-off reports are in `runs/excerpts/`.

### Sign-off

`signoff run signoff/rrs_chan.toml --record` on run C10 ended in SIGNOFF
OPEN with 25 checks passed: timing in both modes at every corner, drc,
lvs, routing, equivalence, crossings, parasitics, power (18.42 mW), IR
drop, gate-level simulation, coverage and mutants. Two checks are open,
with their items in `signoff/pending`: clocks (71.7 ps of clock slew at
TT against 60 on five registers of the transmit skid buffer, whose new
clock gate's leaves spread over 92 to 96 um) and electrical (16 pins at
SS, 24 at FF, up to 343 ps against 320, in bank 1).

`signoff run signoff/rrs_top.toml --record` on run T8 ended in SIGNOFF
OPEN with 26 checks passed, drc, lvs, routing, crossings, IR drop,
gate-level simulation, coverage and mutants among them (crossings under
the split reset entry, since withdrawn; see below). Open and listed:
slack (setup -50.8 ps on five crossbar request paths into the
partitions; hold -19.9 ps at SS on the scan feedthrough into
`u_chan5/scan_in[3]` and -12.8 ps at FF on 160 paths from the
partitions' `xrsp_tx_data` into the crossbar's response buffers),
electrical (three repair buffers up to 372.4 ps of slew at SS) and
levels, which reads the partition's run as OPEN. A first run had failed
in electrical and levels: the pending list still held the rows of run T7
(test_mode's slew and two capacitance pins, which T8 mended), and the
partition's run had judged a copy of its GDS that the flow's finish step
had written again, with new time stamps only, after the views had taken
theirs; that copy was put back and the partition signed off again
(runs/rrs_top_route.rst, sections 6 and 7).

The top's whole sign-off run of T8 was made with a split reset entry
(commit 3ebb4c9): scheme reset on the top's own synchronizer only, and
scheme other, with a reason the check does not verify, on the raw
`core_rst_n` that reaches the crossbar's and distributor's registers and
clock-gate enables through the handshake reset gating of both levels.
That split turned a failing, verified check into an unverified pass, so
it was withdrawn: with the entry of run T7 restored, `signoff run
signoff/rrs_top.toml --only crossings` on T8 is OPEN, its miss (495
endpoints) listed in `signoff/pending`
(runs/excerpts/crossings_rrs_top_t8.txt). The whole run was not made
again with the restored entry.

An ECO stage (`flow/scripts/eco.tcl`, `make chan-eco`, `make top-eco`)
was written for the last misses. On the partition it mended the clock
slew (39.8 ps) and the electrical misses, but its routing broke the
rules that sign-off's routing, drc and lvs checks read (minimum area and
corner spacing on M2 to M5, missing vias in the GDS) while the router
reported none, so it is not used and neither level is signed off from
it (runs/rrs_chan_route.rst, section 8).

### Closed

- Specification, interface specification, review table and integration
  notes (`doc/`), reference model and Murphi models (`model/`).
- Full RTL of both levels (`rtl/`), frozen, and a self-checking testbench
  of twelve runs with coverage over 99% at both levels (`tb/`).
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Partition flow to GDS with its clock tree, a balancing step after the
  tree, routing and views (LEF and Liberty for each corner, each written
  in a session of its own, netlist, SPEF), from `make chan-views`.
- Top flow to GDS with the plan's own H-tree trunk to the partition pins,
  the top's registers balanced to the partitions' registers, test_mode's
  buffer tree, and the partitions' GDS merged, from `make top-final`.
- The project's own checks: scan shift simulation (`make scan-chan`,
  `make scan-top`), four-state simulation (`make xcheck`), flat timing
  with the partitions' crossing exceptions (`make flat-timing`) and the
  target scripts (`make targets`), each with a negative target that shows
  it failing.
- `make signoff`, which builds both levels and runs sign-off and every
  check.
- Block skew, partition skew, channels, SLVT share, scan chains and
  four-state outputs within their limits (table above).

### Open

Every open item is listed with its figure in `signoff/pending`.

| Item | State |
|---|---|
| Top timing | setup -50.8 ps (5 endpoints), hold -19.9 ps at SS (scan feedthrough) and -12.8 ps at FF (160 response-data paths), run T8; the flow kept 40 ps of setup and 10 ps of hold margin |
| Top electrical | three repair buffers at up to 372.4 ps of slew at SS |
| Partition clocks and electrical | clock slew 71.7 ps at TT on one gated leaf group; 16 to 24 data pins up to 343 ps in bank 1 |
| ECO stage | `flow/scripts/eco.tcl` repairs, but its routing fails sign-off's routing rules; not used |
| Core insertion | 681.0 ps against 595; the partition's own tree takes 428.3 ps against its plan of 310 (three attempts recorded) |
| Idle power | 15.3% against 15% (from 26.6% before commit 3ebb4c9) |
| Flat timing | see the table; hold misses at SS on the descriptor input paths, which the top's own sign-off meets; the difference in the flat session's port reference is not traced |
| Top crossings | raw `core_rst_n` reaches 495 clock-gate enables and registers of the crossbar and distributor through the handshake reset gating (run T8, `--only crossings`); not yet resolved in the design or the bench |
| Cell counts | partition and top over the plan; the crossbar input buffers, retry table and valley estimator hold most of the excess |
| Update across a channel reset | an update already under way is applied once and the read is reissued, as the interface specification states; a long crossbar stall of its second beat is not tested |

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs `signoff run --only lock,design,bench,coverage` and the mutants
at both levels, the partition flow through placement with its checks
(`chan-place-check`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the placed partition's views and the top's synthesis on them, and
`signoff run --early` on the placed partition and on the synthesized top.
A clean clone of commit 1388b80, run with only `PATH` in its environment
and a HOME that did not exist, printed CI PASS in 29 minutes on this
machine, beside the top's sign-off run.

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
