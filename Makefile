PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/svd_engine.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tools/verify.mk
-include scripts/checks.mk

.PHONY: all test model-test cases-check unit function early slack-gate slack-gate-fault floorplan-gate signoff

all: place

# MODEL AND GENERATED INPUTS
model-test:
	$(PYTHON) -m unittest model.test_fp model.test_vectors model.test_tournament model.test_svd model.test_cases

# The committed vector and case files must equal a fresh run of their generators.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	cp -r tests/cases build/cases/committed
	$(PYTHON) -m model.fp_vectors
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/divsqrt_vectors.py
	$(PYTHON) tests/fp_unit_vectors.py
	$(PYTHON) tests/lane_vectors.py
	$(PYTHON) tests/angle_vectors.py
	diff -r build/cases/committed tests/cases

# FUNCTION
# The sign-off command's function checks, each in a folder of its own.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
early: $(RESULTS)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# Negative slack after placement fails unless signoff/pending lists it.
slack-gate: $(REPORTS)/3_place_timing.rpt
	$(PYTHON) scripts/slack_gate.py $(REPORTS)/3_place_summary.txt signoff/pending

# The gate is seen to fail on a summary with a negative slack and no pending row.
slack-gate-fault:
	mkdir -p build/integ
	printf 'setup WNS at SS   -5.0 ps\n' > build/integ/fault_summary.txt
	: > build/integ/fault_pending
	if $(PYTHON) scripts/slack_gate.py build/integ/fault_summary.txt build/integ/fault_pending; then \
	    echo "slack gate: fault not caught"; exit 1; else echo "slack gate: fault caught"; fi

# The floorplan check in CI, with its listed misses accepted.
floorplan-gate: $(RESULTS)/3_place.def
	$(PYTHON) scripts/own_gate.py floorplan signoff/pending $(MAKE) --no-print-directory check-floorplan

# CI
test: model-test cases-check unit function place early floorplan-gate check-floorplan-fault slack-gate slack-gate-fault eqcheck eqcheck-fault

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/svd_engine
