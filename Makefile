# Kiviuq-AMC build, test and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/kiviuq_amc.toml
CORES ?= 8
export TMPDIR ?= /tmp

.PHONY: all test ci ci-flow cases unit function early signoff own-checks handoff clean

all: signoff

# Generated test cases
cases:
	python3 model/gen_cases.py

# Unit testbenches against the units' models
unit:
	for script in tests/unit/run_*.sh; do bash "$$script"; done
	python3 tests/unit/line_rate_check.py
	python3 tests/unit/line_rate_check.py --high

# Function checks on the RTL of every sign-off configuration (signoff/NAME.toml): lock, design, bench,
# coverage and mutants, one configuration after another. A configuration that needs a step first takes
# it as a prerequisite of its own target, as in "function-NAME: step".
FUNCTION_CONFIGS ?= kiviuq_amc

function: $(addprefix function-,$(FUNCTION_CONFIGS))

function-%: signoff/%.toml
	signoff run $< --only lock,design,bench,coverage,mutants -j $(CORES) --out build/check/function/$*

include flow/flow.mk

# Constraints and taps of the global placement, in every mode and corner
early: flow-spares
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(CORES) --out build/check/early

# What CI runs on every landing: the unit benches, the function checks and the flow to global placement
# and the spare clusters with its checks, side by side. The thread counts add up to the machine's 15
# cores. The unit benches build at 2, the function checks take CI_FUNCTION_CORES and the flow
# CI_FLOW_CORES. Once the placement is done, the flow's share goes to its checks, four sessions at one
# thread and the early sign-off at CI_EARLY_CORES. Each step writes its log to build/ci and its time to
# build/ci/times.txt. A failing step prints the end of its log, the others run to their end, and the run
# fails.
CI_FUNCTION_CORES ?= 5
CI_FLOW_CORES ?= 8
CI_EARLY_CORES ?= 4
CI_LOGS := build/ci
CI_FLOW_CHECKS := constraints-func constraints-shift floorplan chain-plan early
CI_STEPS := unit function flow global-place $(CI_FLOW_CHECKS)

CI_unit := -j 1 unit
CI_function := -k -j 1 function CORES=$(CI_FUNCTION_CORES)
CI_flow := ci-flow
CI_global-place := -j 1 flow-spares FLOW_CORES=$(CI_FLOW_CORES)
CI_constraints-func := -j 1 ci-constraints-func ci-constraints-rejects ci-clear-exception FLOW_CORES=1
CI_constraints-shift := ci-constraints-shift FLOW_CORES=1
CI_floorplan := -j 1 check-floorplan check-floorplan-rejects check-spares check-spares-rejects PLACED_STAGE=3_3_place_gp \
  FLOW_CORES=1
CI_chain-plan := -j 1 check-chain-plan-rejects FLOW_CORES=1
CI_early := early CORES=$(CI_EARLY_CORES)

test ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j 3 ci-step-unit ci-step-function ci-step-flow || status=1; \
	echo "ci: the parts took $$(( $$(date +%s) - start )) s side by side"; \
	passed=$$(grep -c " passed in " $(CI_LOGS)/times.txt || true); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; \
	test $$status -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-flow:
	$(MAKE) --no-print-directory ci-step-global-place
	$(MAKE) --no-print-directory -k -j $(words $(CI_FLOW_CHECKS)) $(addprefix ci-step-,$(CI_FLOW_CHECKS))

ci-step-%:
	$(if $(CI_$*),,$(error no CI step $*))
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(CI_$*) > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "ci: $* passed in $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/times.txt; \
	else \
	  tail -n 60 $(CI_LOGS)/$*.log; \
	  echo "ci: $* FAILED after $$(( $$(date +%s) - start )) s, see $(CI_LOGS)/$*.log" | tee -a $(CI_LOGS)/times.txt; \
	  exit 1; \
	fi

# The project's own checks on the final database. Each runs to its verdict and writes its log to
# build/check/own, and the target fails if any of them failed.
OWN_CHECKS := floorplan chains scan-shift spares fourstate fourstate-walk grade grade-routed trunk-spacing \
  trunk-spacing-routed clocks power-sources unit
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
OWN_LOGS := build/check/own

