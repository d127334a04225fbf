ifndef WRITE_IGNORED_MUTANTS_MK
WRITE_IGNORED_MUTANTS_MK := 1

include tools/verify.mk

# MUTANTS OF WRITE_IGNORED
# The mutants are planted in release 1.4's source, the RTL and bench in
# ECO_SOURCE with both patches applied. Each mutant is one sed substitution in
# a copy of one RTL file, with @ as the delimiter, and names the top-level
# bench runs that must catch it. Where the text occurs more than once in the
# file, the field lines gives a sed address that picks one place. A mutant is
# caught when one of its runs fails on a check of the bench. The copy with no
# edit must pass every run in WRITE_IGNORED_CLEAN_RUNS before any mutant is
# tried. The fields are named write_ignored.NAME.FIELD, because
# status_mutants.mk, included beside this file, has mutants of the same names.
ECO_SOURCE ?= build/eco/src
WRITE_IGNORED_BUILD ?= build/write_ignored_mutants
WRITE_IGNORED_RUN_SECONDS ?= 300
WRITE_IGNORED_JOBS ?= 4
WRITE_IGNORED_CLEAN_RUNS := write_ignored illegal registers core_reset cfg_reset
WRITE_IGNORED_RTL_FILES = $(addprefix $(ECO_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

WRITE_IGNORED_MUTANTS := any_address taken_writes running_only pending_only \
    no_start_clear ignored_start_clears refused_start_clears ignored_start_sets refused_start_sets \
    no_port_reset_clear core_reset_clears set_in_core_reset set_without_word \
    status_read_clears read_clears taken_write_clears other_write_clears \
    not_shown shown_on_sweep_count shown_on_unused \
    control_address status_address sweep_count_address \
    without_size without_tol_lo without_tol_hi without_sweep_limit

# The flop's own block, from its reset line to the set branch
WRITE_IGNORED_BLOCK := /write_ignored <= 1'b0;/,/settings_dropped) begin/

# SET
# set by a write to any address while busy or pending
write_ignored.any_address.file    := svd_regs.sv
write_ignored.any_address.match   := (pending | job_running) & settings_address;
write_ignored.any_address.replace := (pending | job_running);
write_ignored.any_address.runs    := write_ignored

# set by every settings write, taken or dropped
write_ignored.taken_writes.file    := svd_regs.sv
write_ignored.taken_writes.match   := write_transfer & (pending | job_running) & settings_address
write_ignored.taken_writes.replace := write_transfer \& settings_address
write_ignored.taken_writes.runs    := write_ignored registers

# set only while the job runs, not while the start is pending
write_ignored.running_only.file    := svd_regs.sv
write_ignored.running_only.match   := (pending | job_running) & settings_address
write_ignored.running_only.replace := job_running \& settings_address
write_ignored.running_only.runs    := write_ignored

# set only while the start is pending
write_ignored.pending_only.file    := svd_regs.sv
write_ignored.pending_only.match   := (pending | job_running) & settings_address
write_ignored.pending_only.replace := pending \& settings_address
write_ignored.pending_only.runs    := write_ignored

# set also while the core is seen in reset, when writes are taken
write_ignored.set_in_core_reset.file    := svd_regs.sv
write_ignored.set_in_core_reset.match   := (pending | job_running) & settings_address
write_ignored.set_in_core_reset.replace := (pending | job_running | core_in_reset) \& settings_address
write_ignored.set_in_core_reset.runs    := write_ignored core_reset

# set also before the first valid status word, when writes are taken
write_ignored.set_without_word.file    := svd_regs.sv
write_ignored.set_without_word.match   := (pending | job_running) & settings_address
write_ignored.set_without_word.replace := (pending | job_running | ~status_valid) \& settings_address
write_ignored.set_without_word.runs    := write_ignored cfg_reset

# set also by a start write that is ignored
write_ignored.ignored_start_sets.file    := svd_regs.sv
write_ignored.ignored_start_sets.match   := end else if (settings_dropped) begin
write_ignored.ignored_start_sets.replace := end else if (settings_dropped | start_ignored) begin
write_ignored.ignored_start_sets.runs    := write_ignored illegal

# set also by a start refused for an illegal setting
write_ignored.refused_start_sets.file    := svd_regs.sv
write_ignored.refused_start_sets.match   := end else if (settings_dropped) begin
write_ignored.refused_start_sets.replace := end else if (settings_dropped | start_illegal) begin
write_ignored.refused_start_sets.runs    := write_ignored illegal

# ADDRESSES
write_ignored.control_address.file    := svd_regs.sv
write_ignored.control_address.match   := (cfg_addr == ADDR_SIZE) |
write_ignored.control_address.replace := (cfg_addr == ADDR_SIZE) | (cfg_addr == ADDR_CONTROL) |
write_ignored.control_address.runs    := write_ignored

write_ignored.status_address.file    := svd_regs.sv
write_ignored.status_address.match   := (cfg_addr == ADDR_SIZE) |
write_ignored.status_address.replace := (cfg_addr == ADDR_SIZE) | (cfg_addr == ADDR_STATUS) |
write_ignored.status_address.runs    := write_ignored

write_ignored.sweep_count_address.file    := svd_regs.sv
write_ignored.sweep_count_address.match   := (cfg_addr == ADDR_SIZE) |
write_ignored.sweep_count_address.replace := (cfg_addr == ADDR_SIZE) | (cfg_addr == ADDR_SWEEP_COUNT) |
write_ignored.sweep_count_address.runs    := write_ignored

write_ignored.without_size.file    := svd_regs.sv
write_ignored.without_size.match   := (cfg_addr == ADDR_SIZE) | (cfg_addr == ADDR_TOL_LO)
write_ignored.without_size.replace := (cfg_addr == ADDR_TOL_LO)
write_ignored.without_size.runs    := write_ignored

write_ignored.without_tol_lo.file    := svd_regs.sv
write_ignored.without_tol_lo.match   := | (cfg_addr == ADDR_TOL_LO)
write_ignored.without_tol_lo.replace :=
write_ignored.without_tol_lo.runs    := write_ignored

write_ignored.without_tol_hi.file    := svd_regs.sv
write_ignored.without_tol_hi.match   := | (cfg_addr == ADDR_TOL_HI) | (cfg_addr
write_ignored.without_tol_hi.replace := | (cfg_addr
write_ignored.without_tol_hi.runs    := write_ignored

write_ignored.without_sweep_limit.file    := svd_regs.sv
write_ignored.without_sweep_limit.match   := | (cfg_addr == ADDR_SWEEP_LIMIT)
write_ignored.without_sweep_limit.replace :=
write_ignored.without_sweep_limit.runs    := write_ignored

# CLEAR
write_ignored.no_start_clear.file    := svd_regs.sv
write_ignored.no_start_clear.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.no_start_clear.match   := (start_accept)
write_ignored.no_start_clear.replace := (1'b0)
write_ignored.no_start_clear.runs    := write_ignored

write_ignored.ignored_start_clears.file    := svd_regs.sv
write_ignored.ignored_start_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.ignored_start_clears.match   := (start_accept)
write_ignored.ignored_start_clears.replace := (start_accept | start_ignored)
write_ignored.ignored_start_clears.runs    := write_ignored illegal

write_ignored.refused_start_clears.file    := svd_regs.sv
write_ignored.refused_start_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.refused_start_clears.match   := (start_accept)
write_ignored.refused_start_clears.replace := (start_accept | start_illegal)
write_ignored.refused_start_clears.runs    := write_ignored illegal

# A flop left out of the reset would power up unknown, which the bench's
# check of unknown STATUS bits catches at once. The case equality keeps the
# power-up value at 0, so that only a later register port reset shows the
# missing clear.
write_ignored.no_port_reset_clear.file    := svd_regs.sv
write_ignored.no_port_reset_clear.lines   := 0,/write_ignored <= 1'b0;/
write_ignored.no_port_reset_clear.match   := write_ignored <= 1'b0;
write_ignored.no_port_reset_clear.replace := write_ignored <= write_ignored === 1'b1;
write_ignored.no_port_reset_clear.runs    := write_ignored cfg_reset

write_ignored.core_reset_clears.file    := svd_regs.sv
write_ignored.core_reset_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.core_reset_clears.match   := (start_accept)
write_ignored.core_reset_clears.replace := (start_accept | core_in_reset)
write_ignored.core_reset_clears.runs    := write_ignored core_reset

# cleared by a read of STATUS
write_ignored.status_read_clears.file    := svd_regs.sv
write_ignored.status_read_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.status_read_clears.match   := (start_accept)
write_ignored.status_read_clears.replace := (start_accept | (transfer \& ~cfg_write \& (cfg_addr == ADDR_STATUS)))
write_ignored.status_read_clears.runs    := write_ignored

write_ignored.read_clears.file    := svd_regs.sv
write_ignored.read_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.read_clears.match   := (start_accept)
write_ignored.read_clears.replace := (start_accept | (transfer \& ~cfg_write))
write_ignored.read_clears.runs    := write_ignored

# cleared by a settings write that is taken
write_ignored.taken_write_clears.file    := svd_regs.sv
write_ignored.taken_write_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.taken_write_clears.match   := (start_accept)
write_ignored.taken_write_clears.replace := (start_accept | (settings_write \& settings_address))
write_ignored.taken_write_clears.runs    := write_ignored

# cleared by a write to CONTROL without start, STATUS, SWEEP_COUNT or an unused address
write_ignored.other_write_clears.file    := svd_regs.sv
write_ignored.other_write_clears.lines   := $(WRITE_IGNORED_BLOCK)
write_ignored.other_write_clears.match   := (start_accept)
write_ignored.other_write_clears.replace := (start_accept | (write_transfer \& ~settings_address \& ~start_write))
write_ignored.other_write_clears.runs    := write_ignored

# READ DATA
write_ignored.not_shown.file    := svd_regs.sv
write_ignored.not_shown.match   := status_view\[9\] = write_ignored;
write_ignored.not_shown.replace := status_view[9] = 1'b0;
write_ignored.not_shown.runs    := write_ignored

write_ignored.shown_on_sweep_count.file    := svd_regs.sv
write_ignored.shown_on_sweep_count.match   := read_value = {24'd0, sweep_view};
write_ignored.shown_on_sweep_count.replace := read_value = {22'd0, write_ignored, 1'b0, sweep_view};
write_ignored.shown_on_sweep_count.runs    := write_ignored

# also on CONTROL and the addresses with no register
write_ignored.shown_on_unused.file    := svd_regs.sv
write_ignored.shown_on_unused.match   := read_value = 32'd0;
write_ignored.shown_on_unused.replace := read_value = {22'd0, write_ignored, 9'd0};
write_ignored.shown_on_unused.runs    := write_ignored

# RUNS
# write_ignored_run: folder, run. Runs the bench of ECO_SOURCE on the RTL copy
# in the folder and sets the shell variable verdict to pass, fail (a check of
# the bench failed, or its watchdog fired) or none (the build or the simulator
# failed, or the run timed out).
define write_ignored_run
log=$(1)/$(2).log; start=$$(date +%s%N); \
timeout $(WRITE_IGNORED_RUN_SECONDS) $(call bench_sim,$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))),+test=$(2)) > $$log 2>&1; status=$$?; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|^ERROR' $$log; then verdict=pass; \
elif [ $$status -ne 124 ] && grep -qE 'BENCH FAIL|^ERROR' $$log; then verdict=fail; \
else verdict=none; fi; \
printf '  %-14s %-5s %6s ms  %s\n' $(2) $$verdict $$ms $$log
endef

# write_ignored_copy: folder. A fresh copy of release 1.4's RTL files.
define write_ignored_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(WRITE_IGNORED_RTL_FILES) $(1)/rtl/
endef

# write_ignored_mutant: name. Plants the mutant, fails when the file is
# unchanged, then fails unless one of its runs catches it. A caught mutant
# leaves its runs in the file verdict.
define write_ignored_mutant
	$(call write_ignored_copy,$(WRITE_IGNORED_BUILD)/$(1))
	@sed -i "$(write_ignored.$(1).lines)s@$(write_ignored.$(1).match)@$(write_ignored.$(1).replace)@" $(WRITE_IGNORED_BUILD)/$(1)/rtl/$(write_ignored.$(1).file)
	@if cmp -s $(ECO_SOURCE)/rtl/$(write_ignored.$(1).file) $(WRITE_IGNORED_BUILD)/$(1)/rtl/$(write_ignored.$(1).file); then \
	    echo "write_ignored mutant $(1): FAIL, the edit did not apply to $(write_ignored.$(1).file)"; exit 1; fi
	@diff $(ECO_SOURCE)/rtl/$(write_ignored.$(1).file) $(WRITE_IGNORED_BUILD)/$(1)/rtl/$(write_ignored.$(1).file) > $(WRITE_IGNORED_BUILD)/$(1)/edit.diff; \
	echo "write_ignored mutant $(1) ($(write_ignored.$(1).file)):"; sed -n 's/^[<>]  */    &/p' $(WRITE_IGNORED_BUILD)/$(1)/edit.diff; \
	caught=""; \
	for run in $(write_ignored.$(1).runs); do \
	    $(call write_ignored_run,$(WRITE_IGNORED_BUILD)/$(1),$$run); \
	    case $$verdict in \
	        fail) caught="$$caught $$run";; \
	        none) echo "write_ignored mutant $(1): FAIL, run $$run gave no verdict"; tail -5 $$log; exit 1;; \
	    esac; \
	done; \
	if [ -n "$$caught" ]; then echo "write_ignored mutant $(1): caught by$$caught"; echo "$$caught" > $(WRITE_IGNORED_BUILD)/$(1)/verdict; \
	else echo "write_ignored mutant $(1): FAIL, survived $(write_ignored.$(1).runs)"; exit 1; fi
endef

define write_ignored_mutant_rule
.PHONY: write-ignored-mutant-$(1)
write-ignored-mutant-$(1): $$(ECO_SOURCE)/applied
	$$(call write_ignored_mutant,$(1))
endef

$(foreach mutant,$(WRITE_IGNORED_MUTANTS),$(eval $(call write_ignored_mutant_rule,$(mutant))))

# The bench comes from ECO_SOURCE as well. The setting is private, so that
# prerequisites, such as the rule that applies the patches, keep their own.
WRITE_IGNORED_TARGETS := write-ignored-mutants write-ignored-mutant-clean \
    $(addprefix write-ignored-mutant-,$(WRITE_IGNORED_MUTANTS))
$(WRITE_IGNORED_TARGETS): private TB_DIR = $(ECO_SOURCE)/tb

.PHONY: write-ignored-mutants write-ignored-mutant-clean
write-ignored-mutant-clean: $(ECO_SOURCE)/applied
	$(call write_ignored_copy,$(WRITE_IGNORED_BUILD)/clean)
	@echo "write_ignored mutants: release 1.4 without a mutant"; failed=""; \
	for run in $(WRITE_IGNORED_CLEAN_RUNS); do \
	    $(call write_ignored_run,$(WRITE_IGNORED_BUILD)/clean,$$run); \
	    [ $$verdict = pass ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "write_ignored mutants: FAIL, runs failed without a mutant:$$failed"; exit 1; fi

# The mutants run in parallel, one simulator thread each, once the clean copy
# has passed. Every mutant is tried, then the target fails if any survived
# or could not be planted.
write-ignored-mutants: $(ECO_SOURCE)/applied
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory write-ignored-mutant-clean || exit 1; \
	rm -f $(addsuffix /verdict,$(addprefix $(WRITE_IGNORED_BUILD)/,$(WRITE_IGNORED_MUTANTS))); \
	$(MAKE) --no-print-directory -k -j $(WRITE_IGNORED_JOBS) -O UNIT_THREADS=1 \
	    $(addprefix write-ignored-mutant-,$(WRITE_IGNORED_MUTANTS)); \
	echo "write_ignored mutants:"; failed=""; \
	for mutant in $(WRITE_IGNORED_MUTANTS); do \
	    if [ -f $(WRITE_IGNORED_BUILD)/$$mutant/verdict ]; then \
	        printf '  %-22s caught by%s\n' $$mutant "$$(cat $(WRITE_IGNORED_BUILD)/$$mutant/verdict)"; \
	    else printf '  %-22s FAIL\n' $$mutant; failed="$$failed $$mutant"; fi; \
	done; \
	echo "write_ignored mutants: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "write_ignored mutants failed:$$failed"; exit 1; fi; \
	echo "write_ignored mutants: every mutant caught, release 1.4 passes"

endif
