# ==========================================================================
# bench.mk -- partition testbench under Verilator
# ==========================================================================

CHAN_BENCH_OUT   := $(BUILD)/chan_bench
CHAN_BENCH_BIN   := $(CHAN_BENCH_OUT)/obj/rrs_chan_tb
CHAN_BENCH_JOBS  ?= 3
CHAN_BENCH_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rrs_chan.json'))['files']))")
CHAN_BENCH_SRAMS := scripts/xcheck/fakeram_256x64.v scripts/xcheck/fakeram_256x128.v
CHAN_BENCH_RUNS  := test=joined test=owners test=table test=stalls,seed=1 test=stalls,seed=2 test=stalls,seed=3

.PHONY: chan-bench

# The coarse clock gates instantiate the kit cell, modelled from its Liberty
$(CHAN_BENCH_OUT)/cell_models.v: scripts/scan/liberty_cells.py
	mkdir -p $(@D)
	$(PYTHON) -c "import sys; sys.dont_write_bytecode = True; sys.path.insert(0, 'scripts/scan'); \
	  import liberty_cells; \
	  liberty_cells.write_models(liberty_cells.read_platform_cells({'ICGx1_ASAP7_75t_L'}), '$@')"

$(CHAN_BENCH_BIN): $(CHAN_BENCH_OUT)/cell_models.v $(CHAN_BENCH_SRAMS) $(CHAN_BENCH_RTL) tb/rrs_chan_tb.sv
	verilator --binary --timing -j $(CHAN_BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rrs_chan_tb -Mdir $(CHAN_BENCH_OUT)/obj -o rrs_chan_tb $^ \
	  > $(CHAN_BENCH_OUT)/build.log 2>&1 || { tail -n 20 $(CHAN_BENCH_OUT)/build.log; exit 1; }

# A run passes when its last line, apart from Verilator's own lines that
# start with a dash, is BENCH PASS
chan-bench: $(CHAN_BENCH_BIN)
	@failed=0; \
	for run in $(CHAN_BENCH_RUNS); do \
	  log=$(CHAN_BENCH_OUT)/$$run.log; \
	  timeout 60 $(CHAN_BENCH_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=1.25 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "chan-bench $$run: $$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then grep '^error' $$log | head -n 5; failed=1; fi; \
	done; \
	test $$failed -eq 0
