include tools/tools.mk
include tools/checks_tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_BUILD ?= build/svd_engine
CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4

# INPUTS
# The layout and netlist of the flow by default; any placed or routed
# database, DEF or netlist can be given on the command line.
CHECK_RESULTS ?= $(RESULTS)
CHECK_ODB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_DEF ?= $(CHECK_RESULTS)/3_place.def
CHECK_NETLIST ?= $(NETLIST)
CHECK_SDC ?= constraints/svd_engine_func.sdc
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_MACROS := fakeram_256x128

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_SIM_MODELS := tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_L.sv

# check_verdict: report, exit status. A check passes only when its script exits 0
# and its report ends in a pass, so a crash or a missing report fails.
check_verdict = cat $(1) 2>/dev/null || tail -20 $(1:.rpt=.log); \
    [ $(2) -eq 0 ] && tail -n 1 $(1) 2>/dev/null | grep -qx 'result: PASS'

# fault_verdict: report, exit status, pattern of the expected FAIL line
fault_verdict = if [ $(2) -ne 0 ] && grep -q '^FAIL.*$(3)' $(1) 2>/dev/null; then \
        echo "$(notdir $(1:.rpt=)): failed as expected"; grep -m 3 '^FAIL.*$(3)' $(1); \
    else echo "$(notdir $(1:.rpt=)): did not fail as expected (exit $(2))"; tail -20 $(1:.rpt=.log); exit 1; fi

# Per-script commands: report file, then the input that differs in a fault run
run_stage_slack = env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(2) CHECK_REPORT=$(1) \
    $(call run_pnr_script,scripts/stage_slack.tcl,$(CHECKS_THREADS)) > $(1:.rpt=.log) 2>&1
run_fanout_report = env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(2) CHECK_REPORT=$(1) \
    $(call run_pnr_script,scripts/fanout_report.tcl,$(CHECKS_THREADS)) > $(1:.rpt=.log) 2>&1
run_vt_share = $(PYTHON) scripts/vt_share.py $(2) $(addprefix --macro ,$(CHECK_MACROS)) --report $(1) > $(1:.rpt=.log) 2>&1
run_lane_latency = $(PYTHON) scripts/lane_latency.py $(2) --rtl $(3) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
    --liberty $(CHECK_LIB_DIR)/fakeram_256x128.lib $(addprefix --macro ,$(CHECK_MACROS)) --report $(1) > $(1:.rpt=.log) 2>&1
run_reset_xcheck = env SIM_COMMAND='$(call sim_command,reset_xcheck_tb,$(CHECKS_THREADS))' \
    sh scripts/reset_xcheck.sh $(1) $(2) $(CHECK_SIM_MODELS) tb/reset_xcheck_tb.sv > $(1:.rpt=.log.run) 2>&1

OWN_CHECKS := check-stage-slack check-fanout check-vt check-lane-latency check-reset-x

.PHONY: own-checks $(OWN_CHECKS) check-faults fault-stage-slack fault-fanout fault-vt fault-lane-latency fault-reset-x

# OWN CHECKS
# Every check runs even when an earlier one fails; the summary tells which failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

check-stage-slack:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/stage_slack.rpt
	@$(call run_stage_slack,$(CHECKS_BUILD)/stage_slack.rpt,$(CHECK_SDC)); \
	    status=$$?; $(call check_verdict,$(CHECKS_BUILD)/stage_slack.rpt,$$status)

check-fanout:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/fanout.rpt
	@$(call run_fanout_report,$(CHECKS_BUILD)/fanout.rpt,$(CHECK_ODB)); \
	    status=$$?; $(call check_verdict,$(CHECKS_BUILD)/fanout.rpt,$$status)

check-vt:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/vt_share.rpt
	@$(call run_vt_share,$(CHECKS_BUILD)/vt_share.rpt,$(CHECK_DEF)); \
	    status=$$?; $(call check_verdict,$(CHECKS_BUILD)/vt_share.rpt,$$status)

check-lane-latency:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/lane_latency.rpt
	@$(call run_lane_latency,$(CHECKS_BUILD)/lane_latency.rpt,$(CHECK_NETLIST),rtl); \
	    status=$$?; $(call check_verdict,$(CHECKS_BUILD)/lane_latency.rpt,$$status)

check-reset-x:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/reset_xcheck.rpt
	@$(call run_reset_xcheck,$(CHECKS_BUILD)/reset_xcheck.rpt,$(CHECK_RTL_FILES)); \
	    status=$$?; $(call check_verdict,$(CHECKS_BUILD)/reset_xcheck.rpt,$$status)

# FAULTS
# Each script runs once on a bad input made from the real one by a recipe
# in tests/check_faults, and must fail for the reason the fault gives.
CHECK_FAULTS := $(CHECKS_BUILD)/faults
CHECK_FAULT_RECIPES := tests/check_faults

