# ==========================================================================
# config.mk -- ORFS settings of the top level
# ==========================================================================

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(ROOT)/flow/scripts

export DESIGN_NAME     = rrs_top
export DESIGN_NICKNAME = rrs_top
export PLATFORM        = asap7

# ==========================================================================
# Partition views
# ==========================================================================

# The partition is hardened on its own and enters here as its LEF
# abstract, one timing model for each corner and its GDS, all from the
# routed partition.
CHAN_VIEWS    ?= $(ROOT)/build/rrs_chan/views
CHAN_LEF      ?= $(CHAN_VIEWS)/rrs_chan.lef
CHAN_LIB_SLOW ?= $(CHAN_VIEWS)/rrs_chan_slow.lib
CHAN_LIB_FAST ?= $(CHAN_VIEWS)/rrs_chan_fast.lib
CHAN_GDS      ?= $(CHAN_VIEWS)/6_final.gds

export ADDITIONAL_LEFS = $(CHAN_LEF)
export ADDITIONAL_LIBS = $(CHAN_LIB_SLOW)

# ==========================================================================
# Synthesis
# ==========================================================================

# The partition enters as the black box of its timing model, so its own
# module file is left out. Its units are read but not elaborated.
DESIGN_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(filter-out %/rrs_chan.sv,$(DESIGN_FILES))
export SDC_FILE      = $(ROOT)/constraints/rrs_top.func.sdc

# Same settings as the partition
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

# Scan enable and test mode switch in the flow's timing, so that shift
# paths are timed at the core period and get hold repair
export SCAN_CONTROLS_FREE = 1

# ==========================================================================
# Corners for repair
# ==========================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHAN_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHAN_LIB_FAST)

# ==========================================================================
# Floorplan
# ==========================================================================

# Two rows of four partitions around the spine, sizes in um. The spine
# height is set by the nets that cross its centre line:
#
#   crossbar ports of four partitions   4 x (100 + 97 + 75 + 72)   1376
#   descriptor ports of four partitions 4 x 66                      264
#   descriptor pins of the ECO revision                              66
#   scan chains of the east partitions  16 x 2                       32
#   total                                                          1738
#
# The horizontal layers above the cells give 36.4 tracks per um (M4 at
# 48 nm, M6 at 64 nm). At 70 % use that is 25.5 tracks per um, so the
# spine is 1738 / 25.5 = 68 um high. The target top-congestion counts the
# tracks that the global route of the placed top uses there.
# The die is fixed at its size measured at RTL freeze (commit 3ebb4c9),
# 412.13 x 457.92 um, the locked goal's 188,723 um2.
export TOP_DIE_WIDTH     = 412.128
export TOP_DIE_HEIGHT    = 457.92
export TOP_CHANNEL_WIDTH = 10
export TOP_EDGE_STRIP    = 5
export TOP_SPINE_HEIGHT  = 68

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/top_pdn.tcl

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The top's pins are placed with the floorplan, so the flow skips its
# placement without pins, and the chains are stitched after the global
# placement proper.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl

# The detailed-placement optimizer moves cells out of the descriptor
# ingress region (DPL-0008, then DPL-0033), so it is left out.
export ENABLE_DPO = 0

# Run T7 met setup at global route and missed it by 45.5 ps after
# detailed routing on four crossbar request nets into the partitions, so
# the repair keeps 40 ps in hand
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 10

# Routed slews run above the placement estimate: run C7 had 47 pins over
# the 320 ps limit at sign-off, behind repair buffers with 77 loads, so
# repair aims 20% under the limit.
export SLEW_MARGIN = 20
# Run T7 signed off with two crossbar drivers 3.7 fF over their limit,
# whose load the extraction raised after the last repair
export CAP_MARGIN = 20
export TNS_END_PERCENT    = 100

# ==========================================================================
# Clock tree
# ==========================================================================

# LVT buffers only. The tree builder gives the partitions a tree of their
# own and delays the tree of the top's registers by the partition's
# insertion delay, which it reads from the timing model's clock tree path.
# The flow's own repair after the tree is skipped, since the port budgets
# must first be read again on the propagated clocks.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The partition pins stand in pairs across the spine, 104 um apart along
# it. Each pair gets a leaf of its own, so that the tree to the partitions
# is a balanced H-tree along the spine. Left to itself the tree builder
# hangs up to four partitions on one leaf, 200 um wide.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(CTS_BUF_LIST)} \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 90
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_pre.tcl

# The plan's own trunk: an H-tree from the port along the spine to the
# partition pins, with the top's registers on a tap delayed after the tree
# (top_clock_trunk.tcl, top_cts_post.tcl). 0 leaves the whole tree to the
# tree builder.
export TOP_CLOCK_TRUNK     ?= 1
export TOP_CLOCK_TRUNK_TCL  = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export TOP_TRUNK_BUF       ?= BUFx16f_ASAP7_75t_L
export TOP_TRUNK_STEP      ?= 140
export TOP_CLOCK_WINDOW    ?= 40
# The trunk at double spacing, and the target of the top's
# registers corrected on a global route of the tree (top_cts_post.tcl)
export TOP_TRUNK_NDR       ?= 1
export TOP_BALANCE_ON_GRT  ?= 1
export CLOCK_BALANCE_TCL    = $(FLOW_SCRIPTS)/clock_balance.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)

# ==========================================================================
# Routing and final
# ==========================================================================

# Clock trunks run on M5 to M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_grt_layers.tcl
export SKIP_REPORT_METRICS   = 1

# The routed partition's layout is merged into the top's GDS
export ADDITIONAL_GDS = $(CHAN_GDS)

# Nets that share a cell's name are renamed before the final netlist is
# written (net_names.tcl)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/net_names.tcl
