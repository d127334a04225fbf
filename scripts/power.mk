ifndef POWER_MK
POWER_MK := 1

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_BUILD ?= build/svd_engine
POWER_BUILD ?= build/power
POWER_THREADS ?= 4
POWER_DEPTH ?= 3

# INPUTS
# The power table and pin activity of a sign-off run, and the routed layout
# that run signed off. The layout files are read where they lie and are no
# prerequisites, so that make never rebuilds a flow stage for these targets.
SIGNOFF_RUN ?= build/signoff/fb-full
POWER_TABLE ?= $(SIGNOFF_RUN)/power/instances.tsv
POWER_ACTIVITY ?= $(SIGNOFF_RUN)/activity/activity.tcl
POWER_SIGNOFF_REPORT ?= $(SIGNOFF_RUN)/report.json
POWER_LIMITS ?= signoff/svd_engine.limits.toml
POWER_RESULTS ?= $(RESULTS)
POWER_ODB ?= $(POWER_RESULTS)/6_final.odb
POWER_DEF ?= $(POWER_RESULTS)/6_final.def
POWER_SPEF ?= $(POWER_RESULTS)/6_final.spef
POWER_SDC ?= constraints/svd_engine_func.sdc
POWER_SIGNOFF_FILES := $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_SIGNOFF_REPORT) $(POWER_LIMITS)

# power_groups: report, table, further options
power_groups = $(PYTHON) scripts/power_groups.py $(2) --def $(POWER_DEF) --signoff-report $(POWER_SIGNOFF_REPORT) \
    --limits $(POWER_LIMITS) --depth $(POWER_DEPTH) --report $(1) $(3) > $(1:.rpt=.log) 2>&1

# power_verdict: report, exit status
power_verdict = cat $(1) 2>/dev/null || tail -20 $(1:.rpt=.log); \
    [ $(2) -eq 0 ] && tail -n 1 $(1) 2>/dev/null | grep -qx 'result: PASS'

.PHONY: report-power-groups report-gating fault-power-groups

# POWER BY GROUP
# The layout program reports the same layout on the same activity, on the
# flow's own extraction, and both tables are grouped side by side.
report-power-groups: $(POWER_SIGNOFF_FILES) scripts/power_groups.py flow/power_report.tcl $(POWER_SDC)
	@mkdir -p $(POWER_BUILD)/layout && rm -f $(POWER_BUILD)/power_groups.rpt $(POWER_BUILD)/layout/instances.tsv
	@env FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_BUILD)/layout \
	    $(call run_pnr_script,flow/power_report.tcl,$(POWER_THREADS)) > $(POWER_BUILD)/layout/power_report.log 2>&1 \
	    || { tail -20 $(POWER_BUILD)/layout/power_report.log; exit 1; }
	@grep '^power report:' $(POWER_BUILD)/layout/power_report.log
	@$(call power_groups,$(POWER_BUILD)/power_groups.rpt,$(POWER_TABLE),--layout-table $(POWER_BUILD)/layout/instances.tsv \
	    --layout-summary $(POWER_BUILD)/layout/report_power.json); \
	    status=$$?; $(call power_verdict,$(POWER_BUILD)/power_groups.rpt,$$status)

# CLOCK GATING COVERAGE
report-gating: $(POWER_SIGNOFF_FILES) scripts/gating_coverage.py scripts/power_groups.py
	@mkdir -p $(POWER_BUILD) && rm -f $(POWER_BUILD)/gating.rpt
	@$(PYTHON) scripts/gating_coverage.py $(POWER_TABLE) --activity $(POWER_ACTIVITY) --def $(POWER_DEF) \
	    --depth $(POWER_DEPTH) --report $(POWER_BUILD)/gating.rpt > $(POWER_BUILD)/gating.log 2>&1; \
	    status=$$?; $(call power_verdict,$(POWER_BUILD)/gating.rpt,$$status)

# FAULT
# A copy of the table without the first SRAM row, about 4 mW, must fail on
# its sum against the sign-off total and on the layout cell left without a
# row.
fault-power-groups: $(POWER_SIGNOFF_FILES) scripts/power_groups.py
	@mkdir -p $(POWER_BUILD)/fault && rm -f $(POWER_BUILD)/fault/power_groups.rpt
	@awk -F '\t' 'done || $$2 != "fakeram_256x128" { print; next } { done = 1 }' $(POWER_TABLE) \
	    > $(POWER_BUILD)/fault/instances.tsv
	@$(call power_groups,$(POWER_BUILD)/fault/power_groups.rpt,$(POWER_BUILD)/fault/instances.tsv,); status=$$?; \
	    report=$(POWER_BUILD)/fault/power_groups.rpt; grep '^FAIL' $$report || tail -20 $${report%.rpt}.log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL groups add up to' $$report \
	        && grep -q '^FAIL 1 layout cells without a row' $$report; then \
	        echo "power groups fault: caught"; else echo "power groups fault: not caught (exit $$status)"; exit 1; fi

endif