check-faults: fault-stage-slack fault-fanout fault-vt fault-lane-latency fault-reset-x
	@echo "check faults: every script failed on its bad input"

# A clock of twice the period leaves every stage far above the slack window.
fault-stage-slack:
	@mkdir -p $(CHECK_FAULTS)/constraints && rm -f $(CHECK_FAULTS)/stage_slack.rpt
	cp constraints/svd_engine_func.sdc constraints/svd_engine_common.sdc $(CHECK_FAULTS)/constraints/
	sed -i -f $(CHECK_FAULT_RECIPES)/stage_slack_slow_clock.sed $(CHECK_FAULTS)/constraints/svd_engine_func.sdc
	! cmp -s constraints/svd_engine_func.sdc $(CHECK_FAULTS)/constraints/svd_engine_func.sdc
	@$(call run_stage_slack,$(CHECK_FAULTS)/stage_slack.rpt,$(CHECK_FAULTS)/constraints/svd_engine_func.sdc); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/stage_slack.rpt,$$status,above 105 ps)

# Thirty extra buffers on the output of one operand register of lane 0.
fault-fanout:
	@mkdir -p $(CHECK_FAULTS) && rm -f $(CHECK_FAULTS)/fanout.rpt $(CHECK_FAULTS)/fanout_overload.odb
	env FAULT_IN=$(CHECK_ODB) FAULT_OUT=$(CHECK_FAULTS)/fanout_overload.odb \
	    $(call run_pnr_script,$(CHECK_FAULT_RECIPES)/fanout_overload.tcl,$(CHECKS_THREADS)) > $(CHECK_FAULTS)/fanout_overload.log 2>&1
	@$(call run_fanout_report,$(CHECK_FAULTS)/fanout.rpt,$(CHECK_FAULTS)/fanout_overload.odb); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/fanout.rpt,$$status,u_core.u_lane0.operand_p0\[0\]\$$.* drives)

# Every LVT and RVT cell of the layout turned into its SLVT twin.
fault-vt:
	@mkdir -p $(CHECK_FAULTS) && rm -f $(CHECK_FAULTS)/vt_share.rpt
	sed -f $(CHECK_FAULT_RECIPES)/vt_all_slvt.sed $(CHECK_DEF) > $(CHECK_FAULTS)/vt_all_slvt.def
	@$(call run_vt_share,$(CHECK_FAULTS)/vt_share.rpt,$(CHECK_FAULTS)/vt_all_slvt.def); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/vt_share.rpt,$$status,SLVT share .* over 25%)

# A fourth adder stage lengthens both lanes by one cycle.
LATENCY_FAULT_RTL := $(CHECK_FAULTS)/latency_rtl
fault-lane-latency:
	@mkdir -p $(LATENCY_FAULT_RTL) && rm -f $(CHECK_FAULTS)/lane_latency.rpt
	cp $(CHECK_RTL_FILES) $(LATENCY_FAULT_RTL)/
	sed -i -f $(CHECK_FAULT_RECIPES)/lane_latency_add_stage.sed $(LATENCY_FAULT_RTL)/svd_lane.sv
	! cmp -s $(RTL_DIR)/svd_lane.sv $(LATENCY_FAULT_RTL)/svd_lane.sv
	$(call run_synthesis,svd_engine,$(addprefix $(LATENCY_FAULT_RTL)/,$(notdir $(CHECK_RTL_FILES))),$(CHECK_SDC),$(CHECK_FAULTS)/latency_synth,$(CHECKS_THREADS))
	@$(call run_lane_latency,$(CHECK_FAULTS)/lane_latency.rpt,$(CHECK_FAULTS)/latency_synth/svd_engine.v,$(LATENCY_FAULT_RTL)); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/lane_latency.rpt,$$status,latency 12 for row 2k)

# load_ready's state register loses its reset.
RESET_FAULT_RTL := $(CHECK_FAULTS)/reset_rtl
fault-reset-x:
	@mkdir -p $(RESET_FAULT_RTL) && rm -f $(CHECK_FAULTS)/reset_xcheck.rpt
	cp $(CHECK_RTL_FILES) $(RESET_FAULT_RTL)/
	sed -i -f $(CHECK_FAULT_RECIPES)/reset_xcheck_load_ready.sed $(RESET_FAULT_RTL)/svd_load.sv
	! cmp -s $(RTL_DIR)/svd_load.sv $(RESET_FAULT_RTL)/svd_load.sv
	@$(call run_reset_xcheck,$(CHECK_FAULTS)/reset_xcheck.rpt,$(addprefix $(RESET_FAULT_RTL)/,$(notdir $(CHECK_RTL_FILES)))); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/reset_xcheck.rpt,$$status,load_ready unknown)

