ifndef TOOLS_MK
TOOLS_MK := 1

# SYNTHESIS: gatesyn
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_MARGIN ?= 60
SYNTH_STAGES ?=
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>&1)

# run_synthesis: top, source files, SDC, output folder, threads
define run_synthesis
	mkdir -p $(4)
	env FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
	    SYNTH_THREADS=$(5) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MARGIN=$(SYNTH_MARGIN) SYNTH_STAGES=$(SYNTH_STAGES) \
	    $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# PLACE AND ROUTE: laypnr, which takes OpenROAD's commands and the stock flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION = $(shell $(PNR_EXE) -version 2>&1)

# run_pnr_script: script, threads
run_pnr_script = $(PNR_EXE) -threads $(2) -no_splash -exit $(1)

endif
