# Tool commands of the release 1.2 stage on the routed 1.1 layout

ifndef SPARE_DIR
$(error tools/spare.mk must be included after eco/spare/spare.mk)
endif

SPARE_ROUTED_ODB := $(SPARE_RESULTS)/spare_route.odb

.PHONY: spare-layout spare-final spare-gds spare

spare-layout: $(SPARE_ROUTED_ODB)
spare-final: $(SPARE_FINAL_DEF)
spare-gds: $(SPARE_FINAL_GDS)
spare: $(SPARE_FINAL_GDS) $(SPARE_FLOW_DIR)/final.png

# Recovery, spares, incremental global route and detailed route
SPARE_LAYOUT_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) START_ODB=$(ECO_FINAL_ODB) START_SPEF=$(ECO_FINAL_SPEF) \
	CHANGE_CELLS=$(SPARE_CHANGE_CELLS) SPARE_MIX=$(SPARE_MIX) SPARE_ISLANDS=$(SPARE_ISLANDS) \
	ISOLATE_SLACK_PS=100 ISOLATE_BUFFER=BUFx2_ASAP7_75t_R SETUP_MARGIN_PS=75 DONT_USE_CELLS='$(SPARE_DONT_USE)' \
	SPACED_NETS=$(SPARE_SPACED_NETS) SPARE_REPORTS=$(SPARE_REPORTS) SPARE_GRT_ODB=$(SPARE_RESULTS)/spare_grt.odb SPARE_ODB=$(SPARE_ROUTED_ODB) \
	SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' FUNC_SDC=$(FUNC_SDC) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	FILL_CELLS='$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

$(SPARE_FLOW_DIR)/layout.sha: $(SPARE_CHANGE_CELLS) $(SPARE_SPACED_NETS) $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(SPARE_CHANGE_CELLS) $(SPARE_SPACED_NETS) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(SPARE_MIX) $(SPARE_ISLANDS) eco/spare/layout.tcl $(FUNC_SDC),$(SPARE_LAYOUT_ENV))

$(SPARE_ROUTED_ODB): $(SPARE_FLOW_DIR)/layout.sha
	@mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	@echo "spare-layout: eco/spare/layout.tcl, log in $(SPARE_LOGS)/spare_layout.log"
	@$(SPARE_LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/spare/layout.tcl > $(SPARE_LOGS)/spare_layout.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/spare_layout.log; exit 1; }
	@grep -E '^spare:' $(SPARE_LOGS)/spare_layout.log

# The trial run: the same stage with every slow 1.0 net spaced, in a folder of its own
SPARE_TRIAL_ENV = $(subst SPACED_NETS=$(SPARE_SPACED_NETS),SPACED_NETS=$(SPARE_SLOW_NETS),\
	$(subst $(SPARE_RESULTS),$(SPARE_TRIAL_DIR)/results,$(subst $(SPARE_REPORTS),$(SPARE_TRIAL_DIR)/reports,$(SPARE_LAYOUT_ENV))))

$(SPARE_TRIAL_DIR)/layout.sha: $(SPARE_CHANGE_CELLS) $(SPARE_SLOW_NETS) $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(SPARE_CHANGE_CELLS) $(SPARE_SLOW_NETS) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(SPARE_MIX) $(SPARE_ISLANDS) eco/spare/layout.tcl $(FUNC_SDC),$(SPARE_TRIAL_ENV))

$(SPARE_TRIAL_LENGTHS): $(SPARE_TRIAL_DIR)/layout.sha
	@mkdir -p $(SPARE_TRIAL_DIR)/results $(SPARE_TRIAL_DIR)/reports
	@echo "spare-trial: eco/spare/layout.tcl with every slow net spaced, log in $(SPARE_TRIAL_DIR)/spare_layout.log"
	@$(SPARE_TRIAL_ENV) $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/spare/layout.tcl > $(SPARE_TRIAL_DIR)/spare_layout.log 2>&1 \
		|| { tail -20 $(SPARE_TRIAL_DIR)/spare_layout.log; exit 1; }
	@grep -E '^spare: .*(spacing|routing)' $(SPARE_TRIAL_DIR)/spare_layout.log

# Final database, DEF, netlist and parasitics, then timing of both modes
SPARE_FINAL_TIMING_ENV = SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' \
	FINAL_ODB=$(SPARE_FINAL_ODB) FINAL_SPEF=$(SPARE_FINAL_SPEF) REPORTS_DIR=$(SPARE_REPORTS)

