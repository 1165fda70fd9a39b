# Kiviuq-AMC implementation flow, included by the top Makefile
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiviuq_amc/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kiviuq_amc/$(FLOW_VARIANT)
# The platform limits resizing to cells of the same footprint, which keeps every fanout buffer at
# sg13g2_buf_1, and it sets that after the design's own settings, so the override goes here.
# The stock flow's steps run one after another even where this make runs jobs side by side (make test).
ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(FLOW_VARIANT) MATCH_CELL_FOOTPRINT=0
OPENROAD := openroad -no_init -threads $(FLOW_CORES) -exit

FLOW_RTL := $(or $(VERILOG_FILES),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)))
FLOW_SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_ROOT)/design.json $(FLOW_ROOT)/constraints/kiviuq_amc.sdc \
  $(FLOW_ROOT)/flow/grade.tcl $(FLOW_ROOT)/flow/synth_registers.tcl $(FLOW_ROOT)/flow/config.mk
FLOW_FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_ROOT)/flow/config.mk \
  $(addprefix $(FLOW_ROOT)/flow/,setup.tcl grade.tcl floorplan.tcl pins.tcl tracks.tcl routing.tcl macros.tcl \
  scan.tcl pdn.tcl pdn_check.tcl)
FLOW_PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_ROOT)/flow/config.mk

# A stage runs again only when the content of its inputs changes, never for a newer date alone.
# $(1) stage, $(2) input files, $(3) command
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); start=$$(date +%s); \
	  $(3) && echo $$sum > $(FLOW_STAMPS)/$(1) && \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/stage_times.txt; \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-global-place flow-spares flow-detail-place flow-place flow-stitch flow-cts flow-grt \
  flow-extract \
  flow-route flow-final flow-gds flow-eco1 flow-eco1-extract flow-eco flow-report flow-early ci-constraints-rejects check-chain-plan check-chain-plan-rejects \
  check-floorplan check-floorplan-rejects check-chains-rejects check-spares check-spares-rejects scan-shift \
  scan-shift-rejects flow-picture flow-picture-units \
  flow-clean

flow-synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(ORFS) do-floorplan)

# Global placement without spares is kept as 3_3_place_open.odb, and the spare stage writes the
# stock name, 3_3_place_gp.odb, which the later stages read.
flow-global-place: flow-floorplan
	$(call flow_stage,global_place,$(FLOW_PLACE_INPUTS),$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  mv $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_3_place_open.odb)

# Spare clusters from the plan (flow/spare_plan.tcl)
flow-spares: flow-global-place
	$(call flow_stage,spares,$(FLOW_RESULTS)/3_3_place_open.odb $(FLOW_ROOT)/flow/spares.tcl $(FLOW_ROOT)/flow/spare_plan.tcl \
	  $(FLOW_ROOT)/flow/setup.tcl,KIVIUQ_ROOT=$(FLOW_ROOT) SPARES_IN=$(FLOW_RESULTS)/3_3_place_open.odb \
	  SPARES_OUT=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD) $(FLOW_ROOT)/flow/spares.tcl 2>&1 \
	  | tee $(FLOW_REPORTS)/3_3_spares.log)

# Design repair and legalization
flow-detail-place: flow-spares
	$(call flow_stage,detail_place,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/place.tcl,$(ORFS) \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc)

# Setup repair on the legal placement; the clock tree starts from its result.
flow-place: flow-detail-place
	$(call flow_stage,place,$(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_ROOT)/flow/repair.tcl \
	  $(FLOW_ROOT)/flow/chains.tcl $(FLOW_ROOT)/flow/setup.tcl,KIVIUQ_ROOT=$(FLOW_ROOT) FLOW_RESULTS=$(FLOW_RESULTS) \
	  $(OPENROAD) $(FLOW_ROOT)/flow/repair.tcl 2>&1 | tee $(FLOW_REPORTS)/3_place_repair.log)

# Scan chains stitched by location on the repaired placement, with their listing and their check; the
# clock tree starts from the result, 3_place.odb
FLOW_STITCH_INPUTS := $(FLOW_RESULTS)/3_6_repair.odb $(FLOW_ROOT)/flow/stitch.tcl $(FLOW_ROOT)/flow/setup.tcl \
  $(FLOW_ROOT)/flow/spare_plan.tcl $(FLOW_ROOT)/scripts/check_chains.tcl
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt

