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
	$(call unit_run,fp_mul_e11,fp_mul_tb,rtl/fp_mul.sv tb/unit/fp_mul_tb.sv,-GEXP=11 +vectors=tests/cases/fp_mul_e11.hex)
unit-fp_mul_e13:
	$(call unit_run,fp_mul_e13,fp_mul_tb,rtl/fp_mul.sv tb/unit/fp_mul_tb.sv,-GEXP=13 +vectors=tests/cases/fp_mul_e13.hex)
unit-fp_add_e11:
	$(call unit_run,fp_add_e11,fp_add_tb,rtl/fp_add.sv tb/unit/fp_add_tb.sv,-GEXP=11 +vectors=tests/cases/fp_add_e11.hex)
unit-fp_add_e13:
	$(call unit_run,fp_add_e13,fp_add_tb,rtl/fp_add.sv tb/unit/fp_add_tb.sv,-GEXP=13 +vectors=tests/cases/fp_add_e13.hex)
unit-svd_lane:
	$(call unit_run,svd_lane,svd_lane_tb,rtl/fp_mul.sv rtl/fp_add.sv rtl/svd_lane.sv tb/unit/svd_lane_tb.sv,)
unit-fp_divsqrt:
	$(call unit_run,fp_divsqrt,fp_divsqrt_tb,rtl/fp_divsqrt_select.sv rtl/fp_divsqrt.sv tb/unit/fp_divsqrt_tb.sv,)
unit-svd_angle:
	$(call unit_run,svd_angle,svd_angle_tb,$(filter-out rtl/svd_engine.sv rtl/svd_core.sv,$(RTL_FILES)) $(UNIT_CELLS) tb/unit/svd_angle_tb.sv,)
unit-svd_crossing:
	$(call unit_run,svd_crossing,svd_crossing_tb,rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/svd_regs.sv rtl/svd_link.sv $(UNIT_CELLS) tb/unit/svd_crossing_tb.sv,+seed=3)
# Phony targets take no pattern rule, so each core case is written out.
core_unit = $(call unit_run,svd_core_$(1),svd_core_tb,$(filter-out rtl/svd_engine.sv,$(RTL_FILES)) $(UNIT_CELLS) tb/unit/svd_core_tb.sv,+case=$(1) +load_gap=3 +unload_stall=3 +jobs=2)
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
	$(call unit_run,bench_$(subst =,_,$(RUN)),svd_engine_tb,$(RTL_FILES) $(UNIT_CELLS) tb/svd_engine_tb.sv,+$(RUN) +period_ns=0.709)

# EQUIVALENCE
-include tools/eqcheck.mk

endif
