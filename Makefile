# Kiviuq-AMC build, test and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/kiviuq_amc.toml
CORES ?= 8
export TMPDIR ?= /tmp

.PHONY: all test ci cases unit function early signoff own-checks handoff clean

all: signoff

# Generated test cases
cases:
	python3 model/gen_cases.py

# Unit testbenches against the units' models
unit:
	for script in tests/unit/run_*.sh; do bash "$$script"; done
	python3 tests/unit/line_rate_check.py

# Function checks on the RTL: design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out build/check/function

include flow/flow.mk

# Constraints and taps of the legal placement, in every mode and corner
early: flow-detail-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_5_place_dp.odb -j $(CORES) --out build/check/early

# What CI runs on every landing; each prerequisite stops the run on its first failure
test ci: unit function ci-flow early
	@echo "ci: 4 passed, 0 failed"

# The project's own checks on the final database. Each runs to its verdict and writes its log to
# build/check/own, and the target fails if any of them failed.
OWN_CHECKS := chains scan-shift fourstate grade clocks power-sources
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

own-chains:
	CHAINS_ODB=$(FINAL_ODB) STITCH_CHAINS=$(SCAN_CHAINS) $(OPENROAD) scripts/check_chains.tcl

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

own-grade:
	GRADE_ODB=$(FINAL_ODB) GRADE_WORK=build/check/grade KIVIUQ_ROOT=$(CURDIR) MODE=func $(OPENROAD) scripts/grade_check.tcl

# The clock measurement must also reject a copy with the farthest register hung on the head's net.
own-clocks:
	MEASURE_ODB=$(FINAL_ODB) KIVIUQ_ROOT=$(CURDIR) MODE=func $(OPENROAD) scripts/clock_measure.tcl
	MEASURE_ODB=$(FINAL_ODB) BAD_DIR=build/check/clocks_bad $(OPENROAD) scripts/clock_measure_bad.tcl
	if MEASURE_ODB=build/check/clocks_bad/clock_bad.odb KIVIUQ_ROOT=$(CURDIR) MODE=func \
	    $(OPENROAD) scripts/clock_measure.tcl > build/check/clocks_bad/clock_measure.log 2>&1; then \
	  echo "own-clocks: the damaged database passed"; exit 1; \
	fi
	grep -F "FAIL register_slew_clk_typical" build/check/clocks_bad/clock_measure.log
	grep -F "sink $$(cat build/check/clocks_bad/clock_bad_pin.txt): slew" build/check/clocks_bad/clock_measure.log

# The committed feed points must be those of the final database.
own-power-sources:
	mkdir -p build/check/power
	SOURCES_ODB=$(FINAL_ODB) SOURCES_TOML=build/check/power/kiviuq_amc.power.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/kiviuq_amc.power.toml build/check/power/kiviuq_amc.power.toml

# Views for chip integration: GDS, abstract LEF, Liberty for each corner (one session each, so that no
# corner's delays leak into another's view), netlist, and from the sign-off run its extracted parasitics
# and the constraints of each mode as it applied them
HANDOFF := build/handoff
handoff: flow-eco
	mkdir -p $(HANDOFF)
	for corner in slow fast; do $(ORFS_ECO) do-generate_abstract CORNERS=$$corner; done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/kiviuq_amc.lef \
	  $(ECO_RESULTS)/kiviuq_amc_slow.lib $(ECO_RESULTS)/kiviuq_amc_fast.lib $(HANDOFF)/
	cp build/signoff/kiviuq_amc/parasitics/*.spef $(HANDOFF)/
	for mode in func shift; do \
	  cp build/signoff/kiviuq_amc/timing/$$mode/slow_1p08V_125C/effective.sdc $(HANDOFF)/kiviuq_amc_$$mode.sdc; \
	done

# Whole sign-off from a clean checkout: the flow to GDS and its timing ECO, the project's own checks and
# the command, each to its verdict, then the hand-off views
signoff: flow-eco
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(CONFIG) -j $(CORES) --record || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
