# Own checks of the targets that sign-off does not measure

include tools/checks_tools.mk

# Rule prerequisites below expand at once, so the tool paths must be set already
ifndef FLOW_RESULTS
$(error checks/checks.mk must be included after tools/tools.mk)
endif

CHECKS_DIR ?= build/checks
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_TIMEOUT ?= 900
export CHECK_TIMEOUT

# Inputs: the final layout where it exists, else the placed one
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
CHECK_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
CHECK_GDS = $(FINAL_GDS)
SCAN_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_RESULTS)/3_place.v)
SCAN_REPORT = $(FLOW_DIR)/reports/scan_chains.txt
RESET_X_RTL = $(DESIGN_FILES)
RESET_X_NETLIST = $(NETLIST)
LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Cell models: functions from the kit's Liberty, the clock gate and the register file
LIBERTY_CELLS ?= $(CHECKS_DIR)/cells/liberty_cells.v
CELL_MODELS = $(LIBERTY_CELLS) sim/models/ICGx1_ASAP7_75t_R.sv sim/models/ICGx3_ASAP7_75t_SL.sv rtl/models/fakeregfile_128x64.sv
TT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

OWN_CHECKS := vt-mix gds-layers outline scan-shift reset-x l-utilization pin-edges grid-tracks abstract
RELEASE_CHECKS ?=

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) spare-islands spare-islands-bad masks masks-bad \
	ir-share ir-share-bad

# Run every check, also after a failure, and count
own-checks own-checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter %-bad,$@),$(addsuffix -bad,$(OWN_CHECKS) $(RELEASE_CHECKS)),$(OWN_CHECKS) $(RELEASE_CHECKS)); do \
		start=$$(date +%s); \
		if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		echo "$(or $(CHECKS_LABEL),$@): $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(or $(CHECKS_LABEL),$@): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same checks and bad cases on release 1.1. Only the checks' own input names
# are set: FINAL_DEF, FINAL_NETLIST and FINAL_GDS also name the frozen layout in
# the rules of the flow and the ECO, and setting them would rebuild the ECO on
# its own output.
TEE_CHECK_INPUTS = CHECKS_DIR=$(ECO_DIR)/checks CHECK_DEF=$(ECO_FINAL_DEF) CHECK_GDS=$(ECO_FINAL_GDS) \
	SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_REPORT=$(ECO_SCAN_REPORT) RESET_X_RTL='$(ECO_DESIGN_FILES)' \
	RESET_X_NETLIST=$(ECO_NETLIST) ABSTRACT_LEF=$(ECO_VIEWS_DIR)/$(DESIGN).lef

.PHONY: own-checks-tee own-checks-tee-bad

own-checks-tee own-checks-tee-bad:
	@echo "$@: release 1.1, $(ECO_RESULTS), logs in $(ECO_DIR)/checks"
	@$(CHECKS_MAKE) $(subst -tee,,$@) $(TEE_CHECK_INPUTS) CHECKS_LABEL=$@

# The same on release 1.2, with the spare islands besides. The stage keeps the
# scan chains of 1.1, so the 1.1 chain report and netlists stand.
SPARE_CHECK_INPUTS = CHECKS_DIR=$(SPARE_DIR)/checks CHECK_DEF=$(SPARE_FINAL_DEF) CHECK_GDS=$(SPARE_FINAL_GDS) \
	SCAN_NETLIST=$(SPARE_FINAL_NETLIST) SCAN_REPORT=$(ECO_SCAN_REPORT) RESET_X_RTL='$(ECO_DESIGN_FILES)' \
	RESET_X_NETLIST=$(ECO_NETLIST) ABSTRACT_LEF=$(SPARE_VIEWS_DIR)/$(DESIGN).lef

.PHONY: own-checks-spare own-checks-spare-bad

own-checks-spare own-checks-spare-bad:
	@echo "$@: release 1.2, $(SPARE_RESULTS), logs in $(SPARE_DIR)/checks"
	@$(CHECKS_MAKE) $(subst -spare,,$@) $(SPARE_CHECK_INPUTS) RELEASE_CHECKS=spare-islands CHECKS_LABEL=$@

