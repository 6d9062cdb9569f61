# ==========================================================================
# signoff.mk -- both levels to GDS, sign-off and the project's checks
# ==========================================================================

# Sign-off's own folder: the top's levels check reads the partition's run
# there (build/signoff/rrs_chan), on the same GDS and RTL
SIGNOFF_RUNS ?= build/signoff

.PHONY: signoff

# Every level is built from the committed files, then each sign-off run
# and each of the project's checks runs even when an earlier one fails.
# The target fails when any of them failed, and the summary names them.
signoff:
	$(MAKE) --no-print-directory chan-views
	$(MAKE) --no-print-directory top-final top-final-image top-eco top-eco-image
	mkdir -p $(SIGNOFF_RUNS)
	failed=""; \
	$(MAKE) --no-print-directory top-eco-revision > $(SIGNOFF_RUNS)/top-eco-revision.log 2>&1 \
	  || failed="$$failed top-eco-revision"; \
	$(MAKE) --no-print-directory handoff > $(SIGNOFF_RUNS)/handoff.log 2>&1 || failed="$$failed handoff"; \
	signoff run signoff/rrs_chan.toml --out $(SIGNOFF_RUNS)/rrs_chan \
	  > $(SIGNOFF_RUNS)/rrs_chan.log 2>&1 || failed="$$failed rrs_chan"; \
	signoff run signoff/rrs_top.toml --out $(SIGNOFF_RUNS)/rrs_top \
	  > $(SIGNOFF_RUNS)/rrs_top.log 2>&1 || failed="$$failed rrs_top"; \
	signoff run signoff/rrs_top_eco.toml --out $(SIGNOFF_RUNS)/rrs_top_eco \
	  > $(SIGNOFF_RUNS)/rrs_top_eco.log 2>&1 || failed="$$failed rrs_top_eco"; \
	for check in checks-sim targets targets-negative; do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_RUNS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	done; \
	tail -n 1 $(SIGNOFF_RUNS)/rrs_chan.log $(SIGNOFF_RUNS)/rrs_top.log $(SIGNOFF_RUNS)/rrs_top_eco.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
