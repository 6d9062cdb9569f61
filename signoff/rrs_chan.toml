# ==========================================================================
# rrs_chan.toml -- sign-off configuration of the channel partition
# ==========================================================================

include = "signoff/rrs_chan.limits.toml"
design  = "designs/rrs_chan.json"

# A stage other than the final one is named with -D stage=NAME. The
# signed-off partition is the threshold-voltage round (variant vt) on the
# flow's routed one (base); -D run=...base names the routed partition
# before that round, -D run=...eco the ECO variant (make chan-eco), which
# fails the routing rules.
[vars]
run   = "build/rrs_chan/results/asap7/rrs_chan/vt"
flow  = "build/rrs_chan/results/asap7/rrs_chan/base"
stage = "6_final"

[files]
synth = "$flow/1_2_yosys.v"
odb   = "$run/$stage.odb"
gds   = "$run/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rrs_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rrs_chan.shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# The partition's own share of each interface, derived in its SDC from the
# top's floorplan and budgets
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossbar, descriptor and static spine ports
[[timing.port]]
name      = ["dsc_*", "part_id*", "xreq_*", "xrsp_*", "scan_en", "test_mode",
             "scan_in[0]", "scan_in[1]", "scan_in[2]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Read commands
[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

# Completions and the channel-clock chain
[[timing.port]]
name      = ["cpl_*", "scan_in[3]", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 1.075]
output_ns = [0.0, 1.075]

# Every data port in shift mode
[[timing.port]]
name      = ["dsc_*", "part_id*", "xreq_*", "xrsp_*", "cmd_*", "cpl_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ==========================================================================
# Benches
# ==========================================================================

# The partition alone, with the crossbar's ready held as long as a test
# needs. Sign-off runs it in coverage and mutants only, so make chan-bench
# runs it as a check of its own.
[[extra_bench]]
top       = "rrs_chan_tb"
files     = ["tb/rrs_chan_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=joined", "+test=owners", "+test=table", "+test=stalls +seed=1",
             "+test=stalls +seed=2", "+test=stalls +seed=3"]

# ==========================================================================
# Scan
# ==========================================================================

# Synthesis maps every flop to its scan twin with SE low and SI on its own
# QN. After the floorplan SE joins scan_en and the inferred clock gates
# join the test enable, and the chains are stitched after placement.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan enables are joined after the floorplan and the chains stitched after placement"

# ==========================================================================
# Structure
# ==========================================================================

# Confidence byte of a lookup response (interface specification, sections
# 4 and 6.1)
[[allow]]
what   = "unread_input"
names  = ["xrsp_rx_data[56]", "xrsp_rx_data[57]", "xrsp_rx_data[58]", "xrsp_rx_data[59]",
          "xrsp_rx_data[60]", "xrsp_rx_data[61]", "xrsp_rx_data[62]", "xrsp_rx_data[63]"]
reason = "the requester keeps only the offsets of a lookup response, and the confidence byte is used only by the owning bank's update"

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# Completion FIFO pointers, Gray coded, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_cpl_cdc.read_gray", "u_cpl_cdc.write_gray"]
reason = "Gray-coded FIFO pointers of the completion receive side"

# FIFO words are read on core_clk only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from   = ["u_cpl_cdc.fifo"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it"

# Each reset pin reaches only the first stages of plain two-stage
# synchronizers: its own domain's, and for the channel reset the core
# clock's copy that closes cmd_valid and the issue logic
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "core reset, asserted and released on core_clk through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["chan_rst_n"]
to     = ["u_chan_reset.stage1", "u_chan_reset_to_core.stage1"]
modes  = ["func"]
reason = "channel reset, asserted and released on chan_clk through its own synchronizer and seen on core_clk through a second one"
