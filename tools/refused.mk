# Tool commands of the release 1.3 metal-only change on the routed 1.2 layout

ifndef REFUSED_DIR
$(error tools/refused.mk must be included after eco/refused/refused.mk)
endif

REFUSED_DESIGN_FILES := $(addprefix $(REFUSED_SRC)/,$(DESIGN_FILES))

.PHONY: refused-synth

refused-synth: $(REFUSED_NETLIST)

# Synthesis of the 1.3 RTL, with the settings of the frozen design
REFUSED_SYNTH_ENV := $(subst SYNTH_DIR='$(SYNTH_DIR)',SYNTH_DIR='$(REFUSED_SYNTH_DIR)',\
	$(subst SYNTH_FILES='$(DESIGN_FILES)',SYNTH_FILES='$(REFUSED_DESIGN_FILES)',$(SYNTH_ENV)))

$(REFUSED_SYNTH_DIR)/inputs.sha: $(REFUSED_SRC)/patched.sha $(PLATFORM_TARGET) FORCE
	$(call stamp,design.json $(REFUSED_DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl $(TECH_LEF),$(REFUSED_SYNTH_ENV) $(shell $(GATESYN) --version))

$(REFUSED_NETLIST): $(REFUSED_SYNTH_DIR)/inputs.sha
	@echo "refused-synth: gatesyn tools/synth.tcl on the 1.3 RTL, log in $(REFUSED_SYNTH_DIR)/synth.log"
	@rm -rf $(REFUSED_SYNTH_DIR)/stages
	@$(REFUSED_SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(REFUSED_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(REFUSED_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(REFUSED_SYNTH_DIR)/synth.log || true
	@tclsh scripts/cells_by_unit.tcl $@ > $(REFUSED_SYNTH_DIR)/cells_by_unit.txt
	@cat $(REFUSED_SYNTH_DIR)/cells_by_unit.txt



.PHONY: refused-layout refused-final refused-gds refused

refused-layout: $(REFUSED_ROUTED_ODB)
refused-final: $(REFUSED_FINAL_DEF)
refused-gds: $(REFUSED_FINAL_GDS)
refused: $(REFUSED_FINAL_GDS) $(REFUSED_FLOW_DIR)/final.png

# Pins moved onto the spares, incremental global route and detailed route
REFUSED_LAYOUT_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) START_ODB=$(SPARE_FINAL_ODB) \
	REFUSED_EDITS=$(REFUSED_EDITS) REFUSED_REPORTS=$(REFUSED_REPORTS) REFUSED_GRT_ODB=$(REFUSED_RESULTS)/refused_grt.odb \
	REFUSED_ODB=$(REFUSED_ROUTED_ODB) SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' \
	FUNC_SDC=$(FUNC_SDC) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

$(REFUSED_FLOW_DIR)/layout.sha: $(REFUSED_EDITS) $(SPARE_FINAL_DEF) FORCE
	$(call stamp,$(REFUSED_EDITS) $(SPARE_FINAL_ODB) eco/refused/layout.tcl $(FUNC_SDC),$(REFUSED_LAYOUT_ENV))

$(REFUSED_ROUTED_ODB): $(REFUSED_FLOW_DIR)/layout.sha
	@mkdir -p $(REFUSED_RESULTS) $(REFUSED_LOGS)
	@echo "refused-layout: eco/refused/layout.tcl, log in $(REFUSED_LOGS)/refused_layout.log"
	@$(REFUSED_LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/refused/layout.tcl > $(REFUSED_LOGS)/refused_layout.log 2>&1 \
		|| { tail -20 $(REFUSED_LOGS)/refused_layout.log; exit 1; }
	@grep -E '^refused:' $(REFUSED_LOGS)/refused_layout.log

# Final database, DEF, netlist and parasitics, then timing of both modes
REFUSED_FINAL_TIMING_ENV = SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' \
	FINAL_ODB=$(REFUSED_FINAL_ODB) FINAL_SPEF=$(REFUSED_FINAL_SPEF) REPORTS_DIR=$(REFUSED_REPORTS)

$(REFUSED_FINAL_DEF): $(REFUSED_ROUTED_ODB) eco/eco_final.tcl $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	@echo "refused-final: eco/eco_final.tcl, log in $(REFUSED_LOGS)/refused_final.log"
	@NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) ECO_ODB=$(REFUSED_ROUTED_ODB) FINAL_ODB=$(REFUSED_FINAL_ODB) \
		FINAL_DEF=$(REFUSED_FINAL_DEF).new FINAL_NETLIST=$(REFUSED_FINAL_NETLIST) FINAL_SPEF=$(REFUSED_FINAL_SPEF) \
		RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/eco_final.tcl > $(REFUSED_LOGS)/refused_final.log 2>&1 \
		|| { tail -20 $(REFUSED_LOGS)/refused_final.log; exit 1; }
	@$(REFUSED_FINAL_TIMING_ENV) MODE=func MODE_SDC=$(FUNC_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(REFUSED_LOGS)/6_timing_func.log
	@$(REFUSED_FINAL_TIMING_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(REFUSED_LOGS)/6_timing_shift.log
	@grep -h '^Final' $(REFUSED_LOGS)/6_timing_func.log $(REFUSED_LOGS)/6_timing_shift.log
	@mv $(REFUSED_FINAL_DEF).new $(REFUSED_FINAL_DEF)

# GDS by the same merge as the frozen design's, in the stage's own work folder
$(REFUSED_FINAL_GDS): $(REFUSED_FINAL_DEF) $(GDS_TECH)
	$(ORFS) WORK_HOME=$(CURDIR)/$(REFUSED_FLOW_DIR) KLAYOUT_TECH_FILE=$(abspath $(GDS_TECH)) do-gds

$(REFUSED_FLOW_DIR)/final.png: $(REFUSED_FINAL_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
		$(OPENROAD) -no_splash -gui -exit flow/save_image.tcl > $(REFUSED_LOGS)/final_png.log 2>&1

$(REFUSED_FINAL_ODB) $(REFUSED_FINAL_SPEF) $(REFUSED_FINAL_NETLIST): $(REFUSED_FINAL_DEF)

# Hand-off views of release 1.3, written as those of the frozen design
REFUSED_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(REFUSED_VIEWS_DIR)/%,$(VIEWS))

.PHONY: views-refused

views: views-refused
views-refused: $(REFUSED_VIEWS)

$(eval $(call view_rules,$(REFUSED_VIEWS_DIR),$(REFUSED_FINAL_ODB),$(REFUSED_FINAL_SPEF),$(REFUSED_FINAL_GDS),$(REFUSED_LOGS)))

# The routed 1.3 netlist against the 1.3 RTL, with the stages of the 1.3 synthesis as hints.
# Each used spare flop is named in the proof's copy as the register that it implements,
# which the search had not proved when it was stopped after 35 minutes under the spare's name.
EQ_FINAL_REFUSED_DIR = $(shell realpath -m $(REFUSED_DIR)/eqcheck_final)
EQ_REFUSED_NAMES := $(PYTHON) eco/refused/name_registers.py $(REFUSED_USED)

.PHONY: equivalence-final-refused eqcheck-final-refused

eqcheck-final-refused: $(REFUSED_FINAL_DEF)
	$(call run_eqcheck,$(REFUSED_FINAL_NETLIST),$(EQ_FINAL_REFUSED_DIR),$(EQ_REFUSED_NAMES),$(REFUSED_DESIGN_FILES),$(REFUSED_SYNTH_DIR)/stages)

equivalence-final-refused: eqcheck-final-refused

# The same proof on a copy of the 1.3 netlist whose spare inverter ahead of bit 0 of
# the answer takes the old D net of bit 1: eqcheck must answer NOT-EQUIVALENT
EQ_FINAL_REFUSED_BAD_DIR = $(shell realpath -m $(REFUSED_DIR)/eqcheck_final_bad)
EQ_REFUSED_BAD_CASE ?= answer
EQ_REFUSED_BAD_EDIT = $(EQ_REFUSED_NAMES) | $(PYTHON) tests/cases/equivalence_refused_bad/wrong_bit.py --case $(EQ_REFUSED_BAD_CASE)

.PHONY: equivalence-final-refused-bad eqcheck-final-refused-bad eqcheck-final-refused-run-bad

eqcheck-final-refused-bad: $(REFUSED_FINAL_DEF)
	@mkdir -p $(REFUSED_LOGS)
	@status=0; $(MAKE) --no-print-directory eqcheck-final-refused-run-bad > $(REFUSED_LOGS)/$(notdir $(EQ_FINAL_REFUSED_BAD_DIR)).log 2>&1 || status=$$?; \
	tail -3 $(REFUSED_LOGS)/$(notdir $(EQ_FINAL_REFUSED_BAD_DIR)).log; \
	if ! grep -q 'wrong_bit: the spare inverter to' $(REFUSED_LOGS)/$(notdir $(EQ_FINAL_REFUSED_BAD_DIR)).log; then echo "equivalence-final-refused-bad: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FINAL_REFUSED_BAD_DIR)/eqcheck.log; then echo "equivalence-final-refused-bad: PASS (the check failed)"; \
	else echo "equivalence-final-refused-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-final-refused-run-bad:
	$(call run_eqcheck,$(REFUSED_FINAL_NETLIST),$(EQ_FINAL_REFUSED_BAD_DIR),$(EQ_REFUSED_BAD_EDIT),$(REFUSED_DESIGN_FILES),$(REFUSED_SYNTH_DIR)/stages)

equivalence-final-refused-bad: eqcheck-final-refused-bad

# A probe outside make signoff: the clear takes data bit 3 in place of bit 4. The two
# differ only after a refused write and a STATUS write, so the search must go deep;
# NOT-EQUIVALENT within the budget passes.
.PHONY: equivalence-refused-clear-probe

equivalence-refused-clear-probe:
	$(MAKE) --no-print-directory eqcheck-final-refused-bad EQ_REFUSED_BAD_CASE=clear \
		EQ_FINAL_REFUSED_BAD_DIR=$(shell realpath -m $(REFUSED_DIR)/eqcheck_clear_probe)