# The same on release 1.3, with the used spares and the masks besides
REFUSED_CHECK_INPUTS = CHECKS_DIR=$(REFUSED_DIR)/checks CHECK_DEF=$(REFUSED_FINAL_DEF) CHECK_GDS=$(REFUSED_FINAL_GDS) \
	SCAN_NETLIST=$(REFUSED_FINAL_NETLIST) SCAN_REPORT=$(REFUSED_SCAN_REPORT) RESET_X_RTL='$(REFUSED_DESIGN_FILES)' \
	RESET_X_NETLIST=$(REFUSED_NETLIST) ABSTRACT_LEF=$(REFUSED_VIEWS_DIR)/$(DESIGN).lef SPARE_USED=$(REFUSED_USED) \
	SPARE_BAD_SOURCE=$(REFUSED_FINAL_DEF)

.PHONY: own-checks-refused own-checks-refused-bad

own-checks-refused own-checks-refused-bad:
	@echo "$@: release 1.3, $(REFUSED_RESULTS), logs in $(REFUSED_DIR)/checks"
	@$(CHECKS_MAKE) $(subst -refused,,$@) $(REFUSED_CHECK_INPUTS) RELEASE_CHECKS='spare-islands masks' CHECKS_LABEL=$@

# Flavour shares of the placed or final cells
vt-mix:
	@$(PYTHON) checks/vt_mix.py $(CHECK_DEF) --max-slvt 32 --macro fakeregfile_128x64

# Layers of the final GDS
gds-layers:
	@$(KLAYOUT_PYTHON) checks/gds_layers.py $(CHECK_GDS) --lyt $(LAYER_MAP)

# Shapes of the final GDS outside the L, judged against the frozen side, or
# outside the rectangle where OUTLINE_ARGS gives its size
OUTLINE_SIDE = $(shell sed -n 's/^export FROZEN_SIDE *= *//p' flow/config.mk)
OUTLINE_ARGS ?= --side '$(OUTLINE_SIDE)'

outline:
	@$(KLAYOUT_PYTHON) checks/outline.py $(CHECK_GDS) $(OUTLINE_ARGS) --lyt $(LAYER_MAP)

# Scan shift through every chain of the placed or final netlist
$(LIBERTY_CELLS): $(TT_LIBS)
	@mkdir -p $(@D)
	@echo "cells: writing models of $(words $^) Liberty files"
	@TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
		-p '$(foreach lib,$^,read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@mv $@.new $@

scan-shift: $(LIBERTY_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@$(PYTHON) checks/scan_chains.py trace $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		$(addprefix --model ,$(CELL_MODELS)) --stubs $(CHECKS_DIR)/scan_shift/stubs.v --output $(CHECKS_DIR)/scan_shift/chains.txt
	@longest=$$(awk 'NR > 1 && $$1 != "fault" { print $$3 }' $(CHECKS_DIR)/scan_shift/chains.txt | sort -n | tail -1); \
	echo "scan-shift: simulating, log $(CHECKS_DIR)/scan_shift/shift.log"; \
	timeout $(CHECK_TIMEOUT) $(call four_state_sim,scan_shift_tb,$(CELL_MODELS) $(CHECKS_DIR)/scan_shift/stubs.v \
		$(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv +longest=$$longest) > $(CHECKS_DIR)/scan_shift/shift.log 2>&1; \
	echo "scan-shift: the simulator exited $$?"; \
	grep '^scan-shift:' $(CHECKS_DIR)/scan_shift/shift.log | tail -2
	@$(PYTHON) checks/scan_chains.py judge $(CHECKS_DIR)/scan_shift/chains.txt $(CHECKS_DIR)/scan_shift/shift.log

# Reset from an unknown state, in the RTL and the synthesized netlist
RESET_X_ENV = RESET_X_SIM='$(call four_state_sim,reset_x_tb,)'

reset-x: $(if $(RESET_X_NETLIST),$(LIBERTY_CELLS))
	@failed=0; runs=0; \
	$(RESET_X_ENV) sh checks/reset_x.sh rtl $(CHECKS_DIR)/reset_x \
		rtl/models/fakeregfile_128x64.sv sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv $(RESET_X_RTL) || failed=$$((failed + $$?)); \
	runs=3; \
	if [ -n "$(RESET_X_NETLIST)" ]; then \
		runs=6; \
		if [ -f "$(RESET_X_NETLIST)" ]; then \
			$(RESET_X_ENV) sh checks/reset_x.sh netlist $(CHECKS_DIR)/reset_x $(CELL_MODELS) $(RESET_X_NETLIST) \
				|| failed=$$((failed + $$?)); \
		else \
			echo "FAIL reset-x: no netlist at $(RESET_X_NETLIST)"; failed=$$((failed + 3)); \
		fi; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "PASS reset-x: $$runs runs from an unknown state, every control output known after each reset"; \
	else echo "FAIL reset-x: $$failed of $$runs runs failed"; exit 1; fi

# Utilization of the L, pin edges and grid tracks, from the floorplan check. The
# settings that it reads choose the outline: a rectangle where they give its slot.
FLOORPLAN_CONFIG ?= flow/config.mk

# $(call floorplan_target,TARGET,CHECKS)
define floorplan_target
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): checking $(CHECK_DEF)"
	@LEFS='$(CELL_LEFS)' DEF=$(CHECK_DEF) CONFIG=$(FLOORPLAN_CONFIG) timeout $(CHECK_TIMEOUT) \
		$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/$(1)_floorplan.log 2>&1; \
	$(PYTHON) checks/floorplan_lines.py $(1) $(CHECKS_DIR)/$(1)_floorplan.log $(2)
endef

l-utilization:
	$(call floorplan_target,l-utilization,utilization)

pin-edges:
	$(call floorplan_target,pin-edges,pins)

grid-tracks:
	$(call floorplan_target,grid-tracks,grid-M6 grid-M7)

# Outline, open notch and pin edges of the hand-off abstract, or the rectangle
# where ABSTRACT_ARGS gives its size
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_ARGS ?=

abstract: $(ABSTRACT_LEF)
	@$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LEF) $(ABSTRACT_ARGS)

