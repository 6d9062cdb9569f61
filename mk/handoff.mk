# ==========================================================================
# handoff.mk -- views for chip integration, both revisions
# ==========================================================================

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work

.PHONY: handoff handoff-chan handoff-top handoff-top-eco handoff-sdc-negative
.PHONY: handoff-sdc-chan handoff-sdc-check handoff-sdc-check-chan handoff-sdc-check-top
.PHONY: handoff-sdc-check-top-eco

handoff: handoff-chan handoff-top handoff-top-eco

# --------------------------------------------------------------------------
# Plain SDC of each mode and corner
# --------------------------------------------------------------------------

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow typical fast

# The constraints count each port budget from a register's clock arrival
# on the layout (at_mean_arrival). The hand-off SDC has each of those
# delays as a number from the ideal clock edge, written from the level's
# database, SPEF and one corner's Liberty (write_handoff_sdc.tcl).
# Arguments: level, database, SPEF (empty before routing), constraints,
# partition views for a top.
define handoff_sdc
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    VIEW_ODB=$(2) VIEW_SPEF=$(3) VIEW_SDC=$(ROOT)/constraints/$(4).$$mode.sdc VIEW_NAME=$(1) \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/$(1) VIEW_WORK_DIR=$(HANDOFF_WORK) \
	    CHAN_VIEWS_DIR=$(5) \
	      openroad -no_init -threads 4 -exit $(ROOT)/flow/scripts/write_handoff_sdc.tcl \
	      > $(HANDOFF)/$(1)/write_sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep '^write_handoff_sdc' $(HANDOFF)/$(1)/write_sdc_$${mode}_$$corner.log; \
	  done; \
	done
endef

# Each written SDC read in plain OpenSTA on the level's hand-off netlist
# and Liberty (scripts/handoff/check_sdc.tcl). Arguments: level, design,
# folder of the partition's views for a top.
define handoff_sdc_check
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    CHECK_DESIGN=$(2) CHECK_CORNER=$$corner CHECK_LIBERTY=$(if $(3),$(3)/rrs_chan_$$corner.lib) \
	      $(STA) $(ROOT)/scripts/handoff/check_sdc.tcl > $(HANDOFF)/$(1)/check_sdc_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(Error|handoff_sdc_check)' $(HANDOFF)/$(1)/check_sdc_$${mode}_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	  done; \
	done
endef

handoff-sdc-check: handoff-sdc-check-chan handoff-sdc-check-top handoff-sdc-check-top-eco

handoff-sdc-check-chan:
	$(call handoff_sdc_check,rrs_chan,rrs_chan,)

handoff-sdc-check-top:
	$(call handoff_sdc_check,rrs_top,rrs_top,$(CHAN_VIEWS))

handoff-sdc-check-top-eco:
	$(call handoff_sdc_check,rrs_top_eco,rrs_top,$(CHAN_VIEWS))

# --------------------------------------------------------------------------
# Hand-off SDC check seen to fail
# --------------------------------------------------------------------------

# The check must pass the plain case of tests/cases on the synthesized
# partition and fail each fault made in it, read by its message: a source
# line, an env read, a proc, a reference pin left in, an output without
# its delay, and a command that does not end.
HANDOFF_NEGATIVE = $(BUILD)/handoff_negative
HANDOFF_CASE     = $(ROOT)/tests/cases/handoff_chan_func.sdc
handoff_case = CHECK_SDC=$(HANDOFF_NEGATIVE)/$(1).sdc CHECK_NETLIST=$(CHAN_SYNTH_NETLIST) \
  CHECK_DESIGN=rrs_chan CHECK_CORNER=slow $(STA) $(ROOT)/scripts/handoff/check_sdc.tcl \
  > $(HANDOFF_NEGATIVE)/$(1).log 2>&1

handoff-sdc-negative: chan-synth
	mkdir -p $(HANDOFF_NEGATIVE)
	cp $(HANDOFF_CASE) $(HANDOFF_NEGATIVE)/plain.sdc
	$(call handoff_case,plain); $(call expect_status,0)
	sed '/^set_units/i source /opt/signoff/sdc.tcl' $(HANDOFF_CASE) > $(HANDOFF_NEGATIVE)/source.sdc
	$(call handoff_case,source); $(call expect_status,1); \
	  grep 'invalid command name "source"' $(HANDOFF_NEGATIVE)/source.log
	sed 's/-period 1250 /-period $$::env(CORE_PERIOD) /' $(HANDOFF_CASE) > $(HANDOFF_NEGATIVE)/env.sdc
	! cmp -s $(HANDOFF_CASE) $(HANDOFF_NEGATIVE)/env.sdc
	$(call handoff_case,env); $(call expect_status,1); \
	  grep 'can.t read "::env(CORE_PERIOD)"' $(HANDOFF_NEGATIVE)/env.log
	sed '$$a proc budget {} { return 750 }' $(HANDOFF_CASE) > $(HANDOFF_NEGATIVE)/proc.sdc
	$(call handoff_case,proc); $(call expect_status,1); \
	  grep 'invalid command name "proc"' $(HANDOFF_NEGATIVE)/proc.log
	sed 's/-max \[get_ports {cmd_ready}\]/-reference_pin [get_ports {core_clk}] &/' $(HANDOFF_CASE) \
	  > $(HANDOFF_NEGATIVE)/reference.sdc
	! cmp -s $(HANDOFF_CASE) $(HANDOFF_NEGATIVE)/reference.sdc
	$(call handoff_case,reference); $(call expect_status,1); \
	  grep 'cmd_ready counts from the reference pin core_clk' $(HANDOFF_NEGATIVE)/reference.log
	sed 's/{cmd_valid cmd_data\[\*\]}/{cmd_data[*]}/' $(HANDOFF_CASE) > $(HANDOFF_NEGATIVE)/port.sdc
	! cmp -s $(HANDOFF_CASE) $(HANDOFF_NEGATIVE)/port.sdc
	$(call handoff_case,port); $(call expect_status,1); \
	  grep 'cmd_valid has no output delay' $(HANDOFF_NEGATIVE)/port.log
	sed '$$a set_load 10 [get_ports {cmd_valid}' $(HANDOFF_CASE) > $(HANDOFF_NEGATIVE)/unended.sdc
	$(call handoff_case,unended); $(call expect_status,1); \
	  grep 'the command does not end' $(HANDOFF_NEGATIVE)/unended.log
	@echo "handoff-sdc-negative: the check failed as it must, six times"

