# ==========================================================================
# rrs_top_eco.toml -- sign-off configuration of the top's ECO revision
# ==========================================================================

# The revision's own limits: the locked top limits with the two tighter
# port budgets (make eco-limits-check holds them equal otherwise)
include = "signoff/rrs_top_eco.limits.toml"
design  = "design.json"

# Views of the routed partition, which the revision leaves unchanged
[vars]
chan_views  = "build/rrs_chan/views"
top_variant = "eco_revision_flat"

# ==========================================================================
# Files
# ==========================================================================

# The revision is an ECO on the routed base top (make top-eco-revision),
# so the base's synthesized netlist stays the reference for equivalence
[files]
synth = "build/rrs_top/results/asap7/rrs_top/base/1_2_yosys.v"
odb   = "build/rrs_top/results/asap7/rrs_top/$top_variant/6_final.odb"
gds   = "build/rrs_top/results/asap7/rrs_top/$top_variant/6_final.gds"

# ==========================================================================
# Frozen design
# ==========================================================================

# Ports, logic, clock tree, pins and outline as in the signed-off base
# (its flat-timing round, eco_flat), from which the revision starts. Only
# the descriptor pins move. The descriptor clock gate's enable gets a fast
# path from desc_valid (a tie and an OR2, doc/eco.rst section 5), which
# the logic item reads as a change on the descriptor distributor's
# registers; that miss stands in signoff/pending, not as an exception.
[frozen]
start  = "build/rrs_top/results/asap7/rrs_top/eco_flat/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["desc_valid", "desc_ready", "desc_data"]
reason = "the ECO revision moves the descriptor pins from the spine's east end into the window kept free at its west end"

# Cells added or moved, as a share of the start database's standard
# cells (placed cells now, less those added, plus those removed). The
# eight partitions are left out of that count, which only tightens it.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rrs_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rrs_top_eco.shift.sdc"]

# ==========================================================================
# Port budgets set by the project
# ==========================================================================

# Scan ports get at least a quarter of the core period in function mode,
# and a quarter of the shift period in shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3125]
output_ns = [0.0, 0.3125]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports in shift mode, on the 10 ns shift clocks
[[timing.port]]
name      = ["desc_*", "ch*_cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["ch*_cpl_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan enables are joined after the floorplan and the chains are stitched after placement"

# ==========================================================================
# Crossings
# ==========================================================================

# Each raw reset reaches only the first stage of a plain two-stage
# synchronizer: the top's own for core_rst_n, and behind the partitions'
# reset pins, whose function-mode timing views show each pin as a
# synchronizer input, the partitions' own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ch*_rst_n"]
modes  = ["func"]
reason = "resets are asserted and released on their domain's clock through two-stage synchronizers, the top's own and the partitions'"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ch*_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes resets only with the clocks stopped"

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rrs_chan"
lef  = "$chan_views/rrs_chan.lef"
gds  = "$chan_views/6_final.gds"

[macro.lib]
slow    = "$chan_views/rrs_chan_slow.lib"
typical = "$chan_views/rrs_chan_typical.lib"
fast    = "$chan_views/rrs_chan_fast.lib"

# ==========================================================================
# Power
# ==========================================================================

# Activity of the workload run, inside the window that it marks
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
