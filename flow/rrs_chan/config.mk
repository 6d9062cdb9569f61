# ==========================================================================
# config.mk -- ORFS settings of the channel partition
# ==========================================================================

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(ROOT)/flow/scripts

export DESIGN_NAME     = rrs_chan
export DESIGN_NICKNAME = rrs_chan
export PLATFORM        = asap7

# ==========================================================================
# Synthesis
# ==========================================================================

# Source list of the design description, read in its order
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/designs/rrs_chan.json'))['files']))"))
export SDC_FILE      = $(ROOT)/constraints/rrs_chan.func.sdc

# Scan controls stay free in the flow's timing (see the SDC)
export SCAN_CONTROLS_FREE = 1

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export CORNER                  = WC

# LVT first, so flops, clock buffers, taps and ties are LVT
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ==========================================================================
# Corners for repair
# ==========================================================================

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline is fixed: the die measured at RTL freeze (commit 3ebb4c9,
# 54% utilization), 95.04 x 189.00 um, the locked goal's 17,963 um2. The
# pre-floorplan hook sets DIE_AREA and CORE_AREA from it and stops a
# netlist that needs more than the planned utilization plus 4 points.
export PARTITION_DIE_WIDTH   = 95.04
export PARTITION_DIE_HEIGHT  = 189.00
export PARTITION_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/chan_outline.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/chan_pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/chan_macros.tcl
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn_chan.tcl

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY                 = 0.62
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)/clock_gate_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/clock_gate_legalize.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_check.tcl
export CHECK_SDC_FILE                = $(SDC_FILE)
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# Sign-off of run C7 read +2.7 ps of setup and +1.3 ps of hold against the
# flow's margins of 0 and 10 ps, and flat timing of the whole block reads
# hold inside a partition a few ps worse, so the partition keeps margins
# of 10 ps for setup and 15 ps for hold.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# Routed slews run above the placement estimate: run C7 had 47 pins over
# the 320 ps limit at sign-off, behind repair buffers with 77 loads, so
# repair aims 20% under the limit.
export SLEW_MARGIN = 20
export TNS_END_PERCENT    = 100

# ==========================================================================
# Clock tree
# ==========================================================================

# LVT buffers only. The flow's own repair after the tree is skipped, since
# the port budgets must first be read again on the propagated clocks.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RRS_SDC                = $(SDC_FILE)

# Inferred gates whose registers span more than this (width plus height,
# um) are copied by location before the tree (cts_pre.tcl)
export CHAN_GATE_SPAN_UM ?= 60

# Cell of the RTL's coarse gates (u_icg), set before the tree
# (cts_pre.tcl). As ICGx1 they drove their unit's root buffers with up to
# 133 ps of slew at SS (u_core_free_gate: 75.6 ps into 10.6 fF on C19's
# tree); ICGx4, the same gate with a stronger output and the same clock
# pin load, took the tree stage's register window from 404.7-444.5 ps to
# 379.6-419.5 ps on C19's placement.
export CHAN_COARSE_GATE_CELL ?= ICGx4_ASAP7_75t_L

# Register leaves of the built tree wider than this (width plus height,
# um) are split in two (cts_post.tcl)
export CHAN_CLOCK_LEAF_SPAN_UM ?= 70

# Delay buffers of the tree builder come out of late core_clk branches
# after the tree, down to this window above the earliest register (ps)
export CLOCK_BALANCE_TCL = $(FLOW_SCRIPTS)/clock_balance.tcl
export CHAN_CLOCK_WINDOW ?= 30
export CHAN_CLOCK_RAISE  ?= 40

# ==========================================================================
# Routing
# ==========================================================================

export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_layers.tcl
export SKIP_REPORT_METRICS   = 1

# Nets that share a cell's name are renamed before the final netlist is
# written (net_names.tcl)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/net_names.tcl
