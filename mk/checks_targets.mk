# ==========================================================================
# checks_targets.mk -- flat timing and the unmeasured targets
# ==========================================================================

TARGETS_OUT ?= $(BUILD)/targets

# Final views of both levels; any stage can be named on the command line
CHAN_FINAL_ODB     ?= $(CHAN_SIGNED_RESULTS)/6_final.odb
CHAN_FINAL_NETLIST ?= $(CHAN_SIGNED_RESULTS)/6_final.v
CHAN_FINAL_SPEF    ?= $(CHAN_SIGNED_RESULTS)/6_final.spef
TOP_FINAL_ODB      ?= $(TOP_SIGNED_RESULTS)/6_final.odb
TOP_FINAL_NETLIST  ?= $(TOP_SIGNED_RESULTS)/6_final.v
TOP_FINAL_SPEF     ?= $(TOP_SIGNED_RESULTS)/6_final.spef

FLAT_FILES = ROOT=$(ROOT) \
  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
  CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF)

STA = sta -no_init -no_splash -threads 4 -exit
ODB_PYTHON = openroad -python -no_splash -exit

FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast

.PHONY: targets targets-negative flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS)) \
  target-utilization target-channels target-slvt target-clock-block target-clock-chan target-idle-power \
  target-reset-pins target-power-groups

targets: flat-timing target-utilization target-channels target-slvt target-clock-block \
  target-clock-chan target-idle-power target-reset-pins

# --------------------------------------------------------------------------
# Partition reset pins
# --------------------------------------------------------------------------

# The top's crossing check stops at the partition's reset pins, so the
# partition's views must show each as a register input and nothing else
CHAN_VIEW_LIBS = $(foreach corner,slow typical fast,$(CHAN_VIEWS)/rrs_chan_$(corner).lib)

target-reset-pins:
	python3 $(ROOT)/scripts/targets/reset_pins.py $(CHAN_VIEW_LIBS)

# --------------------------------------------------------------------------
# Flat timing, one mode and corner a session
# --------------------------------------------------------------------------

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	mkdir -p $(TARGETS_OUT)/flat
	$(FLAT_FILES) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_OUT=$(TARGETS_OUT)/flat $(STA) $(ROOT)/scripts/flat_timing/flat_timing.tcl \
	  > $(TARGETS_OUT)/flat/$*.log 2>&1; status=$$?; \
	  grep '^flat_timing_' $(TARGETS_OUT)/flat/$*.log; exit $$status

# --------------------------------------------------------------------------
# Targets read from the databases
# --------------------------------------------------------------------------

target-utilization:
	$(ODB_PYTHON) $(ROOT)/scripts/targets/utilization.py --odb $(CHAN_FINAL_ODB)

target-channels:
	$(ODB_PYTHON) $(ROOT)/scripts/targets/channel_width.py --odb $(TOP_FINAL_ODB)

target-slvt:
	$(ODB_PYTHON) $(ROOT)/scripts/targets/slvt_share.py --chan-odb $(CHAN_FINAL_ODB) --top-odb $(TOP_FINAL_ODB)

# --------------------------------------------------------------------------
# Clock tree at SS, flat and for the partition alone
# --------------------------------------------------------------------------

target-clock-block:
	mkdir -p $(TARGETS_OUT)/clock
	$(FLAT_FILES) CLOCK_LEVEL=block CLOCK_OUT=$(TARGETS_OUT)/clock \
	  $(STA) $(ROOT)/scripts/targets/clock_tree.tcl > $(TARGETS_OUT)/clock/block.log 2>&1; status=$$?; \
	  grep -E '^(note|clock_|Error)' $(TARGETS_OUT)/clock/block.log; exit $$status

target-clock-chan:
	mkdir -p $(TARGETS_OUT)/clock
	$(FLAT_FILES) CLOCK_LEVEL=chan CLOCK_OUT=$(TARGETS_OUT)/clock \
	  $(STA) $(ROOT)/scripts/targets/clock_tree.tcl > $(TARGETS_OUT)/clock/chan.log 2>&1; status=$$?; \
	  grep -E '^(note|clock_|Error)' $(TARGETS_OUT)/clock/chan.log; exit $$status