flow-stitch: flow-place
	$(call flow_stage,stitch,$(FLOW_STITCH_INPUTS),KIVIUQ_ROOT=$(FLOW_ROOT) STITCH_IN=$(FLOW_RESULTS)/3_6_repair.odb \
	  STITCH_OUT=$(FLOW_RESULTS)/3_place.odb STITCH_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) $(FLOW_ROOT)/flow/stitch.tcl 2>&1 | tee $(FLOW_REPORTS)/3_7_stitch.log && \
	  KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(FLOW_RESULTS)/3_place.odb STITCH_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_chains.tcl 2>&1 | tee $(FLOW_REPORTS)/3_7_check_chains.log)

# The chain check must reject a database with a skipped flop and a chained flop renamed into the spare
# prefix, and a listing with two names swapped
check-chains-rejects:
	CHAINS_ODB=$(FLOW_RESULTS)/3_place.odb STITCH_CHAINS=$(SCAN_CHAINS) BAD_DIR=$(FLOW_WORK)/bad \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_chains_bad.tcl
	if KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(FLOW_WORK)/bad/stitch_bad.odb STITCH_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) $(FLOW_ROOT)/scripts/check_chains.tcl > $(FLOW_WORK)/bad/check_chains_odb.log 2>&1; then \
	  echo "check-chains-rejects: the damaged database passed"; exit 1; \
	fi
	grep -F "FAIL chain 5 does not reach scan_out[5] after position 100 (2 scan loads there)" $(FLOW_WORK)/bad/check_chains_odb.log
	grep -F "FAIL spare flop spare_c999_flop_0 is not the flop of a planned cluster" $(FLOW_WORK)/bad/check_chains_odb.log
	grep -F "FAIL chain 6 position 200: spare flop spare_c999_flop_0 is on the chain" $(FLOW_WORK)/bad/check_chains_odb.log
	if KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(FLOW_RESULTS)/3_place.odb STITCH_CHAINS=$(FLOW_WORK)/bad/chains_bad.txt \
	    $(OPENROAD) $(FLOW_ROOT)/scripts/check_chains.tcl > $(FLOW_WORK)/bad/check_chains_listing.log 2>&1; then \
	  echo "check-chains-rejects: the damaged listing passed"; exit 1; \
	fi
	grep -F "FAIL chain 2 position 10: found" $(FLOW_WORK)/bad/check_chains_listing.log

# Scan shift through every chain of a stitched database (SCAN_ODB), and its rejection of the damaged copy
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
scan-shift:
	$(FLOW_ROOT)/scripts/scan_shift.sh $(SCAN_ODB) $(SCAN_CHAINS) $(FLOW_WORK)/scan/shift

scan-shift-rejects: check-chains-rejects
	if $(FLOW_ROOT)/scripts/scan_shift.sh $(FLOW_WORK)/bad/stitch_bad.odb $(SCAN_CHAINS) $(FLOW_WORK)/scan/bad \
	    > $(FLOW_WORK)/bad/scan_shift.log 2>&1; then \
	  echo "scan-shift-rejects: the damaged database passed"; exit 1; \
	fi
	grep -F "scan_shift: FAIL chain 5" $(FLOW_WORK)/bad/scan_shift.log
	grep -F "scan_shift: FAIL tree table, 64 of 64 words changed" $(FLOW_WORK)/bad/scan_shift.log
	grep -F "scan_shift: FAIL two-port SRAMs" $(FLOW_WORK)/bad/scan_shift.log

# Trunk, tree, SRAM clock pins, trunk rule, then setup and hold repair with propagated clocks
flow-cts: flow-stitch
	$(call flow_stage,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_ROOT)/flow/trunk.tcl \
	  $(FLOW_ROOT)/flow/clock.tcl $(FLOW_ROOT)/flow/chains.tcl $(FLOW_ROOT)/flow/setup.tcl $(FLOW_ROOT)/flow/config.mk,$(ORFS) do-cts)

flow-grt: flow-cts
	$(call flow_stage,grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/routing.tcl $(FLOW_ROOT)/flow/clock_route.tcl \
	  $(FLOW_ROOT)/flow/config.mk,\
	  $(ORFS) do-5_1_grt)

