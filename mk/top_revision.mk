# ==========================================================================
# top_revision.mk -- ECO revision of the top and its checks (read after
# flow_top.mk, whose variables its rules name)
# ==========================================================================

ECO_OUT ?= $(BUILD)/eco_revision

.PHONY: top-eco-revision eco-limits-check eco-limits-check-negative eco-command-budget

# --------------------------------------------------------------------------
# Revision of the routed top
# --------------------------------------------------------------------------

# Descriptor pins moved to the spine's west end, the two budgets tightened
# and only the port paths repaired (eco_revision.tcl), on a copy of the
# signed-off base top (TOP_REVISION_START, the flat-timing round) in the
# variant eco_revision.
# The flow's final report and GDS follow. The revision routes every net
# again, which moves the base's long crossbar nets, so a threshold-voltage
# round (eco_vt.tcl, variant eco_revision_vt) then reads the revision's
# own extraction, and the flat-timing round (eco_flat.tcl, variant
# eco_revision_flat, as on the base: mk/flow_top.mk) reads that round's;
# sign-off reads its result (rrs_top_eco.toml). The revision holds the
# raw reset trunk of core_rst_n during its repair (ECO_RESET_PORT).
TOP_REVISION_RESULTS      = $(TOP_WORK)/results/asap7/rrs_top/eco_revision
TOP_REVISION_VT_RESULTS   = $(TOP_WORK)/results/asap7/rrs_top/eco_revision_vt
TOP_REVISION_FLAT_RESULTS = $(TOP_WORK)/results/asap7/rrs_top/eco_revision_flat
TOP_REVISION_START        = $(TOP_SIGNED_RESULTS)
TOP_REVISION_THREADS ?= 12
TOP_REVISION_ARGS     = FLOW_VARIANT=eco_revision ECO_SDC=$(ROOT)/constraints/rrs_top_eco.func.sdc \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_THREADS=$(TOP_REVISION_THREADS) ECO_RESET_PORT=core_rst_n
TOP_REVISION_VT_ARGS  = FLOW_VARIANT=eco_revision_vt ECO_SDC=$(ROOT)/constraints/rrs_top_eco.func.sdc \
  ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=3 ECO_THREADS=$(TOP_REVISION_THREADS) \
  ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN_PS=30 ECO_SLEW_TARGET_MARGIN_PS=8 \
  ECO_RESET_PINS="u_chan*/core_rst_n u_chan*/chan_rst_n" ECO_RESET_BOUND_PS=300

top-eco-revision: top-eco
	$(MAKE) --no-print-directory $(TOP_REVISION_FLAT_RESULTS)/6_final.gds

$(TOP_REVISION_FLAT_RESULTS)/6_final.gds: $(TOP_REVISION_VT_RESULTS)/6_final.gds $(TOP_FLAT_DEPS)
	$(call top_flat_round,eco_revision_flat,$(TOP_REVISION_VT_RESULTS),rrs_top_eco)

