include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

TOP := svd_engine
DESIGN_BUILD ?= build/$(TOP)
SYNTH_DIR := $(DESIGN_BUILD)/synth
STAMPS := $(DESIGN_BUILD)/stamps
RESULTS := $(DESIGN_BUILD)/results/asap7/$(TOP)/base
REPORTS := $(DESIGN_BUILD)/reports/asap7/$(TOP)/base
NETLIST := $(SYNTH_DIR)/$(TOP).v

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FILES := constraints/svd_engine_func.sdc constraints/svd_engine_shift.sdc constraints/svd_engine_common.sdc

# Cells the layout must not add. The platform's list is replaced on the
# command line, since its config overwrites a design's. SDFH stays free so
# that repair can size the scan flops.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(DESIGN_BUILD)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: each stamp
# holds the hashes of a stage's files and settings, and is rewritten only
# when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FLOORPLAN_FILES := flow/memory_row.tcl flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/keepout.tcl \
    flow/floorplan_post.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CHANNEL_WIDTH LAYOUT_DONT_USE FLOW_THREADS
PLACE_SETTINGS := LAYOUT_DONT_USE FLOW_THREADS
show_settings = printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))')

# Settings in flow/config.mk go by stage: everything above its PLACEMENT
# section belongs to the floorplan, and each later section to its own stage.
config_before = awk '/^\# $(1)$$/ { exit } { print }' flow/config.mk
config_section = awk '/^\# [A-Z]+$$/ { on = ($$0 == "\# $(1)") } on' flow/config.mk

.PHONY: synth floorplan place power-sources check-floorplan check-floorplan-fault FORCE

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,sha256sum $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk; \
	    echo '$(SYNTH_VERSION) $(SYNTH_EFFORT)')

$(NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(TOP),$(RTL_FILES),constraints/svd_engine_func.sdc,$(SYNTH_DIR),$(FLOW_THREADS))

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.def

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,sha256sum $(NETLIST) $(SDC_FILES) $(FLOORPLAN_FILES); $(call config_before,PLACEMENT); \
	    $(call show_settings,$(FLOORPLAN_SETTINGS)); echo '$(PNR_VERSION)')

# The flow reads the functional constraints with scan_en free, so that shift
# paths get hold repair as well.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	printf 'set flow_scan_free 1\nsource %s\n' $(abspath constraints/svd_engine_func.sdc) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
	env DESIGN_ODB=$< DESIGN_DEF=$@ $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

# PLACEMENT
place: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.rpt

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,cat $(STAMPS)/floorplan.sha; $(call config_section,PLACEMENT); \
	    $(call show_settings,$(PLACE_SETTINGS)))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	env DESIGN_ODB=$< DESIGN_DEF=$@ $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl $(SDC_FILES)
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$< REPORT=$@ \
	    $(call run_pnr_script,flow/report_timing.tcl,$(FLOW_THREADS))
	cat $(REPORTS)/3_place_summary.txt

# POWER SOURCES
# The bumps' feed points for signoff's [power] table, from the floorplan's grid.
power-sources: $(RESULTS)/2_floorplan.def
	env FLOW_HOME=$(FLOW_HOME) SOURCES_DEF=$< SOURCES_OUT=$(DESIGN_BUILD)/power_sources.toml \
	    openroad -exit flow/bump_sources.tcl
	cat $(DESIGN_BUILD)/power_sources.toml

# FLOORPLAN CHECK
# The check runs on the placed DEF. check-floorplan-fault moves one cell into
# the keep-out and passes only if the check then fails on the keep-out.
check-floorplan: $(RESULTS)/3_place.def
	env FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

check-floorplan-fault: $(RESULTS)/3_place.def
	mkdir -p $(DESIGN_BUILD)/check
	awk '!done && / \+ PLACED \( / { sub(/\( [0-9]+ [0-9]+ \)/, "( 10000 10000 )"); done = 1 } { print }' \
	    $< > $(DESIGN_BUILD)/check/keepout_fault.def
	env FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(DESIGN_BUILD)/check/keepout_fault.def \
	    openroad -exit scripts/check_floorplan.tcl > $(DESIGN_BUILD)/check/keepout_fault.log 2>&1; \
	    status=$$?; grep -A2 '^FAIL keep-out' $(DESIGN_BUILD)/check/keepout_fault.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL keep-out' $(DESIGN_BUILD)/check/keepout_fault.log; then \
	        echo "keep-out fault: caught"; else echo "keep-out fault: not caught (exit $$status)"; exit 1; fi
