# Tool commands and flow targets

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3
NUM_CORES ?= 4
EQCHECK_WALL_S ?= 3600

FLOW_HOME ?= /opt/orfs/flow
# The design and flow settings; the 1.2 GHz grade names its own
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
DESIGN := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
DESIGN_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; print(" ".join(f"{k}={v}" for k, v in (d.items() if isinstance(d, dict) else [(x, 1) for x in d])))')
DESIGN_CLOCKS := $(shell $(PYTHON) -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
DESIGN_RESETS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(", ".join(r["port"] + ": " + str(int(r["active"] == "high")) for r in [d["reset"]] + (d.get("more_resets") or [])))')
FUNC_SDC := constraints/idetx_func.sdc

# Platform: the seven-layer stack where the Makefile includes stack/stack.mk, else the kit's own
ifdef STACK_TECH_LEF
FLOW_PLATFORM := $(STACK_PLATFORM)
PLATFORM_TARGET := $(STACK_TECH_LEF)
else
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_TARGET :=
endif
# Liberty is the same in the kit and the reduced stack, and exists before the stack is built
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS := LVT RVT SLVT
SS_LIBS := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FF_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
TT_LIBS := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_LOGS := $(FLOW_DIR)/logs
NETLIST := $(SYNTH_DIR)/$(DESIGN)_synth.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
ROUTED_DEF := $(FLOW_RESULTS)/5_route.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
SYNTH_KEEP := idetx_classify idetx_payload idetx_hdrq idetx_arbiter idetx_framer idetx_counters idetx_ring \
	idetx_reset_sync idetx_sync idetx_clock_gate

# Synthesis settings, passed to tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*
SYNTH_ENV := SYNTH_TOP='$(DESIGN)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_LIBS='$(SS_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(CELL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_FILES='$(DESIGN_FILES)' SYNTH_INCLUDES='$(DESIGN_INCLUDES)' \
	SYNTH_DEFINES='$(DESIGN_DEFINES)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_RESET_CLOCKS='rst_n:clk ring_rst_n:ring_clk'$(if $(SYNTH_POWER_ENV), $(SYNTH_POWER_ENV))

# The flow's own make, with laypnr in place of openroad
ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(FLOW_DIR) PLATFORM_DIR=$(FLOW_PLATFORM) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(NUM_CORES)

comma := ,

# Stamps hold the sums of a stage's inputs and settings, and are rewritten only when these change
define stamp
	@mkdir -p $(dir $@)
	@echo '$(subst ','\'',$(2))' >$@.new
	@sha256sum $(1) >>$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/macro_procs.tcl \
	flow/pins.tcl flow/pin_procs.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_checks.tcl flow/stage_figures.tcl

.PHONY: synth floorplan place cts grt route final gds views power-sources check-floorplan check-floorplan-final check-floorplan-bad \
	hold-buffers hold-buffers-bad eqcheck FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(PLACED_DEF) $(FLOW_DIR)/placed.png
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(ROUTED_DEF)
final: $(FINAL_DEF) $(FLOW_DIR)/final.png $(FLOW_DIR)/reports/stage_summary.txt
gds: $(FINAL_GDS)

# Synthesis
$(SYNTH_DIR)/inputs.sha: $(PLATFORM_TARGET) $(SYNTH_ACTIVITY_FILE) FORCE
	$(call stamp,$(DESIGN_JSON) $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl $(TECH_LEF) $(SYNTH_ACTIVITY_FILE),$(SYNTH_ENV) $(shell $(GATESYN) --version))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: gatesyn tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@tclsh scripts/cells_by_unit.tcl $@ > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan: macros, pins, taps, grid, scan flops
$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(TECH_LEF),$(FLOW_PLATFORM) $(NUM_CORES))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	echo 'read_db $<; write_def $@' > $(FLOW_DIR)/write_def.tcl
	$(LAYPNR) -no_splash -exit $(FLOW_DIR)/write_def.tcl > $(FLOW_LOGS)/2_floorplan_def.log

# Placement through detailed placement, with the checks, timing and views of place_checks.tcl
$(FLOW_DIR)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.sha $(PLACE_SCRIPTS),$(NUM_CORES))

$(FLOW_RESULTS)/3_place.def: $(FLOW_DIR)/place.sha
	$(ORFS) do-place
	tclsh scripts/cells_by_unit.tcl $(FLOW_RESULTS)/3_place.v > $(FLOW_DIR)/reports/cells_by_unit.txt
	cat $(FLOW_DIR)/reports/place_wns.rpt $(FLOW_DIR)/reports/cells_by_unit.txt

$(FLOW_DIR)/placed.png: $(FLOW_RESULTS)/3_place.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' DEF=$< IMAGE=$@ \
		$(OPENROAD) -no_splash -gui -exit flow/save_image.tcl > $(FLOW_LOGS)/placed_png.log 2>&1