$(TOP_REVISION_VT_RESULTS)/6_final.gds: $(TOP_REVISION_RESULTS)/6_final.gds $(ROOT)/flow/scripts/eco_vt.tcl
	mkdir -p $(@D)
	cp $(TOP_REVISION_RESULTS)/6_final.odb $(@D)/6_eco_start.odb
	cp $(TOP_REVISION_RESULTS)/6_final.sdc $(@D)/6_eco_start.sdc
	cp $(TOP_REVISION_RESULTS)/6_final.spef $(@D)/6_eco_start.spef
	$(TOP_ORFS) $(TOP_REVISION_VT_ARGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(TOP_ORFS) $(TOP_REVISION_VT_ARGS) do-6_report do-gds

$(TOP_REVISION_RESULTS)/6_final.gds: $(TOP_REVISION_START)/6_final.odb $(ROOT)/flow/scripts/eco_revision.tcl $(ROOT)/flow/scripts/eco_route.tcl \
    $(ROOT)/constraints/rrs_top_eco.func.sdc $(ROOT)/constraints/rrs_top.func.sdc
	mkdir -p $(@D)
	cp $(TOP_REVISION_START)/6_final.odb $(@D)/6_eco_start.odb
	cp $(TOP_REVISION_START)/6_final.spef $(@D)/6_eco_start.spef
	$(TOP_ORFS) $(TOP_REVISION_ARGS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_revision.tcl \
	  RUN_LOG_NAME_STEM=6_eco_revision
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(TOP_ORFS) $(TOP_REVISION_ARGS) do-6_report do-gds

# --------------------------------------------------------------------------
# Limits of the revision
# --------------------------------------------------------------------------

ECO_LIMITS_CHECK = $(PYTHON) $(ROOT)/scripts/eco/check_limits.py

eco-limits-check:
	$(ECO_LIMITS_CHECK)

# A copy with one more line changed, the top's share of the static drop
# loosened, must fail with 1, and a missing file with 2
eco-limits-check-negative:
	mkdir -p $(ECO_OUT)
	sed 's/^ir_drop_pct = 1.0$$/ir_drop_pct = 1.5/' $(ROOT)/signoff/rrs_top_eco.limits.toml \
	  > $(ECO_OUT)/changed.limits.toml
	! cmp -s $(ROOT)/signoff/rrs_top_eco.limits.toml $(ECO_OUT)/changed.limits.toml
	$(ECO_LIMITS_CHECK) --eco $(ECO_OUT)/changed.limits.toml; $(call expect_status,1)
	rm -f $(ECO_OUT)/missing.limits.toml
	$(ECO_LIMITS_CHECK) --eco $(ECO_OUT)/missing.limits.toml; $(call expect_status,2)
	@echo "eco-limits-check-negative: the check failed as it must"

# The check runs at every landing
ci: eco-limits-check eco-limits-check-negative

# --------------------------------------------------------------------------
# Command budget of the routed partition
# --------------------------------------------------------------------------

# The revision leaves the partition unchanged if its command outputs meet
# their 700 ps at SS on the routed database
COMMAND_ODB  ?= $(CHAN_SIGNED_ODB)
COMMAND_SPEF ?= $(CHAN_SIGNED_RESULTS)/6_final.spef

eco-command-budget:
	mkdir -p $(ECO_OUT)
	ROOT=$(ROOT) COMMAND_ODB=$(COMMAND_ODB) COMMAND_SPEF=$(COMMAND_SPEF) \
	  openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/eco/command_budget.tcl \
	  > $(ECO_OUT)/command_budget.log 2>&1; status=$$?; \
	  grep -E '^(note|command_budget|Error)' $(ECO_OUT)/command_budget.log; exit $$status

# --------------------------------------------------------------------------
# The project's scripts on the revision
# --------------------------------------------------------------------------

# Flat timing at the revision's budgets (its own SDC), scan shift through
# every chain of the revised top, and the targets that the revision can
# change, on the revision's final databases, each in folders of its own
ECO_CHECK_FILES = TOP_FINAL_ODB=$(TOP_REVISION_FLAT_RESULTS)/6_final.odb \
  TOP_FINAL_NETLIST=$(TOP_REVISION_FLAT_RESULTS)/6_final.v \
  TOP_FINAL_SPEF=$(TOP_REVISION_FLAT_RESULTS)/6_final.spef \
  TARGETS_OUT=$(BUILD)/targets_eco

.PHONY: eco-checks
eco-checks:
	failed=""; \
	for session in $(FLAT_SESSIONS); do \
	  FLAT_TOP_CONSTRAINTS=rrs_top_eco $(MAKE) --no-print-directory flat-timing-$$session $(ECO_CHECK_FILES) \
	    || failed="$$failed flat-timing-$$session"; \
	done; \
	for target in target-channels target-slvt target-clock-block; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_FILES) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory scan-top SCAN_TOP_ODB=$(TOP_REVISION_FLAT_RESULTS)/6_final.odb \
	  SIM_CHECKS_OUT=$(BUILD)/checks_sim_eco || failed="$$failed scan-top"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"