# --------------------------------------------------------------------------
# Idle power from netlist simulation of the idle and workload runs
# --------------------------------------------------------------------------

target-idle-power:
	python3 $(ROOT)/scripts/targets/idle_power.py --root $(ROOT) \
	  --top-netlist $(TOP_FINAL_NETLIST) --chan-netlist $(CHAN_FINAL_NETLIST) \
	  --top-spef $(TOP_FINAL_SPEF) --chan-spef $(CHAN_FINAL_SPEF) --out $(TARGETS_OUT)/power

# Power by group from the VCDs that target-idle-power leaves, which must
# run first. No limit applies, so the only failure is a breakdown that
# cannot be made or does not add up to report_power's total.
POWER_SCOPE = power_window/bench/dut
POWER_RUNS  = idle $(TARGETS_OUT)/power/idle.vcd workload $(TARGETS_OUT)/power/workload.vcd

target-power-groups:
	mkdir -p $(TARGETS_OUT)/power_groups
	$(FLAT_FILES) POWER_OUT=$(TARGETS_OUT)/power_groups POWER_SCOPE=$(POWER_SCOPE) POWER_RUNS="$(POWER_RUNS)" \
	  $(STA) $(ROOT)/scripts/targets/power_groups.tcl > $(TARGETS_OUT)/power_groups/power_groups.log 2>&1; \
	  status=$$?; grep -E '^(note|Error|power_groups_)' $(TARGETS_OUT)/power_groups/power_groups.log; \
	  test $$status -ne 0 || cat $(TARGETS_OUT)/power_groups/power_groups.txt; exit $$status

# --------------------------------------------------------------------------
# Each check seen to fail
# --------------------------------------------------------------------------

# A tighter limit on the same databases (the raw reset bound of flat
# timing among them), a crafted power report, a
# timing session without its partition SPEF, and a power breakdown
# without its idle VCD. Each must end with its own exit code for a miss
# (1) or for a check that cannot run (2), so that a missing database
# does not pass for a miss.
expect_status = status=$$?; test $$status -eq $(1) || { echo "exit $$status, $(1) expected"; exit 1; }

