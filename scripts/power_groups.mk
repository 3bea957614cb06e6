# Power by group of a release

# The libraries, LEF names and tool commands come from the tool include
ifndef TT_LIBS
$(error scripts/power_groups.mk must be included after tools/tools.mk)
endif

.PHONY: power-groups power-groups-bad power-groups-random power-random-activity power-groups-random-bad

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
power_layout_3.0 := rectangle/flow/results
power_run_3.0 := idetx_rectangle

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
POWER_ACTIVITY_LABEL ?=

# Run the split with its progress on the terminal and the whole log beside the report
# $(call power_groups_run,LEFS,DEF,LIBRARIES,SPEF,ACTIVITY,PORTS,REPORT,LOG)
define power_groups_run
set -o pipefail; LEFS='$(strip $(1))' DEF=$(strip $(2)) LIB_FILES='$(strip $(3))' SPEF=$(strip $(4)) \
	ACTIVITY=$(strip $(5)) PORTS_SDC=$(strip $(6)) MACRO_MW=$(POWER_MACRO_MW) REPORT=$(strip $(7)) ACTIVITY_LABEL='$(POWER_ACTIVITY_LABEL)' \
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

# The same split on a bench run that synthesis never weighed. The routed netlist of
# the release is simulated in its own patched bench, as sign-off simulates it for
# the workload, and its activity replaces the workload's. POWER_TEST=workload runs
# the same method on the workload, to hold it against sign-off's total.
POWER_TEST ?= random
POWER_SEED ?= 1
power_design_1.3 := eco/refused/design.json
power_design_2.1 := low_power/design.json
power_design_3.0 := rectangle/design.json
power_sources_1.3 := refused-sources
power_sources_2.1 := low-power-sources
power_sources_3.0 := rectangle-sources
power_stamp_1.3 = $(REFUSED_SRC)/patched.sha
power_stamp_2.1 = $(LOW_POWER_SRC)/patched.sha
power_stamp_3.0 = build/rectangle/src/patched.sha
POWER_DESIGN ?= $(power_design_$(POWER_RELEASE))
POWER_NETLIST ?= $(POWER_BUILD)/$(power_layout_$(POWER_RELEASE))/6_final.v
POWER_SOURCES_STAMP = $(power_stamp_$(POWER_RELEASE))
POWER_RANDOM_DIR ?= build/power_random/$(POWER_RELEASE)
POWER_RANDOM_NAME := $(POWER_TEST)_$(POWER_SEED)
POWER_SAIF ?= $(POWER_RANDOM_DIR)/$(POWER_RANDOM_NAME).saif
POWER_SIM_LOG ?= $(POWER_RANDOM_DIR)/$(POWER_RANDOM_NAME).log
POWER_RANDOM_ACTIVITY ?= $(POWER_RANDOM_DIR)/$(POWER_RANDOM_NAME)_activity.tcl
POWER_SAIF_SCOPE := run_length/bench/dut

# The bench needs the packages of the design beside its own files
POWER_SIM_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(POWER_DESIGN)')); \
	print(' '.join([f for f in d['files'] if f.endswith('_pkg.sv')] + ['$(POWER_NETLIST)'] + d['bench']['files']))")

power-groups-random:
	@case "$(POWER_RELEASE)" in 1.3|2.1|3.0) ;; \
		*) echo "power-groups-random: FAIL POWER_RELEASE=$(POWER_RELEASE), not 1.3, 2.1 or 3.0"; exit 1;; esac
	@for input in $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_PORTS_SDC) $(POWER_LEFS) $(POWER_MACRO_LIB) $(POWER_DESIGN); do \
		[ -r "$$input" ] || { echo "power-groups-random: FAIL no $$input"; exit 1; }; \
	done
	@echo "power-groups-random: release $(POWER_RELEASE), test=$(POWER_TEST) +seed=$(POWER_SEED) on $(POWER_NETLIST)"
	@$(MAKE) --no-print-directory $(power_sources_$(POWER_RELEASE))
	@$(MAKE) --no-print-directory $(POWER_SAIF)
	@$(MAKE) --no-print-directory power-random-activity
	@$(MAKE) --no-print-directory power-groups POWER_ACTIVITY=$(POWER_RANDOM_ACTIVITY) \
		POWER_REPORT=$(POWER_DIR)/power_groups_$(POWER_RELEASE)_$(POWER_RANDOM_NAME).txt \
		POWER_ACTIVITY_LABEL="the activity of the routed netlist in test=$(POWER_TEST) +seed=$(POWER_SEED)"