# Clock nets left on the wrong layers routed again, leaves first, on a database with its reports; then
# the ordinary nets that face a trunk net closer than its rule's spacing (flow/clock_layers.tcl)
# Each pass is a session of its own, and a pass names the next in clock_layers_KIND_next.txt.
CLOCK_LAYERS = ( round=1; : > $(3)/clock_layers_$(2).log; \
  while [ -n "$$round" ]; do \
    KIVIUQ_ROOT=$(FLOW_ROOT) LAYERS_ODB=$(1) LAYERS_PASS=$(2) LAYERS_REPORTS=$(3) LAYERS_ROUND=$$round \
      $(OPENROAD) $(FLOW_ROOT)/flow/clock_layers.tcl 2>&1 | tee -a $(3)/clock_layers_$(2).log || exit 1; \
    round=$$(cat $(3)/clock_layers_$(2)_next.txt 2>/dev/null || true); \
  done )
FLOW_ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/clock_layers.tcl \
  $(FLOW_ROOT)/flow/hold.tcl $(FLOW_ROOT)/flow/spacing.tcl

# Nets whose extracted RC is cut in two are encoded again as trees (flow/rc_rewrite.py), with the same
# shapes, and the database must then extract whole. In run spares-01 two of the spare clusters' tie nets
# were cut, at a via between two Metal2 segments and at a Metal3 segment stacked on a Metal2 one. The
# detailed router reads such a tree back wrongly: the ECO's router dropped the branches that leave a
# straight run in the middle, and left both nets open. So the routed database keeps the router's own
# wires, the ECO's extraction reads a rewritten copy, and the rewrite is made on the ECO's database
# after its last router pass.
RC_STEP = KIVIUQ_ROOT=$(FLOW_ROOT) RC_ODB=$(1) RC_NETS=$(2)/rc_opens.txt $(OPENROAD) $(FLOW_ROOT)/flow/rc_opens.tcl \
  2>&1 | tee $(2)/rc_opens.log && \
  if [ -s $(2)/rc_opens.txt ]; then \
    RC_ODB=$(1) RC_NETS=$(2)/rc_opens.txt openroad -python -no_init $(FLOW_ROOT)/flow/rc_rewrite.py 2>&1 \
      | tee $(2)/rc_rewrite.log && \
    KIVIUQ_ROOT=$(FLOW_ROOT) RC_ODB=$(1) RC_NETS=$(2)/rc_left.txt $(OPENROAD) $(FLOW_ROOT)/flow/rc_opens.tcl 2>&1 \
      | tee -a $(2)/rc_opens.log && \
    if [ -s $(2)/rc_left.txt ]; then echo "flow: nets still cut after the rewrite: $$(cat $(2)/rc_left.txt)"; exit 1; fi; \
  fi

flow-route: flow-grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(ORFS) do-5_2_route && \
	  $(call CLOCK_LAYERS,$(FLOW_RESULTS)/5_2_route.odb,leaf,$(FLOW_REPORTS)) && \
	  $(call CLOCK_LAYERS,$(FLOW_RESULTS)/5_2_route.odb,trunk,$(FLOW_REPORTS)) && \
	  $(call CLOCK_LAYERS,$(FLOW_RESULTS)/5_2_route.odb,spacing,$(FLOW_REPORTS)) && \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# Metal fill, extraction, the final report and the netlist, then the merged GDS
flow-final: flow-route
	$(call flow_stage,final,$(FLOW_RESULTS)/5_route.odb $(FLOW_ROOT)/flow/config.mk,$(ORFS) do-finish)