own-checks:
	@mkdir -p $(OWN_LOGS); failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "own-checks: PASS $$check"; \
	  else \
	    echo "own-checks: FAIL $$check, see $(OWN_LOGS)/$$check.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The floorplan check on the stitched placement, with the chains and the repair's growth in it
own-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_STAGE=3_place

# The unit benches and the line search's rate checks, --high among them
own-unit:
	$(MAKE) --no-print-directory unit

# The spare clusters on the final database, with the reach and their places since legalization, and the
# rejection of two damaged copies
own-spares:
	SPARES_LEGAL_ODB=$(FLOW_RESULTS)/3_5_place_dp.odb $(MAKE) --no-print-directory check-spares check-spares-rejects \
	  SPARES_ODB=$(FINAL_ODB) SPARES_STAGE=final

own-chains:
	KIVIUQ_ROOT=$(CURDIR) CHAINS_ODB=$(FINAL_ODB) STITCH_CHAINS=$(SCAN_CHAINS) $(OPENROAD) scripts/check_chains.tcl

own-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-rejects SCAN_ODB=$(FINAL_ODB)

# The four-state check must also reject a netlist with one control flop's reset removed.
own-fourstate:
	FOURSTATE_WORK=build/check/fourstate scripts/fourstate_sim.sh $(FINAL_ODB)
	if FOURSTATE_WORK=build/check/fourstate_bad scripts/fourstate_sim.sh $(FINAL_ODB) \
	    --drop-reset 'u_ingress.collecting$$_DFFE_PN0P_' > build/check/fourstate_bad.log 2>&1; then \
	  echo "own-fourstate: the damaged netlist passed"; exit 1; \
	fi
	grep "FAIL out_frame" build/check/fourstate_bad.log

# The walk on an unloaded tree table, from reset to DONE, on both fill seeds side by side (about 30
# minutes each on the ECO database of signoff-07, 48 minutes on that of signoff-09 beside the DRC, where
# the first try ran over the one-hour limit). Every result must be known and the same on both.
FOURSTATE_WALK_TIMEOUT ?= 7200
own-fourstate-walk:
	pids=""; for seed in 1 2; do \
	  FOURSTATE_WORK=build/check/fourstate_walk_$$seed FOURSTATE_TIMEOUT=$(FOURSTATE_WALK_TIMEOUT) \
	    scripts/fourstate_sim.sh $(FINAL_ODB) +classify --fill-seed $$seed \
	    > build/check/fourstate_walk_$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 4 build/check/fourstate_walk_1.log build/check/fourstate_walk_2.log; exit $$status
	for seed in 1 2; do grep -E '^(result register|signature)' build/check/fourstate_walk_$$seed/run.log \
	  > build/check/fourstate_walk_$$seed.results; done
	test $$(grep -c '^result register' build/check/fourstate_walk_1.results) -eq 17
	cmp build/check/fourstate_walk_1.results build/check/fourstate_walk_2.results

own-grade:
	GRADE_ODB=$(FINAL_ODB) GRADE_WORK=build/check/grade KIVIUQ_ROOT=$(CURDIR) MODE=func $(OPENROAD) scripts/grade_check.tcl

# The same grade on the route step's database, ahead of the ECO
own-grade-routed:
	GRADE_ODB=$(FLOW_RESULTS)/6_final.odb GRADE_WORK=build/check/grade_routed KIVIUQ_ROOT=$(CURDIR) MODE=func \
	  $(OPENROAD) scripts/grade_check.tcl

# Every gap between a net with the trunk rule and any other net's wires, at the rule's spacing on Metal4
# and Metal5 (flow/spacing.tcl), on the final database and on the route step's. The check must also
# report a box put 0.1 um from another net's wire on a copy.
SPACING_CHECK = SPACING_ODB=$(1) SPACING_NETS=trunk SPACING_DEF=$(2)/spacing.def KIVIUQ_ROOT=$(CURDIR) \
  $(OPENROAD) flow/spacing_check.tcl
