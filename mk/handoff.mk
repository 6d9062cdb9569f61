# ==========================================================================
# handoff.mk -- views for chip integration, both revisions
# ==========================================================================

HANDOFF ?= $(BUILD)/handoff

.PHONY: handoff handoff-chan handoff-top handoff-top-eco

handoff: handoff-chan handoff-top handoff-top-eco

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
	cp $(ROOT)/constraints/rrs_chan.func.sdc $(ROOT)/constraints/rrs_chan.shift.sdc $(HANDOFF)/rrs_chan/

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
	cp $(ROOT)/constraints/rrs_top.func.sdc $(ROOT)/constraints/rrs_top.shift.sdc $(HANDOFF)/rrs_top/

handoff-top-eco: top-eco-revision
	$(call top_handoff,rrs_top_eco,$(TOP_REVISION_VT_RESULTS),$(ROOT)/constraints/rrs_top_eco.func.sdc)
	cp $(ROOT)/constraints/rrs_top_eco.func.sdc $(ROOT)/constraints/rrs_top_eco.shift.sdc \
	  $(ROOT)/constraints/rrs_top.func.sdc $(ROOT)/constraints/rrs_top.shift.sdc $(HANDOFF)/rrs_top_eco/