flow-gds: flow-final
	$(call flow_stage,gds,$(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/config.mk,$(ORFS) do-gds)

# Timing ECO on the routed database in two rounds, each a variant of its own with its final report and
# GDS. The first round starts from the final database of FLOW_VARIANT; the second starts from the first
# round's result and sign-off's extraction of it. Sign-off reads the second round's variant.
ECO1_VARIANT := $(FLOW_VARIANT)_eco1
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiviuq_amc/$(ECO1_VARIANT)
ECO1_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kiviuq_amc/$(ECO1_VARIANT)
ECO1_EXTRACT := $(FLOW_WORK)/extract/$(ECO1_VARIANT)
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiviuq_amc/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kiviuq_amc/$(ECO_VARIANT)
orfs_eco = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(1) MATCH_CELL_FOOTPRINT=0

# Sign-off's extraction of the routed database, for the ECO's timing
FLOW_EXTRACT := $(FLOW_WORK)/extract/$(FLOW_VARIANT)

flow-extract: flow-gds
	$(call flow_stage,extract,$(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/signoff/kiviuq_amc.toml \
	  $(FLOW_ROOT)/flow/rc_opens.tcl $(FLOW_ROOT)/flow/rc_rewrite.py,\
	  cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_rc.odb && \
	  $(call RC_STEP,$(FLOW_RESULTS)/6_final_rc.odb,$(FLOW_REPORTS)) && \
	  cd $(FLOW_ROOT) && signoff run signoff/kiviuq_amc.toml --only parasitics -D variant=$(FLOW_VARIANT) \
	  -D stage=6_final_rc -j $(FLOW_CORES) --out $(FLOW_EXTRACT) && test -s $(FLOW_EXTRACT)/parasitics/slow_1p08V_125C.spef)

# The clock layer passes after the ECO. In run signoff-08 they left 6 spacing faults beside held nets
# whose wire patches had not been held; with the patches held, on the ECO database of signoff-09, both
# passes are kept and sign-off's routing check passes (run layers-02). ECO_CLOCK_LAYERS=0 leaves them
# out, as in signoff-09; the stage's stamp does not follow this setting, so remove it to change it.
ECO_CLOCK_LAYERS ?= 1

# One ECO round: $(1) its variant, $(2) its results, $(3) its reports, $(4) the database it starts from,
# $(5) the extraction of that database, $(6) further settings for flow/eco.tcl
ECO_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_state.tcl hold.tcl clock_layers.tcl spacing.tcl routing.tcl \
  chains.tcl rc_opens.tcl rc_rewrite.py config.mk)
ECO_ROUND = mkdir -p $(2) $(3) && cp $(dir $(4))1_2_yosys.v $(dir $(4))scan_chains.txt $(2)/ && \
  MODE=func SCAN_PINS_FREE=1 KIVIUQ_ROOT=$(FLOW_ROOT) ECO_START_ODB=$(4) ECO_RESULTS=$(2) ECO_REPORTS=$(3) \
  ECO_SPEF_DIR=$(5)/parasitics $(6) HOLD_SLACK_MARGIN=0.03 ECO_HOLD_MARGIN=0.08 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(OPENROAD) $(FLOW_ROOT)/flow/eco.tcl 2>&1 | tee $(3)/6_eco.log && \
  $(if $(filter 1,$(ECO_CLOCK_LAYERS)),\
    $(call CLOCK_LAYERS,$(2)/6_1_fill.odb,leaf,$(3)) && \
    $(call CLOCK_LAYERS,$(2)/6_1_fill.odb,trunk,$(3)) && \
    $(call CLOCK_LAYERS,$(2)/6_1_fill.odb,spacing,$(3)) &&) \
  $(call RC_STEP,$(2)/6_1_fill.odb,$(3)) && \
  $(call orfs_eco,$(1)) do-6_report do-gds

flow-eco1: flow-extract
	$(call flow_stage,eco1,$(FLOW_RESULTS)/6_final.odb $(FLOW_EXTRACT)/parasitics/slow_1p08V_125C.spef $(ECO_INPUTS),\
	  $(call ECO_ROUND,$(ECO1_VARIANT),$(ECO1_RESULTS),$(ECO1_REPORTS),$(FLOW_RESULTS)/6_final.odb,$(FLOW_EXTRACT)))

# Sign-off's extraction of the first round's result
flow-eco1-extract: flow-eco1
	$(call flow_stage,eco1_extract,$(ECO1_RESULTS)/6_final.odb $(FLOW_ROOT)/signoff/kiviuq_amc.toml,\
	  cd $(FLOW_ROOT) && signoff run signoff/kiviuq_amc.toml --only parasitics -D variant=$(ECO1_VARIANT) \
	  -D stage=6_final -j $(FLOW_CORES) --out $(ECO1_EXTRACT) && test -s $(ECO1_EXTRACT)/parasitics/slow_1p08V_125C.spef)

# The second round runs the same ECO again on the first round's result, timed with sign-off's
# extraction of that result. In run eco-09 sign-off read three endpoints 0.04 to 0.07 ns worse than the
# first round had reckoned, because that round routes every clock net and the nets of its changed cells
# after its repair (run eco-11 gives the second round's figures). The nets that the first round's RC
# step wrote again as trees are routed again.
# The second round keeps 0.10 ns of setup for the routes that follow its repair, where the first keeps
# 0.05 ns: in run signoff-15 its routes took up to 64 ps from a path that it had left at +0.057 ns
# (sign-off read -0.0065 ns), and with 0.10 ns the same first round gave +0.030 ns (run eco-12). The
# stage's stamp does not follow this setting, so remove it to change it.
ECO2_SETUP_MARGIN ?= 0.10
flow-eco: flow-eco1-extract
	$(call flow_stage,eco2,$(ECO1_RESULTS)/6_final.odb $(ECO1_EXTRACT)/parasitics/slow_1p08V_125C.spef \
	  $(ECO1_REPORTS)/rc_opens.txt $(ECO_INPUTS),\
	  $(call ECO_ROUND,$(ECO_VARIANT),$(ECO_RESULTS),$(ECO_REPORTS),$(ECO1_RESULTS)/6_final.odb,$(ECO1_EXTRACT),\
	  ECO_REROUTE_NETS=$(ECO1_REPORTS)/rc_opens.txt ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN)))