# Slot of the rectangle as the settings file itself sets it, nothing for the L:
# $(call slot_size,CONFIG,SLOT_WIDTH), and the abstract check's options with a
# leading space, $(call abstract_outline,CONFIG)
slot_size = $(shell sed -n 's/^export $(2) *= *//p' $(1))
abstract_outline = $(if $(call slot_size,$(1),SLOT_WIDTH), --width $(call slot_size,$(1),SLOT_WIDTH) \
	--height $(call slot_size,$(1),SLOT_HEIGHT))

# Spare cells of release 1.2 against the plan of eco/spare, and the spares that
# a metal-only change uses where SPARE_USED names its list
SPARE_RADIUS_UM ?= 6
SPARE_USED ?=

spare-islands:
	@$(PYTHON) checks/spare_islands.py $(CHECK_DEF) --lef $(CELL_LEFS) --mix $(SPARE_MIX) --islands $(SPARE_ISLANDS) \
		--radius-um $(SPARE_RADIUS_UM) $(if $(SPARE_USED),--used $(SPARE_USED))

# Static drop of each rail with the top's share, from a sign-off run: the top's
# delivery keeps the 26 mOhm a rail of the 1.x integration notes, and the two
# drops together must stay within the specification's 3% per rail
IR_SHARE_DIR ?= $(SIGNOFF_OUT)/idetx_fast
IR_SHARE_TOP_MOHM := 26
IR_SHARE_LIMIT_PCT := 3

ir-share:
	@$(PYTHON) checks/ir_share.py --signoff-dir $(IR_SHARE_DIR) --top-mohm $(IR_SHARE_TOP_MOHM) --limit-pct $(IR_SHARE_LIMIT_PCT)

ir-share-bad:
	$(call expect_fail,ir-share,tests/cases/ir_share_bad,IR_SHARE_DIR=tests/cases/ir_share_bad)

# Masks that release 1.3 cuts: the GDS layers that differ from release 1.2. Every
# layer below V1 must stay as it is.
MASKS_START ?= $(SPARE_FINAL_GDS)
MASKS_GDS ?= $(REFUSED_FINAL_GDS)

masks:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(KLAYOUT_PYTHON) checks/gds_masks.py $(MASKS_START) $(MASKS_GDS) --lyt $(LAYER_MAP) \
		| tee $(CHECKS_DIR)/masks.txt

