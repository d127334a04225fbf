ifndef VERIFY_MK
VERIFY_MK := 1

include tools/checks_tools.mk

# UNIT TESTBENCHES: Poppy, four states
# Each run passes only when the simulator exits 0 and no line of its log
# reports a failure or a mismatch.
UNIT_BUILD := build/unit
UNIT_THREADS ?= 4
UNIT_CELLS := tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_L.sv

# unit_run: name, top, files, options
define unit_run
	@mkdir -p $(UNIT_BUILD)
	@$(SIM_EXE) sim --threads $(UNIT_THREADS) --seed 1 --timescale 1ns/1ps --top $(2) $(4) $(3) \
	    > $(UNIT_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -qE 'FAIL|[1-9][0-9]* (failed|mismatch)|ERROR|Error' $(UNIT_BUILD)/$(1).log; then \
	    echo "unit $(1): pass"; \
	else echo "unit $(1): FAIL (exit $$status)"; tail -20 $(UNIT_BUILD)/$(1).log; exit 1; fi
endef

UNIT_RUNS := fp_mul_e11 fp_mul_e13 fp_add_e11 fp_add_e13 svd_lane fp_divsqrt svd_angle \
    svd_crossing svd_core_min svd_core_special svd_core_rand2
.PHONY: unit $(addprefix unit-,$(UNIT_RUNS))
unit: $(addprefix unit-,$(UNIT_RUNS))

unit-fp_mul_e11:
	$(call unit_run,fp_mul_e11,fp_mul_tb,$(RTL_DIR)/fp_mul.sv $(TB_DIR)/unit/fp_mul_tb.sv,-GEXP=11 +vectors=tests/cases/fp_mul_e11.hex)
unit-fp_mul_e13:
	$(call unit_run,fp_mul_e13,fp_mul_tb,$(RTL_DIR)/fp_mul.sv $(TB_DIR)/unit/fp_mul_tb.sv,-GEXP=13 +vectors=tests/cases/fp_mul_e13.hex)
unit-fp_add_e11:
	$(call unit_run,fp_add_e11,fp_add_tb,$(RTL_DIR)/fp_add.sv $(TB_DIR)/unit/fp_add_tb.sv,-GEXP=11 +vectors=tests/cases/fp_add_e11.hex)
unit-fp_add_e13:
	$(call unit_run,fp_add_e13,fp_add_tb,$(RTL_DIR)/fp_add.sv $(TB_DIR)/unit/fp_add_tb.sv,-GEXP=13 +vectors=tests/cases/fp_add_e13.hex)
unit-svd_lane:
	$(call unit_run,svd_lane,svd_lane_tb,$(RTL_DIR)/fp_mul.sv $(RTL_DIR)/fp_add.sv $(RTL_DIR)/svd_lane.sv $(TB_DIR)/unit/svd_lane_tb.sv,)
unit-fp_divsqrt:
	$(call unit_run,fp_divsqrt,fp_divsqrt_tb,$(RTL_DIR)/fp_divsqrt_select.sv $(RTL_DIR)/fp_divsqrt.sv $(TB_DIR)/unit/fp_divsqrt_tb.sv,)
unit-svd_angle:
	$(call unit_run,svd_angle,svd_angle_tb,$(filter-out $(RTL_DIR)/svd_engine.sv $(RTL_DIR)/svd_core.sv,$(RTL_FILES)) $(UNIT_CELLS) $(TB_DIR)/unit/svd_angle_tb.sv,)
unit-svd_crossing:
	$(call unit_run,svd_crossing,svd_crossing_tb,$(RTL_DIR)/reset_sync.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/svd_regs.sv $(RTL_DIR)/svd_link.sv $(UNIT_CELLS) $(TB_DIR)/unit/svd_crossing_tb.sv,+seed=3)
# Phony targets take no pattern rule, so each core case is written out.
core_unit = $(call unit_run,svd_core_$(1),svd_core_tb,$(filter-out $(RTL_DIR)/svd_engine.sv,$(RTL_FILES)) $(UNIT_CELLS) $(TB_DIR)/unit/svd_core_tb.sv,+case=$(1) +load_gap=3 +unload_stall=3 +jobs=2)
unit-svd_core_min:
	$(call core_unit,min)
unit-svd_core_special:
	$(call core_unit,special)
unit-svd_core_rand2:
	$(call core_unit,rand2)

# TOP-LEVEL TESTBENCH IN THE SIMULATOR
# The sign-off command runs the same runs in its own simulator; this target
# is for work on the bench, one run at a time: make bench-run RUN=test=stalls
RUN ?= test=workload
.PHONY: bench-run
bench-run:
	$(call unit_run,bench_$(subst =,_,$(RUN)),svd_engine_tb,$(RTL_FILES) $(UNIT_CELLS) $(TB_DIR)/svd_engine_tb.sv,+$(RUN) +period_ns=0.709)

# bench_sim: RTL files, plusargs. One run of the top-level bench in the
# simulator, compiled and run in one command from the repository root. The
# exit status is the simulator's, and the log goes to standard output.
bench_sim = $(SIM_EXE) sim --threads $(UNIT_THREADS) --seed 1 --timescale 1ns/1ps --top svd_engine_tb \
    $(1) $(UNIT_CELLS) $(TB_DIR)/svd_engine_tb.sv $(2) +period_ns=0.709

# RESETS FROM A RANDOM START: Verilator, two states
# The top-level bench's three reset runs, built with Verilator as sign-off
# builds it, but started from random values: every flop, memory and bench
# variable without a start value is drawn from the seed (--x-initial unique
# and --x-assign unique at the build, +verilator+rand+reset+2 at the run).
# Each run is repeated on RESET_SEEDS, which seed both the start values and
# the bench's own stimulus (+seed). The bench holds each reset for the
# interface's minimum of 40 ns. A run passes when it exits 0, prints
# BENCH PASS and reports no error and no failed assertion.
VERILATOR ?= verilator
RESET_BUILD ?= build/verif_reset
RESET_SEEDS ?= 1 2 3
RESET_TESTS := core_reset cfg_reset both_resets
RESET_BENCH_FILES := $(UNIT_CELLS) $(TB_DIR)/svd_engine_tb.sv
VERILATOR_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -j 4 --top-module svd_engine_tb -o bench \
    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# verilator_bench: build folder, RTL files
define verilator_bench
	@mkdir -p $(1)
	@echo "building the bench in $(1)"
	@$(VERILATOR) $(VERILATOR_BENCH_OPTIONS) --Mdir $(1)/obj $(2) $(RESET_BENCH_FILES) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

# random_start_runs: build folder. Every run is made, then the target fails
# if any run failed.
define random_start_runs
	@failed=""; \
	for seed in $(RESET_SEEDS); do for test in $(RESET_TESTS); do \
	    log=$(1)/$$test.seed$$seed.log; \
	    start=$$(date +%s%N); \
	    $(1)/obj/bench +test=$$test +seed=$$seed +period_ns=0.709 +verilator+rand+reset+2 +verilator+seed+$$seed \
	        > $$log 2>&1; status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	        && ! grep -qE 'BENCH FAIL|^ERROR|%Error|Assertion failed' $$log; then \
	        printf 'reset-random %s seed %s: pass (%s ms)\n' $$test $$seed $$ms; \
	    else \
	        printf 'reset-random %s seed %s: FAIL (exit %s, %s ms)\n' $$test $$seed $$status $$ms; \
	        grep -m 5 -E 'BENCH FAIL|^ERROR|%Error|Assertion failed' $$log; failed="$$failed $$test/$$seed"; \
	    fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "reset-random failed:$$failed"; exit 1; fi
endef

.PHONY: reset-random reset-random-fault
reset-random: $(RESET_BUILD)/obj/bench
	$(call random_start_runs,$(RESET_BUILD))

$(RESET_BUILD)/obj/bench: $(RTL_FILES) $(RESET_BENCH_FILES) tools/verify.mk
	$(call verilator_bench,$(RESET_BUILD),$(RTL_FILES))

# The runs are seen to fail on a copy of the RTL whose assertions check from
# time 0 again, as they did before they waited for the first reset: from a
# random start one of them fires before the bench's first reset. Its own
# build of the bench takes about eight minutes, so CI (test) leaves it out.
RESET_FAULT_BUILD ?= build/verif_reset_fault
reset-random-fault:
	@rm -rf $(RESET_FAULT_BUILD)/rtl && mkdir -p $(RESET_FAULT_BUILD)/rtl
	@cp $(RTL_FILES) $(RESET_FAULT_BUILD)/rtl/
	@sed -i 's/ || !reset_seen//' $(RESET_FAULT_BUILD)/rtl/*.sv
	@! grep -q '!reset_seen' $(RESET_FAULT_BUILD)/rtl/*.sv || { echo "reset-random-fault: edit not made"; exit 1; }
	$(call verilator_bench,$(RESET_FAULT_BUILD),$(addprefix $(RESET_FAULT_BUILD)/rtl/,$(notdir $(RTL_FILES))))
	@if $(MAKE) --no-print-directory reset-random-runs RESET_RUNS_BUILD=$(RESET_FAULT_BUILD); then \
	    echo "reset-random: fault not caught"; exit 1; else echo "reset-random: fault caught"; fi

.PHONY: reset-random-runs
reset-random-runs:
	$(call random_start_runs,$(RESET_RUNS_BUILD))

# EQUIVALENCE
-include tools/eqcheck.mk

endif
