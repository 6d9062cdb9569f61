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

![Routed channel partition, run C6](doc/images/rrs_chan_routed.png)

The top at global route (run T3) is in `doc/images/rrs_top_grt.png`.

## Status

The block is **not signed off**. The channel partition is routed to GDS
and has had a whole sign-off run (run C6). The top level is placed and
has a clock tree and a global route without overflow (run T3), on interim
partition views. Its detailed route has not been completed, so the top
has no GDS and no whole sign-off run yet.

The RTL is frozen at its state of commit 684483d: an RTL change now needs a
reason from a report, a review or a failing test. The partition's
standard cells take 5,268 um2 after routing (4,998 um2 after synthesis,
with 4,213 um2 of SRAMs). The partition outline at 54% is a core of
92.88 x 185.76 um in a die of 95.04 x 190.08 um, and the top die is
412.13 x 457.92 um.

The figures below come from run C6 of the partition (flow at commit
497ca97, RTL of commit 684483d, bench of commit 376c1e7) and run T3 of the
top (commit 552598c), as each row says. The following table gives the
targets of the specification against them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload` |
| Estimate round trip, uncontended | at most 11 cycles | 8 | bench `test=latency` |
| Estimate round trip, same-row hazard | at most 11 cycles | 11 | bench `test=latency` |
| Partition cells (plan) | 26,000 | 33,004 after synthesis | sign-off, run C6 |
| Top's own cells (plan) | 17,000 | 22,012 after synthesis, 29,021 at global route | run T3 |
| Partition setup at SS, routed | 0 ps or more | +14.6 ps (function mode) | sign-off, run C6 |
| Partition hold at FF, routed | 0 ps or more | +1.1 ps (function), +8.3 ps (shift) | sign-off, run C6 |
| Top setup / hold, global route | 0 ps or more | +1.07 / +10.02 ps (estimate) | run T3 |
| Partition utilization | 54% | 55.3% after routing | `make target-utilization`, run C6 |
| Channels between partitions | at most 12 um | 10.37 um | `make target-channels` on the top placement before T3 (same floorplan) |
| SLVT share of cells | at most 35% | partition 15.3%, top 26.9%, block 16.4% | `make target-slvt` on run C6 and the global route of T3 |
| Core insertion delay | at most 595 ps | 744 ps (estimate) | run T3, miss |
| Partition insertion (plan) | 310 ps | 375.4 ps | `make target-clock-chan`, run C6, miss |
| Skew within a partition | at most 80 ps | 71.8 ps | `make target-clock-chan`, run C6 |
| Skew across the block | at most 100 ps | about 250 ps (estimate) | run T3, miss |
| Idle power against full load | at most 15% | 39.2% | `make target-idle-power` on the global route of run C4 and the top placement before T3, miss |
| Static IR drop, partition | at most 2% | passed, at the workload's 20.3 mW (TT) | sign-off, run C6 |
| Scan chains failing | 0 | 0 of 4 | `make scan-chan`, run C6 |
| Control outputs unknown after reset | 0 | 0 of 61 | `make xcheck`, RTL of commit 684483d |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.7%, partition 100% / 99.6% | `signoff --only coverage`, commit d471c7b |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 27 / 17, partition 26 / 16 | `signoff --only mutants` at commit 8065cd0 (top) and sign-off of run C6 (partition) |

Figures at the top rest on partition views written before the partition
was routed, and every path through an SRAM rests on typical-only SRAM
models, so they are estimates. The run table is `runs/runs.rst`, and the
records of the routed runs are `runs/rrs_chan_route.rst` and
`runs/rrs_top_route.rst`.

### Sign-off of the partition

`signoff run signoff/rrs_chan.toml` on run C6 ended in SIGNOFF FAIL with
26 checks passed. Timing in both modes at every corner, drc, lvs,
routing, equivalence, crossings, power, IR drop, coverage and mutants
passed. Two checks failed:

- gatesim: the final netlist fails the bench's test-mode run, because the
  scan script had joined the inferred clock gates to the test enable. The
  script is corrected (commit 376c1e7) and the partition has not been
  rebuilt with it.
- record: `runs/signoff.csv` did not exist yet. A second whole run with
  `--record` wrote it, and failed only in gatesim, which is now listed in
  `signoff/pending`.

### Closed

- Specification, interface specification, review table and integration
  notes (`doc/`), reference model and Murphi models (`model/`).
- Full RTL of both levels (`rtl/`), frozen, and a self-checking testbench
  of twelve runs with coverage over 99% at both levels (`tb/`).
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Partition flow to GDS with its clock tree, routing and views (LEF and
  Liberty for each corner, netlist, SPEF), from `make chan-views`.
- The project's own checks: scan shift simulation (`make scan-chan`,
  `make scan-top`), four-state simulation (`make xcheck`), flat timing
  (`make flat-timing`) and the target scripts (`make targets`), each with
  a negative target that shows it failing.
- `make signoff`, which builds both levels and runs sign-off and every
  check.

### Open

Every open item is listed with its figure in `signoff/pending`.

| Item | State |
|---|---|
| Top detailed route, GDS, whole sign-off | not done; the first detailed route of run T3 ran out of memory beside the partition's route, and the second was stopped after two iterations (4,936 markers) |
| Core insertion and block skew | 744 ps and about 250 ps at the top's tree, estimated; the partition's own tree reaches 375 ps |
| Idle power | 39.2%; the crossbar port registers and the valley pipeline of each partition are clocked in idle |
| Test-mode gate-level run | fails on the final partition netlist; scan script corrected, not rebuilt |
| Shift timing behind the always-open gates | in shift mode the timer passes no clock through the always-open gates, whose enable test mode holds low, so those registers are not timed in shift mode; the enable `test_mode | ~scan_en` is the planned RTL change |
| Flat timing and block targets | not run on final databases, since the top is not routed |
| ECO script | `flow/scripts/eco_timing.tcl` has not completed a run |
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
A clean clone of commit 3d2cf7c, run with only `PATH` in its environment,
printed CI PASS in 30 minutes on this machine.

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