# Timing at the slow and fast corners of the placed design, with the committed SDC
flow-report: flow-place
	MODE=func KIVIUQ_ROOT=$(FLOW_ROOT) FLOW_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(OPENROAD) $(FLOW_ROOT)/flow/report.tcl 2>&1 | tee $(FLOW_REPORTS)/kiviuq_timing.rpt

# CI checks on the global placement
# ci-constraints-MODE runs the constraint, macro and supply checks in one mode. Their rejection reads a
# copy of the SDC in which out_frame has no output delay and the clear arcs are not timed, and must report
# out_frame as an unconstrained endpoint and out_valid without a timed path through its flop's clear.
CI_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
CI_WORK := $(FLOW_WORK)/ci

ci-constraints-%: flow-spares
	MODE=$* KIVIUQ_ROOT=$(FLOW_ROOT) FLOW_ODB=$(CI_ODB) \
	  $(OPENROAD) $(FLOW_ROOT)/flow/ci_checks.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_checks_$*.log

# The false path through the clears into core registers, on a copy of the SDC without it, must cover
# paths, and none once the clear arcs are not timed.
CLEAR_EXCEPTION := /^set_false_path -from \$$core_reset_flop -through \[get_pins -hierarchical \*\/RESET_B\]/d

ci-clear-exception: flow-spares
	mkdir -p $(CI_WORK)/clear
	sed '$(CLEAR_EXCEPTION)' $(FLOW_ROOT)/constraints/kiviuq_amc.sdc > $(CI_WORK)/clear/kiviuq_amc.sdc
	test $$(grep -c core_flop_data_pins $(CI_WORK)/clear/kiviuq_amc.sdc) -eq 2
	MODE=func KIVIUQ_ROOT=$(FLOW_ROOT) CHECK_ODB=$(CI_ODB) CHECK_SDC=$(CI_WORK)/clear/kiviuq_amc.sdc \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_clear_exception.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_clear_exception.log
	sed -e '$(CLEAR_EXCEPTION)' -e '/^set ::sta_preset_clear_arcs_enabled 1$$/d' \
	  $(FLOW_ROOT)/constraints/kiviuq_amc.sdc > $(CI_WORK)/clear/untimed.sdc
	if MODE=func KIVIUQ_ROOT=$(FLOW_ROOT) CHECK_ODB=$(CI_ODB) CHECK_SDC=$(CI_WORK)/clear/untimed.sdc \
	    $(OPENROAD) $(FLOW_ROOT)/scripts/check_clear_exception.tcl > $(CI_WORK)/clear/untimed.log 2>&1; then \
	  echo "ci-clear-exception: the copy without timed clear arcs passed"; exit 1; \
	fi
	grep -F "FAIL the false path through the clears into core registers matches no path" $(CI_WORK)/clear/untimed.log

