PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

include flow/flow.mk

# Release 1.4 signs off with its own configuration, and release 1.3 alone
# with FLOW_VARIANT=base.
CONFIG := signoff/svd_engine$(if $(filter base,$(FLOW_VARIANT)),_base).toml
SIGNOFF_NAME := svd_engine$(if $(filter base,$(FLOW_VARIANT)),-base)
include tools/verify.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/power.mk
-include scripts/status_mutants.mk
-include scripts/spares.mk
-include scripts/write_ignored_mutants.mk

# The patched source comes first wherever the RTL or the bench is read.
$(addprefix unit-,$(UNIT_RUNS)) bench-run status-mutant-clean $(addprefix status-mutant-,$(STATUS_MUTANTS)) \
    check-reset-x fault-lane-latency fault-reset-x: $(SOURCE_READY)

.PHONY: all test model-test cases-check unit function early slack-gate slack-gate-fault route-gate route-gate-fault \
    floorplan-gate signoff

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
# The sign-off command's function checks, in a folder of their own.
function: $(SOURCE_READY)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED LAYOUT
early: $(BASE_RESULTS)/3_place.def $(SOURCE_READY)
	$(SIGNOFF) run $(CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# Negative slack after placement fails unless signoff/pending lists it.
slack-gate: $(BASE_REPORTS)/3_place_timing.rpt
	$(PYTHON) scripts/slack_gate.py $(BASE_REPORTS)/3_place_summary.txt signoff/pending

# The gate is seen to fail on a summary with a negative slack and no pending row.
slack-gate-fault:
	mkdir -p build/integ
	printf 'setup WNS at SS   -5.0 ps\n' > build/integ/fault_summary.txt
	: > build/integ/fault_pending
	if $(PYTHON) scripts/slack_gate.py build/integ/fault_summary.txt build/integ/fault_pending; then \
	    echo "slack gate: fault not caught"; exit 1; else echo "slack gate: fault caught"; fi

# Negative slack, router violations, global route overflow, unrouted nets
# and open supply pins after routing fail unless signoff/pending lists them.
route-gate: $(REPORTS)/6_final_summary.txt
	$(PYTHON) scripts/slack_gate.py $< signoff/pending --routed

# The routed gate is seen to fail on a summary with router violations.
route-gate-fault: $(REPORTS)/6_final_summary.txt
	mkdir -p build/integ
	sed 's/^router DRC violations .*/router DRC violations    3/' $< > build/integ/fault_route_summary.txt
	if $(PYTHON) scripts/slack_gate.py build/integ/fault_route_summary.txt signoff/pending --routed; then \
	    echo "route gate: fault not caught"; exit 1; else echo "route gate: fault caught"; fi

# The floorplan check on the routed layout, with its listed misses accepted.
floorplan-gate: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) scripts/own_gate.py floorplan signoff/pending $(MAKE) --no-print-directory check-floorplan

# CI
# The flow runs at full size through detailed routing, and the checks read
# its routed layout and last netlist.
test: model-test cases-check unit status-mutants write-ignored-mutants reset-random function place early slack-gate slack-gate-fault \
    final route-gate route-gate-fault floorplan-gate check-floorplan-fault report-spares report-spares-fault check-scan \
    check-scan-fault eqcheck eqcheck-fault

# FULL SIGN-OFF
# The layout is rebuilt to GDS where its inputs changed and the hand-off
# views are written from it, then the sign-off command runs, then the
# project's own checks on the routed layout. Every part runs even when an
# earlier one fails. Sign-off reads the variant's synthesized netlist
# (files.synth), which the ECO's layout does not use.
SIGNOFF_OWN := own-checks check-floorplan report-spares check-scan check-abstract check-views-sdc
SIGNOFF_OWN_SETTINGS := CHECK_ODB=$(RESULTS)/6_final.odb CHECK_DEF=$(RESULTS)/6_final.def

signoff: final views $(SOURCE_READY) $(NETLIST)
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) || failed="$$failed signoff"; \
	for target in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$target $(SIGNOFF_OWN_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff: all passed"
