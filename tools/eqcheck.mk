ifndef EQCHECK_MK
EQCHECK_MK := 1

# EQUIVALENCE: eqcheck against a reference that gatesyn writes from the RTL
EQ_EXE ?= eqcheck
EQ_DIR ?= build/eqcheck
EQ_WORK = $(EQ_DIR)/$(notdir $(DESIGN_BUILD))
EQ_THREADS ?= 4
EQ_BUDGET ?= 1200
PYTHON ?= python3

# The checker cannot pair the scan flops with the RTL registers without the
# synthesis stages, so every synthesis writes them. They do not change the netlist.
SYNTH_STAGES = $(SYNTH_DIR)/stages

# LIBRARIES
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) $(EQ_LIB_DIR)/fakeram_256x128.lib
comma := ,
EQ_LIB_LIST := $(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# NETLIST
# The last stage the flow has reached, as the flow wrote it or else written
# from its database.
EQ_STAGES := 3_place 4_cts 5_route 6_final
EQ_STAGE ?= $(or $(lastword $(foreach stage,$(EQ_STAGES),$(if $(wildcard $(RESULTS)/$(stage).odb $(RESULTS)/$(stage).v),$(stage)))),3_place)
EQ_NETLIST ?= $(or $(wildcard $(RESULTS)/$(EQ_STAGE).v),$(EQ_WORK)/netlist/$(EQ_STAGE).v)

$(EQ_WORK)/netlist/%.v: $(RESULTS)/%.odb tools/write_netlist.tcl
	mkdir -p $(@D)
	env DESIGN_ODB=$< DESIGN_NETLIST=$@ $(call run_pnr_script,tools/write_netlist.tcl,$(EQ_THREADS))

# REFERENCE
EQ_REFERENCE = $(EQ_WORK)/reference/$(TOP).v

$(EQ_REFERENCE): $(RTL_FILES) tools/eqcheck.mk
	mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --ignore-assertions --threads $(EQ_THREADS) \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || { cat $(@D)/reference.log; exit 1; }

# HINTS
# A netlist synthesized without stages gets them from a second synthesis of
# the same inputs, which gives the same netlist.
EQ_HINTS ?= $(if $(and $(wildcard $(NETLIST)),$(if $(wildcard $(SYNTH_DIR)/stages/hints.lec),,missing)),$(EQ_WORK)/hints/stages,$(SYNTH_DIR)/stages)

$(SYNTH_DIR)/stages/hints.lec: $(NETLIST) ;

$(EQ_WORK)/hints/stages/hints.lec: SYNTH_STAGES = $(EQ_WORK)/hints/stages
$(EQ_WORK)/hints/stages/hints.lec: $(STAMPS)/synth.sha
	rm -rf $(EQ_WORK)/hints
	$(call run_synthesis,$(TOP),$(RTL_FILES),constraints/svd_engine_func.sdc,$(EQ_WORK)/hints,$(EQ_THREADS))
	cmp -s $(EQ_WORK)/hints/$(TOP).v $(NETLIST) || echo "hints: the second synthesis differs from $(NETLIST)"

# METAL-ONLY ECO
# The layout keeps the structure of release 1.3's synthesis, so the hints are
# that synthesis's stages with the change written into each middle netlist
# (tools/eqcheck_hints.py), and the change list's register lines pair each
# spare flop in use with the RTL register that it holds.
EQ_REGISTERS = $(if $(ECO_CHANGES),$(shell awk '$$1 == "register" { print $$2, $$3 }' $(ECO_CHANGES)))
ifneq ($(EQ_HINT_CHANGE),)
EQ_HINTS := $(EQ_WORK)/eco_hints

$(EQ_HINTS)/hints.lec: $(BASE_NETLIST) $(EQ_HINT_CHANGE) $(ECO_CHANGES) tools/eqcheck_hints.py
	$(PYTHON) tools/eqcheck_hints.py $(dir $(BASE_NETLIST))stages $(EQ_HINTS) --fragment $(EQ_HINT_CHANGE) \
	    $(if $(EQ_HINT_REDIRECT),--redirect $(EQ_HINT_REDIRECT)) \
	    $(shell awk '$$1 == "register" { print "--register", $$3, $$2 }' $(ECO_CHANGES))
endif

# RUN
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved run folder with its inputs in in/.
# Until the chains are stitched, the copy of the netlist ties the open SI
# pins low, which the checker would otherwise refuse. scan_out is tied low
# in the RTL and is taken off both designs.
# eqcheck_run: run folder, further options for the netlist copy
define eqcheck_run
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(1)/in/
	mv $(1)/in/$(TOP).v $(1)/in/reference.v && mv $(1)/in/$(TOP).v.boxes $(1)/in/reference.v.boxes
	cp -r $(EQ_HINTS) $(1)/in/stages
	$(PYTHON) tools/eqcheck_netlist.py $(EQ_NETLIST) $(1)/in/netlist.v --top $(TOP) --drop-port scan_out \
	    --tie-open 'SDFH\w+' SI $(2)
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e 's|@THREADS@|$(EQ_THREADS)|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eqcheck_job.yaml > $(1)/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, hints from $(EQ_HINTS)"
	cd $$(realpath $(1)) && { start=$$(date +%s); $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; \
	    echo $$? > status; echo "wall time $$(( $$(date +%s) - start )) s"; }
endef

EQ_PREREQUISITES = $(EQ_REFERENCE) $(EQ_NETLIST) $(EQ_HINTS)/hints.lec tools/eqcheck_netlist.py tools/eqcheck_job.yaml

.PHONY: eqcheck eqcheck-fault

# Only exit 0 passes: 2, no answer within the budget, fails as well.
eqcheck: $(EQ_PREREQUISITES)
	$(call eqcheck_run,$(EQ_WORK)/run,)
	@grep -E 'Verdict|diagnosis' $(EQ_WORK)/run/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' \
	    || tail -20 $(EQ_WORK)/run/eqcheck.out
	@status=$$(cat $(EQ_WORK)/run/status); if [ "$$status" -ne 0 ]; then echo "eqcheck: failed (exit $$status)"; exit 1; fi

# FAULT
# The copy gets an inverter in front of one register of the register port,
# whose effect reaches cfg_rdata within a few cycles of a reset: after a
# metal-only ECO, the D input of its first spare flop. The target passes only
# if the checker reports a difference (exit 1).
EQ_FAULT_REGISTER ?= $(or $(firstword $(EQ_REGISTERS)),u_regs\.cfg_rdata\[0\]\$$\w+)

eqcheck-fault: $(EQ_PREREQUISITES)
	$(call eqcheck_run,$(EQ_WORK)/fault,--invert-input '$(EQ_FAULT_REGISTER)' D)
	@grep -E 'Verdict|Found difference' $(EQ_WORK)/fault/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' \
	    || tail -20 $(EQ_WORK)/fault/eqcheck.out
	@status=$$(cat $(EQ_WORK)/fault/status); \
	    if [ "$$status" -eq 1 ] && grep -q 'Found difference for' $(EQ_WORK)/fault/eqcheck.out; then \
	        echo "eqcheck fault: caught"; else echo "eqcheck fault: not caught (exit $$status)"; exit 1; fi

endif