# Each check must fail on its bad input, with the line that tests/cases/NAME_bad/expected,
# or the expected file of the case folder CASE, gives.
# $(call expect_fail,CHECK,INPUT,OVERRIDES[,CASE])
define expect_fail
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "$(1)-bad: running $(1) on $(2), expecting FAIL"
	@status=0; $(CHECKS_MAKE) $(1) $(3) CHECKS_DIR=$(CHECKS_DIR)/bad LIBERTY_CELLS=$(LIBERTY_CELLS) \
		> $(CHECKS_DIR)/bad/$(1)-bad.log 2>&1 || status=$$?; \
	grep -v '^make' $(CHECKS_DIR)/bad/$(1)-bad.log; \
	if [ $$status -ne 0 ] && grep -qE -f $(or $(4),tests/cases/$(subst -,_,$(1))_bad)/expected $(CHECKS_DIR)/bad/$(1)-bad.log; then \
		echo "PASS $(1)-bad: the check failed on its bad input"; \
	else \
		echo "FAIL $(1)-bad: exit $$status, and no line matches $(or $(4),tests/cases/$(subst -,_,$(1))_bad)/expected"; exit 1; \
	fi
endef

# Bad inputs of the checks that depend on the outline; the rectangle has its own
ABSTRACT_BAD_CASE ?= tests/cases/abstract_bad
OUTLINE_BAD_CASE ?= tests/cases/outline_bad
OUTLINE_BAD_SIZE ?= $(OUTLINE_SIDE)
UTILIZATION_BAD_CASE ?= tests/cases/l_utilization_bad
PIN_EDGES_BAD_CASE ?= tests/cases/pin_edges_bad
GRID_TRACKS_BAD_CASE ?= tests/cases/grid_tracks_bad

vt-mix-bad:
	$(call expect_fail,vt-mix,tests/cases/vt_mix_bad/placed.def,CHECK_DEF=tests/cases/vt_mix_bad/placed.def)

abstract-bad:
	$(call expect_fail,abstract,$(ABSTRACT_BAD_CASE)/idetx.lef,ABSTRACT_LEF=$(ABSTRACT_BAD_CASE)/idetx.lef,$(ABSTRACT_BAD_CASE))

BAD_GDS = $(CHECKS_DIR)/bad/m8_strap.gds

gds-layers-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(KLAYOUT_PYTHON) tests/cases/gds_layers_bad/make_gds.py $(BAD_GDS)
	$(call expect_fail,gds-layers,$(BAD_GDS),CHECK_GDS=$(BAD_GDS))

BAD_OUTLINE_GDS ?= $(CHECKS_DIR)/bad/outside_l.gds

outline-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(KLAYOUT_PYTHON) $(OUTLINE_BAD_CASE)/make_gds.py $(BAD_OUTLINE_GDS) $(OUTLINE_BAD_SIZE)
	$(call expect_fail,outline,$(BAD_OUTLINE_GDS),CHECK_GDS=$(BAD_OUTLINE_GDS),$(OUTLINE_BAD_CASE))

BAD_NETLIST = $(CHECKS_DIR)/bad/broken_chain.v

scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) tests/cases/scan_shift_bad/break_chain.py $(SCAN_NETLIST) $(SCAN_REPORT) 7 $(BAD_NETLIST)
	$(call expect_fail,scan-shift,$(BAD_NETLIST),SCAN_NETLIST=$(BAD_NETLIST))

BAD_RTL_DIR = $(CHECKS_DIR)/bad/reset_x_rtl
BAD_RTL_PATCH = tests/cases/reset_x_bad/framer_valid_reset.patch

# Copy the RTL into rtl/ of the case folder, wherever it stands, so that the
# patch also applies to the patched copy of release 1.1
reset-x-bad:
	@rm -rf $(BAD_RTL_DIR) && mkdir -p $(BAD_RTL_DIR)/rtl
	@cp $(RESET_X_RTL) $(BAD_RTL_DIR)/rtl
	@patch -s -p1 -d $(BAD_RTL_DIR) < $(BAD_RTL_PATCH)
	$(call expect_fail,reset-x,the RTL with $(BAD_RTL_PATCH),RESET_X_NETLIST= RESET_X_RTL='$(addprefix $(BAD_RTL_DIR)/rtl/,$(notdir $(RESET_X_RTL)))')

l-utilization-bad:
	$(call expect_fail,l-utilization,$(UTILIZATION_BAD_CASE)/placed.def,CHECK_DEF=$(UTILIZATION_BAD_CASE)/placed.def,$(UTILIZATION_BAD_CASE))