# --------------------------------------------------------------------------
# Partition, the same in both revisions
# --------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF of each corner is
# the one extraction of the routed partition under the corner's name
handoff-chan: chan-views
	mkdir -p $(HANDOFF)/rrs_chan
	cp $(CHAN_VIEWS)/6_final.gds $(HANDOFF)/rrs_chan/rrs_chan.gds
	cp $(CHAN_VIEWS)/6_final.v $(HANDOFF)/rrs_chan/rrs_chan.v
	cp $(CHAN_VIEWS)/rrs_chan.lef $(HANDOFF)/rrs_chan/rrs_chan.lef
	for corner in slow typical fast; do \
	  cp $(CHAN_VIEWS)/rrs_chan_$$corner.lib $(HANDOFF)/rrs_chan/; \
	  cp $(CHAN_VIEWS)/6_final.spef $(HANDOFF)/rrs_chan/rrs_chan_$$corner.spef; \
	done
	$(MAKE) --no-print-directory handoff-sdc-chan

# The SDC alone, on the signed-off partition unless HANDOFF_CHAN_ODB and
# HANDOFF_CHAN_SPEF name another stage. The folder must hold its netlist.
HANDOFF_CHAN_ODB  ?= $(CHAN_SIGNED_ODB)
HANDOFF_CHAN_SPEF ?= $(CHAN_SIGNED_RESULTS)/6_final.spef

handoff-sdc-chan:
	$(call handoff_sdc,rrs_chan,$(HANDOFF_CHAN_ODB),$(HANDOFF_CHAN_SPEF),rrs_chan,)
	$(call handoff_sdc_check,rrs_chan,rrs_chan,)

# --------------------------------------------------------------------------
# Top of each revision
# --------------------------------------------------------------------------

# One session a corner, as for the partition (write_top_views.tcl)
define top_handoff
	mkdir -p $(HANDOFF)/$(1)
	for corner in slow typical fast; do \
	  VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_SDC=$(3) VIEW_NAME=$(1) \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/$(1) CHAN_VIEWS_DIR=$(CHAN_VIEWS) ROOT=$(ROOT) \
	  VIEW_SETUP_SLEW_PS=$(CHAN_VIEW_SETUP_SLEW_PS) \
	    openroad -no_init -threads 4 -exit $(ROOT)/flow/scripts/write_top_views.tcl \
	    > $(HANDOFF)/$(1)/write_views_$$corner.log 2>&1 || exit 1; \
	  $(CHAN_VIEW_MERGE) --setup $(HANDOFF)/$(1)/$(1)_$${corner}_setup.lib \
	    --hold $(HANDOFF)/$(1)/$(1)_$${corner}_hold.lib --derate $(HANDOFF)/$(1)/$(1)_$${corner}_derate.txt \
	    --out $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; \
	  rm $(HANDOFF)/$(1)/$(1)_$${corner}_setup.lib $(HANDOFF)/$(1)/$(1)_$${corner}_hold.lib \
	    $(HANDOFF)/$(1)/$(1)_$${corner}_derate.txt; \
	  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
endef

handoff-top: top-eco
	$(call top_handoff,rrs_top,$(TOP_SIGNED_RESULTS),$(ROOT)/constraints/rrs_top.func.sdc)
	$(call handoff_sdc,rrs_top,$(TOP_SIGNED_RESULTS)/6_final.odb,$(TOP_SIGNED_RESULTS)/6_final.spef,rrs_top,$(CHAN_VIEWS))
	$(call handoff_sdc_check,rrs_top,rrs_top,$(CHAN_VIEWS))

handoff-top-eco: top-eco-revision
	$(call top_handoff,rrs_top_eco,$(TOP_REVISION_FLAT_RESULTS),$(ROOT)/constraints/rrs_top_eco.func.sdc)
	$(call handoff_sdc,rrs_top_eco,$(TOP_REVISION_FLAT_RESULTS)/6_final.odb,$(TOP_REVISION_FLAT_RESULTS)/6_final.spef,rrs_top_eco,$(CHAN_VIEWS))
	$(call handoff_sdc_check,rrs_top_eco,rrs_top,$(CHAN_VIEWS))