ci-constraints-rejects: flow-spares
	mkdir -p $(CI_WORK)/bad
	sed -e 's/^\(set_output_delay .*\)\[get_ports out_\*\]$$/\1[get_ports {out_valid out_i* out_q* out_sync}]/' \
	  -e '/^set ::sta_preset_clear_arcs_enabled 1$$/d' \
	  $(FLOW_ROOT)/constraints/kiviuq_amc.sdc > $(CI_WORK)/bad/kiviuq_amc.sdc
	test $$(grep -c 'out_valid out_i\* out_q\* out_sync' $(CI_WORK)/bad/kiviuq_amc.sdc) -eq 2
	! grep -q sta_preset_clear_arcs_enabled $(CI_WORK)/bad/kiviuq_amc.sdc
	if MODE=func KIVIUQ_ROOT=$(FLOW_ROOT) FLOW_ODB=$(CI_ODB) CI_SDC=$(CI_WORK)/bad/kiviuq_amc.sdc \
	    $(OPENROAD) $(FLOW_ROOT)/flow/ci_checks.tcl > $(CI_WORK)/bad/ci_checks.log 2>&1; then \
	  echo "ci-constraints-rejects: the damaged SDC passed"; exit 1; \
	fi
	grep -F "setup: Warning: There is 1 unconstrained endpoint. out_frame" $(CI_WORK)/bad/ci_checks.log
	grep -E "reset: no timed path to out_valid through " $(CI_WORK)/bad/ci_checks.log

# The stitcher's chain plan on the global placement, from its listing; the stitched copy is not used.
# The plan check must reject a plan with one flop moved between chains, and a database with a chained
# flop renamed into the spare prefix.
CI_PLAN := $(CI_WORK)/plan/scan_chains.txt

check-chain-plan: flow-spares
	mkdir -p $(CI_WORK)/plan
	KIVIUQ_ROOT=$(FLOW_ROOT) STITCH_IN=$(CI_ODB) STITCH_OUT=$(CI_WORK)/plan/stitched.odb STITCH_CHAINS=$(CI_PLAN) \
	  $(OPENROAD) $(FLOW_ROOT)/flow/stitch.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_stitch_plan.log
	KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(CI_ODB) STITCH_CHAINS=$(CI_PLAN) \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_chain_plan.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_chain_plan.log

check-chain-plan-rejects: check-chain-plan
	CHAINS_ODB=$(CI_ODB) STITCH_CHAINS=$(CI_PLAN) BAD_CHAINS=$(CI_WORK)/bad/scan_chains.txt BAD_ODB=$(CI_WORK)/bad/spare_bad.odb \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_chain_plan_bad.tcl
	if KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(CI_ODB) STITCH_CHAINS=$(CI_WORK)/bad/scan_chains.txt \
	    $(OPENROAD) $(FLOW_ROOT)/scripts/check_chain_plan.tcl > $(CI_WORK)/bad/check_chain_plan.log 2>&1; then \
	  echo "check-chain-plan-rejects: the damaged plan passed"; exit 1; \
	fi
	grep -E "FAIL chain lengths .* differ by more than one flop" $(CI_WORK)/bad/check_chain_plan.log
	if KIVIUQ_ROOT=$(FLOW_ROOT) CHAINS_ODB=$(CI_WORK)/bad/spare_bad.odb STITCH_CHAINS=$(CI_PLAN) \
	    $(OPENROAD) $(FLOW_ROOT)/scripts/check_chain_plan.tcl > $(CI_WORK)/bad/check_chain_plan_spare.log 2>&1; then \
	  echo "check-chain-plan-rejects: the damaged database passed"; exit 1; \
	fi
	grep -F "FAIL spare flop spare_c999_flop_0 is not the flop of a planned cluster" $(CI_WORK)/bad/check_chain_plan_spare.log

# Spare clusters against the plan, on the spare stage's placement or, with SPARES_STAGE=final, on the
# database SPARES_ODB. The check must reject a copy with one spare input floating and one without a cluster.
SPARES_STAGE ?= global
SPARES_ODB ?= $(CI_ODB)
SPARES_BAD = $(FLOW_WORK)/bad/spares_$(SPARES_STAGE)
SPARES_CHECK = KIVIUQ_ROOT=$(FLOW_ROOT) SPARES_ODB=$(1) SPARES_STAGE=$(SPARES_STAGE) \
  $(OPENROAD) $(FLOW_ROOT)/scripts/check_spares.tcl

