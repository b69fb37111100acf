# ============================================================================
# Makefile
# Build, test and sign-off entry points of pnc_top
# ============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/pnc_top.toml

.PHONY: all ci vectors test-model bench mutants early signoff clean

all: place

include flow/flow.mk

# ============================================================================
# Model and test vectors
# ============================================================================

vectors:
	python3 model/gen_cases.py --out tests/cases

test-model:
	python3 -m pytest -q tests

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

# ============================================================================
# Constraints on the placed database
# ============================================================================

early: flow-ci
	$(SIGNOFF) --early $(FLOW_BUILD)/3_1_global.odb

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model mutants early

clean:
	rm -rf build/*
