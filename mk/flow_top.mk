# ==========================================================================
# flow_top.mk -- top level from synthesis to GDS
# ==========================================================================

TOP_CONFIG  ?= $(ROOT)/flow/rrs_top/config.mk
TOP_WORK    ?= $(BUILD)/rrs_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rrs_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/rrs_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/rrs_top/base

TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_ROUTED_ODB    = $(TOP_RESULTS)/6_final.odb

# The signed-off top is the threshold-voltage round (top-eco, variant
# eco_vt) after two rounds on the flow's routed top: the boundary round
# with the first repair (variant eco, flow/scripts/eco_boundary.tcl), the
# second repair on its extraction (eco2, flow/scripts/eco.tcl), each
# routed again, the drivers of pins that the second round's extraction
# shows over their slew limit swapped to stronger cells (eco_pin,
# flow/scripts/eco_pin.tcl, only their nets routed again), and then cells
# swapped between threshold-voltage flavours in place
# (flow/scripts/eco_vt.tcl). The revision starts from it. Last, the
# flat-timing round (eco_flat, flow/scripts/eco_flat.tcl) takes the top's
# cells on the whole block's flat setup paths under a margin, and the
# drivers of pins over their own slew limit, one flavour faster; it is
# the signed-off top.
TOP_ECO_RESULTS     = $(TOP_WORK)/results/asap7/rrs_top/eco
TOP_ECO2_RESULTS    = $(TOP_WORK)/results/asap7/rrs_top/eco2
TOP_ECOPIN_RESULTS  = $(TOP_WORK)/results/asap7/rrs_top/eco_pin
TOP_ECOVT_RESULTS   = $(TOP_WORK)/results/asap7/rrs_top/eco_vt
TOP_ECOFLAT_RESULTS = $(TOP_WORK)/results/asap7/rrs_top/eco_flat
TOP_SIGNED_RESULTS  = $(TOP_ECOFLAT_RESULTS)
TOP_SIGNED_ODB     = $(TOP_SIGNED_RESULTS)/6_final.odb

# The partition's views come first. Set TOP_CHAN_DEPS empty to run the top
# alone on views that are already built.
TOP_CHAN_DEPS ?= chan-views

# Same cell choices as the partition
TOP_DONT_USE = $(CHAN_DONT_USE)

# Threads of each flow step, pinned so that runs repeat
TOP_THREADS ?= 12

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  ROOT=$(ROOT) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-timing top-congestion top-image top-early top-clean
.PHONY: top-cts top-grt top-route top-final top-final-image

# The partition's views stand in for it from synthesis on
top-synth: $(TOP_CHAN_DEPS)
	$(TOP_ORFS) synth
	$(PYTHON) $(ROOT)/flow/scripts/top_cell_count.py $(TOP_REPORTS)/synth_stat.txt \
	  | tee $(TOP_REPORTS)/top_cell_count.txt

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# Global placement, resizing, detailed placement, then setup repair at
# both corners and legalization again
top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) place_repair_timing

# The clock tree starts from the repaired placement. The flow's own copy
# rule would take the placement before repair, so the copy is made here.
$(TOP_RESULTS)/3_place.odb: $(TOP_PLACED_ODB)
	cp $< $@

# Clock tree, then setup and hold repair on the propagated clocks
top-cts: top-place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) cts

# Global routing with its repair. Detailed routing starts only from a
# global route without overflow.
top-grt: top-cts
	$(TOP_ORFS) grt

# Detailed routing and filler cells
top-route: top-grt
	$(TOP_ORFS) route

# Metal fill, final reports and the GDS, merged with the routed
# partition's GDS. The flow's GDS merge depends on a phony check, so each
# call of its finish target merges again and dates the GDS anew, and every
# ECO round after it was then out of date: in release run rel_e the
# revision's own make began the first round again after the third had
# finished. The finish runs only when the routed top or the partition's
# GDS is newer than the top's GDS.
top-final: top-route
	test -f $(CHAN_VIEWS)/6_final.gds || { echo "partition GDS $(CHAN_VIEWS)/6_final.gds is missing"; exit 1; }
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(CHAN_VIEWS)/6_final.gds
	$(TOP_ORFS) finish

