.. ==========================================================================
.. integration.rst -- notes for chip integration
.. ==========================================================================

=================================
Praxidike-RRS Integration Notes
=================================

Praxidike-RRS is delivered as one hard block, ``rrs_top``, about
400 x 440 um in ASAP7, routed to M7. It contains eight copies of the
channel partition ``rrs_chan``. The ports, formats and ordering rules are
given in the interface specification, and the implementation in the
design specification. This note gives what the chip needs around the
block.

1 Clocks
========

The following table gives the clocks that the chip must supply.

==========  =========  ===============================  =====================
Port        Frequency  Source                           Relation
==========  =========  ===============================  =====================
core_clk    800 MHz    chip core clock                  none
chN_clk     400 MHz    flash bus sequencer of channel   asynchronous to
                       N                                core_clk and to each
                                                        other
==========  =========  ===============================  =====================

A channel clock may stop between completions while its reset is not
asserted. In scan shift every clock port runs at 100 MHz. The core clock
insertion delay inside the block is at most 595 ps at SS, with skew of at
most 100 ps across the block. The block's timing model gives the latency to
its port registers.

2 Resets
========

Each reset is active low and asynchronous to every clock. A two-stage
synchronizer inside the block asserts and releases it at the second or
third edge of its domain's clock, so every clock must run while a reset
is asserted. The following table gives the minimum lengths. A shorter
reset has no defined effect.

============  ===================  ==============
Reset         Minimum length       Time
============  ===================  ==============
core_rst_n    8 core_clk cycles    10 ns
chN_rst_n     8 chN_clk cycles     20 ns
============  ===================  ==============

At power-up all nine resets must be asserted together, with every clock
running, for at least 20 ns. After ``core_rst_n`` is released the block
clears its estimate tables, which takes 256 core cycles, and
``desc_ready`` stays low until then. The resets may otherwise be asserted
and released in any order.

The sequencer of channel N must abandon every command that it has
accepted, and any completion that it has partly sent, when ``chN_rst_n``
is asserted, and must drop every command that it takes while
``chN_rst_n`` is asserted. A command can still be transferred at the
first two or three ``core_clk`` edges after the assertion, and the block
issues each such read again after the reset. Completions of one channel must never
interleave their beats.

A core reset alone keeps each die's outstanding bit, so a die that was
serving a read stays busy until that read's completion arrives.
Completions are still taken while ``core_rst_n`` is asserted, and each
frees its die whether it arrives before, during or after the reset.

3 Port Timing
=============

Every switching port is characterized with the driver BUFx4_ASAP7_75t_L
and a load of 10 fF. Budgets count from the mean clock arrival at the
block's port registers. The following table gives the external budgets
that the chip must meet, in both directions, for each revision.

===================  =========  ==============  ==============
Ports                Clock      Base revision   ECO revision
===================  =========  ==============  ==============
desc_*               core_clk   563 ps          688 ps
chN_cmd_*            core_clk   500 ps          625 ps
chN_cpl_*            chN_clk    1.0 ns          1.0 ns
===================  =========  ==============  ==============

``scan_en`` and ``test_mode`` are static in function mode and must be 0.

4 Pin Sides
===========

The following table gives where each pin group lies on the block edge.
Channels 0 to 3 are on the north edge and 4 to 7 on the south edge, each
from west to east.

===================================  ================  =================
Pins                                 Base revision     ECO revision
===================================  ================  =================
core_clk, core_rst_n, scan_en,       west end of the   same
test_mode, scan_in, scan_out         spine
desc_valid, desc_ready, desc_data    east end of the   west end of the
                                     spine             spine
chN_* (clock, reset, command,        die edge beyond   same
completion)                          partition N
===================================  ================  =================

No other pin moves between the revisions, and the outline is the same.

5 Scan
======

The block has 36 scan chains with ``scan_in[35:0]`` and
``scan_out[35:0]``. Chains 4N to 4N+2 run on ``core_clk`` and chain 4N+3
on ``chN_clk`` through partition N. Chains 32 to 35 hold the top level's
own registers on ``core_clk``. In shift mode ``scan_en`` and
``test_mode`` are 1, every clock gate is open and every reset
synchronizer is bypassed.

6 Hand-off Views
================

The following table gives the views delivered for each level and each
revision.

===========  =============================================================
View         Contents
===========  =============================================================
GDS          layout of rrs_top, and of rrs_chan as placed in it
LEF          abstract of rrs_top and of rrs_chan
Liberty      timing models at SS, TT and FF, each written in a session
             of its own
Netlist      Verilog netlist after routing
SPEF         extracted parasitics
SDC          plain constraints for modes func and shift at SS, TT and FF
===========  =============================================================

