# ==========================================================================
# rrs_top.toml -- sign-off configuration of the top level
# ==========================================================================

include = "signoff/rrs_top.limits.toml"
design  = "design.json"

# Views of the placed or routed partition
[vars]
chan_views = "build/rrs_chan/views"
# The signed-off top is the flat-timing round (make top-eco, variant
# eco_flat) after four ECO rounds on the flow's routed top (base): the
# boundary round with the first repair (eco), the second repair (eco2),
# the pin round (eco_pin) and the threshold-voltage round (eco_vt)
top_variant = "eco_flat"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "build/rrs_top/results/asap7/rrs_top/base/1_2_yosys.v"
odb   = "build/rrs_top/results/asap7/rrs_top/$top_variant/6_final.odb"
gds   = "build/rrs_top/results/asap7/rrs_top/$top_variant/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rrs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rrs_top.shift.sdc"]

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