# ECO rounds on the routed top, each on the extraction of the one before,
# with only new and resized cells placed and the level routed again on
# its guides (flow/scripts/eco_route.tcl); the flow's final report and
# GDS follow in each round's variant. Sign-off, the revision, the
# hand-off and the target scripts read the last round (eco_flat); the
# revision ends with a flat-timing round of its own (mk/top_revision.mk).
#
# First round (variant eco, flow/scripts/eco_boundary.tcl with
# ECO_BOUNDARY_REPAIR=1): two edits that the top's own timing cannot ask
# for, then the repair of slew, capacitance, setup and hold
# (flow/scripts/eco_repair.tcl). The raw core_rst_n gets a trunk of its
# own along the spine to the partition pins (the repair's tree reached
# u_chan7 at 319.5 ps on run E4, which the view's setup check at the pin
# hides), and the top registers that the partitions' outputs reach under
# 10 ps of hold at the views get a hold buffer, since flat timing reads
# those paths up to 5.7 ps worse than the views. Buffers and inverters
# that drive a pin within 40 ps of the slew limit are upsized first,
# since every net is routed again; a net of more than 32 loads within 80
# ps of it has its loads split by location among clones of its driver
# instead (E7v: two crossbar select nets of 77 and 84 loads, upsized on
# E6, at 358.4 ps), the scan feedthrough into the partitions gets hold
# buffers like the boundary registers (E7v, flat: -0.4 ps at FF), and
# register leaves of the tree over 70 um are split in two (E7v: 72.7 ps
# of clock slew at TT on a 54 x 30 um leaf). The reset trunk stands 10 um off the
# clock trunk's line (E5, on it: core insertion 595.3 ps; E5c, off it:
# 584.4 ps) with one buffer between taps (E5: 277.7 ps at u_chan7's pin;
# E5c, with two: 316.9 ps). Its wires take the clock layers, M5 to M7,
# since each 70 um segment on the signal layers took 19 to 40 ps. Until
# this round, the boundary edits were a round of their own after the two
# repair rounds (E5, E5c), and every round routes the whole top again
# (71 to 76 minutes at 10 threads); joined with the first repair, the
# chain routes the top three times (base and two rounds) instead of four.
#
# Second round (variant eco2, flow/scripts/eco.tcl): a net that a round
# creates has no parasitics in that round's session (EST-0027, read as no
# wire), so the first round's new cells are timed without their wires
# (T11: 2,552 new cells, +10.9 ps in the stage, -114.1 ps at sign-off).
# The second round repairs on the first round's extraction, and the reset
# trunk keeps the clock layers in its global route. Ahead of its repair,
# the top registers' tap loses delay buffers of its chain while the top's
# latest register is after the partitions' latest on that extraction
# (flow/scripts/tap_align.tcl; T19's base: 603.0 against 587.7 ps in flat
# timing, the block's insertion over its 595 ps).
TOP_ECO_THREADS ?= 12
TOP_ECO_ARGS = ECO_SDC=$(ROOT)/constraints/rrs_top.func.sdc \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_THREADS=$(TOP_ECO_THREADS) \
  ECO_CASE_PORTS=test_mode ECO_GLOBAL_ROUTE=full \
  ECO_RESET_PORT=core_rst_n ECO_RESET_TRUNK_UPPER=1