Each input check in a timing model is a single value, which the model
writer takes at one input transition. The models are therefore written
twice per corner and joined: setup and recovery checks are taken at an
input edge of 100 ps, hold and removal checks at an ideal edge, and every
data input carries ``max_transition : 100`` (ps), so that the driving
level's repair and sign-off hold the pin to the edge that the checks
assume. An edge slower than 100 ps at such a pin is a violation of the
model, not only of the pin. Clock ports have an ideal edge in the model.
The model writer leaves the level's own derates (5% early and late, 10%
on the SRAMs) out of every check. Since commit 1687104 the hold and
removal checks carry them: each is moved by the difference that the
derates make to the pin's worst slack in the writer's session
(``flow/scripts/view_derate.tcl``; 8.9 to 14.2 ps at FF on the
partition), which brought the partition's views to within 0.9 ps of flat
timing on the worst boundary hold path of run E9v. The setup and
recovery checks keep their plain values; taken at the 100 ps input edge
and an ideal clock edge, they read the worst boundary setup path of E9v
6.6 ps more pessimistic than flat timing, but one setup check of run T11
read about 19 ps optimistic (runs/rrs_top_route.rst, sections 12 and
19). The clock-to-output arcs are single values too and read a
partition-to-top hold path of E10v 5.9 ps better than flat timing. Flat
timing of both levels is therefore part of the block's sign-off (``make
flat-timing``). The views of the hand-off of commit c8873ee (E4 and R4v)
predate the derates in the hold checks.

The level's constraints count each port budget from the clock arrival at
one register, the one nearest the mean arrival of the level's registers,
which only a timer that loads the layout can find. The hand-off SDC gives
every port delay as a number from the ideal clock edge instead, in one
file for each mode and corner (``rrs_chan_func_slow.sdc`` and so on). An
input's delay is its budget plus that register's clock arrival at the
corner, and an output's is its budget less the arrival, with the late
arrival in ``-max`` delays and the early one in ``-min`` delays, as the
sign-off timer takes a reference pin. The header of each file names the
register with its arrivals and the mean. The arrivals are taken with the
scan controls held by case analysis and with the kit's clock gates read
so that a gate held open passes the clock, as sign-off reads them. A timer
that reads the kit's clock-gate Liberty unchanged leaves the registers
behind the always-open gates unclocked in function mode.

With wires estimated from placement, the hand-off SDC gave every port the
same setup and hold slack as the level's constraints, on the partition
after clock tree synthesis in both modes at SS and FF, and on the placed
top of both revisions in function mode at SS. Those layouts were built
from commit cc54b04 (the RTL before 766e864) for this comparison alone,
in sessions whose scripts are not in the repository. The exceptions are the
partition's raw-reset paths of shift mode that end at an output port.
Their 10 ns bound (``set_max_delay -ignore_clock_latency``) counts the output delay
without the reference arrival in the constraints and with it in the
hand-off SDC, which reads them up to that arrival (0.42 ns at SS) looser,
against more than 5.5 ns of slack. No routed level has been handed off
with these files yet.

``make handoff`` reads each file in plain OpenSTA on the level's hand-off
netlist and Liberty (``make handoff-sdc-check``), and fails on any Tcl
beyond SDC (``source``, a variable or env, a proc), a reference pin, a
port without its input or output delays, a warning or a command that does
not end.

The SRAMs are the kit's fakeram views, which have a typical-corner Liberty
only, so timing and power figures that involve them are estimates.

``make handoff`` writes the views to ``build/handoff/rrs_chan``,
``build/handoff/rrs_top`` (the base, run E4) and
``build/handoff/rrs_top_eco`` (the ECO revision, run R4v). Its listing
for C13, E4 and R4v is
``runs/excerpts/handoff_e4_r4v.txt``. The two revisions differ in the
descriptor pins' place (section 4), the two tighter budgets (section 3),
and their layouts: the revision routed every net of the top again, and
36 cells were added and 139 moved (``doc/eco.rst``, section 6). The
partition is the same in both.

Neither revision meets flat timing of both levels in full. On the base,
the boundary edits (``runs/rrs_top_route.rst``, section 15; since commit
3ec5c96 at the start of the first repair round, section 17) give the raw
``core_rst_n`` a trunk of its own to the partition pins and buffer the
crossbar registers that partition outputs reach with little hold, so that
flat hold is met (+0.5 ps at FF on run E5c); its reset trunk still
reaches ``u_chan3``'s pin at 316.9 ps against the top's 300 ps on E5c
(277.7 ps on E5). The flow now routes that trunk on M5 to M7, which
reads 169.3 ps at ``u_chan3`` on the global route of run T14 (section
16 of the same record). Routed, on runs E7v and E9v of the chain of
commits 3ec5c96 and 345c8f6, flat timing reads 242.8 and 243.7 ps to
``u_chan3``'s first cell, within the 300 ps; E9v's flat hold misses by
1.0 ps at FF on one scan feedthrough into ``u_chan1`` (sections 17 and
18). Neither is signed off, and neither has hand-off views yet. The
revision R4v predates the boundary edits: its raw
``core_rst_n`` reaches ``u_chan7``'s pin after 300 ps (331.4 ps in its
threshold-voltage round), and a few partition outputs reach crossbar
registers 2 to 4 ps inside the hold requirement at FF, which the timing
models read as met (``signoff/pending``, flat_timing_block).
