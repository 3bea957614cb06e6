# Worst paths and pictures of a build's final layout

# The libraries, LEF names and tool commands come from the tool and check includes
ifndef KLAYOUT_PYTHON
$(error scripts/layout_records.mk must be included after checks/checks.mk)
endif

BUILD ?= build
BUILD_RESULTS = $(BUILD)/flow/results
BUILD_REPORTS = $(BUILD)/flow/reports
BUILD_LEFS = $(addprefix $(BUILD)/platform/asap7_m7/lef/,$(notdir $(CELL_LEFS)))
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: worst-paths worst-paths-bad pictures pictures-bad

# Stop on the first input that is missing
# $(call need_inputs,TARGET,FILES)
define need_inputs
	@for input in $(2); do \
		[ -r "$$input" ] || { echo "$(1): FAIL no $$input"; exit 1; }; \
	done
endef

WORST_PATHS_DIR ?= build/worst_paths
WORST_PATHS_INPUTS = $(BUILD_RESULTS)/6_final.def $(BUILD_RESULTS)/6_final.spef $(BUILD_LEFS) $(FUNC_SDC) $(SHIFT_SDC) \
	$(addprefix $(BUILD_REPORTS)/,final_func_setup.rpt final_shift_setup.rpt final_func_hold.rpt)

# One mode at one corner a session
# $(call timing_session,NAME,SDC,LIBRARIES,CHECK)
define timing_session
	@echo "worst-paths: $(1), log $(WORST_PATHS_DIR)/$(1).log"
	@LEFS='$(BUILD_LEFS)' LIB_FILES='$(3)' DEF=$(BUILD_RESULTS)/6_final.def SPEF=$(BUILD_RESULTS)/6_final.spef \
		MODE_SDC=$(2) CHECK=$(4) OUTPUT=$(WORST_PATHS_DIR)/$(1) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(WORST_PATHS_DIR)/$(1).log; echo "worst-paths: FAIL the $(1) session"; exit 1; }
	@grep '^worst_paths:' $(WORST_PATHS_DIR)/$(1).log
endef

worst-paths:
	$(call need_inputs,worst-paths,$(WORST_PATHS_INPUTS))
	@rm -rf $(WORST_PATHS_DIR) && mkdir -p $(WORST_PATHS_DIR)
	$(call timing_session,func_setup,$(FUNC_SDC),$(SS_LIBS) $(MACRO_LIBS),setup)
	$(call timing_session,shift_setup,$(SHIFT_SDC),$(SS_LIBS) $(MACRO_LIBS),setup)
	$(call timing_session,func_hold,$(FUNC_SDC),$(FF_LIBS) $(MACRO_LIBS),hold)
	@$(PYTHON) scripts/worst_paths.py --layout $(BUILD_RESULTS)/6_final.def --flow-reports $(BUILD_REPORTS) \
		$(foreach name,func_setup shift_setup func_hold,--$(subst _,-,$(name)) $(WORST_PATHS_DIR)/$(name).json) \
		--output $(WORST_PATHS_DIR)/worst_paths.txt

# A path report cut off after its first lines must stop the record
worst-paths-bad:
	@mkdir -p $(FLOW_DIR)
	@echo "worst-paths-bad: reading tests/cases/worst_paths_bad/func_setup.json, expecting FAIL"
	@status=0; $(PYTHON) scripts/worst_paths.py --layout tests/cases/worst_paths_bad/6_final.def \
		--flow-reports tests/cases/worst_paths_bad $(foreach name,func_setup shift_setup func_hold,\
		--$(subst _,-,$(name)) tests/cases/worst_paths_bad/$(name).json) --output $(FLOW_DIR)/worst_paths_bad.txt \
		> $(FLOW_DIR)/worst_paths_bad.log 2>&1 || status=$$?; \
	cat $(FLOW_DIR)/worst_paths_bad.log; \
	if [ $$status -ne 0 ] && grep -qE -f tests/cases/worst_paths_bad/expected $(FLOW_DIR)/worst_paths_bad.log; then \
		echo "worst-paths-bad: PASS (the record failed)"; \
	else echo "worst-paths-bad: FAIL (exit $$status)"; exit 1; fi

LAYOUT_PICTURE ?= doc/layout.png
DENSITY_PICTURE ?= runs/routing_density.png
PICTURE_LEFS ?= $(BUILD_LEFS)

pictures:
	$(call need_inputs,pictures,$(BUILD_RESULTS)/6_final.def $(PICTURE_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD_RESULTS)/6_final.def --lef $(PICTURE_LEFS) \
		--commit $(LAYOUT_COMMIT) --output $(LAYOUT_PICTURE)
	@$(KLAYOUT_PYTHON) scripts/routing_density.py --def $(BUILD_RESULTS)/6_final.def --lef $(PICTURE_LEFS) \
		--commit $(LAYOUT_COMMIT) --output $(DENSITY_PICTURE)

# A DEF without components or nets must stop both pictures. The kit's own LEFs
# stand in for the build's, so that the case runs before any flow.
PICTURES_BAD_LOG = $(FLOW_DIR)/pictures_bad.log

pictures-bad:
	@mkdir -p $(FLOW_DIR) && rm -f $(PICTURES_BAD_LOG)
	@echo "pictures-bad: drawing tests/cases/pictures_bad/6_final.def, expecting FAIL from both pictures"
	@failed=0; \
	for script in layout_picture routing_density; do \
		status=0; $(KLAYOUT_PYTHON) scripts/$$script.py --def tests/cases/pictures_bad/6_final.def \
			--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(notdir $(CELL_LEFS))) --commit bad \
			--output $(FLOW_DIR)/$${script}_bad.png >> $(PICTURES_BAD_LOG) 2>&1 || status=$$?; \
		[ $$status -ne 0 ] || failed=1; \
	done; \
	cat $(PICTURES_BAD_LOG); \
	while read -r pattern; do grep -qE "$$pattern" $(PICTURES_BAD_LOG) || failed=1; done < tests/cases/pictures_bad/expected; \
	if [ $$failed -eq 0 ]; then echo "pictures-bad: PASS (both pictures failed)"; \
	else echo "pictures-bad: FAIL (a picture was drawn, or failed for another reason)"; exit 1; fi