TOP_BOUNDARY_ARGS = $(TOP_ECO_ARGS) ECO_BOUNDARY_REPAIR=1 \
  ECO_RESET_TRUNK_CELL=BUFx16f_ASAP7_75t_SL ECO_RESET_TAP_CELL=BUFx12f_ASAP7_75t_SL \
  ECO_RESET_TRUNK_OFFSET_UM=-10 ECO_RESET_TRUNK_STAGES=1 \
  ECO_BOUNDARY_HOLD_MARGIN=10 ECO_BOUNDARY_SETUP_FLOOR=30 ECO_BOUNDARY_HOLD_CELL=BUFx2_ASAP7_75t_R \
  ECO_BOUNDARY_SLEW_LIMIT_PS=320 ECO_BOUNDARY_SLEW_MARGIN_PS=40 \
  ECO_BOUNDARY_SPLIT_LOADS=32 ECO_BOUNDARY_SPLIT_MARGIN_PS=80 ECO_CLOCK_LEAF_SPAN_UM=70

.PHONY: top-eco top-eco-image
top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECOFLAT_RESULTS)/6_final.gds

top-eco-image: top-eco
	echo "read_db $(TOP_SIGNED_ODB); write_def $(TOP_WORK)/rrs_top_eco.def" \
	  | openroad -no_init -exit
	DEF=$(TOP_WORK)/rrs_top_eco.def LEFS="$(TOP_IMAGE_LEFS)" IMAGE=$(TOP_WORK)/rrs_top_eco.png \
	  klayout -b -r $(ROOT)/flow/scripts/layout_image.py

# One round: variant $(1) from the results folder $(2), script $(3),
# arguments $(4)
define top_eco_round
	mkdir -p $(TOP_WORK)/results/asap7/rrs_top/$(1)
	cp $(2)/6_final.odb $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.odb
	cp $(2)/6_final.sdc $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.sdc
	cp $(2)/6_final.spef $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.spef
	$(TOP_ORFS) FLOW_VARIANT=$(1) $(4) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=6_$(3)
	cp $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(1) $(4) do-6_report do-gds
endef

TOP_ECO_SCRIPTS = $(ROOT)/flow/scripts/eco_route.tcl $(ROOT)/flow/scripts/eco_repair.tcl

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco_boundary.tcl \
    $(ROOT)/flow/scripts/eco_split.tcl $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,eco,$(TOP_RESULTS),eco_boundary,$(TOP_BOUNDARY_ARGS))

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco.tcl $(TOP_ECO_SCRIPTS) \
    $(ROOT)/flow/scripts/tap_align.tcl
	$(call top_eco_round,eco2,$(TOP_ECO_RESULTS),eco,$(TOP_ECO_ARGS))

# Pin round (variant eco_pin, flow/scripts/eco_pin.tcl): a round's new
# nets are timed without their wires in its own session (EST-0027), so a
# buffer that the second round places far from its load is judged as if
# it had none (E9: wire23290, a BUFx2 77 um from u_chan5/xreq_rx_data[24],
# 162.9 ps at SS against the view's 100 ps). On the second round's
# extraction, the driver of each pin over its own limit is swapped to the
# smallest stronger cell of its kind and flavour that brings the net's
# pins 10 ps under their limit and keeps setup and hold through it; no
# cell is added, so the round creates no net without wire. Only the
# swapped cells move; the top is routed again on its guides like every
# round (ECO_ROUTE_SCOPE all): with the other nets' wires kept (scope
# changed), the router left 401 markers after its second pass on E9 and
# stopped on a scan-enable pin without access point (DRT-1231).
TOP_ECOPIN_ARGS = ECO_SDC=$(ROOT)/constraints/rrs_top.func.sdc \
  ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=3 ECO_THREADS=$(TOP_ECO_THREADS) \
  ECO_PIN_SLEW_MARGIN_PS=10