# Clock tree builder options, which are laypnr's own. -max_slew is the aim on
# register clock pins at the slow corner, below the 60 ps limit; -max_skew bounds
# the skew that the builder may spend on timing.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx24_ASAP7_75t_L -max_slew 45 -max_skew 30
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_order.tcl
GRT_SCRIPTS := flow/global_route_setup.tcl flow/global_route_checks.tcl
ROUTE_SCRIPTS := flow/detail_route_checks.tcl flow/fill_checks.tcl
FINAL_SCRIPTS := flow/final_timing.tcl scripts/stage_summary.py
SHIFT_SDC := constraints/idetx_shift.sdc

# Clock trees, macro clocks and repair after the tree
$(FLOW_DIR)/cts.sha: $(PLACED_DEF) FORCE
	$(call stamp,$(FLOW_DIR)/place.sha $(CTS_SCRIPTS),$(NUM_CORES) $(CTS_ARGS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIR)/cts.sha
	$(ORFS) do-cts CTS_ARGS='$(CTS_ARGS)'
	cat $(FLOW_DIR)/reports/figures_cts.txt

# Global route with repair
$(FLOW_DIR)/grt.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.sha $(GRT_SCRIPTS),$(NUM_CORES))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt.sha
	$(ORFS) do-5_1_grt
	cat $(FLOW_DIR)/reports/figures_grt.txt

# Detailed route, antennas and fillers
$(FLOW_DIR)/route.sha: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(FLOW_DIR)/grt.sha $(ROUTE_SCRIPTS),$(NUM_CORES))

$(ROUTED_DEF): $(FLOW_DIR)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo 'read_db $(FLOW_RESULTS)/5_route.odb; write_def $@' > $(FLOW_DIR)/write_route_def.tcl
	$(LAYPNR) -no_splash -exit $(FLOW_DIR)/write_route_def.tcl > $(FLOW_LOGS)/5_route_def.log
	cat $(FLOW_DIR)/reports/figures_route.txt

# Final database, DEF and SPEF, then timing of both modes on the extracted wires
$(FLOW_DIR)/final.sha: $(ROUTED_DEF) FORCE
	$(call stamp,$(FLOW_DIR)/route.sha $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(NUM_CORES))

FINAL_TIMING_ENV = SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' \
	FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_SPEF=$(FLOW_RESULTS)/6_final.spef REPORTS_DIR=$(FLOW_DIR)/reports

