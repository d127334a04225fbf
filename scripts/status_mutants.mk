ifndef STATUS_MUTANTS_MK
STATUS_MUTANTS_MK := 1

include tools/verify.mk

# MUTANTS OF NONFINITE_INPUT
# Each mutant is one sed substitution in a copy of one RTL file, with @ as the
# delimiter, and names the top-level bench runs that must catch it. A mutant
# is caught when one of its runs fails on a check of the bench. The copy with
# no edit must pass every run in STATUS_CLEAN_RUNS.
STATUS_BUILD ?= build/status_mutants
STATUS_RUN_SECONDS ?= 300
STATUS_CLEAN_RUNS := special illegal registers core_reset cfg_reset both_resets

STATUS_MUTANTS := without_valid from_port low_only infinities_only no_start_clear no_reset_clear \
    ignored_start_clears refused_start_clears pending_unmasked shown_without_word \
    word_bit_dropped start_tag_bit load_error_bit

# set from the beat register alone, without beat_valid_q
without_valid.file    := svd_load.sv
without_valid.match   := if (beat_valid_q && beat_nonfinite)
without_valid.replace := if (beat_nonfinite)
without_valid.runs    := special

# judged on load_data at the port instead of the beat register
from_port.file    := svd_load.sv
from_port.match   := exponent_all_ones(beat_data_q
from_port.replace := exponent_all_ones(load_data
from_port.flags   := g
from_port.runs    := special

# only the low element (bits 63:0) judged
low_only.file    := svd_load.sv
low_only.match   := exponent_all_ones(beat_data_q\[127:64\]) | exponent_all_ones
low_only.replace := exponent_all_ones
low_only.runs    := special

# only infinities judged (fraction zero)
infinities_only.file    := svd_load.sv
infinities_only.match   := return x\[62:52\] == 11'h7FF;
infinities_only.replace := return {x[62:52], |x[51:0]} == 12'hFFE;
infinities_only.runs    := special

# not cleared by an accepted start (the clear inside the start branch)
no_start_clear.file    := svd_load.sv
no_start_clear.match   := ^        nonfinite_input <= 1'b0;
no_start_clear.replace :=
no_start_clear.runs    := special registers

# not cleared by a core reset (the clear inside the reset branch)
no_reset_clear.file    := svd_load.sv
no_reset_clear.match   := ^      nonfinite_input <= 1'b0;
no_reset_clear.replace :=
no_reset_clear.runs    := core_reset

# cleared also by an ignored start, which sets start_refused
ignored_start_clears.file    := svd_regs.sv
ignored_start_clears.match   := status_held\[WORD_NONFINITE\];
ignored_start_clears.replace := status_held[WORD_NONFINITE] \& ~start_refused;
ignored_start_clears.runs    := illegal

# cleared also by a start refused for an illegal setting
refused_start_clears.file    := svd_regs.sv
refused_start_clears.match   := status_held\[WORD_NONFINITE\];
refused_start_clears.replace := status_held[WORD_NONFINITE] \& ~config_error;
refused_start_clears.runs    := illegal

# STATUS bit 8 not masked while a start is pending
pending_unmasked.file    := svd_regs.sv
pending_unmasked.match   := status_view\[8\] = word_shown
pending_unmasked.replace := status_view[8] = status_valid \& ~core_in_reset
pending_unmasked.runs    := registers

# STATUS bit 8 shown without a valid word, in a core reset and after a register port reset
shown_without_word.file    := svd_regs.sv
shown_without_word.match   := status_view\[8\] = word_shown & status_held
shown_without_word.replace := status_view[8] = status_held
shown_without_word.runs    := cfg_reset core_reset

# status word bit 16 tied to 0
word_bit_dropped.file    := svd_link.sv
word_bit_dropped.match   := {nonfinite_input, start_tag
word_bit_dropped.replace := {1'b0, start_tag
word_bit_dropped.runs    := special

# STATUS bit 8 read from the start tag bit of the word
start_tag_bit.file    := svd_regs.sv
start_tag_bit.match   := status_held\[WORD_NONFINITE\]
start_tag_bit.replace := status_held[WORD_START_TAG]
start_tag_bit.runs    := special

# STATUS bit 8 read from the load_error bit of the word
load_error_bit.file    := svd_regs.sv
load_error_bit.match   := status_held\[WORD_NONFINITE\]
load_error_bit.replace := status_held[WORD_LOAD_ERROR]
load_error_bit.runs    := illegal

# status_run: folder, run. Runs the bench on the RTL copy in the folder and sets
# the shell variable verdict to pass, fail (a check of the bench failed, or
# its watchdog fired) or none (no verdict: the build or the simulator failed,
# or the run timed out).
define status_run
log=$(1)/$(2).log; start=$$(date +%s%N); \
timeout $(STATUS_RUN_SECONDS) $(call bench_sim,$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))),+test=$(2)) > $$log 2>&1; status=$$?; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|^ERROR' $$log; then verdict=pass; \
elif [ $$status -ne 124 ] && grep -qE 'BENCH FAIL|^ERROR' $$log; then verdict=fail; \
else verdict=none; fi; \
printf '  %-12s %-5s %6s ms  %s\n' $(2) $$verdict $$ms $$log
endef

# status_copy: folder. A fresh copy of the RTL files.
define status_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(RTL_FILES) $(1)/rtl/
endef

# status_mutant: name. Plants the mutant, fails when the file is unchanged, then
# fails unless one of its runs catches it.
define status_mutant
	$(call status_copy,$(STATUS_BUILD)/$(1))
	@sed -i "s@$($(1).match)@$($(1).replace)@$($(1).flags)" $(STATUS_BUILD)/$(1)/rtl/$($(1).file)
	@if cmp -s $(RTL_DIR)/$($(1).file) $(STATUS_BUILD)/$(1)/rtl/$($(1).file); then \
	    echo "status mutant $(1): FAIL, the edit did not apply to $($(1).file)"; exit 1; fi
	@diff $(RTL_DIR)/$($(1).file) $(STATUS_BUILD)/$(1)/rtl/$($(1).file) > $(STATUS_BUILD)/$(1)/edit.diff; \
	echo "status mutant $(1) ($($(1).file)):"; sed -n 's/^[<>]  */    &/p' $(STATUS_BUILD)/$(1)/edit.diff; \
	caught=""; \
	for run in $($(1).runs); do \
	    $(call status_run,$(STATUS_BUILD)/$(1),$$run); \
	    case $$verdict in \
	        fail) caught="$$caught $$run";; \
	        none) echo "status mutant $(1): FAIL, run $$run gave no verdict"; tail -5 $$log; exit 1;; \
	    esac; \
	done; \
	if [ -n "$$caught" ]; then echo "status mutant $(1): caught by$$caught"; \
	else echo "status mutant $(1): FAIL, survived $($(1).runs)"; exit 1; fi
endef

define status_mutant_rule
.PHONY: status-mutant-$(1)
status-mutant-$(1):
	$$(call status_mutant,$(1))
endef

$(foreach mutant,$(STATUS_MUTANTS),$(eval $(call status_mutant_rule,$(mutant))))

.PHONY: status-mutants status-mutant-clean
status-mutant-clean:
	$(call status_copy,$(STATUS_BUILD)/clean)
	@echo "status mutants: RTL without a mutant"; failed=""; \
	for run in $(STATUS_CLEAN_RUNS); do \
	    $(call status_run,$(STATUS_BUILD)/clean,$$run); \
	    [ $$verdict = pass ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "status mutants: FAIL, runs failed without a mutant:$$failed"; exit 1; fi

# Every mutant is tried, then the target fails if the clean copy failed or
# any mutant survived or could not be planted.
status-mutants:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory status-mutant-clean || failed="$$failed clean"; \
	for mutant in $(STATUS_MUTANTS); do \
	    $(MAKE) --no-print-directory status-mutant-$$mutant || failed="$$failed $$mutant"; \
	done; \
	echo "status mutants: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "status mutants failed:$$failed"; exit 1; fi; \
	echo "status mutants: every mutant caught, the clean RTL passes"

endif