$(TOP_ECOPIN_RESULTS)/6_final.gds: $(TOP_ECO2_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco_pin.tcl \
    $(ROOT)/flow/scripts/eco_route.tcl
	$(call top_eco_round,eco_pin,$(TOP_ECO2_RESULTS),eco_pin,$(TOP_ECOPIN_ARGS))

# Threshold-voltage round: what the two rounds left of setup, of the pin
# slew limit and of the raw reset's bound to the partition pins is taken
# by swapping cells between flavours in place (the three flavours share
# outline, pins and obstructions): cells on failing paths and drivers of
# slow nets to SLVT, loads of a net still over the slew limit one flavour
# slower (smaller inputs) where setup allows. No cell moves and no wire
# changes, so the round reads the exact extraction of the round before.
# Hold keeps ECO_HOLD_MARGIN: a swap on a path under it is undone. Last,
# logic with setup slack goes to RVT for leakage, as in the partition's
# round (flow/scripts/vt_leakage.tcl, mk/flow_chan.mk), each swap kept
# only where its paths keep 15 ps of setup.
TOP_ECOVT_ARGS = ECO_SDC=$(ROOT)/constraints/rrs_top.func.sdc \
  ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=3 ECO_THREADS=$(TOP_ECO_THREADS) \
  ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN_PS=30 ECO_SLEW_TARGET_MARGIN_PS=8 \
  ECO_RESET_PINS="u_chan*/core_rst_n u_chan*/chan_rst_n" ECO_RESET_BOUND_PS=300 \
  ECO_LEAKAGE_TIERS_PS="200 120 60" ECO_LEAKAGE_SETUP_MARGIN_PS=15 ECO_LEAKAGE_SLEW_MARGIN_PS=40

$(TOP_ECOVT_RESULTS)/6_final.gds: $(TOP_ECOPIN_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco_vt.tcl \
    $(ROOT)/flow/scripts/vt_leakage.tcl
	mkdir -p $(@D)
	cp $(TOP_ECOPIN_RESULTS)/6_final.odb $(@D)/6_eco_start.odb
	cp $(TOP_ECOPIN_RESULTS)/6_final.sdc $(@D)/6_eco_start.sdc
	cp $(TOP_ECOPIN_RESULTS)/6_final.spef $(@D)/6_eco_start.spef
	$(TOP_ORFS) FLOW_VARIANT=eco_vt $(TOP_ECOVT_ARGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_vt $(TOP_ECOVT_ARGS) do-6_report do-gds

# Flat-timing round: the views leave the partitions' derates out of their
# output arcs, and the threshold-voltage round holds one slew limit for
# every pin, so that round can leave flat setup misses on paths out of a
# partition and partition inputs over their 100 ps (F3v: -7.8 ps flat,
# 15 pins). Flat timing of the whole block at SS (scripts/flat_timing/
# flat_paths.tcl) lists the top's cells on setup paths under
# TOP_FLAT_MARGIN_PS, and eco_flat.tcl takes them, and the drivers of pins
# over their own limit, one flavour faster in place (no cell moves, no
# wire changes); the top's cells on a raw reset's path to a partition
# entry within TOP_FLAT_RESET_MARGIN_PS of its 300 ps bound go to SLVT
# (F3v: 332.6 ps, with the reset trunk at RVT after the leakage round).
# Hold keeps 3 ps at the views.
TOP_FLAT_MARGIN_PS ?= 15
TOP_FLAT_RESET_MARGIN_PS ?= 20
# eco_flat: the round's variant; $(2): start results; $(3): top SDC name
define top_flat_round
	mkdir -p $(TOP_WORK)/results/asap7/rrs_top/$(1)
	cp $(2)/6_final.odb $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.odb
	cp $(2)/6_final.sdc $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.sdc
	cp $(2)/6_final.spef $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_eco_start.spef
	ROOT=$(ROOT) TOP_NETLIST=$(2)/6_final.v TOP_SPEF=$(2)/6_final.spef \
	  CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF) FLAT_TOP_CONSTRAINTS=$(3) \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_PATHS_MARGIN_PS=$(TOP_FLAT_MARGIN_PS) \
	  FLAT_PATHS_RESET_MARGIN_PS=$(TOP_FLAT_RESET_MARGIN_PS) \
	  FLAT_PATHS_OUT=$(TOP_WORK)/results/asap7/rrs_top/$(1)/flat_paths.txt \
	  sta -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit $(ROOT)/scripts/flat_timing/flat_paths.tcl \
	  > $(TOP_WORK)/results/asap7/rrs_top/$(1)/flat_paths.log 2>&1 \
	  || { tail -n 20 $(TOP_WORK)/results/asap7/rrs_top/$(1)/flat_paths.log; exit 1; }
	grep '^flat_paths:' $(TOP_WORK)/results/asap7/rrs_top/$(1)/flat_paths.log
	$(TOP_ORFS) FLOW_VARIANT=$(1) ECO_SDC=$(ROOT)/constraints/$(3).func.sdc \
	  ECO_FLAT_PATHS=$(TOP_WORK)/results/asap7/rrs_top/$(1)/flat_paths.txt ECO_HOLD_MARGIN=3 \
	  ECO_THREADS=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_flat.tcl RUN_LOG_NAME_STEM=6_eco_flat
	cp $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/asap7/rrs_top/$(1)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(1) ECO_SDC=$(ROOT)/constraints/$(3).func.sdc do-6_report do-gds
endef

TOP_FLAT_DEPS = $(ROOT)/flow/scripts/eco_flat.tcl $(ROOT)/scripts/flat_timing/flat_paths.tcl \
  $(ROOT)/scripts/flat_timing/load_block.tcl

$(TOP_ECOFLAT_RESULTS)/6_final.gds: $(TOP_ECOVT_RESULTS)/6_final.gds $(TOP_FLAT_DEPS)
	$(call top_flat_round,eco_flat,$(TOP_ECOVT_RESULTS),rrs_top)

# Global routing of the placed top, only for its congestion map and the
# spine's track use. The heatmap is dumped by the GUI, which runs without
# a display.
top-congestion: top-image
	ODB=$(TOP_PLACED_ODB) OUT=$(TOP_REPORTS) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads 4 -exit $(ROOT)/flow/scripts/top_congestion.tcl \
	  < /dev/null > $(TOP_LOGS)/top_congestion.log 2>&1
	tail -n 5 $(TOP_LOGS)/top_congestion.log
	DEF=$(TOP_WORK)/rrs_top_placed.def LEFS="$(TOP_IMAGE_LEFS)" IMAGE=$(TOP_WORK)/rrs_top_congestion.png \
	  HEATMAP=$(TOP_REPORTS)/top_congestion.csv klayout -b -r $(ROOT)/flow/scripts/layout_image.py

# Slack at both corners and the worst paths of the placed top
top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_timing.tcl \
	  RUN_LOG_NAME_STEM=top_timing TIMING_ODB=3_6_place_repair_timing.odb

# The picture is drawn by KLayout from a DEF of the placed top
TOP_CHAN_LEF ?= $(CHAN_VIEWS)/rrs_chan.lef
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_CHAN_LEF)

top-image: top-place
	echo "read_db $(TOP_PLACED_ODB); write_def $(TOP_WORK)/rrs_top_placed.def" \
	  | openroad -no_init -exit
	DEF=$(TOP_WORK)/rrs_top_placed.def LEFS="$(TOP_IMAGE_LEFS)" IMAGE=$(TOP_WORK)/rrs_top_placed.png \
	  klayout -b -r $(ROOT)/flow/scripts/layout_image.py

top-final-image: top-final
	echo "read_db $(TOP_ROUTED_ODB); write_def $(TOP_WORK)/rrs_top_final.def" \
	  | openroad -no_init -exit
	DEF=$(TOP_WORK)/rrs_top_final.def LEFS="$(TOP_IMAGE_LEFS)" IMAGE=$(TOP_WORK)/rrs_top_final.png \
	  klayout -b -r $(ROOT)/flow/scripts/layout_image.py

top-early: top-synth
	signoff run signoff/rrs_top.toml --early $(TOP_SYNTH_NETLIST) --out $(TOP_WORK)/early

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