$(FINAL_DEF): $(FLOW_DIR)/final.sha
	$(ORFS) do-finish
	$(FINAL_TIMING_ENV) MODE=func MODE_SDC=$(FUNC_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(FLOW_LOGS)/6_timing_func.log
	$(FINAL_TIMING_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(FLOW_LOGS)/6_timing_shift.log
	grep -h '^Final' $(FLOW_LOGS)/6_timing_func.log $(FLOW_LOGS)/6_timing_shift.log

$(FLOW_DIR)/reports/stage_summary.txt: $(FINAL_DEF) scripts/stage_summary.py
	$(PYTHON) scripts/stage_summary.py $(FLOW_DIR) > $@
	cat $@

$(FLOW_DIR)/final.png: $(FINAL_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
		$(OPENROAD) -no_splash -gui -exit flow/save_image.tcl > $(FLOW_LOGS)/final_png.log 2>&1

# GDS by KLayout from the final DEF. The merge reads a copy of the stack's KLayout
# technology with placement blockages turned off: the kit's technology draws them
# on a layer that its layer map does not name, which put a box over the notch.
GDS_TECH := $(FLOW_DIR)/gds/asap7.lyt

$(GDS_TECH): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	sed 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' $< > $@
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $@

$(FINAL_GDS): $(FINAL_DEF) $(GDS_TECH)
	$(ORFS) KLAYOUT_TECH_FILE=$(abspath $(GDS_TECH)) do-gds

# Hand-off views: abstract, netlists, a timing model for each corner, parasitics, GDS and constraints
VIEWS_DIR := build/views
VIEWS_SDC := constraints/idetx_views.sdc
# Stem of each mode's constraints for the views: STEM func.sdc and STEM shift.sdc
VIEWS_MODE_SDC := constraints/$(DESIGN)_
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
VIEWS_LIBS_ss := $(SS_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_tt := $(TT_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_ff := $(FF_LIBS) $(MACRO_LIBS)
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _lvs.v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef .gds \
	_func.sdc _shift.sdc)

views: $(VIEWS)

$(FINAL_ODB) $(FINAL_SPEF): $(FINAL_DEF)

# Rules of one release's views: $(call view_rules,FOLDER,ODB,SPEF,GDS,LOGS)
define view_rules
# Abstract and netlists in one session; the abstract is checked as it is written,
# against the rectangle where the layout's settings give a slot
$(1)/$(DESIGN).lef $(1)/$(DESIGN).v $(1)/$(DESIGN)_lvs.v &: $(2) scripts/write_views.tcl scripts/check_abstract.py
	@mkdir -p $(1) $(5)
	VIEW=abstract VIEWS_DIR=$(1) FINAL_ODB=$(2) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit scripts/write_views.tcl > $(5)/views_abstract.log 2>&1 \
		|| { tail -20 $(5)/views_abstract.log; exit 1; }
	grep '^write_views' $(5)/views_abstract.log
	$(PYTHON) scripts/check_abstract.py $(1)/$(DESIGN).lef$$(call abstract_outline,$(FLOW_CONFIG)) \
		|| { rm -f $(1)/$(DESIGN).lef; exit 1; }

# Each corner's timing model in a session of its own, from the views constraints
$(1)/$(DESIGN)_%.lib: $(2) $(3) $(VIEWS_SDC) $(FUNC_SDC) scripts/write_views.tcl
	@mkdir -p $(1) $(5)
	VIEW=$$* VIEWS_DIR=$(1) FINAL_ODB=$(2) SPEF=$(3) VIEWS_SDC=$(VIEWS_SDC) LIB_FILES='$$(VIEWS_LIBS_$$*)' \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit scripts/write_views.tcl > $(5)/views_$$*.log 2>&1 \
		|| { tail -20 $(5)/views_$$*.log; exit 1; }
	grep '^write_views' $(5)/views_$$*.log

# The kit has one extraction rule set, so every corner takes the same parasitics
$(1)/$(DESIGN)_%.spef: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(DESIGN).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

# Each mode's constraints standing alone, resolved on the final layout in a session of its own
$(1)/$(DESIGN)_%.sdc: $(2) $(3) $(VIEWS_MODE_SDC)%.sdc scripts/write_views.tcl
	@mkdir -p $(1) $(5)
	VIEW=$$* VIEWS_DIR=$(1) FINAL_ODB=$(2) SPEF=$(3) MODE_SDC=$(VIEWS_MODE_SDC)$$*.sdc \
		SLOW_LIB_FILES='$(VIEWS_LIBS_ss)' FAST_LIB_FILES='$(VIEWS_LIBS_ff)' \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit scripts/write_views.tcl > $(5)/views_$$*.log 2>&1 \
		|| { tail -20 $(5)/views_$$*.log; exit 1; }
	grep '^write_views' $(5)/views_$$*.log
endef

$(eval $(call view_rules,$(VIEWS_DIR),$(FINAL_ODB),$(FINAL_SPEF),$(FINAL_GDS),$(FLOW_LOGS)))

# Supply feed points for the sign-off's drop check, from the final DEF
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) signoff/idetx.toml
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) signoff/idetx_tee.toml

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.def
	LEFS='$(CELL_LEFS)' DEF=$< CONFIG=flow/config.mk $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The same check on the final layout, where the routed wires show the notch kept clear
check-floorplan-final: $(FINAL_DEF)
	LEFS='$(CELL_LEFS)' DEF=$< CONFIG=flow/config.mk $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The same check on a floorplan that breaks the rules must fail
check-floorplan-bad: $(PLATFORM_TARGET)
	@echo "check-floorplan-bad: checking tests/cases/floorplan_bad/placed.def, expecting FAIL"
	@mkdir -p $(FLOW_DIR)
	@status=0; LEFS='$(CELL_LEFS)' DEF=tests/cases/floorplan_bad/placed.def CONFIG=flow/config.mk \
		$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL (' $(FLOW_DIR)/check_floorplan_bad.log; then echo "check-floorplan-bad: PASS (the check failed)"; \
	else echo "check-floorplan-bad: FAIL (the check exited $$status)"; exit 1; fi

# Hold buffers of the final layout by class, read in laypnr from its database
HOLD_LAYOUT ?= $(FINAL_ODB)
HOLD_REPORT ?= $(FLOW_DIR)/reports/hold_buffers.txt

hold-buffers: $(HOLD_LAYOUT)
	@mkdir -p $(FLOW_LOGS) $(dir $(HOLD_REPORT))
	@echo "hold-buffers: counting in $(HOLD_LAYOUT)"
	@LAYOUT=$(HOLD_LAYOUT) REPORT=$(HOLD_REPORT) $(LAYPNR) -no_splash -exit scripts/hold_buffers.tcl \
		> $(FLOW_LOGS)/hold_buffers.log 2>&1 || { tail -5 $(FLOW_LOGS)/hold_buffers.log; exit 1; }
	@cat $(HOLD_REPORT)

# The count must stop on a hold buffer that reaches no endpoint
hold-buffers-bad: $(PLATFORM_TARGET)
	@echo "hold-buffers-bad: counting in tests/cases/hold_buffers_bad/layout.def, expecting an error"
	@mkdir -p $(FLOW_DIR)
	@status=0; LEFS='$(CELL_LEFS)' LAYOUT=tests/cases/hold_buffers_bad/layout.def REPORT=$(FLOW_DIR)/hold_buffers_bad.txt \
		$(OPENROAD) -no_splash -exit scripts/hold_buffers.tcl > $(FLOW_DIR)/hold_buffers_bad.log 2>&1 || status=$$?; \
	grep 'hold_buffers: ERROR' $(FLOW_DIR)/hold_buffers_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'hold_buffers: ERROR hold2 reaches no' $(FLOW_DIR)/hold_buffers_bad.log; then \
		echo "hold-buffers-bad: PASS (the count stopped)"; \
	else echo "hold-buffers-bad: FAIL (the count exited $$status)"; exit 1; fi

# Equivalence of a netlist with the RTL. eqcheck refuses paths through a link, as
# build is, and inputs in its own folder: it runs in the real folder with its
# inputs one level below. $(call run_eqcheck,NETLIST,FOLDER,EDIT,RTL,STAGES) takes
# the scan outputs off the netlist, applies EDIT, a filter, to it, and compares it
# with a reference written from the RTL files, with the synthesis stages as hints.
EQ_DIR = $(shell realpath -m $(FLOW_DIR)/../eqcheck)
EQ_FINAL_DIR = $(shell realpath -m $(FLOW_DIR)/../eqcheck_final)
EQ_FINAL_BAD_DIR = $(shell realpath -m $(FLOW_DIR)/../eqcheck_final_bad)
EQ_LIBS := $(SS_LIBS) $(MACRO_LIBS)

define run_eqcheck
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		$(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES)) \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	set -o pipefail; tclsh tools/remove_ports.tcl scan_out < $(1) | $(3) > $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	@# An x, undriven net or full_case of the RTL may take any value in the netlist
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
		{ printenv EQ_JOB; echo "golden_x: $$golden_x"; } > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

eqcheck: $(FLOW_RESULTS)/3_place.def
	$(call run_eqcheck,$(FLOW_RESULTS)/3_place.v,$(EQ_DIR),cat,$(DESIGN_FILES),$(SYNTH_DIR)/stages)

# The routed netlist against the RTL, as make signoff runs it
eqcheck-final: $(FLOW_RESULTS)/6_final.def
	$(call run_eqcheck,$(FLOW_RESULTS)/6_final.v,$(EQ_FINAL_DIR),cat,$(DESIGN_FILES),$(SYNTH_DIR)/stages)

# The same on a copy whose cph_valid output buffer (a BUFx2, or in 2.1 a delay
# cell) is an inverter: eqcheck must answer NOT-EQUIVALENT
EQ_BAD_EDIT := sed -E '/^ (BUFx2|HB[1-4]xp67)_ASAP7_75t_R output[0-9]+ \(\.A\(net[0-9]+\),$$/{N;s/^ (BUFx2|HB[1-4]xp67)_ASAP7_75t_R (.*\.Y\(cph_valid\)\);)$$/ INVx2_ASAP7_75t_R \2/}'

eqcheck-final-bad: $(FLOW_RESULTS)/6_final.def
	@status=0; $(MAKE) --no-print-directory eqcheck-final-run-bad > $(FLOW_DIR)/eqcheck_final_bad.log 2>&1 || status=$$?; \
	tail -3 $(FLOW_DIR)/eqcheck_final_bad.log; \
	if ! grep -B1 -F '.Y(cph_valid));' $(EQ_FINAL_BAD_DIR)/in/net.v | grep -q '^ INVx2_ASAP7_75t_R'; then echo "equivalence-final-bad: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FINAL_BAD_DIR)/eqcheck.log; then echo "equivalence-final-bad: PASS (the check failed)"; \
	else echo "equivalence-final-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-final-run-bad:
	$(call run_eqcheck,$(FLOW_RESULTS)/6_final.v,$(EQ_FINAL_BAD_DIR),$(EQ_BAD_EDIT),$(DESIGN_FILES),$(SYNTH_DIR)/stages)

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]
mode: replace
coarse_cells: true
clock: [$(DESIGN_CLOCKS)]
reset: {$(DESIGN_RESETS)}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: $(NUM_CORES)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: 'report.json'
endef
export EQ_JOB

# Tool-neutral names for the equivalence checks
.PHONY: equivalence equivalence-final equivalence-final-bad eqcheck-final eqcheck-final-bad eqcheck-final-run-bad
equivalence: eqcheck
equivalence-final: eqcheck-final
equivalence-final-bad: eqcheck-final-bad