pin-edges-bad:
	$(call expect_fail,pin-edges,$(PIN_EDGES_BAD_CASE)/placed.def,CHECK_DEF=$(PIN_EDGES_BAD_CASE)/placed.def,$(PIN_EDGES_BAD_CASE))

grid-tracks-bad:
	$(call expect_fail,grid-tracks,$(GRID_TRACKS_BAD_CASE)/placed.def,CHECK_DEF=$(GRID_TRACKS_BAD_CASE)/placed.def,$(GRID_TRACKS_BAD_CASE))

# A copy of the 1.3 GDS with one logic cell moved east by one site
BAD_MASKS_GDS = $(CHECKS_DIR)/bad/moved_cell.gds

masks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(KLAYOUT_PYTHON) tests/cases/masks_bad/make_gds.py $(MASKS_GDS) $(BAD_MASKS_GDS)
	$(call expect_fail,masks,$(BAD_MASKS_GDS),MASKS_GDS=$(BAD_MASKS_GDS))

# Read-back of the hand-off views as an integrator reads them. It judges the
# files as they stand, so run make views first. The views of releases 1.1 and 1.2
# must also keep the pins and outline of the 1.0 abstract, which the top was built on.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_ARGS = --design $(DESIGN) --libs-ss '$(VIEWS_LIBS_ss)' --libs-tt '$(VIEWS_LIBS_tt)' --libs-ff '$(VIEWS_LIBS_ff)' \
	--timeout $(CHECK_TIMEOUT) $(if $(CHECK_VIEWS_REFERENCE),--reference-lef $(CHECK_VIEWS_REFERENCE)) \
	$(if $(CHECK_VIEWS_FEEDS),--feed-points $(CHECK_VIEWS_FEEDS)) \
	$(if $(CHECK_VIEWS_PORTS),--ports-lef $(CHECK_VIEWS_PORTS)) $(if $(CHECK_VIEWS_OUTLINE),--outline $(CHECK_VIEWS_OUTLINE)) \
	$(if $(CHECK_VIEWS_LATTICE),--feed-lattice $(CHECK_VIEWS_LATTICE) $(CHECK_VIEWS_LATTICE_ARGS))
TEE_VIEWS_INPUTS = CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef

.PHONY: check-views read-views check-views-tee check-views-bad check-views-tee-bad

# Read back every release, each also after a failure of the one before
check-views:
	@status=0; \
	$(CHECKS_MAKE) read-views || status=1; \
	$(CHECKS_MAKE) check-views-tee || status=1; \
	$(CHECKS_MAKE) check-views-spare || status=1; \
	$(CHECKS_MAKE) check-views-refused || status=1; \
	exit $$status

check-views-tee:
	@$(CHECKS_MAKE) read-views $(TEE_VIEWS_INPUTS) CHECKS_DIR=$(ECO_DIR)/checks

read-views:
	@mkdir -p $(CHECKS_DIR)/views_readback
	@echo "check-views: reading back $(CHECK_VIEWS_DIR)$(if $(CHECK_VIEWS_REFERENCE), against $(CHECK_VIEWS_REFERENCE))$(if $(CHECK_VIEWS_PORTS), against the ports of $(CHECK_VIEWS_PORTS))"
	@$(KLAYOUT_PYTHON) scripts/check_views.py $(CHECK_VIEWS_DIR) $(CHECK_VIEWS_ARGS) --logs $(CHECKS_DIR)/views_readback

# The read-back of a damaged copy must fail with every line of the case's expected file
# $(call readback_fail,TARGET,COPY,CASE,OVERRIDES)
define readback_fail
	@echo "$(1): reading back $(2), expecting FAIL"
	@status=0; $(CHECKS_MAKE) read-views CHECK_VIEWS_DIR=$(2) CHECKS_DIR=$(patsubst %/,%,$(dir $(2))) $(4) \
		> $(dir $(2))$(1).log 2>&1 || status=$$?; \
	grep -v '^make' $(dir $(2))$(1).log; \
	unmatched=$$(grep -vE '^\s*$$' $(3)/expected | while read -r pattern; do \
		grep -qE -e "$$pattern" $(dir $(2))$(1).log || echo "$$pattern"; done); \
	if [ $$status -ne 0 ] && [ -z "$$unmatched" ]; then \
		echo "PASS $(1): the read-back failed on the damaged views"; \
	else \
		echo "FAIL $(1): exit $$status, no line matches: $$unmatched"; exit 1; \
	fi
endef

