# Power by group of a release

# The libraries, LEF names and tool commands come from the tool include
ifndef TT_LIBS
$(error scripts/power_groups.mk must be included after tools/tools.mk)
endif

.PHONY: power-groups power-groups-bad

# The final layout and sign-off run of a release. POWER_BUILD points at another build.
POWER_RELEASE ?= 1.3
POWER_BUILD ?= build
power_layout_1.0 := flow/results
power_layout_1.1 := eco/tee/flow/results
power_layout_1.2 := eco/spare/flow/results
power_layout_1.3 := eco/refused/flow/results
power_layout_2.0 := fast/flow/results
power_layout_2.1 := low_power/flow/results
power_run_1.0 := idetx
power_run_1.1 := idetx_tee
power_run_1.2 := idetx_spare
power_run_1.3 := idetx_refused
power_run_2.0 := idetx_fast
power_run_2.1 := idetx_low_power

POWER_DEF ?= $(POWER_BUILD)/$(power_layout_$(POWER_RELEASE))/6_final.def
POWER_RUN ?= $(POWER_BUILD)/signoff/$(power_run_$(POWER_RELEASE))
POWER_SPEF ?= $(POWER_RUN)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_PORTS_SDC ?= $(POWER_RUN)/power/ports.sdc
POWER_LEFS ?= $(addprefix $(POWER_BUILD)/platform/asap7_m7/lef/,$(notdir $(CELL_LEFS)))
POWER_MACRO_LIB ?= $(POWER_BUILD)/views/fakeregfile_128x64.lib
POWER_MACRO_MW ?= 1.5
POWER_DIR ?= build/power_groups
POWER_REPORT ?= $(POWER_DIR)/power_groups_$(POWER_RELEASE).txt
POWER_THREADS ?= 4

# Run the split with its progress on the terminal and the whole log beside the report
# $(call power_groups_run,LEFS,DEF,LIBRARIES,SPEF,ACTIVITY,PORTS,REPORT,LOG)
define power_groups_run
set -o pipefail; LEFS='$(strip $(1))' DEF=$(strip $(2)) LIB_FILES='$(strip $(3))' SPEF=$(strip $(4)) \
	ACTIVITY=$(strip $(5)) PORTS_SDC=$(strip $(6)) MACRO_MW=$(POWER_MACRO_MW) REPORT=$(strip $(7)) \
	$(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/power_groups.tcl 2>&1 | tee $(strip $(8)) \
	| grep --line-buffered '^power_groups:'
endef

power-groups:
	@for input in $(POWER_LEFS) $(POWER_DEF) $(POWER_MACRO_LIB) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_PORTS_SDC); do \
		[ -r "$$input" ] || { echo "power-groups: FAIL no $$input"; exit 1; }; \
	done
	@mkdir -p $(dir $(POWER_REPORT))
	@echo "power-groups: release $(POWER_RELEASE) from $(POWER_DEF), log $(POWER_REPORT:.txt=.log)"
	@status=0; $(call power_groups_run,$(POWER_LEFS),$(POWER_DEF),$(TT_LIBS) $(POWER_MACRO_LIB),$(POWER_SPEF),$(POWER_ACTIVITY),\
		$(POWER_PORTS_SDC),$(POWER_REPORT),$(POWER_REPORT:.txt=.log)) || status=$$?; \
	if [ $$status -ne 0 ]; then echo "power-groups: FAIL (exit $$status)"; exit 1; fi
	@cat $(POWER_REPORT)

# An activity that names a pin of no cell and leaves most pins out must stop the
# split. The kit's own LEFs stand in for the build's, so that the case runs before
# any flow.
POWER_BAD_CASE := tests/cases/power_groups_bad
POWER_BAD_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

power-groups-bad:
	@mkdir -p $(POWER_DIR)
	@echo "power-groups-bad: splitting $(POWER_BAD_CASE)/layout.def with $(POWER_BAD_CASE)/activity.tcl, expecting an error"
	@status=0; $(call power_groups_run,$(POWER_BAD_LEFS),$(POWER_BAD_CASE)/layout.def,$(TT_LIBS),$(POWER_BAD_CASE)/layout.spef,\
		$(POWER_BAD_CASE)/activity.tcl,$(POWER_BAD_CASE)/ports.sdc,$(POWER_DIR)/power_groups_bad.txt,$(POWER_DIR)/power_groups_bad.log) \
		|| status=$$?; \
	if [ $$status -eq 1 ] && grep -qE -f $(POWER_BAD_CASE)/expected $(POWER_DIR)/power_groups_bad.log; then \
		echo "power-groups-bad: PASS (the split stopped)"; \
	else echo "power-groups-bad: FAIL (the split exited $$status)"; exit 1; fi
