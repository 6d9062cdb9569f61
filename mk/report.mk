# ==========================================================================
# report.mk -- cells by unit and layout pictures
# ==========================================================================

REPORT_OUT ?= $(BUILD)/report

CELL_BREAKDOWN = $(PYTHON) $(ROOT)/scripts/report/cell_breakdown.py

.PHONY: cell-breakdown cell-breakdown-chan cell-breakdown-top cell-breakdown-negative
.PHONY: chan-unit-image chan-gds-image top-gds-image

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------

CHAN_STAT ?= $(CHAN_WORK)/reports/asap7/rrs_chan/base/synth_stat.txt
TOP_STAT  ?= $(TOP_WORK)/reports/asap7/rrs_top/base/synth_stat.txt

cell-breakdown: cell-breakdown-chan cell-breakdown-top

# The crossbar port holds half of the partition, so its banks, valley
# estimator and skid buffers get rows of their own
cell-breakdown-chan:
	mkdir -p $(REPORT_OUT)
	set -o pipefail; $(CELL_BREAKDOWN) $(CHAN_STAT) --expand u_xport --rst $(REPORT_OUT)/rrs_chan_cells.rst \
	  | tee $(REPORT_OUT)/rrs_chan_cells.txt

cell-breakdown-top:
	mkdir -p $(REPORT_OUT)
	set -o pipefail; $(CELL_BREAKDOWN) $(TOP_STAT) --rst $(REPORT_OUT)/rrs_top_cells.rst \
	  | tee $(REPORT_OUT)/rrs_top_cells.txt

# The partition report without the valley estimator's section must miss
# the total (exit 1), and its first half must fail to parse (exit 2), so
# that an unreadable report does not pass for a miss.
cell-breakdown-negative:
	mkdir -p $(REPORT_OUT)/negative
	awk '/^=== / { drop = /u_valley ===$$/ } !drop' $(CHAN_STAT) > $(REPORT_OUT)/negative/no_valley.txt
	$(CELL_BREAKDOWN) $(REPORT_OUT)/negative/no_valley.txt > $(REPORT_OUT)/negative/no_valley.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }
	grep '^cell_breakdown: units add up to' $(REPORT_OUT)/negative/no_valley.log
	head -n $$(( $$(wc -l < $(CHAN_STAT)) / 2 )) $(CHAN_STAT) > $(REPORT_OUT)/negative/half.txt
	$(CELL_BREAKDOWN) $(REPORT_OUT)/negative/half.txt > $(REPORT_OUT)/negative/half.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { echo "exit $$status, 2 expected"; exit 1; }
	grep '^cell_breakdown: ' $(REPORT_OUT)/negative/half.log
	@echo "cell-breakdown-negative: the missing section and the cut report were caught"

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

REPORT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,256x64 256x128,$(FLOW_HOME)/platforms/asap7/lef/fakeram_$(sram).lef)

CHAN_UNIT_ODB   ?= $(CHAN_WORK)/results/asap7/rrs_chan/base/3_place.odb
CHAN_UNIT_IMAGE ?= $(CHAN_WORK)/rrs_chan_units.png

chan-unit-image:
	mkdir -p $(REPORT_OUT)
	echo "read_db $(CHAN_UNIT_ODB); write_def $(REPORT_OUT)/rrs_chan_units.def" | openroad -no_init -exit
	DEF=$(REPORT_OUT)/rrs_chan_units.def LEFS="$(REPORT_LEFS)" IMAGE=$(CHAN_UNIT_IMAGE) \
	  klayout -b -r $(ROOT)/scripts/report/unit_placement_image.py

# CHAN_GDS is the top flow's name for the partition's copy in its views,
# so the partition's own GDS goes by another name here
CHAN_ROUTED_GDS ?= $(CHAN_SIGNED_RESULTS)/6_final.gds
CHAN_GDS_IMAGE  ?= $(CHAN_WORK)/rrs_chan_gds.png
TOP_GDS         ?= $(TOP_SIGNED_RESULTS)/6_final.gds
TOP_GDS_IMAGE   ?= $(TOP_WORK)/rrs_top_gds.png

chan-gds-image:
	test -f $(CHAN_ROUTED_GDS) || { echo "partition GDS $(CHAN_ROUTED_GDS) is missing"; exit 1; }
	GDS=$(CHAN_ROUTED_GDS) IMAGE=$(CHAN_GDS_IMAGE) klayout -b -r $(ROOT)/flow/scripts/layout_image.py

top-gds-image:
	test -f $(TOP_GDS) || { echo "top GDS $(TOP_GDS) is missing"; exit 1; }
	GDS=$(TOP_GDS) IMAGE=$(TOP_GDS_IMAGE) klayout -b -r $(ROOT)/flow/scripts/layout_image.py
