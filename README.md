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

![Routed channel partition, run C9](doc/images/rrs_chan_routed.png)

The routed top of run T7 is in `doc/images/rrs_top_routed.png`.

## Status

The block is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run: the channel partition in run C9 and the top in
run T7, whose GDS holds the routed partition of C9. Each run's misses are
listed below and, with their figures, in `signoff/pending`.

The RTL is frozen at its state of commit f154449: an RTL change needs a
reason from a report, a review or a failing test. That commit made the
changes that the first routed runs called for (the enable of the
always-open gates, for shift-mode timing, and loads only with a word in
the valley pipeline and the crossbar response register, for idle power).
The partition's standard cells take 5,386 um2 after routing (run C9) and
5,015 um2 after synthesis (the synthesis of run C7, which C8 and C9 reuse), with 4,213 um2 of SRAMs. The partition outline
at 54% is a core of 93.96 x 184.68 um in a die of 96.12 x 189.00 um, and
the top die is 416.02 x 457.92 um.

The figures below come from run C9 of the partition (commit 901cad4, RTL
of commit f154449) and run T7 of the top (commit 7d75325 for its final
step, 901cad4 before it, whose renaming of the tap delay nets its tree
step predates), as each row says. The following table gives the
targets of the specification against them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Commands over 8 channels per 100 cycles | at least 95 | 100 | bench `test=workload` |
| Estimate round trip, uncontended | at most 11 cycles | 8 | bench `test=latency` |
| Estimate round trip, same-row hazard | at most 11 cycles | 11 | bench `test=latency` |
| Partition cells (plan) | 26,000 | 32,998 after synthesis | sign-off, run C9 |
| Top's own cells (plan) | 17,000 | 22,012 after synthesis | run T7 |
| Partition setup at SS, routed | 0 ps or more | +34.7 ps | sign-off, run C9 |
| Partition hold at FF, routed | 0 ps or more | +2.7 ps | sign-off, run C9 |
| Top setup / hold, routed | 0 ps or more | -45.5 ps (4 endpoints) / -10.8 ps (2 endpoints), miss | sign-off, run T7 |
| Partition utilization | 54% | 55.7% after routing | `make target-utilization`, run C9 |
| Channels between partitions | at most 12 um | 10.15 um | `make target-channels`, run T7 |
| SLVT share of cells | at most 35% | partition 15.6%, top 27.7%, block 16.7% | `make target-slvt`, runs C9 and T7 |
| Core insertion delay | at most 595 ps | 684.5 ps | `make target-clock-block`, runs C9 and T7, miss |
| Partition insertion (plan) | 310 ps | 437.1 ps | `make target-clock-chan`, run C9, miss |
| Skew within a partition | at most 80 ps | 37.2 ps | `make target-clock-chan`, run C9 |
| Skew across the block | at most 100 ps | 57.4 ps | `make target-clock-block`, runs C9 and T7 |
| Idle power against full load | at most 15% | 26.6% | `make target-idle-power`, runs C9 and T7, miss |
| Static IR drop, partition | at most 2% | passed, at the workload's 19.1 mW (TT) | sign-off, run C9 |
| Scan chains failing | 0 | 0 of 4 (partition), 0 of 36 (block) | `make scan-chan`, `make scan-top`, runs C9 and T7 |
| Control outputs unknown after reset | 0 | 0 of 61 | `make xcheck`, RTL of commit f154449 |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.7%, partition 100% / 99.6% | `signoff --only coverage`, commit f154449 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 27 / 17, partition 27 / 16 | `signoff --only mutants`, commit f154449 |

Paths through an SRAM rest on typical-only SRAM models, so those are
estimates. The run table is `runs/runs.rst`, and the records of the
routed runs are `runs/rrs_chan_route.rst` and `runs/rrs_top_route.rst`.
Short excerpts of the sign-off reports are in `runs/excerpts/`.

### Sign-off

`signoff run signoff/rrs_chan.toml --record` on run C9 ended in SIGNOFF
FAIL with 26 checks passed: timing in both modes at every corner, drc,
lvs, equivalence, crossings, electrical, parasitics, power, IR drop,
gate-level simulation, coverage and mutants. Its routing check failed
because the kernel killed its rule run for memory (exit -9), while the
top's sign-off and the idle-power simulation ran beside it; the same
check run alone (`--only routing`) passed, so the check is not listed as pending; a second whole run beside the top's sign-off lost it to memory again.

`signoff run signoff/rrs_top.toml --record` on run T7 failed in slack, electrical and
crossings among the checks it had reached when the kernel stopped it for
memory (the partition's sign-off and the idle-power simulation ran
beside it): setup -45.5 ps on four crossbar request paths into the
partitions' `xreq_rx_data` pins, hold -10.8 ps on the scan feedthrough
`scan_in[23]` to `u_chan5/scan_in[3]`, slews up to 3.9 ns on the
unbuffered raw `core_rst_n`, two pins 3.7 fF over their capacitance limit
in the crossbar networks, and the raw `core_rst_n` reaching clock-gate
enables. Lock, placement, size, structure, design, equivalence,
parasitics, corners, grid, rtl, bench, macros, coverage, clocks,
constrained, exceptions, sdc, gatesim and power passed. A second whole
run (`--record`) ended in SIGNOFF FAIL with 25 checks passed, drc, lvs,
routing, IR drop, gate-level simulation and mutants among them, and the
same misses in slack, electrical and crossings, and levels, which reads
the partition's last whole run (failed on its memory-killed routing rule
run). Each miss is listed in
`signoff/pending`. For these runs the top's reset entry in
`signoff/rrs_top.toml` was split: the resets into the partitions' reset
pins are taken under scheme other, which the check prints as not
verified, because the partitions' synchronizers lie inside the hardened
partitions, where the partition's own crossings check judges them (passed
in run C9); `core_rst_n` into the top's own logic stays under scheme
reset. No ECO has been run on the top yet.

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
  the top's registers balanced to the partitions' registers, and the
  partitions' GDS merged, from `make top-final`.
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
| Top timing and electrical misses | setup -45.5 ps (4 endpoints), hold -10.8 ps (scan feedthrough), raw `core_rst_n` slew, two capacitance pins; an ECO on the routed top (buffer on `core_rst_n`, resizing and hold cells) is the next step, and `flow/scripts/eco_timing.tcl` has not completed a run |
| Top crossings | the raw `core_rst_n` reaches clock-gate enables at the top; not yet traced |
| Core insertion | 684.5 ps against 595; the partition's own tree takes 437.1 ps against its plan of 310 |
| Idle power | 26.6% against 15%; in the instance power report of run C7 with the tree of run T4, the crossbar skid buffers' data registers (386 a partition) keep their synchronous reset over the load enable and so no clock gate, and the partition's clock buffers take about 0.6 mW a partition in idle |
| Flat timing | function mode at SS on runs C9 and T7: setup +39.8 ps; hold -408.2 ps on the partitions' completion-word crossing (channel clock to core_clk), which the partition's SDC excepts and the flat session does not read: a defect of `scripts/flat_timing`, to be fixed; FF and shift sessions not yet run |
| Partition routing check in whole runs | passes alone; in both whole runs of C9 its rule run was killed for memory beside other runs |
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