targets-negative:
	mkdir -p $(TARGETS_OUT)/negative
	sed '/pin("dsc_ready")/a timing() { related_pin : "core_rst_n" ; timing_type : combinational ; }' \
	  $(CHAN_VIEWS)/rrs_chan_slow.lib > $(TARGETS_OUT)/negative/reset_arc.lib
	python3 $(ROOT)/scripts/targets/reset_pins.py $(TARGETS_OUT)/negative/reset_arc.lib \
	  > $(TARGETS_OUT)/negative/reset_pins.log; $(call expect_status,1); \
	  grep 'arcs start at core_rst_n' $(TARGETS_OUT)/negative/reset_pins.log
	$(ODB_PYTHON) $(ROOT)/scripts/targets/utilization.py --odb $(CHAN_FINAL_ODB) --planned 60; \
	  $(call expect_status,1)
	$(ODB_PYTHON) $(ROOT)/scripts/targets/channel_width.py --odb $(TOP_FINAL_ODB) --limit 5; \
	  $(call expect_status,1)
	$(ODB_PYTHON) $(ROOT)/scripts/targets/slvt_share.py --chan-odb $(CHAN_FINAL_ODB) \
	  --top-odb $(TOP_FINAL_ODB) --limit 5; $(call expect_status,1)
	$(FLAT_FILES) CLOCK_LEVEL=chan CLOCK_OUT=$(TARGETS_OUT)/negative INSERTION_LIMIT_PS=50 \
	  PARTITION_SKEW_LIMIT_PS=5 $(STA) $(ROOT)/scripts/targets/clock_tree.tcl \
	  > $(TARGETS_OUT)/negative/clock.log 2>&1; $(call expect_status,1); \
	  grep '^clock_' $(TARGETS_OUT)/negative/clock.log
	python3 $(ROOT)/scripts/targets/idle_power.py --root $(ROOT) \
	  --power-log $(ROOT)/tests/cases/idle_power_over_limit.txt; $(call expect_status,1)
	$(FLAT_FILES) CHAN_SPEF=$(TARGETS_OUT)/negative/missing.spef FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_OUT=$(TARGETS_OUT)/negative $(STA) $(ROOT)/scripts/flat_timing/flat_timing.tcl \
	  > $(TARGETS_OUT)/negative/flat.log 2>&1; $(call expect_status,2); \
	  grep '^Error' $(TARGETS_OUT)/negative/flat.log
	$(FLAT_FILES) FLAT_OWN_REGISTERS='no_such_register*' FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_OUT=$(TARGETS_OUT)/negative $(STA) $(ROOT)/scripts/flat_timing/flat_timing.tcl \
	  > $(TARGETS_OUT)/negative/flat_reference.log 2>&1; $(call expect_status,2); \
	  grep '^Error: core_clk reaches no register' $(TARGETS_OUT)/negative/flat_reference.log
	$(FLAT_FILES) FLAT_HOLD_CONTROLS=1 FLAT_SLACK_LIMIT_PS=-1e9 FLAT_MODE=func FLAT_CORNER=fast \
	  FLAT_OUT=$(TARGETS_OUT)/negative $(STA) $(ROOT)/scripts/flat_timing/flat_timing.tcl \
	  > $(TARGETS_OUT)/negative/flat_held_controls.log 2>&1; $(call expect_status,1); \
	  grep -E '^flat_timing_.* unconstrained_data [1-9]' $(TARGETS_OUT)/negative/flat_held_controls.log
	$(FLAT_FILES) FLAT_RAW_RESET_BOUND_PS=100 FLAT_SLACK_LIMIT_PS=-1e9 FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_OUT=$(TARGETS_OUT)/negative $(STA) $(ROOT)/scripts/flat_timing/flat_timing.tcl \
	  > $(TARGETS_OUT)/negative/flat_raw_reset.log 2>&1; $(call expect_status,1); \
	  grep '^raw reset over its bound of 100 ps' $(TARGETS_OUT)/negative/flat_raw_reset.log
	$(FLAT_FILES) POWER_OUT=$(TARGETS_OUT)/negative POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_RUNS="idle $(TARGETS_OUT)/negative/missing.vcd workload $(TARGETS_OUT)/power/workload.vcd" \
	  $(STA) $(ROOT)/scripts/targets/power_groups.tcl > $(TARGETS_OUT)/negative/power_groups.log 2>&1; \
	  $(call expect_status,2); grep '^Error: no VCD for idle' $(TARGETS_OUT)/negative/power_groups.log
	@echo "targets-negative: every check failed as it must"

# --------------------------------------------------------------------------
# Boundary paths, the partitions' views against flat timing
# --------------------------------------------------------------------------

BOUNDARY_PINS ?= u_chan*/xreq_rx_side* u_chan*/xreq_rx_data* u_chan*/xreq_tx_data* u_chan*/xrsp_tx_data* u_chan*/scan_in*

.PHONY: boundary-paths
boundary-paths:
	mkdir -p $(TARGETS_OUT)/boundary
	for corner in slow fast; do \
	  for session in views flat; do \
	    $(FLAT_FILES) CHAN_VIEW=$(CHAN_VIEWS)/rrs_chan_$$corner.lib BOUNDARY_SESSION=$$session \
	    BOUNDARY_CORNER=$$corner BOUNDARY_OUT=$(TARGETS_OUT)/boundary BOUNDARY_PINS="$(BOUNDARY_PINS)" \
	    BOUNDARY_CHOSEN=$(TARGETS_OUT)/boundary/chosen_$$corner.txt \
	      $(STA) $(ROOT)/scripts/flat_timing/boundary_paths.tcl \
	      > $(TARGETS_OUT)/boundary/$${session}_$$corner.log 2>&1 || exit 1; \
	    grep '^boundary_' $(TARGETS_OUT)/boundary/$${session}_$$corner.log; \
	  done; \
	done