# HOLD CELLS AND CELL AREA
# Figures of the routed layout rather than a check: the hold cells by the
# sink they stand in front of, the SRAM clocks against their registers, and
# the cell area by class. A script fails only where its figures cannot hold:
# a hold cell without a sink class, no hold cell at all, or classes that miss
# the cell area by more than 0.1 um2. The power and SRAM clock tables need
# the extraction beside the database; without one they are not run, and the
# report says so.
HOLD_CHECK_ODB = $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(CHECK_RESULTS)/6_final.odb)
CHECK_SPEF ?= $(wildcard $(basename $(HOLD_CHECK_ODB)).spef)

# report file, database, parasitics (may be empty)
run_hold_cells = env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(CHECK_SDC) CHECK_REPORT=$(1) \
    CHECK_CHAINS=$(dir $(1))hold_chains.txt $(call run_pnr_script,scripts/hold_cells.tcl,$(CHECKS_THREADS)) > $(1:.rpt=.log) 2>&1
run_cell_area = env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(2) CHECK_REPORT=$(1) \
    $(call run_pnr_script,scripts/cell_area.tcl,$(CHECKS_THREADS)) > $(1:.rpt=.log) 2>&1

.PHONY: report-hold-cells fault-hold-cells

report-hold-cells:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/hold_cells.rpt $(CHECKS_BUILD)/hold_chains.txt $(CHECKS_BUILD)/cell_area.rpt
	@$(call run_hold_cells,$(CHECKS_BUILD)/hold_cells.rpt,$(HOLD_CHECK_ODB),$(CHECK_SPEF)); hold=$$?; \
	    $(call run_cell_area,$(CHECKS_BUILD)/cell_area.rpt,$(HOLD_CHECK_ODB)); area=$$?; \
	    $(call check_verdict,$(CHECKS_BUILD)/hold_cells.rpt,$$hold); hold=$$?; \
	    $(call check_verdict,$(CHECKS_BUILD)/cell_area.rpt,$$area) && [ $$hold -eq 0 ]

# One hold cell's output left open, and a cell without a timing view ten
# hold cells wide. Neither script needs the extraction for its verdict.
fault-hold-cells:
	@mkdir -p $(CHECK_FAULTS) && rm -f $(CHECK_FAULTS)/hold_cells.rpt $(CHECK_FAULTS)/cell_area.rpt $(CHECK_FAULTS)/hold_cell_open.odb
	env FAULT_IN=$(HOLD_CHECK_ODB) FAULT_OUT=$(CHECK_FAULTS)/hold_cell_open.odb \
	    $(call run_pnr_script,$(CHECK_FAULT_RECIPES)/hold_cell_open.tcl,$(CHECKS_THREADS)) > $(CHECK_FAULTS)/hold_cell_open.log 2>&1
	@$(call run_hold_cells,$(CHECK_FAULTS)/hold_cells.rpt,$(CHECK_FAULTS)/hold_cell_open.odb,); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/hold_cells.rpt,$$status,drives no pin)
	@$(call run_cell_area,$(CHECK_FAULTS)/cell_area.rpt,$(CHECK_FAULTS)/hold_cell_open.odb); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/cell_area.rpt,$$status,classes add up to)

# WORST PATHS BY CLASS
# Setup at SS and hold at FF of each class of path (stream ports, register
# port, SRAM reads and writes, arithmetic stages, crossings, the rest), each
# corner in a session of its own. A class that matches no path fails.
PATH_CHECK_SPEF ?= $(basename $(HOLD_CHECK_ODB)).spef

# run_path_classes: report, corner, extra environment. Both corners append to
# one report and one log.
run_path_classes = env FLOW_HOME=$(FLOW_HOME) CORNER=$(2) CHECK_ODB=$(HOLD_CHECK_ODB) CHECK_SPEF=$(PATH_CHECK_SPEF) REPORT=$(1) $(3) \
    $(call run_pnr_script,scripts/path_classes.tcl,$(CHECKS_THREADS)) >> $(1:.rpt=.log) 2>&1

.PHONY: report-path-classes fault-path-classes

report-path-classes:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(addprefix $(CHECKS_BUILD)/path_classes,.rpt .paths .log)
	@$(call run_path_classes,$(CHECKS_BUILD)/path_classes.rpt,slow); slow=$$?; \
	    $(call run_path_classes,$(CHECKS_BUILD)/path_classes.rpt,fast); fast=$$?; \
	    status=$$((slow | fast)); $(call check_verdict,$(CHECKS_BUILD)/path_classes.rpt,$$status)

# The rotation unit's prefix misspelled, so it matches no register.
fault-path-classes:
	@mkdir -p $(CHECK_FAULTS) && rm -f $(addprefix $(CHECK_FAULTS)/path_classes,.rpt .paths .log)
	@$(call run_path_classes,$(CHECK_FAULTS)/path_classes.rpt,slow,ARITHMETIC_PREFIXES='u_core.u_lane0 u_core.u_lane1 u_core.u_angle.u_rotator'); \
	    status=$$?; $(call fault_verdict,$(CHECK_FAULTS)/path_classes.rpt,$$status,prefix u_core.u_angle.u_rotator matches no register)
