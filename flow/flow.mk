include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PYTHON ?= python3

TOP := svd_engine
DESIGN_BUILD ?= build/$(TOP)

# RELEASES
# Release 1.3 is the flow from the RTL to the routed layout (variant base).
# Release 1.4 (variant eco) is release 1.3's routed database with a
# metal-only ECO: its RTL and testbench are release 1.3's with the patches in
# eco/ applied, in a copy under build/eco/src.
FLOW_VARIANT ?= eco
variant_folder = $(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
SYNTH_DIR := $(DESIGN_BUILD)/synth$(variant_folder)
STAMPS := $(DESIGN_BUILD)/stamps$(variant_folder)
RESULTS := $(DESIGN_BUILD)/results/asap7/$(TOP)/$(FLOW_VARIANT)
REPORTS := $(DESIGN_BUILD)/reports/asap7/$(TOP)/$(FLOW_VARIANT)
LOGS := $(DESIGN_BUILD)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
NETLIST := $(SYNTH_DIR)/$(TOP).v
BASE_RESULTS := $(DESIGN_BUILD)/results/asap7/$(TOP)/base
BASE_REPORTS := $(DESIGN_BUILD)/reports/asap7/$(TOP)/base
BASE_NETLIST := $(DESIGN_BUILD)/synth/$(TOP).v

ECO_SOURCE := build/eco/src
ECO_PATCHES := eco/release-1.4-rtl.patch eco/release-1.4-tb.patch
ifeq ($(FLOW_VARIANT),base)
DESIGN_JSON := design.json
SOURCE_ROOT := .
SOURCE_READY :=
else
DESIGN_JSON := eco/design.json
SOURCE_ROOT := $(ECO_SOURCE)
SOURCE_READY := $(ECO_SOURCE)/applied
endif
RTL_DIR := $(SOURCE_ROOT)/rtl
TB_DIR := $(SOURCE_ROOT)/tb
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := constraints/svd_engine_func.sdc constraints/svd_engine_shift.sdc constraints/svd_engine_common.sdc

# Cells the layout must not add. The list goes on the command line, since
# the platform's config overwrites a design's, and the stock flow passes only
# command-line variables on to the make of each stage. The RVT full adder is
# far too slow on the wires of a placed multiplier tree. The platform's bar
# on the small *xp* and *x1p* sizes, which it sets to ease congestion, is
# lifted: with it the layout took 3.7% more cell area and lost setup on the
# SRAM read paths, and without it the router, sign-off's DRC and LVS and its
# slew and capacitance checks pass (runs/closure-margin.rst).
LAYOUT_DONT_USE := FAx1_ASAP7_75t_R

# SPARE CELLS
# The band's clusters keep every logic cell within SPARE_BAND_PITCH um
# (Manhattan) of a cluster centre. The netlist of release 1.2 left no room
# under 62% for the spares (runs/release-1.3.rst), so the band takes the
# widest pitch that the plan allows, and its clusters go without XOR2x1 and
# one BUFx2 (SPARE_BAND_REDUCED). The channel and strip clusters stay whole.
SPARE_BAND_PITCH ?= 60
SPARE_BAND_REDUCED ?= 1

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(DESIGN_BUILD)) FLOW_VARIANT=$(FLOW_VARIANT) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    SCAN_CHAINS=$(abspath $(RESULTS))/scan_chains.txt \
    SPARE_BAND_PITCH=$(SPARE_BAND_PITCH) SPARE_BAND_REDUCED=$(SPARE_BAND_REDUCED)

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
    flow/floorplan_pre.tcl flow/floorplan_post.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CHANNEL_WIDTH LAYOUT_DONT_USE FLOW_THREADS
PLACE_FILES := flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl flow/port_buffers.tcl
PLACE_SETTINGS := LAYOUT_DONT_USE FLOW_THREADS SPARE_BAND_PITCH SPARE_BAND_REDUCED
CTS_FILES := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/clock_nets.tcl
CLOCK_WIRE_LAYERS ?= M4 M3
GRT_FILES := flow/grt_pre.tcl
FINAL_FILES := flow/final_pre.tcl flow/write_def.tcl
show_settings = printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))')

# Settings in flow/config.mk go by stage: everything above its PLACEMENT
# section belongs to the floorplan, and each later section to its own stage.
config_before = awk '/^\# $(1)$$/ { exit } { print }' flow/config.mk
config_section = awk '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# $(1)") } on' flow/config.mk

.PHONY: synth floorplan place cts grt route final power-sources check-floorplan check-floorplan-fault FORCE

