# ============================================================================
# Makefile
# Build, test and sign-off entry points of pnc_top
# ============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/pnc_top.toml

.PHONY: all ci vectors test-model bench mutants mutant-proofs early final-checks signoff clean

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

MUTANTS_CORES ?= 6
mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(MUTANTS_CORES) \
	  --out build/signoff/mutants

# Equivalence proofs of the surviving mutants (one thread each)
mutant-proofs:
	python3 tests/formal/mutant_proofs.py --build build/mutant_proofs

# ============================================================================
# Constraints on the placed database
# ============================================================================

EARLY_CORES ?= 4
early: $(FLOW_BUILD)/3_1_global.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_1_global.odb -j $(EARLY_CORES)

# ============================================================================
# Sign-off of the final layout
# ============================================================================

# The project's own checks on the placed and final layouts
final-checks: $(FLOW_BUILD)/6_final.gds
	FLOW_BUILD=$(FLOW_BUILD) FLOW_CORES=$(FLOW_CORES) scripts/final_checks.sh

# Every check runs, and the target fails if any part fails.
# SIGNOFF_CORES sets sign-off's -j; SIGNOFF_ARGS passes more, such as --record.
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS  ?=
signoff: $(FLOW_BUILD)/6_final.gds views
	status=0; \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_CORES=$(FLOW_CORES) scripts/final_checks.sh || status=1; \
	$(VIEWS_CHECK) || status=1; \
	$(SIGNOFF) -D flow=$(FLOW_BUILD) -D views=$(VIEWS_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out build/signoff/pnc_top || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# .ci/run calls make -k -j 4 ci. The function checks then run beside
# synthesis and placement, and the gate beside the early check, and every
# target still runs when another fails.
ci: test-model mutants mutant-proofs flow-ci early

clean:
	rm -rf build/*
