# ==========================================================================
# flow_chan.mk -- channel partition through placement and its views
# ==========================================================================

CHAN_CONFIG  ?= $(ROOT)/flow/rrs_chan/config.mk
CHAN_WORK    ?= $(BUILD)/rrs_chan
CHAN_RESULTS  = $(CHAN_WORK)/results/asap7/rrs_chan/base
CHAN_REPORTS  = $(CHAN_WORK)/reports/asap7/rrs_chan/base
CHAN_LOGS     = $(CHAN_WORK)/logs/asap7/rrs_chan/base

CHAN_SYNTH_NETLIST = $(CHAN_RESULTS)/1_2_yosys.v
CHAN_PLACED_ODB    = $(CHAN_RESULTS)/3_6_place_repair_timing.odb
CHAN_ROUTED_ODB    = $(CHAN_RESULTS)/6_final.odb

# The signed-off partition is the threshold-voltage round (variant vt)
# on the flow's routed one (base). The ECO variant (chan-eco) fails
# sign-off's routing rules (runs/rrs_chan_route.rst, section 8) and is
# not used.
CHAN_ECO_RESULTS    = $(CHAN_WORK)/results/asap7/rrs_chan/eco
CHAN_VT_RESULTS     = $(CHAN_WORK)/results/asap7/rrs_chan/vt
CHAN_SIGNED_RESULTS = $(CHAN_VT_RESULTS)
CHAN_SIGNED_ODB     = $(CHAN_SIGNED_RESULTS)/6_final.odb
CHAN_VIEWS         = $(CHAN_WORK)/views

# Threads of every partition run, pinned so that runs repeat exactly
CHAN_THREADS ?= 10

# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line. Scan flops (SDFH) and clock gates (ICG) are allowed, DFFHQx4 is
# barred because it has no scan twin, and so are the negative-edge and
# latch-based flops.
CHAN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*

CHAN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHAN_CONFIG) \
  WORK_HOME=$(CHAN_WORK) \
  ROOT=$(ROOT) \
  NUM_CORES=$(CHAN_THREADS) \
  DONT_USE_CELLS="$(CHAN_DONT_USE)"

.PHONY: chan-synth chan-floorplan chan-place chan-place-check chan-cts chan-route chan-final
.PHONY: chan-views chan-views-placed chan-timing chan-image chan-final-image chan-early chan-clean

chan-synth:
	$(CHAN_ORFS) synth

chan-floorplan:
	$(CHAN_ORFS) floorplan

# Through global placement with its check, resizing and detailed
# placement, then setup and hold repair at both corners and legalization
# again. ORFS rebuilds each stage whose inputs changed.
chan-place:
	$(CHAN_ORFS) place_repair_timing

# The clock tree starts from the repaired placement. The flow's own copy
# rule would take the placement before repair, so the copy is made here.
# The flow's tree stage depends on this copy alone, so the copy is made
# again when the tree's scripts or the configuration change, and the tree
# and every stage after it are built again.
CHAN_CTS_INPUTS = $(ROOT)/flow/scripts/cts_pre.tcl $(ROOT)/flow/scripts/cts_post.tcl \
  $(ROOT)/flow/scripts/clock_balance.tcl $(ROOT)/flow/scripts/eco_split.tcl $(CHAN_CONFIG)
$(CHAN_RESULTS)/3_place.odb: $(CHAN_PLACED_ODB) $(CHAN_CTS_INPUTS)
	cp $(CHAN_PLACED_ODB) $@

chan-cts: chan-place
	$(MAKE) --no-print-directory $(CHAN_RESULTS)/3_place.odb
	$(CHAN_ORFS) cts

# Global and detailed routing, fill, final report, GDS
chan-route: chan-cts
	$(CHAN_ORFS) route

