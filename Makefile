# Kiviuq-AMC build, test and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/kiviuq_amc.toml
CORES ?= 8
export TMPDIR ?= /tmp

.PHONY: all test ci cases unit function early signoff clean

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

# Whole sign-off from a clean checkout
signoff: flow-place
	signoff run $(CONFIG) -j $(CORES)

clean:
	rm -rf build/*
