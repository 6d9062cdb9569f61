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
#
# The partition's sign-off runs beside the top's flow, as soon as its
# views are written; the top's levels check reads that run, so both top
# runs wait for it and then run side by side. Each run has its own folder.
signoff:
	$(MAKE) --no-print-directory chan-views
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_RUNS)/*.status
	( signoff run signoff/rrs_chan.toml --out $(SIGNOFF_RUNS)/rrs_chan > $(SIGNOFF_RUNS)/rrs_chan.log 2>&1; \
	  echo $$? > $(SIGNOFF_RUNS)/rrs_chan.status ) & \
	failed=""; \
	$(MAKE) --no-print-directory top-final top-final-image top-eco top-eco-image || failed="$$failed top"; \
	$(MAKE) --no-print-directory top-eco-revision > $(SIGNOFF_RUNS)/top-eco-revision.log 2>&1 \
	  || failed="$$failed top-eco-revision"; \
	$(MAKE) --no-print-directory handoff > $(SIGNOFF_RUNS)/handoff.log 2>&1 || failed="$$failed handoff"; \
	wait; \
	[ "$$(cat $(SIGNOFF_RUNS)/rrs_chan.status)" = 0 ] || failed="$$failed rrs_chan"; \
	for level in rrs_top rrs_top_eco; do \
	  ( signoff run signoff/$$level.toml --out $(SIGNOFF_RUNS)/$$level > $(SIGNOFF_RUNS)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_RUNS)/$$level.status ) & \
	done; \
	for check in checks-sim targets targets-negative eco-checks; do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_RUNS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	done; \
	wait; \
	for level in rrs_top rrs_top_eco; do \
	  [ "$$(cat $(SIGNOFF_RUNS)/$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	tail -n 1 $(SIGNOFF_RUNS)/rrs_chan.log $(SIGNOFF_RUNS)/rrs_top.log $(SIGNOFF_RUNS)/rrs_top_eco.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
