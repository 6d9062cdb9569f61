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

![Placed top level: eight partitions around the spine](doc/images/rrs_top_placed.png)

## Status

The block is **not signed off**. Both levels are synthesized at full size
and placed on their designed floorplans at 800 MHz. Clock trees, routing,
GDS and a whole sign-off run have not been made yet. The figures below come
from commit 30faaac (placement runs C3 and T2; bench and mutant figures from a clean clone of commit 5e396d6, whose RTL and bench are unchanged since) unless a row says otherwise.

The following table gives the targets of the specification against the
measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload` |
| Estimate round trip, uncontended | at most 11 cycles | 8 | bench `test=latency` |
| Estimate round trip, same-row hazard | at most 11 cycles | 11 | bench `test=latency` |
| Partition cells (plan) | 26,000 | 32,842 at `ROQ_DEPTH` 16 | partition synthesis |
| Top's own cells (plan) | 17,000 | 22,012 | top synthesis |
| Block cells (plan) | about 225,000 | 284,748 (8 x 32,842 + 22,012) | both syntheses |
| Partition setup WNS at SS, placed | within 5% of 1.25 ns | +84.7 (hold at FF +1.2) ps | `make chan-timing` |
| Top setup WNS at SS, placed | within 5% of 1.25 ns | +13.3 (hold at FF +15.6) ps | `make top-timing` |
| Partition utilization | 54% | 53.2% (core 92.88 x 185.76 um) | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.37 um | top floorplan (runs T1 and T2) |
| SLVT share of cells | at most 35% | 15.4% (partition, placed) | run C3 |
| Core insertion delay, skew | 595 ps, 100 ps and 80 ps | not measured | no clock tree yet |
| Idle power against full load | at most 15% | not measured | no final netlist yet |
| Static IR drop | 3% (2% partition, 1% top) | not measured | no routed grid yet |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 25 / 16, partition 22 / 15 | CI, all-modules misses listed in `tb/pending` |

The placed figures use ideal clocks and placement parasitics, and every
path through an SRAM or a partition view rests on typical-only SRAM models
and pre-clock-tree partition views, so they are estimates. The run table
is `runs/runs.rst`.

### Closed

- Specification, interface specification, review table and integration
  notes (`doc/`).
- Python reference model with its self-test, and the generator of the
  estimate sequence that the bench reads (`model/`).
- Two Murphi models, run by `make model` outside CI (`model/murphi/`).
- Full RTL of both levels (`rtl/`), and a self-checking testbench of
  twelve runs that passes at both levels (`tb/`).
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Flow of both levels through placement, with scripted floorplans, SRAM
  placement, pins, power grids, scan stitching and checks (`flow/`, `mk/`).
- Early sign-off (SIGNOFF PARTIAL, its best verdict) of the placed
  partition and of the synthesized top.

### Open

| Item | State |
|---|---|
| Mutants, all-modules draw | top 25 of 30, partition 22 of 30, 26 needed; survivors in `tb/pending` |
| Cell counts | partition and top over the plan (table above); the crossbar input buffers, retry table and valley estimator hold most of the excess |
| Clock tree, routing, GDS, views at routing, whole sign-off | not run |
| Scan chains 32 to 35 of the top | not stitched |
| Channel reset synchronizer | the channel domain has no test-mode bypass of its reset synchronizer; scan control of that reset is not designed yet |
| Send gating by the core reset synchronizer | the tag and outstanding bits take the send gated by the synchronizer's output, which asserts asynchronously |
| Update across a channel reset | an update whose first beat has entered `xreq_tx` when a channel reset arrives still completes, and the read is also reissued |
| Confidence byte | the requester does not read `xrsp_rx_data[63:56]`; an `[[allow]]` entry or a use is needed before the structure check |
| Placement density | the partition's cells gather towards the spine, and the north-west quarter of the partition is nearly empty |

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs `signoff run --only lock,design,bench` and the mutants at both
levels, the partition flow through placement with its checks
(`chan-place-check`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the partition views and the top's synthesis, and
`signoff run --early` on the placed partition and on the synthesized top.
A clean clone of commit d462c05 passed in 27 minutes on this machine.

## Tools

The project needs `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
KLayout, Python 3, and `rumur` for `make model`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and its open items |
| `model/` | reference model, case generator, Murphi models |
| `doc/` | specification, interface, review table, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | ORFS configurations, hooks and make targets |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |

`build/` holds every result and is never committed. `make chan-place`,
`make top-place`, `make model` and `make ci` rebuild from the committed
files.