# PATCHED SOURCE
# The ECO's RTL and testbench: a copy of rtl/ and tb/ with the patches applied.
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/cells/*.sv)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

ifneq ($(FLOW_VARIANT),base)
$(RTL_FILES): $(SOURCE_READY) ;
endif

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.sha: $(SOURCE_READY) FORCE
	$(call stamp,sha256sum $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIKE); \
	    echo '$(SYNTH_VERSION) $(SYNTH_EFFORT)')

$(NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(TOP),$(RTL_FILES),constraints/svd_engine_func.sdc,$(SYNTH_DIR),$(FLOW_THREADS))

# clock_report: database, report, parasitics (empty for the placement estimate)
define clock_report
	rm -f $(2)
	for corner in slow fast; do \
	    env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(1) REPORT=$(2) CORNER=$$corner SPEF=$(3) CLOCK_WIRE_LAYERS='$(CLOCK_WIRE_LAYERS)' \
	        $(call run_pnr_script,flow/report_clock.tcl,$(FLOW_THREADS)) > $(2:.rpt=_$$corner.log) 2>&1 \
	        || { tail -20 $(2:.rpt=_$$corner.log); exit 1; }; \
	done
	cat $(2)
endef

ifeq ($(FLOW_VARIANT),base)
# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.def

# The netlist is hashed from its content alone, without its path, so that the
# same build under another folder name keeps its stages.
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,sha256sum < $(NETLIST); sha256sum $(SDC_FILES) $(FLOORPLAN_FILES); $(call config_before,PLACEMENT); \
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
	$(call stamp,cat $(STAMPS)/floorplan.sha; sha256sum $(PLACE_FILES); $(call config_section,PLACEMENT); \
	    $(call show_settings,$(PLACE_SETTINGS)))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	env DESIGN_ODB=$< DESIGN_DEF=$@ $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl $(SDC_FILES)
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$< REPORT=$@ \
	    $(call run_pnr_script,flow/report_timing.tcl,$(FLOW_THREADS))
	cat $(REPORTS)/3_place_summary.txt

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts_clock.rpt

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cat $(STAMPS)/place.sha; sha256sum $(CTS_FILES); $(call config_section,CLOCK TREE); \
	    $(call show_settings,CLOCK_WIRE_LAYERS CTS_ARGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(REPORTS)/4_cts_clock.rpt: $(RESULTS)/4_cts.odb flow/report_clock.tcl flow/read_corners.tcl flow/clock_nets.tcl $(SDC_FILES)
	$(call clock_report,$<,$@,)

# GLOBAL ROUTE
# The router stops on overflow, so detailed routing starts only from a
# global route without it.
grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_grt.png

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,cat $(STAMPS)/cts.sha; sha256sum $(GRT_FILES); $(call config_section,GLOBAL ROUTE))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# DETAILED ROUTE, ANTENNAS AND FILLER CELLS
route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,cat $(STAMPS)/grt.sha; $(call config_section,DETAILED ROUTE))

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# PORT REGISTER CLOCK ECO
# On the routed database, the leaf buffers of the core_clk registers on port
# paths are driven from other tree nets where extraction finds them far from
# the mean arrival. The result takes the place of the flow's 5_route.odb.
ECO_FILES := flow/eco_port_clock.tcl flow/read_corners.tcl flow/clock_nets.tcl

$(STAMPS)/eco.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,cat $(STAMPS)/route.sha; sha256sum $(ECO_FILES) $(SDC_FILES))

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	mkdir -p $(DESIGN_BUILD)/eco
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/5_3_fillcell.odb ECO_ODB=$@ ECO_DIR=$(DESIGN_BUILD)/eco \
	    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	    ECO_DRC=$(REPORTS)/5_route_drc.rpt $(call run_pnr_script,flow/eco_port_clock.tcl,$(FLOW_THREADS)) \
	    > $(LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	grep -E 'port clock ECO: .*(before|after),' $(LOGS)/5_4_eco.log

# FINAL REPORT AND GDS
# The flow writes its DEF without routing obstructions and streams the GDS
# from it. The DEF is then written again from the database, with the
# keep-out's obstructions, which the floorplan check and the chip read.
final: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(REPORTS)/6_final_summary.txt $(REPORTS)/4_cts_clock.rpt \
    $(REPORTS)/6_final_clock.rpt

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,cat $(STAMPS)/eco.sha; sha256sum $(FINAL_FILES); $(call config_section,FINISHING))

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-final
	$(ORFS) do-gds
	env DESIGN_ODB=$@ DESIGN_DEF=$(RESULTS)/6_final.def $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

ECO_CHANGES :=

else
# RELEASE 1.3 LAYOUT
# The variant asks for release 1.3's results from a make of its own, which
# redoes only what changed.
BASE_TARGETS := $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/2_floorplan.def \
    $(BASE_RESULTS)/3_place.def $(BASE_REPORTS)/3_place_timing.rpt $(BASE_NETLIST)
$(BASE_TARGETS): FORCE
	$(MAKE) --no-print-directory FLOW_VARIANT=base $@

place: $(BASE_RESULTS)/3_place.def $(BASE_REPORTS)/3_place_timing.rpt

# BASE CHECK
# The ECO starts only from release 1.3's routed layout as released (build
# r19): its routed DEF must hash as that build's did.
BASE_DEF_HASH := eco/release-1.3-def.sha256

$(RESULTS)/base.sha: $(BASE_RESULTS)/6_final.def $(BASE_DEF_HASH)
	mkdir -p $(@D)
	cd $(BASE_RESULTS) && sha256sum --check --strict $(abspath $(BASE_DEF_HASH)) \
	    || { echo "base check: release 1.3's routed DEF differs from build r19's"; exit 1; }
	cp $(BASE_DEF_HASH) $@

# METAL-ONLY ECO
# The change list joins spare cells of release 1.3 to the design's nets, and
# the touched nets are routed again. The result takes the place of the
# flow's 6_1_fill.odb in this variant, with its own scan chain file.
ECO_CHANGES := eco/release-1.4.changes
METAL_ECO_FILES := flow/eco_metal.tcl flow/grt_pre.tcl $(ECO_CHANGES)

# The change in the names of the synthesis stages, from which the equivalence
# check's hints are written: the new register and its next state, and the new
# D input of cfg_rdata[9], whose old input it takes as eco$cfg_rdata_9_old.
EQ_HINT_CHANGE := eco/release-1.4-hints.v
EQ_HINT_REDIRECT := '\u_regs.cfg_rdata [9]' 'eco$$cfg_rdata_9'

$(STAMPS)/metal.sha: $(RESULTS)/base.sha FORCE
	$(call stamp,cat $(RESULTS)/base.sha; sha256sum $(METAL_ECO_FILES); $(call show_settings,FLOW_THREADS); \
	    echo '$(PNR_VERSION)')

$(RESULTS)/6_1_fill.odb: $(STAMPS)/metal.sha
	mkdir -p $(LOGS) $(REPORTS)
	env DESIGN_ODB=$(BASE_RESULTS)/6_final.odb ECO_CHANGES=$(ECO_CHANGES) ECO_ODB=$@ ECO_NETLIST=$(RESULTS)/6_1_eco.v \
	    ECO_DRC=$(REPORTS)/5_route_drc.rpt $(call run_pnr_script,flow/eco_metal.tcl,$(FLOW_THREADS)) \
	    > $(LOGS)/6_0_metal_eco.log 2>&1 || { tail -20 $(LOGS)/6_0_metal_eco.log; exit 1; }
	for name in 6_1_fill 6_final; do cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/$$name.sdc; done
	grep -E '^metal ECO: ' $(LOGS)/6_0_metal_eco.log

# The variant's one netlist of its own is the final one, which the
# equivalence check takes even before the flow has reached it.
EQ_STAGE ?= 6_final

# The chain lengths are traced in the ECO's netlist. A chain that gains or
# loses a flop changes its inversion, since the change adds no inverter.
$(RESULTS)/scan_chains.txt: $(RESULTS)/6_1_fill.odb scripts/eco_chains.py
	$(PYTHON) scripts/eco_chains.py $(BASE_RESULTS)/scan_chains.txt $(RESULTS)/6_1_eco.v $@

# FINAL REPORT AND GDS
# As in release 1.3, from the ECO's database.
final: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(REPORTS)/6_final_summary.txt $(REPORTS)/6_final_clock.rpt \
    $(RESULTS)/scan_chains.txt $(REPORTS)/6_final_wire.rpt $(REPORTS)/6_final_eco_paths.rpt

$(STAMPS)/final.sha: $(RESULTS)/6_1_fill.odb FORCE
	$(call stamp,cat $(STAMPS)/metal.sha; sha256sum $(FINAL_FILES); $(call config_section,FINISHING))

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-6_report
	$(ORFS) do-gds
	env DESIGN_ODB=$@ DESIGN_DEF=$(RESULTS)/6_final.def $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

# WIRE ADDED
# Wire and vias by layer on the nets that the ECO changed, against release
# 1.3's routed DEF. Fails on any change to the special nets or on M8 and M9.
$(REPORTS)/6_final_wire.rpt: $(RESULTS)/6_final.def $(BASE_RESULTS)/6_final.def scripts/eco_wire.py
	$(PYTHON) scripts/eco_wire.py $(BASE_RESULTS)/6_final.def $(RESULTS)/6_final.def > $@.partial \
	    || { cat $@.partial; exit 1; }
	mv $@.partial $@
	cat $@

# NEW PATHS
# Setup at SS and hold at FF through every net that the change joins, in
# each mode, on the flow's extraction.
$(REPORTS)/6_final_eco_paths.rpt: $(REPORTS)/6_final_summary.txt flow/report_eco_paths.tcl $(ECO_CHANGES)
	rm -f $@
	for mode in func shift; do \
	    env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef MODE=$$mode \
	        ECO_CHANGES=$(ECO_CHANGES) REPORT=$@ $(call run_pnr_script,flow/report_eco_paths.tcl,$(FLOW_THREADS)) \
	        > $(@:.rpt=_$$mode.log) 2>&1 || { tail -20 $(@:.rpt=_$$mode.log); exit 1; }; \
	done
	cat $@

# The routed layout with the spares in use marked
$(REPORTS)/6_final_eco.png: $(RESULTS)/6_final.def scripts/layout_image.py $(ECO_CHANGES)
	$(PYTHON) scripts/layout_image.py $(addprefix --mark ,$(shell awk '$$1 == "pin" && $$2 ~ /^spare_/ { print $$2 }' \
	    $(ECO_CHANGES) | sort -u)) $< $@ $(LAYOUT_LEFS)
endif

# The spare report checks the spares in use against the change list.
SPARE_CHANGES ?= $(ECO_CHANGES)

$(RESULTS)/6_final.def $(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb ;

$(REPORTS)/6_final_summary.txt: $(RESULTS)/6_final.odb flow/report_final.tcl flow/read_corners.tcl $(SDC_FILES)
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$< SUMMARY=$@ SPEF=$(RESULTS)/6_final.spef \
	    GRT_CONGESTION=$(BASE_REPORTS)/congestion_post_recover_power.rpt DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	    $(call run_pnr_script,flow/report_final.tcl,$(FLOW_THREADS)) > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); exit 1; }
	cat $@

$(REPORTS)/6_final_clock.rpt: $(REPORTS)/6_final_summary.txt flow/report_clock.tcl flow/clock_nets.tcl
	$(call clock_report,$(RESULTS)/6_final.odb,$@,$(RESULTS)/6_final.spef)

# LAYOUT DEF AND PICTURE OF THE LATER STAGES
# The technology, cell and SRAM LEFs, with which the open tools read a DEF
# (flow/read_layout.tcl)
LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# run_open_script: script, threads
run_open_script = env FLOW_HOME=$(FLOW_HOME) LAYOUT_LEFS='$(LAYOUT_LEFS)' openroad -threads $(2) -no_splash -exit $(1)

$(RESULTS)/4_cts.def $(RESULTS)/5_1_grt.def $(RESULTS)/5_route.def: $(RESULTS)/%.def: $(RESULTS)/%.odb
	env DESIGN_ODB=$< DESIGN_DEF=$@ $(call run_pnr_script,flow/write_def.tcl,$(FLOW_THREADS))

$(REPORTS)/%.png: $(RESULTS)/%.def scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $< $@ $(LAYOUT_LEFS)

# The routed layout with the spare cells marked
$(REPORTS)/6_final_spares.png: $(RESULTS)/6_final.def scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py --mark spare_ $< $@ $(LAYOUT_LEFS)

# POWER SOURCES
# The bumps' feed points for signoff's [power] table, from the floorplan's grid.
power-sources: $(RESULTS)/2_floorplan.def
	env SOURCES_DEF=$< SOURCES_OUT=$(DESIGN_BUILD)/power_sources.toml \
	    $(call run_open_script,flow/bump_sources.tcl,$(FLOW_THREADS))
	cat $(DESIGN_BUILD)/power_sources.toml

# FLOORPLAN CHECK
# The check runs on the routed DEF unless told otherwise.
# check-floorplan-fault moves one cell into the keep-out and passes only if
# the check then fails on the keep-out.
FLOORPLAN_CHECK_DEF ?= $(RESULTS)/6_final.def

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	env CHECK_DEF=$< $(call run_open_script,scripts/check_floorplan.tcl,$(FLOW_THREADS))

check-floorplan-fault: $(FLOORPLAN_CHECK_DEF)
	mkdir -p $(DESIGN_BUILD)/check
	awk '!done && / \+ PLACED \( / { sub(/\( [0-9]+ [0-9]+ \)/, "( 10000 10000 )"); done = 1 } { print }' \
	    $< > $(DESIGN_BUILD)/check/keepout_fault.def
	env CHECK_DEF=$(DESIGN_BUILD)/check/keepout_fault.def \
	    $(call run_open_script,scripts/check_floorplan.tcl,$(FLOW_THREADS)) > $(DESIGN_BUILD)/check/keepout_fault.log 2>&1; \
	    status=$$?; grep -A2 '^FAIL keep-out' $(DESIGN_BUILD)/check/keepout_fault.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL keep-out' $(DESIGN_BUILD)/check/keepout_fault.log; then \
	        echo "keep-out fault: caught"; else echo "keep-out fault: not caught (exit $$status)"; exit 1; fi

# HAND-OFF VIEWS
# GDS, abstract, Liberty at SS and FF, netlist, extracted parasitics and the
# constraints by mode, from the routed layout, with the per-stage slack and
# fanout reports of the same layout.
VIEWS ?= $(DESIGN_BUILD)/views
VIEW_MODES := func shift
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_SPEF := $(VIEWS)/$(TOP).spef
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef _slow.lib _fast.lib .v .spef) $(VIEW_SDC) \
    $(addprefix $(VIEWS)/,stage_slack.rpt fanout.rpt liberty_ports.rpt)

.PHONY: views views-commit check-views-sdc check-views-sdc-fault check-abstract check-abstract-fault

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

# PARASITICS
# The routed DEF is extracted by the open tool in the way sign-off does it,
# with the platform's rules and the via resistances of its setRC.tcl. On
# release 1.0 this gave sign-off's own SPEF line for line. The layout
# program's extraction (6_final.spef) has about 15% more net capacitance and
# put port slacks up to 14 ps away from sign-off's, so every view below is
# timed on this file.
def_settings = DESIGN_DEF=$(RESULTS)/6_final.def

$(VIEW_SPEF): $(RESULTS)/6_final.def flow/extract_views.tcl flow/read_layout.tcl
	mkdir -p $(@D)
	env $(def_settings) VIEW_SPEF_OUT=$@.partial \
	    $(call run_open_script,flow/extract_views.tcl,$(FLOW_THREADS)) > $(VIEWS)/extract.log 2>&1 \
	    || { tail -20 $(VIEWS)/extract.log; exit 1; }
	mv $@.partial $@

$(VIEWS)/$(TOP).v: $(RESULTS)/6_final.odb tools/write_netlist.tcl
	mkdir -p $(@D)
	env DESIGN_ODB=$< DESIGN_NETLIST=$@ $(call run_pnr_script,tools/write_netlist.tcl,$(FLOW_THREADS))

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib &: $(RESULTS)/6_final.odb $(VIEW_SPEF) flow/views.tcl flow/read_corners.tcl $(SDC_FILES)
	mkdir -p $(@D)
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$< SPEF=$(VIEW_SPEF) VIEW_CORNER=slow \
	    VIEW_LIB=$(VIEWS)/$(TOP)_slow.lib VIEW_LEF=$(VIEWS)/$(TOP).lef \
	    $(call run_pnr_script,flow/views.tcl,$(FLOW_THREADS)) > $(VIEWS)/views_slow.log 2>&1 \
	    || { tail -20 $(VIEWS)/views_slow.log; exit 1; }

$(VIEWS)/$(TOP)_fast.lib: $(RESULTS)/6_final.odb $(VIEW_SPEF) flow/views.tcl flow/read_corners.tcl $(SDC_FILES)
	mkdir -p $(@D)
	env FLOW_HOME=$(FLOW_HOME) DESIGN_ODB=$< SPEF=$(VIEW_SPEF) VIEW_CORNER=fast VIEW_LIB=$@ \
	    $(call run_pnr_script,flow/views.tcl,$(FLOW_THREADS)) > $(VIEWS)/views_fast.log 2>&1 \
	    || { tail -20 $(VIEWS)/views_fast.log; exit 1; }

$(VIEWS)/stage_slack.rpt: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-stage-slack CHECK_ODB=$< CHECKS_BUILD=$(VIEWS)/checks
	cp $(VIEWS)/checks/$(@F) $@

$(VIEWS)/fanout.rpt: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-fanout CHECK_ODB=$< CHECKS_BUILD=$(VIEWS)/checks
	cp $(VIEWS)/checks/$(@F) $@

# HAND-OFF CONSTRAINTS
# Each mode's SDC is written with every value resolved, in two sessions: the
# slow one keeps its -max port delays in a table, and the fast one writes the
# file with its own -min ones. Both run in the open tool on the routed DEF, in
# which the sign-off command's port-budget procedure chooses the reference
# registers as sign-off does in functional mode (flow/handoff_sdc.tcl). Shift
# mode takes the functional mode's reference registers at each corner, since
# the open tool passes no clock edge through the clock gates that shift mode
# holds open.
SDC_WORK := $(VIEWS)/sdc
VIEW_SDC_INPUTS := $(RESULTS)/6_final.def $(VIEW_SPEF) flow/handoff_sdc.tcl flow/read_corners.tcl \
    flow/read_layout.tcl $(SDC_FILES)

# handoff_sdc: mode, corner, further settings
define handoff_sdc
	env $(def_settings) SPEF=$(VIEW_SPEF) VIEW_CORNER=$(2) \
	    SDC_SOURCE=constraints/$(TOP)_$(1).sdc HANDOFF_TABLE=$(SDC_WORK)/$(1)_$(2).table $(3) \
	    $(if $(filter shift,$(1)),HANDOFF_REFERENCES=$(SDC_WORK)/func_$(2).table) \
	    $(call run_open_script,flow/handoff_sdc.tcl,$(FLOW_THREADS)) > $(SDC_WORK)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(SDC_WORK)/$(1)_$(2).log; exit 1; }
endef

$(SDC_WORK)/%_slow.table: $(VIEW_SDC_INPUTS)
	mkdir -p $(@D)
	$(call handoff_sdc,$*,slow,)

$(VIEWS)/$(TOP)_%.sdc: $(SDC_WORK)/%_slow.table $(VIEW_SDC_INPUTS)
	$(call handoff_sdc,$*,fast,HANDOFF_SLOW_TABLE=$< HANDOFF_SDC=$@)

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(SDC_WORK)/$(mode)_slow.table)

# The functional tables of each corner come first: the fast one is written
# with the functional SDC.
$(SDC_WORK)/shift_slow.table: $(SDC_WORK)/func_slow.table
$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/$(TOP)_func.sdc

# READ-BACK AGAINST SIGN-OFF
# Every port's slack is taken from each view and compared with the whole
# sign-off run's reports in SIGNOFF_TIMING (MODE/SS and MODE/FF): the hand-off
# SDC on the layout and, in a fresh session, on the hand-off netlist, and the
# Liberty views timed around the block with the functional SDC. Setup is read
# at SS and hold at FF. The bounds and the rule for inputs are in
# scripts/handoff_slack.py. In functional mode the inputs of the hand-off SDC
# must also read as the source constraints do within 1 ps, both timed in the
# open tool on the DEF (the source and resolved tables), which is how the
# values were resolved; shift mode has no such pair, since there the open tool
# leaves the registers behind the held-open clock gates untimed. The hand-off
# SDC and the netlist are timed by the layout program, which times those
# registers in shift mode too.
SIGNOFF_TIMING ?= build/signoff/svd_engine$(if $(filter base,$(FLOW_VARIANT)),-base)/timing
VIEW_SDC_RUNS := $(foreach mode,$(VIEW_MODES),$(mode)_slow $(mode)_fast)
VIEW_TABLES := $(foreach run,$(VIEW_SDC_RUNS),$(addprefix $(SDC_WORK)/$(run),.handoff.tsv .netlist.tsv)) \
    $(addprefix $(SDC_WORK)/func_,slow.source.tsv fast.source.tsv slow.resolved.tsv fast.resolved.tsv \
    slow.views.tsv fast.views.tsv)
run_mode = $(word 1,$(subst _, ,$*))
run_corner = $(word 2,$(subst _, ,$*))

# sdc_slack: corner, SDC, table, design settings, program (default the layout
# program's run_pnr_script)
define sdc_slack
	env FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(1) SLACK_SDC=$(2) SLACK_TSV=$(3) $(4) \
	    $(call $(or $(5),run_pnr_script),flow/sdc_slack.tcl,$(FLOW_THREADS)) > $(3:.tsv=.log) 2>&1 \
	    || { tail -20 $(3:.tsv=.log); exit 1; }
endef
layout_settings = DESIGN_ODB=$(RESULTS)/6_final.odb SPEF=$(VIEW_SPEF)
netlist_settings = DESIGN_NETLIST=$(VIEWS)/$(TOP).v DESIGN_TOP=$(TOP) SPEF=$(VIEW_SPEF)
view_settings = VIEW_LIBERTY=$(1) DESIGN_NETLIST=$(SDC_WORK)/view.v DESIGN_TOP=$(TOP)_view

$(SDC_WORK)/%.source.tsv: $(RESULTS)/6_final.def $(VIEW_SPEF) flow/sdc_slack.tcl flow/read_corners.tcl \
    flow/read_layout.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(call sdc_slack,$(run_corner),constraints/$(TOP)_$(run_mode).sdc,$@,$(def_settings) SPEF=$(VIEW_SPEF),run_open_script)

$(SDC_WORK)/%.resolved.tsv: $(RESULTS)/6_final.def $(VIEW_SPEF) flow/sdc_slack.tcl flow/read_corners.tcl \
    flow/read_layout.tcl $(VIEW_SDC)
	$(call sdc_slack,$(run_corner),$(VIEWS)/$(TOP)_$(run_mode).sdc,$@,$(def_settings) SPEF=$(VIEW_SPEF),run_open_script)

$(SDC_WORK)/%.handoff.tsv: $(RESULTS)/6_final.odb $(VIEW_SPEF) flow/sdc_slack.tcl $(VIEW_SDC)
	$(call sdc_slack,$(run_corner),$(VIEWS)/$(TOP)_$(run_mode).sdc,$@,$(layout_settings))

$(SDC_WORK)/%.netlist.tsv: $(VIEWS)/$(TOP).v $(VIEW_SPEF) flow/sdc_slack.tcl $(VIEW_SDC)
	$(call sdc_slack,$(run_corner),$(VIEWS)/$(TOP)_$(run_mode).sdc,$@,$(netlist_settings))

$(SDC_WORK)/view.v: $(VIEWS)/$(TOP)_slow.lib scripts/liberty_ports.py
	mkdir -p $(@D)
	$(PYTHON) scripts/liberty_ports.py --wrapper $< $@

$(SDC_WORK)/func_%.views.tsv: $(VIEWS)/$(TOP)_%.lib $(SDC_WORK)/view.v $(VIEWS)/$(TOP)_func.sdc flow/sdc_slack.tcl
	$(call sdc_slack,$*,$(VIEWS)/$(TOP)_func.sdc,$@,$(call view_settings,$<))

# handoff_check: tables, report
handoff_check = $(PYTHON) scripts/handoff_slack.py --signoff $(SIGNOFF_TIMING) --view-sdc $(VIEWS)/$(TOP)_func.sdc \
    --table $(basename $(2))_ports.rpt $(1) > $(2)

check-views-sdc: $(VIEW_TABLES) scripts/handoff_slack.py
	$(call handoff_check,$(VIEW_TABLES),$(VIEWS)/sdc_check.rpt); status=$$?; cat $(VIEWS)/sdc_check.rpt; exit $$status

# The fault run plants two differences and passes only if the check then
# fails on exactly those ports: a copy of the functional SDC gives one output
# a -max delay 5 ps below its bus's, and a copy of the fast view lowers the
# hold arc of one input by 20 ps. A run without sign-off's reports must fail
# as well.
SDC_FAULT := $(SDC_WORK)/fault
FAULT_OUTPUT := unload_data[20]
FAULT_INPUT := cfg_req

check-views-sdc-fault: $(addprefix $(SDC_WORK)/func_,slow.handoff.tsv fast.handoff.tsv) $(VIEWS)/$(TOP)_func.sdc \
    $(VIEWS)/$(TOP)_fast.lib $(SDC_WORK)/view.v scripts/handoff_slack.py scripts/liberty_ports.py
	mkdir -p $(SDC_FAULT)
	awk '{ print } !done && /^set_output_delay .* -max .*unload_data/ { match($$0, / -max [-0-9.]+/); \
	    value = substr($$0, RSTART + 6, RLENGTH - 6) - 5; \
	    printf "set_output_delay -clock core_clk -max %.3f [get_ports {$(FAULT_OUTPUT)}]\n", value; done = 1 }' \
	    $(VIEWS)/$(TOP)_func.sdc > $(SDC_FAULT)/$(TOP)_func.sdc
	diff $(VIEWS)/$(TOP)_func.sdc $(SDC_FAULT)/$(TOP)_func.sdc || true
	$(call sdc_slack,slow,$(SDC_FAULT)/$(TOP)_func.sdc,$(SDC_FAULT)/func_slow.handoff.tsv,$(layout_settings))
	$(PYTHON) scripts/liberty_ports.py --shift-arc $(VIEWS)/$(TOP)_fast.lib $(FAULT_INPUT) hold_rising -20 \
	    $(SDC_FAULT)/$(TOP)_fast.lib
	$(call sdc_slack,fast,$(VIEWS)/$(TOP)_func.sdc,$(SDC_FAULT)/func_fast.views.tsv,$(call view_settings,$(SDC_FAULT)/$(TOP)_fast.lib))
	cp $(SDC_WORK)/func_fast.handoff.tsv $(SDC_FAULT)/
	$(call handoff_check,$(addprefix $(SDC_FAULT)/func_,slow.handoff.tsv fast.handoff.tsv fast.views.tsv),$(SDC_FAULT)/check.log); \
	    status=$$?; grep '^FAIL' $(SDC_FAULT)/check.log; \
	    if [ $$status -ne 1 ] || grep '^FAIL' $(SDC_FAULT)/check.log | grep -v -F -e ' output $(FAULT_OUTPUT) ' \
	        -e ' input $(FAULT_INPUT) ' | grep -q . || [ $$(grep -c '^FAIL' $(SDC_FAULT)/check.log) -ne 2 ]; then \
	        echo "hand-off views fault: not caught"; exit 1; fi
	$(PYTHON) scripts/handoff_slack.py --signoff $(SDC_FAULT)/no_signoff $(SDC_WORK)/func_slow.handoff.tsv \
	    > $(SDC_FAULT)/missing.log; status=$$?; grep '^FAIL' $(SDC_FAULT)/missing.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL cannot read sign-off's report" $(SDC_FAULT)/missing.log; then \
	        echo "hand-off views fault: missing sign-off reports not caught"; exit 1; fi
	echo "hand-off views fault: caught"

# ABSTRACT READ-BACK
# Every layer of the abstract must be open over the keep-out that the routed
# DEF holds and closed elsewhere, and every pin must stand on its own edge and
# layers. check-abstract-fault closes the keep-out on one layer of a copy and
# passes only if the check then fails on the keep-out.
check-abstract: $(VIEWS)/$(TOP).lef $(RESULTS)/6_final.def
	$(PYTHON) scripts/check_abstract.py $^ > $(VIEWS)/abstract_check.rpt; \
	    status=$$?; cat $(VIEWS)/abstract_check.rpt; exit $$status

check-abstract-fault: $(VIEWS)/$(TOP).lef $(RESULTS)/6_final.def
	mkdir -p $(VIEWS)/abstract_fault
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  OBS/ { obstruction = 1 } \
	    obstruction && /^ *LAYER M2 ;/ { layer = 1 } \
	    layer && /RECT/ && !done { print "     RECT  0 0 " width " " height " ;"; done = 1; next } { print }' \
	    $< > $(VIEWS)/abstract_fault/$(TOP).lef
	diff $< $(VIEWS)/abstract_fault/$(TOP).lef || true
	$(PYTHON) scripts/check_abstract.py $(VIEWS)/abstract_fault/$(TOP).lef $(RESULTS)/6_final.def \
	    > $(VIEWS)/abstract_fault/check.log; status=$$?; grep '^FAIL keep-out' $(VIEWS)/abstract_fault/check.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL keep-out' $(VIEWS)/abstract_fault/check.log; then \
	        echo "abstract fault: caught"; else echo "abstract fault: not caught (exit $$status)"; exit 1; fi

# LIBERTY AGAINST SIGN-OFF
# Setup and hold arcs of a few ports of each interface from the Liberty views,
# the slack that the views give when timed with the functional hand-off SDC,
# and the slack of the same ports on the layout with that SDC and in the last
# whole sign-off run. Without that run's reports the sign-off column stays
# empty: the views are written before sign-off runs.
LIBERTY_PORTS := load_data load_valid load_ready unload_data unload_ready unload_valid done \
    cfg_req cfg_wdata cfg_rdata cfg_ack

$(VIEWS)/liberty_ports.rpt: $(addprefix $(SDC_WORK)/func_,slow.views.tsv fast.views.tsv slow.handoff.tsv fast.handoff.tsv) \
    scripts/liberty_ports.py
	$(PYTHON) scripts/liberty_ports.py --slow $(VIEWS)/$(TOP)_slow.lib --fast $(VIEWS)/$(TOP)_fast.lib \
	    --sdc $(VIEWS)/$(TOP)_func.sdc --views $(wordlist 1,2,$^) --layout $(wordlist 3,4,$^) \
	    --signoff $(SIGNOFF_TIMING)/func $(LIBERTY_PORTS) > $@
	cat $@

# COMMITTED VIEWS
# The abstract and both Liberty views of the release are committed under
# views/, each with a first line that names its generator. Sign-off's rebuilt
# check compares them with the views just built.
views-commit: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	mkdir -p views
	cp $^ views/