check-spares: flow-spares
	$(call SPARES_CHECK,$(SPARES_ODB))

check-spares-rejects: flow-spares
	SPARES_ODB=$(SPARES_ODB) BAD_DIR=$(SPARES_BAD) $(OPENROAD) $(FLOW_ROOT)/scripts/check_spares_bad.tcl
	if $(call SPARES_CHECK,$(SPARES_BAD)/spares_floating.odb) > $(SPARES_BAD)/check_floating.log 2>&1; then \
	  echo "check-spares-rejects: the copy with a floating input passed"; exit 1; \
	fi
	grep -Fx "FAIL ties: spare_c020_xor2_0/B is on no net" $(SPARES_BAD)/check_floating.log
	if $(call SPARES_CHECK,$(SPARES_BAD)/spares_no_cluster.odb) > $(SPARES_BAD)/check_no_cluster.log 2>&1; then \
	  echo "check-spares-rejects: the copy without a cluster passed"; exit 1; \
	fi
	grep -Fx "FAIL clusters: spare_c010 is missing" $(SPARES_BAD)/check_no_cluster.log

# Early sign-off on the legal placement; setup repair changes nothing that it judges.
flow-early: flow-detail-place
	signoff run signoff/kiviuq_amc.toml --early $(FLOW_RESULTS)/3_5_place_dp.odb --out $(FLOW_WORK)/early

PLACED_STAGE ?= 3_place
PLACED_GLOBAL = $(if $(filter 3_3_place_gp,$(PLACED_STAGE)),1,0)
check-floorplan:
	KIVIUQ_ROOT=$(FLOW_ROOT) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/$(PLACED_STAGE).odb \
	  PLACED_GLOBAL=$(PLACED_GLOBAL) $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check must reject a placed database with one macro flipped, one pin moved, the die grown by a row
# and a scan flop renamed into the spare prefix, for those reasons
check-floorplan-rejects:
	KIVIUQ_ROOT=$(FLOW_ROOT) PLACED_ODB=$(FLOW_RESULTS)/$(PLACED_STAGE).odb FLOW_WORK=$(FLOW_WORK) \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan_bad.tcl
	if KIVIUQ_ROOT=$(FLOW_ROOT) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_WORK)/bad/3_place_bad.odb \
	    PLACED_GLOBAL=$(PLACED_GLOBAL) $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/bad/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-rejects: the damaged database passed"; exit 1; \
	fi
	grep "FAIL macro u_accum.u_spec_power.u_macro is MX" $(FLOW_WORK)/bad/check_floorplan.log
	grep "FAIL pin in_valid is not on the west edge" $(FLOW_WORK)/bad/check_floorplan.log
	grep -E "FAIL placement die is .* um, pinned at .* um" $(FLOW_WORK)/bad/check_floorplan.log
	grep -F "FAIL spare flop spare_c999_flop_0 is not the flop of a planned cluster" $(FLOW_WORK)/bad/check_floorplan.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)

# Picture of a placed database for a run record, FLOW_ODB and FLOW_PICTURE as given, cut to 16 colours
flow-picture:
	mkdir -p $(FLOW_WORK)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW_WORK)/pictures/full.png \
	  openroad -no_init -no_splash -gui -exit $(FLOW_ROOT)/flow/picture.tcl
	convert $(FLOW_WORK)/pictures/full.png -colors 16 -strip png8:$(FLOW_PICTURE)

# Picture of a routed database with cells by unit and the clock trunk, FLOW_ODB (the ECO result unless
# given) and FLOW_PICTURE
flow-picture-units: FLOW_ODB ?= $(ECO_RESULTS)/6_final.odb
flow-picture-units:
	$(if $(FLOW_PICTURE),,$(error flow-picture-units needs FLOW_PICTURE))
	FLOW_ODB=$(FLOW_ODB) FLOW_PICTURE=$(FLOW_PICTURE) openroad -python -no_init -no_splash \
	  $(FLOW_ROOT)/flow/picture_units.py