# Give each pin of the layout the activity of its net in the simulation
power-random-activity:
	@[ -e "$(POWER_SAIF)" ] || { echo "power-random-activity: FAIL no activity at $(POWER_SAIF)"; exit 1; }
	@mkdir -p $(dir $(POWER_RANDOM_ACTIVITY))
	@echo "power-random-activity: $(POWER_SAIF) onto the pins of $(POWER_DEF)"
	@status=0; set -o pipefail; LEFS='$(POWER_LEFS)' DEF=$(POWER_DEF) SAIF=$(POWER_SAIF) SCOPE=$(POWER_SAIF_SCOPE) \
		OUT=$(POWER_RANDOM_ACTIVITY) $(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/saif_activity.tcl 2>&1 \
		| tee $(POWER_RANDOM_ACTIVITY:.tcl=.log) | grep --line-buffered '^saif_activity:' || status=$$?; \
	if [ $$status -ne 0 ]; then echo "power-random-activity: FAIL (exit $$status)"; exit 1; fi

# A missing or an empty activity must stop the target before the split, and an
# activity file that sets nothing must stop the split. The layout of the split's
# bad case stands in, so that the cases run before any flow.
POWER_RANDOM_BAD_DIR := $(POWER_DIR)/random_bad
POWER_RANDOM_BAD_INPUTS = POWER_LEFS='$(POWER_BAD_LEFS)' POWER_DEF=$(POWER_BAD_CASE)/layout.def \
	POWER_RANDOM_ACTIVITY=$(POWER_RANDOM_BAD_DIR)/activity.tcl

power-groups-random-bad:
	@rm -rf $(POWER_RANDOM_BAD_DIR) && mkdir -p $(POWER_RANDOM_BAD_DIR)
	@: > $(POWER_RANDOM_BAD_DIR)/empty.saif
	@: > $(POWER_RANDOM_BAD_DIR)/empty_activity.tcl
	@failed=0; \
	for case in missing empty; do \
		echo "power-groups-random-bad: $$case activity, expecting an error"; \
		status=0; $(MAKE) --no-print-directory power-random-activity $(POWER_RANDOM_BAD_INPUTS) \
			POWER_SAIF=$(POWER_RANDOM_BAD_DIR)/$$case.saif > $(POWER_RANDOM_BAD_DIR)/$$case.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -qE 'no activity at|is empty' $(POWER_RANDOM_BAD_DIR)/$$case.log \
			&& [ ! -e $(POWER_RANDOM_BAD_DIR)/activity.tcl ]; then \
			echo "power-groups-random-bad: $$case activity stopped: $$(grep -hE 'FAIL no activity|ERROR' $(POWER_RANDOM_BAD_DIR)/$$case.log | head -1)"; \
		else echo "power-groups-random-bad: $$case activity was not stopped (exit $$status)"; failed=1; fi; \
	done; \
	echo "power-groups-random-bad: activity that sets nothing, expecting an error from the split"; \
	status=0; $(call power_groups_run,$(POWER_BAD_LEFS),$(POWER_BAD_CASE)/layout.def,$(TT_LIBS),$(POWER_BAD_CASE)/layout.spef,\
		$(POWER_RANDOM_BAD_DIR)/empty_activity.tcl,$(POWER_BAD_CASE)/ports.sdc,$(POWER_RANDOM_BAD_DIR)/split.txt,\
		$(POWER_RANDOM_BAD_DIR)/split.log) > /dev/null || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'sets no ::so::activity' $(POWER_RANDOM_BAD_DIR)/split.log; then \
		echo "power-groups-random-bad: the split stopped: $$(grep -h 'ERROR' $(POWER_RANDOM_BAD_DIR)/split.log | head -1)"; \
	else echo "power-groups-random-bad: the split was not stopped (exit $$status)"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "power-groups-random-bad: PASS (all three stopped)"; \
	else echo "power-groups-random-bad: FAIL"; exit 1; fi