own-trunk-spacing:
	$(call SPACING_CHECK,$(FINAL_ODB),build/check/trunk_spacing)
	if SPACING_DAMAGE=1 $(call SPACING_CHECK,$(FINAL_ODB),build/check/trunk_spacing_bad) \
	    > build/check/trunk_spacing_bad.log 2>&1; then \
	  echo "own-trunk-spacing: the damaged copy passed"; exit 1; \
	fi
	grep -F "Spacing: damaged copy" build/check/trunk_spacing_bad.log
	grep -E "^Spacing: FAIL .* Metal3 gap 0.100 um" build/check/trunk_spacing_bad.log

own-trunk-spacing-routed:
	$(call SPACING_CHECK,$(FLOW_RESULTS)/6_final.odb,build/check/trunk_spacing_routed)

# The clock measurement reads the routed wires where MEASURE_SPEF names an extraction (CORNER stands
# for the kit's corner name), else placement estimates, which read about half the routed clock slew. It
# must also reject a copy with the farthest register hung on the head's net, and a copy in which the
# buffer that drives the longest net of leaf buffers is sg13g2_buf_1, on that net's farthest leaf buffer
# input in func and in shift. Those copies have no extraction of their own, so they are read with
# estimates: a MEASURE_SPEF given to make reaches the recipe's environment,
# and with the original layout's extraction the copy read 38.3 ps at worst and passed (run signoff-06).
MEASURE_SPEF ?=
own-clocks:
	MEASURE_ODB=$(FINAL_ODB) MEASURE_SPEF=$(MEASURE_SPEF) KIVIUQ_ROOT=$(CURDIR) MODE=func $(OPENROAD) scripts/clock_measure.tcl
	MEASURE_ODB=$(FINAL_ODB) BAD_DIR=build/check/clocks_bad $(OPENROAD) scripts/clock_measure_bad.tcl
	if MEASURE_ODB=build/check/clocks_bad/clock_bad.odb MEASURE_SPEF= KIVIUQ_ROOT=$(CURDIR) MODE=func \
	    $(OPENROAD) scripts/clock_measure.tcl > build/check/clocks_bad/clock_measure.log 2>&1; then \
	  echo "own-clocks: the damaged database passed"; exit 1; \
	fi
	grep -F "FAIL register_slew_clk_typical" build/check/clocks_bad/clock_measure.log
	grep -F "sink $$(cat build/check/clocks_bad/clock_bad_pin.txt): slew" build/check/clocks_bad/clock_measure.log
	MEASURE_ODB=$(FINAL_ODB) BAD_DIR=build/check/clocks_bad BAD_KIND=tree $(OPENROAD) scripts/clock_measure_bad.tcl
	if MEASURE_ODB=build/check/clocks_bad/clock_bad_tree.odb MEASURE_SPEF= KIVIUQ_ROOT=$(CURDIR) MODE=func \
	    $(OPENROAD) scripts/clock_measure.tcl > build/check/clocks_bad/clock_measure_tree.log 2>&1; then \
	  echo "own-clocks: the database with the weak tree buffer passed"; exit 1; \
	fi
	grep -F "FAIL network_slew_clk_slow" build/check/clocks_bad/clock_measure_tree.log
	grep -F "FAIL network_slew_clk_shift_slow" build/check/clocks_bad/clock_measure_tree.log
	grep -F "pin $$(cat build/check/clocks_bad/clock_bad_tree_pin.txt): slew" build/check/clocks_bad/clock_measure_tree.log

# The committed feed points must be those of the final database.
own-power-sources:
	mkdir -p build/check/power
	SOURCES_ODB=$(FINAL_ODB) SOURCES_TOML=build/check/power/kiviuq_amc.power.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/kiviuq_amc.power.toml build/check/power/kiviuq_amc.power.toml