$(SPARE_FINAL_DEF): $(SPARE_ROUTED_ODB) eco/eco_final.tcl $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	@echo "spare-final: eco/eco_final.tcl, log in $(SPARE_LOGS)/spare_final.log"
	@NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) ECO_ODB=$(SPARE_ROUTED_ODB) FINAL_ODB=$(SPARE_FINAL_ODB) \
		FINAL_DEF=$(SPARE_FINAL_DEF).new FINAL_NETLIST=$(SPARE_FINAL_NETLIST) FINAL_SPEF=$(SPARE_FINAL_SPEF) \
		RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/eco_final.tcl > $(SPARE_LOGS)/spare_final.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/spare_final.log; exit 1; }
	@$(SPARE_FINAL_TIMING_ENV) MODE=func MODE_SDC=$(FUNC_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(SPARE_LOGS)/6_timing_func.log
	@$(SPARE_FINAL_TIMING_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC) \
		$(LAYPNR) -no_splash -threads $(NUM_CORES) -exit flow/final_timing.tcl > $(SPARE_LOGS)/6_timing_shift.log
	@grep -h '^Final' $(SPARE_LOGS)/6_timing_func.log $(SPARE_LOGS)/6_timing_shift.log
	@mv $(SPARE_FINAL_DEF).new $(SPARE_FINAL_DEF)

# GDS by the same merge as the frozen design's, in the stage's own work folder
$(SPARE_FINAL_GDS): $(SPARE_FINAL_DEF) $(GDS_TECH)
	$(ORFS) WORK_HOME=$(CURDIR)/$(SPARE_FLOW_DIR) KLAYOUT_TECH_FILE=$(abspath $(GDS_TECH)) do-gds

$(SPARE_FLOW_DIR)/final.png: $(SPARE_FINAL_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' DEF=$< IMAGE=$@ IMAGE_WIDTH=800 \
		$(OPENROAD) -no_splash -gui -exit flow/save_image.tcl > $(SPARE_LOGS)/final_png.log 2>&1

$(SPARE_FINAL_ODB) $(SPARE_FINAL_SPEF) $(SPARE_FINAL_NETLIST): $(SPARE_FINAL_DEF)

# Hand-off views of release 1.2, written as those of the frozen design
SPARE_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(SPARE_VIEWS_DIR)/%,$(VIEWS))

.PHONY: views-spare

views: views-spare
views-spare: $(SPARE_VIEWS)

$(eval $(call view_rules,$(SPARE_VIEWS_DIR),$(SPARE_FINAL_ODB),$(SPARE_FINAL_SPEF),$(SPARE_FINAL_GDS),$(SPARE_LOGS)))

# The routed 1.2 netlist against the 1.1 RTL, with the stages of the 1.1 synthesis as hints
EQ_FINAL_SPARE_DIR = $(shell realpath -m $(SPARE_DIR)/eqcheck_final)

.PHONY: equivalence-final-spare eqcheck-final-spare

eqcheck-final-spare: $(SPARE_FINAL_DEF)
	$(call run_eqcheck,$(SPARE_FINAL_NETLIST),$(EQ_FINAL_SPARE_DIR),cat,$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)

equivalence-final-spare: eqcheck-final-spare

# The same proof on a copy of the 1.2 netlist whose cph_valid output buffer is an
# inverter: eqcheck must answer NOT-EQUIVALENT
EQ_FINAL_SPARE_BAD_DIR = $(shell realpath -m $(SPARE_DIR)/eqcheck_final_bad)

.PHONY: equivalence-final-spare-bad eqcheck-final-spare-bad eqcheck-final-spare-run-bad

eqcheck-final-spare-bad: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE_LOGS)
	@status=0; $(MAKE) --no-print-directory eqcheck-final-spare-run-bad > $(SPARE_LOGS)/eqcheck_final_bad.log 2>&1 || status=$$?; \
	tail -3 $(SPARE_LOGS)/eqcheck_final_bad.log; \
	if ! grep -B1 -F '.Y(cph_valid));' $(EQ_FINAL_SPARE_BAD_DIR)/in/net.v | grep -q '^ INVx2_ASAP7_75t_R'; then echo "equivalence-final-spare-bad: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FINAL_SPARE_BAD_DIR)/eqcheck.log; then echo "equivalence-final-spare-bad: PASS (the check failed)"; \
	else echo "equivalence-final-spare-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-final-spare-run-bad:
	$(call run_eqcheck,$(SPARE_FINAL_NETLIST),$(EQ_FINAL_SPARE_BAD_DIR),$(EQ_BAD_EDIT),$(ECO_DESIGN_FILES),$(ECO_SYNTH_DIR)/stages)

equivalence-final-spare-bad: eqcheck-final-spare-bad
