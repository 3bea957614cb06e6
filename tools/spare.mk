# Tool commands of the release 1.2 stage on the routed 1.1 layout

ifndef SPARE_DIR
$(error tools/spare.mk must be included after eco/spare/spare.mk)
endif

SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_RESULTS := $(SPARE_FLOW_DIR)/results
SPARE_REPORTS := $(SPARE_FLOW_DIR)/reports
SPARE_LOGS := $(SPARE_FLOW_DIR)/logs
SPARE_ROUTED_ODB := $(SPARE_RESULTS)/spare_route.odb
SPARE_FINAL_ODB := $(SPARE_RESULTS)/6_final.odb
SPARE_FINAL_DEF := $(SPARE_RESULTS)/6_final.def
SPARE_FINAL_NETLIST := $(SPARE_RESULTS)/6_final.v
SPARE_FINAL_SPEF := $(SPARE_RESULTS)/6_final.spef
SPARE_FINAL_GDS := $(SPARE_RESULTS)/6_final.gds

.PHONY: spare-layout spare-final spare-gds spare

spare-layout: $(SPARE_ROUTED_ODB)
spare-final: $(SPARE_FINAL_DEF)
spare-gds: $(SPARE_FINAL_GDS)
spare: $(SPARE_FINAL_GDS) $(SPARE_FLOW_DIR)/final.png

# Recovery, spares, incremental global route and detailed route
SPARE_LAYOUT_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_PLATFORM) START_ODB=$(ECO_FINAL_ODB) START_SPEF=$(ECO_FINAL_SPEF) \
	CHANGE_CELLS=$(SPARE_CHANGE_CELLS) SPARE_MIX=$(SPARE_MIX) SPARE_ISLANDS=$(SPARE_ISLANDS) \
	ISOLATE_SLACK_PS=100 ISOLATE_BUFFER=BUFx2_ASAP7_75t_R SETUP_MARGIN_PS=75 DONT_USE_CELLS='$(SPARE_DONT_USE)' \
	SPARE_REPORTS=$(SPARE_REPORTS) SPARE_GRT_ODB=$(SPARE_RESULTS)/spare_grt.odb SPARE_ODB=$(SPARE_ROUTED_ODB) \
	SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' FAST_LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' FUNC_SDC=$(FUNC_SDC) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	FILL_CELLS='$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))'

$(SPARE_FLOW_DIR)/layout.sha: $(SPARE_CHANGE_CELLS) $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(SPARE_CHANGE_CELLS) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(SPARE_MIX) $(SPARE_ISLANDS) eco/spare/layout.tcl $(FUNC_SDC),$(SPARE_LAYOUT_ENV))

$(SPARE_ROUTED_ODB): $(SPARE_FLOW_DIR)/layout.sha
	@mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	@echo "spare-layout: eco/spare/layout.tcl, log in $(SPARE_LOGS)/spare_layout.log"
	@$(SPARE_LAYOUT_ENV) $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit eco/spare/layout.tcl > $(SPARE_LOGS)/spare_layout.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/spare_layout.log; exit 1; }
	@grep -E '^spare:' $(SPARE_LOGS)/spare_layout.log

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