# Views for chip integration, built from the ECO's database and the sign-off run's extraction and
# constraints, and then read back together in a fresh session. HANDOFF_SIGNOFF may point at another
# sign-off folder that holds parasitics/ and timing/.
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= build/signoff/kiviuq_amc
HANDOFF_JOBS ?= 2
HANDOFF_VIEWS := func_slow func_fast shift_slow shift_fast
HANDOFF_SESSION = KIVIUQ_ROOT=$(CURDIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef
handoff_corner = $(if $(filter %_slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

.PHONY: handoff-views handoff-copy handoff-abstract handoff-load handoff-load-rejects

handoff: flow-eco
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-load handoff-load-rejects

handoff-views: handoff-copy handoff-abstract $(addprefix handoff-model-,$(HANDOFF_VIEWS)) \
  $(addprefix handoff-report-,$(HANDOFF_VIEWS))

# GDS, extraction and constraints as sign-off used them. Sign-off writes its constraints with
# capacitance in fF, which the first line states.
handoff-copy:
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/kiviuq_amc.gds
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/kiviuq_amc_$$corner.spef; \
	done
	for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%_*}; corner=$$(case $$view in *_slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac); \
	  { echo "set_units -time ns -capacitance fF"; cat $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/effective.sdc; } \
	    > $(HANDOFF)/kiviuq_amc_$$view.sdc; \
	done

handoff-abstract:
	mkdir -p $(HANDOFF)/logs
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -threads 1 -exit \
	  flow/handoff_abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }

handoff-model-%:
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_SESSION) HANDOFF_SDC=$(HANDOFF_SIGNOFF)/timing/$(word 1,$(subst _, ,$*))/$(call handoff_corner,$*)/effective.sdc \
	  HANDOFF_WORK=$(HANDOFF)/work/$* HANDOFF_LIB=$(HANDOFF)/kiviuq_amc_$*.lib \
	  openroad -no_init -no_splash -threads 1 -exit flow/handoff_model.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 \
	  || { grep -v STA-1212 $(HANDOFF)/logs/model_$*.log | tail -20; exit 1; }
	grep "^handoff:" $(HANDOFF)/logs/model_$*.log

handoff-report-%:
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_SESSION) HANDOFF_REPORTS=$(HANDOFF)/reports \
	  openroad -no_init -no_splash -threads 1 -exit flow/handoff_report.tcl > $(HANDOFF)/logs/report_$*.log 2>&1 \
	  || { grep -v STA-1212 $(HANDOFF)/logs/report_$*.log | tail -20; exit 1; }

handoff-load:
	HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -threads 1 -exit scripts/handoff_load.tcl 2>&1 \
	  | tee $(HANDOFF)/logs/load.log | grep -E "^(PASS|FAIL|handoff_load)"
	grep -q "^handoff_load: 0 failed" $(HANDOFF)/logs/load.log

# The load must stop on a LEF cut short in its pin list, with the views' other files unchanged
handoff-load-rejects:
	rm -rf $(HANDOFF)/damaged && mkdir -p $(HANDOFF)/damaged
	for file in $(HANDOFF)/kiviuq_amc*; do ln -s "$$(realpath $$file)" $(HANDOFF)/damaged/; done
	rm $(HANDOFF)/damaged/kiviuq_amc.lef
	head -n 400 $(HANDOFF)/kiviuq_amc.lef > $(HANDOFF)/damaged/kiviuq_amc.lef
	if HANDOFF_DIR=$(HANDOFF)/damaged openroad -no_init -no_splash -threads 1 -exit scripts/handoff_load.tcl \
	    > $(HANDOFF)/logs/load_damaged.log 2>&1; then \
	  echo "handoff-load-rejects: the damaged views passed"; exit 1; \
	fi
	grep -F "FAIL lef_read" $(HANDOFF)/logs/load_damaged.log

# Whole sign-off from a clean checkout: the flow to GDS and its timing ECO, then the command with the
# project's own checks beside it, each to its verdict. The clock measurement reads the command's
# extraction, so it runs after the command, and the hand-off views come last.
signoff: flow-eco
	mkdir -p build/check; status=0; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out clocks,$(OWN_CHECKS))" \
	  > build/check/own-checks.log 2>&1 & own=$$!; \
	signoff run $(CONFIG) -j $(CORES) --record || status=1; \
	wait $$own || status=1; \
	cat build/check/own-checks.log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=clocks \
	  MEASURE_SPEF=$(CURDIR)/build/signoff/kiviuq_amc/parasitics/CORNER.spef || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
