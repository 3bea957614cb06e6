# Tool commands of the release 1.1 ECO on the routed 1.0 layout

ifndef ECO_DIR
$(error tools/eco.mk must be included after eco/eco.mk)
endif

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN)_synth.v
ECO_DESIGN_FILES := $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW_DIR)/results
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_LOGS := $(ECO_FLOW_DIR)/logs
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_ROUTED_ODB := $(ECO_RESULTS)/eco_route.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_SCAN_REPORT := $(ECO_REPORTS)/scan_chains.txt
FLOW_SCAN_REPORT := $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: eco-synth eco-patch eco-layout eco-final eco-gds eco

eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_EDITS)
eco-layout: $(ECO_ROUTED_ODB)
eco-final: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)
eco: $(ECO_FINAL_GDS) $(ECO_FLOW_DIR)/final.png

# Synthesis of the patched RTL, with the settings of the frozen design
ECO_SYNTH_ENV := $(subst SYNTH_DIR='$(SYNTH_DIR)',SYNTH_DIR='$(ECO_SYNTH_DIR)',\
	$(subst SYNTH_FILES='$(DESIGN_FILES)',SYNTH_FILES='$(ECO_DESIGN_FILES)',$(SYNTH_ENV)))

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched.sha $(PLATFORM_TARGET) FORCE
	$(call stamp,design.json $(ECO_DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl $(TECH_LEF),$(ECO_SYNTH_ENV) $(shell $(GATESYN) --version))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "eco-synth: gatesyn tools/synth.tcl on the patched RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@$(ECO_SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log || true
	@tclsh scripts/cells_by_unit.tcl $@ > $(ECO_SYNTH_DIR)/cells_by_unit.txt
	@cat $(ECO_SYNTH_DIR)/cells_by_unit.txt

# Changed cones as layout edits, proved against the routed 1.0 netlist
ECO_PATCH_LIBS := $(SS_LIBS)
ECO_PATCH_LEFS := $(CELL_LEFS)

ECO_NET_SLACK := $(ECO_PATCH_DIR)/net_slack.txt

# Setup slack of every net of the frozen layout, which decides where the patch taps through a buffer
$(ECO_NET_SLACK): $(FINAL_DEF) eco/net_slack.tcl
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_LOGS)
	@SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' START_ODB=$(FINAL_ODB) \
		START_SPEF=$(FINAL_SPEF) FUNC_SDC=$(FUNC_SDC) NET_SLACK=$@.new \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/net_slack.tcl > $(ECO_LOGS)/net_slack.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/net_slack.log; exit 1; }
	@grep '^net_slack' $(ECO_LOGS)/net_slack.log
	@mv $@.new $@

$(ECO_PATCH_DIR)/inputs.sha: $(ECO_NETLIST) $(FINAL_DEF) $(ECO_NET_SLACK) FORCE
	$(call stamp,eco/patch.py $(ECO_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF) $(FLOW_SCAN_REPORT) $(ECO_NET_SLACK) $(ECO_PATCH_LEFS),$(ECO_PATCH_LIBS))

$(ECO_EDITS): $(ECO_PATCH_DIR)/inputs.sha
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_REPORTS)
	@echo "eco-patch: eco/patch.py, log in $(ECO_PATCH_DIR)/patch.log"
	@set -o pipefail; $(PYTHON) eco/patch.py --liberty $(ECO_PATCH_LIBS) --lef $(ECO_PATCH_LEFS) \
		--new $(ECO_NETLIST) --layout $(FINAL_NETLIST) --def $(FINAL_DEF) --chains $(FLOW_SCAN_REPORT) --net-slack $(ECO_NET_SLACK) \
		--tcl $@.new --summary $(ECO_PATCH_DIR)/summary.txt --chains-out $(ECO_SCAN_REPORT) --work $(ECO_PATCH_DIR)/miters \
		2>&1 | tee $(ECO_PATCH_DIR)/patch.log
	@mv $@.new $@

# Placement of the new cells, incremental global route and detailed route
ECO_LAYOUT_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) START_ODB=$(FINAL_ODB) ECO_EDITS=$(ECO_EDITS) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_GRT_ODB=$(ECO_RESULTS)/eco_grt.odb ECO_ODB=$(ECO_ROUTED_ODB) \
	SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' FUNC_SDC=$(FUNC_SDC) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	FILL_CELLS='$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

$(ECO_FLOW_DIR)/layout.sha: $(ECO_EDITS) $(FINAL_ODB) FORCE
	$(call stamp,$(ECO_EDITS) $(FINAL_ODB) eco/eco_layout.tcl $(FUNC_SDC),$(ECO_LAYOUT_ENV))

$(ECO_ROUTED_ODB): $(ECO_FLOW_DIR)/layout.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@echo "eco-layout: eco/eco_layout.tcl, log in $(ECO_LOGS)/eco_layout.log"
	@$(ECO_LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/eco_layout.tcl > $(ECO_LOGS)/eco_layout.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_layout.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOGS)/eco_layout.log

# Final database, DEF, netlist and parasitics, then timing of both modes
ECO_FINAL_TIMING_ENV = SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' \
	FINAL_ODB=$(ECO_FINAL_ODB) FINAL_SPEF=$(ECO_FINAL_SPEF) REPORTS_DIR=$(ECO_REPORTS)

