# ==========================================================================
# checks_sim.mk -- scan shift and four-state simulations
# ==========================================================================

SIM_CHECKS_OUT ?= $(BUILD)/checks_sim

SCAN_CHAN_ODB      ?= $(CHAN_SIGNED_ODB)
SCAN_TOP_ODB       ?= $(TOP_SIGNED_ODB)
SCAN_TOP_PART_ODB  ?= $(SCAN_CHAN_ODB)
SCAN_SHIFT          = $(PYTHON) $(ROOT)/scripts/scan/scan_shift.py
XCHECK              = $(PYTHON) $(ROOT)/scripts/xcheck/xcheck.py

.PHONY: checks-sim scan-chan scan-chan-negative scan-top xcheck xcheck-negative

checks-sim: scan-chan scan-chan-negative scan-top xcheck xcheck-negative

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

# The log keeps the figure, and pipefail keeps the script's exit status
scan-chan:
	mkdir -p $(SIM_CHECKS_OUT)
	set -o pipefail; $(SCAN_SHIFT) --top rrs_chan --odb $(SCAN_CHAN_ODB) \
	  --work $(SIM_CHECKS_OUT)/scan_chan | tee $(SIM_CHECKS_OUT)/scan_chan.log

scan-top:
	mkdir -p $(SIM_CHECKS_OUT)
	set -o pipefail; $(SCAN_SHIFT) --top rrs_top --odb $(SCAN_TOP_ODB) --part-odb $(SCAN_TOP_PART_ODB) \
	  --work $(SIM_CHECKS_OUT)/scan_top | tee $(SIM_CHECKS_OUT)/scan_top.log

# Chain 1 cut in the middle must fail that chain alone, in the netlist
# trace. Chain 2 with one scan enable tied low traces whole, so only the
# shift itself can fail it. Exit status 1 is a miss and 2 a check that
# could not run, so only 1 counts here.
scan-chan-negative:
	mkdir -p $(SIM_CHECKS_OUT)
	$(SCAN_SHIFT) --top rrs_chan --odb $(SCAN_CHAN_ODB) --work $(SIM_CHECKS_OUT)/scan_chan_cut \
	  --inject cut:1 > $(SIM_CHECKS_OUT)/scan_chan_cut.log; test $$? -eq 1
	grep -E '^ +1 +core_clk .* FAIL ' $(SIM_CHECKS_OUT)/scan_chan_cut.log
	grep -x 'scan_chains_failing 1 of 4' $(SIM_CHECKS_OUT)/scan_chan_cut.log
	$(SCAN_SHIFT) --top rrs_chan --odb $(SCAN_CHAN_ODB) --work $(SIM_CHECKS_OUT)/scan_chan_enable \
	  --inject enable:2 > $(SIM_CHECKS_OUT)/scan_chan_enable.log; test $$? -eq 1
	grep -E '^ +2 +core_clk +[0-9]+ +[0-9]+ +FAIL ' $(SIM_CHECKS_OUT)/scan_chan_enable.log
	grep -x 'scan_chains_failing 1 of 4' $(SIM_CHECKS_OUT)/scan_chan_enable.log
	@echo "scan-chan-negative: the cut chain and the tied scan enable were caught"

# --------------------------------------------------------------------------
# Four-state simulation
# --------------------------------------------------------------------------

xcheck:
	mkdir -p $(SIM_CHECKS_OUT)
	set -o pipefail; $(XCHECK) --work $(SIM_CHECKS_OUT)/xcheck | tee $(SIM_CHECKS_OUT)/xcheck.log

# The command valid register loses its reset value in a copy of the RTL,
# so every channel's cmd_valid must be seen unknown.
xcheck-negative:
	mkdir -p $(SIM_CHECKS_OUT)
	$(XCHECK) --work $(SIM_CHECKS_OUT)/xcheck_reset --drop-reset rrs_cmd_out:cmd_valid \
	  > $(SIM_CHECKS_OUT)/xcheck_reset.log; test $$? -eq 1
	grep -x 'unknown ch0_cmd_valid at [0-9]* ps' $(SIM_CHECKS_OUT)/xcheck_reset.log
	grep -x 'xcheck_outputs_unknown 8 of 61' $(SIM_CHECKS_OUT)/xcheck_reset.log
	@echo "xcheck-negative: the missing reset was caught"
