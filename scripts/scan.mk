ifndef SCAN_MK
SCAN_MK := 1

include tools/tools.mk
include tools/checks_tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_BUILD ?= build/svd_engine
RESULTS ?= $(DESIGN_BUILD)/results/asap7/svd_engine/base
SCAN_BUILD := $(DESIGN_BUILD)/scansim
SCAN_THREADS ?= 4

# NETLIST AND CHAIN FILE
# The routed netlist, written as Verilog from its database without tap, fill
# and decap cells. SCAN_STAGE=3_place (or 4_cts, 5_route) checks an earlier
# stage. The stage is fixed here rather than taken from what the build folder
# holds, since make expands a prerequisite before the flow has run.
SCAN_STAGE ?= 6_final
SCAN_NETLIST ?= $(SCAN_BUILD)/netlist/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

$(SCAN_BUILD)/netlist/%.v: $(RESULTS)/%.odb tools/write_netlist.tcl
	mkdir -p $(@D)
	env DESIGN_ODB=$< DESIGN_NETLIST=$@ $(call run_pnr_script,tools/write_netlist.tcl,$(SCAN_THREADS)) > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

# SHIFT RUNS
# Each run shifts every chain with cfg_clk in phase with core_clk, 3 ns
# behind it and 3 ns ahead of it (7 ns behind). A crossing without a working
# lockup latch loses a bit in one of the skewed runs. Shift-mode timing
# covers the first phase only, in which the tester drives both clocks from
# one shift clock with their edges together.
SCAN_CFG_DELAYS ?= 0 3000 7000
SCAN_INPUTS = $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tb/scan_shift_tb.sv tb/fakeram_256x128.sv

# scan_run: run name, cfg_clk delay in ps, further script options
scan_run = env SIM_COMMAND='$(call sim_command,scan_shift_tb,$(SCAN_THREADS))' \
    $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
    --macro tb/fakeram_256x128.sv --tb tb/scan_shift_tb.sv --build $(SCAN_BUILD)/$(1) \
    --report $(SCAN_BUILD)/$(1).rpt --option +cfg_delay_ps=$(2) $(3) > $(SCAN_BUILD)/$(1).out 2>&1

.PHONY: check-scan check-scan-fault

check-scan: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_BUILD)
	@failed=""; for delay in $(SCAN_CFG_DELAYS); do \
	    $(call scan_run,shift_cfg$$delay,$$delay,); status=$$?; \
	    cat $(SCAN_BUILD)/shift_cfg$$delay.rpt 2>/dev/null || tail -20 $(SCAN_BUILD)/shift_cfg$$delay.out; \
	    [ $$status -eq 0 ] && tail -n 1 $(SCAN_BUILD)/shift_cfg$$delay.rpt | grep -qx 'result: PASS' \
	        || failed="$$failed cfg_clk+$${delay}ps"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan shift: FAIL in$$failed"; exit 1; fi; echo "scan shift: every chain passed"

# FAULT
# A copy of the netlist in which flop 100 of one chain takes its SI from the
# net before the flop ahead of it. The chain is then one flop short and
# comes out inverted, and the target passes only if the run fails on that
# chain alone, with one bit lost.
SCAN_FAULT_CHAIN ?= 5
SCAN_FAULT_FLOP ?= 100

check-scan-fault: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_run,fault_si,0,--move-si $(SCAN_FAULT_CHAIN):$(SCAN_FAULT_FLOP)); status=$$?; \
	report=$(SCAN_BUILD)/fault_si.rpt; grep -E '^(fault|FAIL|checked)' $$report || tail -20 $(SCAN_BUILD)/fault_si.out; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $$report)" -eq 1 ] \
	    && grep -q '^FAIL chain $(SCAN_FAULT_CHAIN) length [0-9]* delays by [0-9]* cycles (1 bit lost)' $$report; then \
	    echo "scan shift fault: caught"; else echo "scan shift fault: not caught (exit $$status)"; exit 1; fi

endif
