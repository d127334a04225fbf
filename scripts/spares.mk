ifndef SPARES_MK
SPARES_MK := 1

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_BUILD ?= build/svd_engine
RESULTS ?= $(DESIGN_BUILD)/results/asap7/svd_engine/base
LAYOUT_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# INPUTS
# The DEF is not a prerequisite, because make would otherwise run the flow
# again to bring it up to date.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_MAX_DISTANCE ?= $(SPARE_BAND_PITCH)
SPARES_BUILD = $(DESIGN_BUILD)/spares

# Change list of a metal change that puts spares to use, none by default
SPARE_CHANGES ?=
spare_changes = $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

# spare_report: DEF, report, further options
spare_report = $(PYTHON) scripts/spare_report.py $(1) $(LAYOUT_LEFS) --max-distance $(SPARE_MAX_DISTANCE) \
    $(spare_changes) $(3) > $(2)

# spare_fault: planting option, file name stem, label
spare_fault = planted=$$($(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(LAYOUT_LEFS) $(spare_changes) \
        $(1) $(SPARES_BUILD)/$(2).def) || { echo "$(3): not caught (no fault planted)"; exit 1; }; \
    set -- $$planted; pin=$$1; echo "planted: $$1 moved from net $$2 to net $$3"; \
    $(call spare_report,$(SPARES_BUILD)/$(2).def,$(SPARES_BUILD)/$(2).rpt,); status=$$?; \
    grep '^FAIL' $(SPARES_BUILD)/$(2).rpt; \
    if [ $$status -eq 1 ] && awk -v pin="$$pin" '/^FAIL/ { lines++; named = 0; \
            for (i = 2; i <= NF; i++) if ($$i == pin) named = 1; if (!named) other++ } \
        END { exit !(lines > 0 && other == 0) }' $(SPARES_BUILD)/$(2).rpt; then \
        echo "$(3): caught"; else echo "$(3): not caught (exit $$status)"; exit 1; fi

.PHONY: report-spares report-spares-fault

# SPARE CELLS
# Each cluster with its region, centre and kinds, the tie connections of
# every spare pin, the distance from each logic cell to its nearest cluster,
# and the spare area. The cluster table is also written as RST for the
# integration notes.
report-spares:
	@mkdir -p $(SPARES_BUILD) && rm -f $(SPARES_BUILD)/spares.rpt $(SPARES_BUILD)/spare_clusters.rst
	@$(call spare_report,$(SPARE_DEF),$(SPARES_BUILD)/spares.rpt,--rst $(SPARES_BUILD)/spare_clusters.rst); \
	    status=$$?; cat $(SPARES_BUILD)/spares.rpt; exit $$status

# FAULTS
# A copy of the DEF in which the first unused spare NAND2's A input is moved
# from its tie net to a signal net of the design. With a change list, a second
# copy in which the first spare pin that the list connects is moved from its
# new net to another signal net. The target passes only if the report fails
# on each copy, and its every FAIL line names the moved pin.
report-spares-fault:
	@mkdir -p $(SPARES_BUILD) && rm -f $(addprefix $(SPARES_BUILD)/,spare_fault.def spare_fault.rpt \
	    spare_change_fault.def spare_change_fault.rpt)
	@$(call spare_fault,--plant-fault,spare_fault,spare report fault)
ifneq ($(SPARE_CHANGES),)
	@$(call spare_fault,--plant-change-fault,spare_change_fault,spare report fault on the change list)
endif

endif