# The flow's GDS merge depends on a phony check, so its finish target
# would merge again at every call (see top-final in flow_top.mk); it runs
# only when the routed partition is newer than its GDS.
chan-final: chan-route
	$(MAKE) --no-print-directory $(CHAN_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(CHAN_VT_RESULTS)/6_final.gds

$(CHAN_RESULTS)/6_final.gds: $(CHAN_RESULTS)/5_route.odb
	$(CHAN_ORFS) finish

# Threshold-voltage round on the routed partition (variant vt,
# flow/scripts/eco_vt.tcl with flow/scripts/vt_leakage.tcl): logic cells
# with setup slack go from LVT or SLVT to RVT in tiers of slack, each swap
# kept only where every path through it keeps the setup margin, its net
# stays clear of the slew limit and hold keeps its margin. The plan gives
# logic with slack to RVT; the flow's repairs leave it LVT and SLVT, whose
# leakage at SS is about seven times that at TT. Cells swap in place, so
# no wire changes and the extraction stays exact; the flow's final report
# and GDS follow in the variant. The round's own passes for setup and
# slew find nothing to do on a partition that meets both.
CHAN_VT_ARGS = FLOW_VARIANT=vt ECO_SDC=$(ROOT)/constraints/rrs_chan.func.sdc \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_THREADS=$(CHAN_THREADS) \
  ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN_PS=0 \
  ECO_LEAKAGE_TIERS_PS="200 120 60" ECO_LEAKAGE_SETUP_MARGIN_PS=15 ECO_LEAKAGE_SLEW_MARGIN_PS=40

$(CHAN_VT_RESULTS)/6_final.gds: $(CHAN_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco_vt.tcl \
    $(ROOT)/flow/scripts/vt_leakage.tcl
	mkdir -p $(@D)
	cp $(CHAN_RESULTS)/6_final.odb $(@D)/6_eco_start.odb
	cp $(CHAN_RESULTS)/6_final.sdc $(@D)/6_eco_start.sdc
	cp $(CHAN_RESULTS)/6_final.spef $(@D)/6_eco_start.spef
	$(CHAN_ORFS) $(CHAN_VT_ARGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(CHAN_ORFS) $(CHAN_VT_ARGS) do-6_report do-gds

# ECO on the routed partition: long clock leaves split, slew,
# capacitance, setup and hold repaired on extracted parasitics, only new
# and changed cells placed and only their nets routed again
# (flow/scripts/eco.tcl), then the flow's final report and GDS in the
# variant eco. The variant eco_noop runs the same stage with no edit, so
# that it must sign off exactly like the base.
CHAN_ECO_THREADS ?= 8
CHAN_ECO_ARGS = ECO_SDC=$(ROOT)/constraints/rrs_chan.func.sdc \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_THREADS=$(CHAN_ECO_THREADS) \
  ECO_CASE_PORTS=test_mode ECO_CLOCK_LEAF_SPAN_UM=80
CHAN_ECO_NOOP_RESULTS = $(CHAN_WORK)/results/asap7/rrs_chan/eco_noop

.PHONY: chan-eco chan-eco-noop
chan-eco: chan-final
	$(MAKE) --no-print-directory $(CHAN_ECO_RESULTS)/6_final.gds

chan-eco-noop: chan-final
	$(MAKE) --no-print-directory $(CHAN_ECO_NOOP_RESULTS)/6_final.gds

$(CHAN_ECO_RESULTS)/6_final.gds: ECO_VARIANT_ARGS = FLOW_VARIANT=eco ECO_EDITS=1
$(CHAN_ECO_NOOP_RESULTS)/6_final.gds: ECO_VARIANT_ARGS = FLOW_VARIANT=eco_noop ECO_EDITS=0

$(CHAN_ECO_RESULTS)/6_final.gds $(CHAN_ECO_NOOP_RESULTS)/6_final.gds: $(CHAN_ROUTED_ODB) $(ROOT)/flow/scripts/eco.tcl $(ROOT)/flow/scripts/eco_route.tcl \
    $(ROOT)/flow/scripts/eco_repair.tcl
	mkdir -p $(@D)
	cp $(CHAN_ROUTED_ODB) $(@D)/6_eco_start.odb
	cp $(CHAN_RESULTS)/6_final.sdc $(@D)/6_eco_start.sdc
	cp $(CHAN_RESULTS)/6_final.spef $(@D)/6_eco_start.spef
	$(CHAN_ORFS) $(CHAN_ECO_ARGS) $(ECO_VARIANT_ARGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(CHAN_ORFS) $(CHAN_ECO_ARGS) $(ECO_VARIANT_ARGS) do-6_report do-gds

# Placed partition against the floorplan and scan targets
chan-place-check: chan-place
	openroad -python $(ROOT)/scripts/check_floorplan.py \
	  --odb $(CHAN_PLACED_ODB) --config $(ROOT)/flow/rrs_chan/config.mk \
	  --report $(CHAN_REPORTS)/check_floorplan.txt

# LEF abstract and one timing model a corner, each in its own session,
# from the routed partition and its extracted parasitics. The views are
# written again only when the routed database or the constraints change,
# so that the top is not rebuilt for nothing.
chan-views: chan-final
	$(MAKE) --no-print-directory $(CHAN_VIEWS)/views.done

# The slowest edge that the views allow at a partition data input: their
# setup checks are written at it, and it is each input pin's
# max_transition, which the top's repair and sign-off then hold
# (write_views.tcl, view_merge.py). Hold checks are written at an ideal edge.
CHAN_VIEW_SETUP_SLEW_PS ?= 100
# The hold checks take the partition's own derates, which
# write_timing_model leaves out (view_derate.tcl); the setup checks keep
# their plain values, written at that slowest edge and at an ideal clock
# edge, which on run E9v made them 8.1 ps pessimistic against flat timing
# on the worst boundary setup path even without the derates, and 34.0 ps
# with them (runs/rrs_top_route.rst section 19).
CHAN_VIEW_MERGE = $(PYTHON) $(ROOT)/flow/scripts/view_merge.py --max-transition $(CHAN_VIEW_SETUP_SLEW_PS) \
  --derate-checks hold

$(CHAN_VIEWS)/views.done: $(CHAN_SIGNED_ODB) $(ROOT)/flow/scripts/write_views.tcl $(ROOT)/flow/scripts/view_merge.py \
    $(ROOT)/flow/scripts/view_derate.tcl \
    $(ROOT)/constraints/rrs_chan.func.sdc
	mkdir -p $(CHAN_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_ODB=$(CHAN_SIGNED_ODB) VIEW_SPEF=$(CHAN_SIGNED_RESULTS)/6_final.spef VIEWS_DIR=$(CHAN_VIEWS) \
	  VIEW_CORNER=$$corner VIEW_SETUP_SLEW_PS=$(CHAN_VIEW_SETUP_SLEW_PS) ROOT=$(ROOT) \
	    openroad -no_init -exit $(ROOT)/flow/scripts/write_views.tcl \
	    > $(CHAN_VIEWS)/write_views_$$corner.log 2>&1 || exit 1; \
	  $(CHAN_VIEW_MERGE) --setup $(CHAN_VIEWS)/rrs_chan_$${corner}_setup.lib \
	    --hold $(CHAN_VIEWS)/rrs_chan_$${corner}_hold.lib --derate $(CHAN_VIEWS)/rrs_chan_$${corner}_derate.txt \
	    --out $(CHAN_VIEWS)/rrs_chan_$$corner.lib || exit 1; \
	done
	cp $(CHAN_SIGNED_RESULTS)/6_final.gds $(CHAN_SIGNED_RESULTS)/6_final.v $(CHAN_SIGNED_RESULTS)/6_final.spef $(CHAN_VIEWS)/
	touch $@

# Views of the placed partition, for CI and for an early start of the top
chan-views-placed: chan-place
	mkdir -p $(CHAN_WORK)/views_placed
	for corner in slow typical fast; do \
	  VIEW_ODB=$(CHAN_PLACED_ODB) VIEWS_DIR=$(CHAN_WORK)/views_placed VIEW_CORNER=$$corner \
	  VIEW_SETUP_SLEW_PS=$(CHAN_VIEW_SETUP_SLEW_PS) ROOT=$(ROOT) \
	    openroad -no_init -exit $(ROOT)/flow/scripts/write_views.tcl \
	    > $(CHAN_WORK)/views_placed/write_views_$$corner.log 2>&1 || exit 1; \
	  $(CHAN_VIEW_MERGE) --setup $(CHAN_WORK)/views_placed/rrs_chan_$${corner}_setup.lib \
	    --hold $(CHAN_WORK)/views_placed/rrs_chan_$${corner}_hold.lib \
	    --derate $(CHAN_WORK)/views_placed/rrs_chan_$${corner}_derate.txt \
	    --out $(CHAN_WORK)/views_placed/rrs_chan_$$corner.lib || exit 1; \
	done

# Setup and hold of the placed partition at each corner
chan-timing: chan-place
	mkdir -p $(CHAN_WORK)/timing_place
	for corner in slow fast; do \
	  REPORT_ODB=$(CHAN_PLACED_ODB) REPORT_SDC=$(ROOT)/constraints/rrs_chan.func.sdc \
	  REPORT_DIR=$(CHAN_WORK)/timing_place REPORT_CORNER=$$corner \
	    openroad -no_init -exit $(ROOT)/flow/scripts/report_timing.tcl \
	    > $(CHAN_WORK)/timing_place/$$corner.log 2>&1 || exit 1; \
	done

chan-image: chan-place
	echo "read_db $(CHAN_PLACED_ODB); write_def $(CHAN_WORK)/rrs_chan_placed.def" | openroad -no_init -exit
	DEF=$(CHAN_WORK)/rrs_chan_placed.def IMAGE=$(CHAN_WORK)/rrs_chan_placed.png \
	  LEFS="$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)" \
	  klayout -b -r $(ROOT)/flow/scripts/layout_image.py

chan-final-image: chan-final
	echo "read_db $(CHAN_SIGNED_ODB); write_def $(CHAN_WORK)/rrs_chan_final.def" | openroad -no_init -exit
	DEF=$(CHAN_WORK)/rrs_chan_final.def IMAGE=$(CHAN_WORK)/rrs_chan_final.png \
	  LEFS="$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)" \
	  klayout -b -r $(ROOT)/flow/scripts/layout_image.py

# Early sign-off on the placed partition
chan-early: chan-place
	signoff run signoff/rrs_chan.toml --early $(CHAN_PLACED_ODB) --out $(CHAN_WORK)/early

chan-clean:
	rm -rf $(CHAN_WORK)/results $(CHAN_WORK)/logs $(CHAN_WORK)/reports $(CHAN_WORK)/objects