$(ECO_FINAL_DEF): $(ECO_ROUTED_ODB) eco/eco_final.tcl $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	@echo "eco-final: eco/eco_final.tcl, log in $(ECO_LOGS)/eco_final.log"
	@NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) ECO_ODB=$(ECO_ROUTED_ODB) FINAL_ODB=$(ECO_FINAL_ODB) \
		FINAL_DEF=$(ECO_FINAL_DEF).new FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_SPEF=$(ECO_FINAL_SPEF) \
		RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/eco_final.tcl > $(ECO_LOGS)/eco_final.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	@$(ECO_FINAL_TIMING_ENV) MODE=func MODE_SDC=$(FUNC_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(ECO_LOGS)/6_timing_func.log
	@$(ECO_FINAL_TIMING_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(ECO_LOGS)/6_timing_shift.log
	@grep -h '^Final' $(ECO_LOGS)/6_timing_func.log $(ECO_LOGS)/6_timing_shift.log
	@mv $(ECO_FINAL_DEF).new $(ECO_FINAL_DEF)

# GDS by the same merge as the frozen design's, in the ECO's own work folder
$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(GDS_TECH)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR) KLAYOUT_TECH_FILE=$(abspath $(GDS_TECH)) do-gds

$(ECO_FLOW_DIR)/final.png: $(ECO_FINAL_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
		$(OPENROAD) -no_splash -gui -exit flow/save_image.tcl > $(ECO_LOGS)/final_png.log 2>&1

$(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)

# Hand-off views of release 1.1, written as those of the frozen design
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(VIEWS))

.PHONY: views-tee

views: views-tee
views-tee: $(ECO_VIEWS)

$(eval $(call view_rules,$(ECO_VIEWS_DIR),$(ECO_FINAL_ODB),$(ECO_FINAL_SPEF),$(ECO_FINAL_GDS),$(ECO_LOGS)))

# The routed 1.1 netlist against the patched RTL, with the stages of its own synthesis as hints
EQ_FINAL_TEE_DIR = $(shell realpath -m $(ECO_DIR)/eqcheck_final)

.PHONY: equivalence-final-tee eqcheck-final-tee

eqcheck-final-tee: $(ECO_FINAL_DEF)
	$(call run_eqcheck,$(ECO_FINAL_NETLIST),$(EQ_FINAL_TEE_DIR),cat,$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)

equivalence-final-tee: eqcheck-final-tee

# The same proof on a copy of the 1.1 netlist whose cph_valid output buffer is an
# inverter: eqcheck must answer NOT-EQUIVALENT
EQ_FINAL_TEE_BAD_DIR = $(shell realpath -m $(ECO_DIR)/eqcheck_final_bad)

.PHONY: equivalence-final-tee-bad eqcheck-final-tee-bad eqcheck-final-tee-run-bad

eqcheck-final-tee-bad: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_LOGS)
	@status=0; $(MAKE) --no-print-directory eqcheck-final-tee-run-bad > $(ECO_LOGS)/eqcheck_final_bad.log 2>&1 || status=$$?; \
	tail -3 $(ECO_LOGS)/eqcheck_final_bad.log; \
	if ! grep -B1 -F '.Y(cph_valid));' $(EQ_FINAL_TEE_BAD_DIR)/in/net.v | grep -q '^ INVx2_ASAP7_75t_R'; then echo "equivalence-final-tee-bad: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FINAL_TEE_BAD_DIR)/eqcheck.log; then echo "equivalence-final-tee-bad: PASS (the check failed)"; \
	else echo "equivalence-final-tee-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-final-tee-run-bad:
	$(call run_eqcheck,$(ECO_FINAL_NETLIST),$(EQ_FINAL_TEE_BAD_DIR),$(EQ_BAD_EDIT),$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)

equivalence-final-tee-bad: eqcheck-final-tee-bad

# A probe outside make signoff: the T bit register takes the P bit's next state.
# The two differ only after a ring write reaches the core, so the proof must
# search many cycles deep; NOT-EQUIVALENT within the budget passes.
EQ_T_BIT_DIR = $(shell realpath -m $(ECO_DIR)/eqcheck_t_bit)
EQ_T_BIT_EDIT := $(PYTHON) tests/cases/equivalence_tee_bad/swap_t_bit.py

.PHONY: equivalence-tee-t-bit eqcheck-tee-t-bit eqcheck-tee-t-bit-run

eqcheck-tee-t-bit: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_LOGS)
	@status=0; $(MAKE) --no-print-directory eqcheck-tee-t-bit-run > $(ECO_LOGS)/eqcheck_t_bit.log 2>&1 || status=$$?; \
	tail -3 $(ECO_LOGS)/eqcheck_t_bit.log; \
	if ! grep -q '^swap_t_bit: .* D now on ' $(ECO_LOGS)/eqcheck_t_bit.log; then echo "equivalence-tee-t-bit: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_T_BIT_DIR)/eqcheck.log; then echo "equivalence-tee-t-bit: PASS (the check failed)"; \
	else echo "equivalence-tee-t-bit: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-tee-t-bit-run:
	$(call run_eqcheck,$(ECO_FINAL_NETLIST),$(EQ_T_BIT_DIR),$(EQ_T_BIT_EDIT),$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)

equivalence-tee-t-bit: eqcheck-tee-t-bit