# A copy of the 1.0 views with a renamed pin and a port that does not exist
BAD_VIEWS_DIR = $(CHECKS_DIR)/bad/views

check-views-bad:
	@rm -rf $(BAD_VIEWS_DIR) && mkdir -p $(BAD_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_bad/damage_views.py $(VIEWS_DIR) $(BAD_VIEWS_DIR) $(DESIGN)
	$(call readback_fail,check-views-bad,$(BAD_VIEWS_DIR),tests/cases/views_bad)

# A copy of the 1.1 views whose abstract has one pin moved along its edge
BAD_TEE_VIEWS_DIR = $(ECO_DIR)/checks/bad/views

check-views-tee-bad:
	@rm -rf $(BAD_TEE_VIEWS_DIR) && mkdir -p $(BAD_TEE_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_tee_bad/move_pin.py $(ECO_VIEWS_DIR) $(BAD_TEE_VIEWS_DIR) $(DESIGN)
	$(call readback_fail,check-views-tee-bad,$(BAD_TEE_VIEWS_DIR),tests/cases/views_tee_bad,CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef)

# Copies of the final 1.2 DEF with one fault each. Each copy must fail with its
# own line of the case's expected file, whose lines follow SPARE_BAD_CASES and
# then SPARE_USED_BAD_CASES. The last two run only with a used list, and then
# SPARE_BAD_SOURCE must be the DEF of the change that the list describes.
SPARE_BAD_SOURCE ?= $(SPARE_FINAL_DEF)
SPARE_BAD_ISLAND ?= r03c02
SPARE_USED_BAD_CASES := used_tied unused_connected
SPARE_BAD_CASES := output_load signal_input far_cell missing_cell $(if $(SPARE_USED),$(SPARE_USED_BAD_CASES))
SPARE_BAD_ALL_CASES := output_load signal_input far_cell missing_cell $(SPARE_USED_BAD_CASES)
SPARE_BAD_EXPECTED := tests/cases/spare_islands_bad/expected

spare-islands-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "spare-islands-bad: writing $(words $(SPARE_BAD_CASES)) copies of $(SPARE_BAD_SOURCE) to $(CHECKS_DIR)/bad"
	@$(PYTHON) tests/cases/spare_islands_bad/make_def.py $(SPARE_BAD_SOURCE) $(CHECKS_DIR)/bad --lef $(CELL_LEFS) \
		--islands $(SPARE_ISLANDS) --island $(SPARE_BAD_ISLAND) $(if $(SPARE_USED),--used $(SPARE_USED) --mix $(SPARE_MIX))
	@failed=0; line=0; \
	if [ $$(grep -c . $(SPARE_BAD_EXPECTED)) -ne $(words $(SPARE_BAD_ALL_CASES)) ]; then \
		echo "FAIL spare-islands-bad: $(SPARE_BAD_EXPECTED) must hold one line for each of $(SPARE_BAD_ALL_CASES)"; exit 1; \
	fi; \
	for case in $(SPARE_BAD_CASES); do \
		line=$$((line + 1)); pattern=$$(sed -n "$${line}p" $(SPARE_BAD_EXPECTED)); \
		log=$(CHECKS_DIR)/bad/spare-islands-bad-$$case.log; \
		echo "spare-islands-bad: running spare-islands on $(CHECKS_DIR)/bad/$$case.def, expecting FAIL"; \
		status=0; $(CHECKS_MAKE) spare-islands CHECK_DEF=$(CHECKS_DIR)/bad/$$case.def > $$log 2>&1 || status=$$?; \
		grep -v '^make' $$log; \
		if [ $$status -ne 0 ] && grep -qE -e "$$pattern" $$log; then \
			echo "spare-islands-bad: $$case rejected for its own reason"; \
		else \
			echo "spare-islands-bad: $$case exited $$status, and no line matches $$pattern"; failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS spare-islands-bad: the check failed on each of $(words $(SPARE_BAD_CASES)) bad DEFs for its own reason"; \
	else echo "FAIL spare-islands-bad: $$failed of $(words $(SPARE_BAD_CASES)) bad DEFs not rejected for their own reason"; exit 1; fi

# Release 3.0 in the rectangle. The release's own make files set these names;
# the defaults let the checks run before them.
RECTANGLE_DIR ?= build/rectangle
RECTANGLE_RESULTS ?= $(RECTANGLE_DIR)/flow/results
RECTANGLE_FLOW_CONFIG ?= rectangle/config.mk
RECTANGLE_ISLANDS ?= rectangle/islands.csv
RECTANGLE_SIGNOFF_DIR ?= $(SIGNOFF_OUT)/idetx_rectangle
RECTANGLE_VIEWS_DIR ?= $(RECTANGLE_DIR)/views
RECTANGLE_SLOT = $(call slot_size,$(RECTANGLE_FLOW_CONFIG),SLOT_WIDTH) $(call slot_size,$(RECTANGLE_FLOW_CONFIG),SLOT_HEIGHT)
RECTANGLE_FINAL = $(if $(wildcard $(RECTANGLE_RESULTS)/6_final.def),6_final,3_place)

# Stop where the settings do not give the slot, which every check of the rectangle is judged by
define need_slot
	@if [ "$(words $(RECTANGLE_SLOT))" != 2 ]; then \
		echo "FAIL $(1): no SLOT_WIDTH and SLOT_HEIGHT in $(RECTANGLE_FLOW_CONFIG)"; exit 1; fi
endef

# Own checks of 3.0 and their bad cases, with its spare islands and the top's
# share of the drop judged on its sign-off run
RECTANGLE_CHECK_INPUTS = CHECKS_DIR=$(RECTANGLE_DIR)/checks CHECK_DEF=$(RECTANGLE_RESULTS)/$(RECTANGLE_FINAL).def \
	CHECK_GDS=$(RECTANGLE_RESULTS)/6_final.gds SCAN_NETLIST=$(RECTANGLE_RESULTS)/$(RECTANGLE_FINAL).v \
	SCAN_REPORT=$(RECTANGLE_DIR)/flow/reports/scan_chains.txt RESET_X_RTL='$(addprefix $(RECTANGLE_DIR)/src/,$(DESIGN_FILES))' \
	RESET_X_NETLIST=$(RECTANGLE_DIR)/synth/$(DESIGN)_synth.v ABSTRACT_LEF=$(RECTANGLE_VIEWS_DIR)/$(DESIGN).lef \
	SPARE_ISLANDS=$(RECTANGLE_ISLANDS) SPARE_BAD_SOURCE=$(RECTANGLE_RESULTS)/6_final.def IR_SHARE_DIR=$(RECTANGLE_SIGNOFF_DIR) \
	FLOORPLAN_CONFIG=$(RECTANGLE_FLOW_CONFIG) OUTLINE_ARGS='--width $(word 1,$(RECTANGLE_SLOT)) --height $(word 2,$(RECTANGLE_SLOT))' \
	ABSTRACT_ARGS='$(call abstract_outline,$(RECTANGLE_FLOW_CONFIG))' \
	ABSTRACT_BAD_CASE=tests/cases/rectangle_abstract_bad OUTLINE_BAD_CASE=tests/cases/rectangle_outline_bad \
	OUTLINE_BAD_SIZE='$(RECTANGLE_SLOT)' BAD_OUTLINE_GDS=$(RECTANGLE_DIR)/checks/bad/outside_rectangle.gds \
	UTILIZATION_BAD_CASE=tests/cases/rectangle_utilization_bad PIN_EDGES_BAD_CASE=tests/cases/rectangle_pin_edges_bad \
	GRID_TRACKS_BAD_CASE=tests/cases/rectangle_grid_tracks_bad

.PHONY: own-checks-rectangle own-checks-rectangle-bad

own-checks-rectangle own-checks-rectangle-bad:
	$(call need_slot,$@)
	@echo "$@: release 3.0, $(RECTANGLE_RESULTS), logs in $(RECTANGLE_DIR)/checks"
	@$(CHECKS_MAKE) $(subst -rectangle,,$@) $(RECTANGLE_CHECK_INPUTS) RELEASE_CHECKS='spare-islands ir-share' CHECKS_LABEL=$@

# Read-back of the views of 3.0: the ports of the 1.0 abstract by name, direction
# and width, the slot as outline, and an M7 supply shape on every feed point of the
# second top's bump grid, VDD at (10 + 40i, 30 + 40j) um and VSS at (30 + 40i, 10 + 40j) um,
# each at least 5 um inside. Pin positions and supply shapes are new, so they are
# not compared with 1.0.
RECTANGLE_VIEWS_INPUTS = CHECK_VIEWS_DIR=$(RECTANGLE_VIEWS_DIR) CHECKS_DIR=$(RECTANGLE_DIR)/checks \
	CHECK_VIEWS_PORTS=$(VIEWS_DIR)/$(DESIGN).lef CHECK_VIEWS_OUTLINE='$(RECTANGLE_SLOT)' \
	CHECK_VIEWS_LATTICE='VDD:10,30 VSS:30,10' CHECK_VIEWS_LATTICE_ARGS='--feed-pitch 40 --feed-inset 5'

.PHONY: check-views-rectangle check-views-rectangle-bad check-views-rectangle-bad-run

check-views-rectangle:
	$(call need_slot,$@)
	@$(CHECKS_MAKE) read-views $(RECTANGLE_VIEWS_INPUTS)

# A copy of the views of 3.0 whose abstract has lost cph_valid and the M7 VDD
# shape on the feed point (50, 70): the read-back must fail on both
BAD_RECTANGLE_VIEWS_DIR = $(RECTANGLE_DIR)/checks/bad/views

check-views-rectangle-bad:
	$(call need_slot,$@)
	@rm -rf $(BAD_RECTANGLE_VIEWS_DIR) && mkdir -p $(BAD_RECTANGLE_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_rectangle_bad/damage_abstract.py $(RECTANGLE_VIEWS_DIR) $(BAD_RECTANGLE_VIEWS_DIR) $(DESIGN) \
		50 70 cph_valid
	@$(CHECKS_MAKE) check-views-rectangle-bad-run $(RECTANGLE_VIEWS_INPUTS) CHECK_VIEWS_DIR=$(BAD_RECTANGLE_VIEWS_DIR)

check-views-rectangle-bad-run:
	$(call readback_fail,check-views-rectangle-bad,$(BAD_RECTANGLE_VIEWS_DIR),tests/cases/views_rectangle_bad,CHECK_VIEWS_PORTS=$(CHECK_VIEWS_PORTS) CHECK_VIEWS_OUTLINE='$(CHECK_VIEWS_OUTLINE)' CHECK_VIEWS_LATTICE='$(CHECK_VIEWS_LATTICE)' CHECK_VIEWS_LATTICE_ARGS='$(CHECK_VIEWS_LATTICE_ARGS)')

# Floorplan and scan targets of 3.0 on its placed design, and on a floorplan that
# breaks the rules of the rectangle, which must fail with every line of its case
RECTANGLE_PLACED_DEF ?= $(RECTANGLE_RESULTS)/3_place.def

.PHONY: rectangle-check-floorplan rectangle-check-floorplan-bad

rectangle-check-floorplan:
	$(call need_slot,$@)
	@test -f $(RECTANGLE_PLACED_DEF) || { echo "FAIL $@: no placed DEF at $(RECTANGLE_PLACED_DEF)"; exit 1; }
	LEFS='$(CELL_LEFS)' DEF=$(RECTANGLE_PLACED_DEF) CONFIG=$(RECTANGLE_FLOW_CONFIG) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

RECTANGLE_FLOORPLAN_BAD := tests/cases/rectangle_floorplan_bad

rectangle-check-floorplan-bad: $(PLATFORM_TARGET)
	$(call need_slot,$@)
	@echo "$@: checking $(RECTANGLE_FLOORPLAN_BAD)/placed.def, expecting FAIL"
	@mkdir -p $(RECTANGLE_DIR)/checks
	@status=0; LEFS='$(CELL_LEFS)' DEF=$(RECTANGLE_FLOORPLAN_BAD)/placed.def CONFIG=$(RECTANGLE_FLOW_CONFIG) \
		$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(RECTANGLE_DIR)/checks/check_floorplan_bad.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(RECTANGLE_DIR)/checks/check_floorplan_bad.log; \
	unmatched=$$(grep -vE '^\s*$$' $(RECTANGLE_FLOORPLAN_BAD)/expected | while read -r pattern; do \
		grep -qE -e "$$pattern" $(RECTANGLE_DIR)/checks/check_floorplan_bad.log || echo "$$pattern"; done); \
	if [ $$status -eq 1 ] && [ -z "$$unmatched" ]; then echo "$@: PASS (the check failed on every fault)"; \
	else echo "$@: FAIL (the check exited $$status; no line matches: $$unmatched)"; exit 1; fi
