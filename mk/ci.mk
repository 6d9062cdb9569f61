# ==========================================================================
# ci.mk -- checks run at every landing
# ==========================================================================

CI_OUT := build/ci

.PHONY: ci ci-function ci-mutants ci-flow ci-early view-merge-negative

# The hand-off SDC check's negative case needs only the synthesized
# partition (handoff.mk)
ci: chan-bench ci-function ci-mutants ci-flow ci-early view-merge-negative handoff-sdc-negative
	@echo "CI PASS"

# Lock, design description, bench and coverage at both levels
ci-function:
	signoff run signoff/rrs_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/top_function
	signoff run signoff/rrs_chan.toml --only lock,design,bench,coverage --out $(CI_OUT)/chan_function

# Error injection into the RTL, caught by the bench
ci-mutants:
	signoff run signoff/rrs_top.toml --only mutants --out $(CI_OUT)/top_mutants
	signoff run signoff/rrs_chan.toml --only mutants --out $(CI_OUT)/chan_mutants

# Partition through placement with its checks, its placed views, and the
# top's synthesis on those views
ci-flow: chan-place-check chan-views-placed
	$(MAKE) --no-print-directory top-synth TOP_CHAN_DEPS= CHAN_VIEWS=$(CHAN_WORK)/views_placed

# Early sign-off on the placed partition and the synthesized top
ci-early: ci-flow
	signoff run signoff/rrs_chan.toml --early $(CHAN_PLACED_ODB) --out $(CI_OUT)/chan_early
	signoff run signoff/rrs_top.toml --early $(TOP_SYNTH_NETLIST) -D chan_views=build/rrs_chan/views_placed \
	  --out $(CI_OUT)/top_early

# The views' merge must refuse a hold session that differs from the setup
# session outside the input check values (one pin capacitance changed), a
# hold check without a derate figure (the first hold figure left out), and a derate
# line that does not parse. Each refusal is read by its message, so that
# an error of the command line cannot pass for one.
VIEWS_PLACED = $(CHAN_WORK)/views_placed
VIEW_MERGE_PLACED = $(CHAN_VIEW_MERGE) --setup $(VIEWS_PLACED)/rrs_chan_slow_setup.lib
view-merge-negative: ci-flow
	mkdir -p $(CI_OUT)
	sed '0,/capacitance : [0-9]/s/capacitance : \([0-9]\)/capacitance : 9\1/' \
	  $(VIEWS_PLACED)/rrs_chan_slow_hold.lib > $(CI_OUT)/changed_hold.lib
	! cmp -s $(VIEWS_PLACED)/rrs_chan_slow_hold.lib $(CI_OUT)/changed_hold.lib
	$(VIEW_MERGE_PLACED) --hold $(CI_OUT)/changed_hold.lib --derate $(VIEWS_PLACED)/rrs_chan_slow_derate.txt \
	  --out $(CI_OUT)/changed.lib > $(CI_OUT)/changed.log; $(call expect_status,2); \
	  grep 'differ' $(CI_OUT)/changed.log
	awk '$$2 == "hold" && !cut { cut = 1; next } { print }' $(VIEWS_PLACED)/rrs_chan_slow_derate.txt \
	  > $(CI_OUT)/short_derate.txt
	$(VIEW_MERGE_PLACED) --hold $(VIEWS_PLACED)/rrs_chan_slow_hold.lib --derate $(CI_OUT)/short_derate.txt \
	  --out $(CI_OUT)/short.lib > $(CI_OUT)/short.log; $(call expect_status,2); \
	  grep 'no derate figure' $(CI_OUT)/short.log
	sed '2s/ [-0-9.]*$$/ x/' $(VIEWS_PLACED)/rrs_chan_slow_derate.txt > $(CI_OUT)/bad_derate.txt
	! cmp -s $(VIEWS_PLACED)/rrs_chan_slow_derate.txt $(CI_OUT)/bad_derate.txt
	$(VIEW_MERGE_PLACED) --hold $(VIEWS_PLACED)/rrs_chan_slow_hold.lib --derate $(CI_OUT)/bad_derate.txt \
	  --out $(CI_OUT)/bad.lib > $(CI_OUT)/bad.log; $(call expect_status,2); \
	  grep 'does not parse' $(CI_OUT)/bad.log
	@echo "view-merge-negative: the merge failed as it must, three times"
