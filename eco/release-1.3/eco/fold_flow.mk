# Fold ECO on release 1.2's final database
# The patched copy (fold-source) is synthesized as a variant of its own, its fold register's cone is
# read from that netlist, and flow/eco_fold.tcl builds it into the timing ECO's final database. The
# result is the variant $(FOLD_VARIANT), which the stock final report and GDS steps finish and which
# signoff/kiviuq_amc_fold.toml judges.
FOLD_SYNTH_VARIANT := fold
FOLD_SYNTH_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiviuq_amc/$(FOLD_SYNTH_VARIANT)
FOLD_VARIANT := $(ECO_VARIANT)_fold
FOLD_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiviuq_amc/$(FOLD_VARIANT)
FOLD_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kiviuq_amc/$(FOLD_VARIANT)
FOLD_RTL = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FLOW_ROOT)/$(FOLD_SOURCE)/design.json))
ORFS_FOLD := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(FOLD_VARIANT) MATCH_CELL_FOOTPRINT=0

# The window of fill taken out round the old cone, in um on each side
FOLD_WINDOW_UM ?= 8

FOLD_ECO = MODE=func SCAN_PINS_FREE=1 KIVIUQ_ROOT=$(FLOW_ROOT) ECO_START_ODB=$(ECO_RESULTS)/6_final.odb \
  FOLD_CONE=$(FOLD_RESULTS)/fold_cone.tcl FOLD_WINDOW_UM=$(FOLD_WINDOW_UM) ECO_RESULTS=$(FOLD_RESULTS) \
  ECO_REPORTS=$(FOLD_REPORTS) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: flow-fold-synth flow-fold

flow-fold-synth: fold-source
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=$(FOLD_SYNTH_VARIANT) VERILOG_FILES="$(FOLD_RTL)"

flow-fold: flow-eco flow-fold-synth
	$(call flow_stage,fold,$(ECO_RESULTS)/6_final.odb $(FOLD_SYNTH_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/flow/eco_fold.tcl \
	  $(FLOW_ROOT)/flow/eco_fold_route.tcl $(FLOW_ROOT)/flow/eco_fold_cone.tcl $(FLOW_ROOT)/flow/routing.tcl $(FLOW_ROOT)/flow/hold.tcl $(FLOW_ROOT)/flow/clock_layers.tcl \
	  $(FLOW_ROOT)/flow/spacing.tcl $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/eco/fold_flow.mk,\
	  mkdir -p $(FOLD_RESULTS) $(FOLD_REPORTS) && \
	  cp $(FOLD_SYNTH_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/scan_chains.txt $(FOLD_RESULTS)/ && \
	  FOLD_NETLIST=$(FOLD_SYNTH_RESULTS)/1_2_yosys.v FOLD_REGISTER='u_line_search.folded$$_DFFE_PP_' \
	  FOLD_CONE=$(FOLD_RESULTS)/fold_cone.tcl $(OPENROAD) $(FLOW_ROOT)/flow/eco_fold_cone.tcl 2>&1 \
	  | tee $(FOLD_REPORTS)/6_fold_cone.log && \
	  $(FOLD_ECO) $(OPENROAD) $(FLOW_ROOT)/flow/eco_fold.tcl 2>&1 | tee $(FOLD_REPORTS)/6_fold.log && \
	  $(FOLD_ECO) $(OPENROAD) $(FLOW_ROOT)/flow/eco_fold_route.tcl 2>&1 | tee $(FOLD_REPORTS)/6_fold_route.log && \
	  $(call CLOCK_LAYERS,$(FOLD_RESULTS)/6_1_fill.odb,leaf,$(FOLD_REPORTS)) && \
	  $(call CLOCK_LAYERS,$(FOLD_RESULTS)/6_1_fill.odb,trunk,$(FOLD_REPORTS)) && \
	  $(call CLOCK_LAYERS,$(FOLD_RESULTS)/6_1_fill.odb,spacing,$(FOLD_REPORTS)) && \
	  $(ORFS_FOLD) do-6_report do-gds)
