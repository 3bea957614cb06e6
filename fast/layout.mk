# Release 2.0: the 1.2 GHz grade, laid out from synthesis by the flow rules of 1.0
# on its own sources, constraints and settings, in build/fast

FAST_DIR := build/fast
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_RESULTS := $(FAST_FLOW_DIR)/results
FAST_DESIGN_JSON ?= fast/design.json
FAST_FUNC_SDC := constraints/idetx_fast_func.sdc
FAST_SHIFT_SDC := constraints/idetx_fast_shift.sdc
FAST_VIEWS_SDC := constraints/idetx_fast_views.sdc

# The grade's settings and scripts join the stamps of the stages that read them
FAST_FLOORPLAN_SCRIPTS = fast/config.mk fast/pdn.tcl fast/pins.tcl $(FLOORPLAN_SCRIPTS)
FAST_CTS_SCRIPTS = $(CTS_SCRIPTS) fast/cts_repair.tcl fast/spares.tcl fast/islands.csv eco/spare/mix.csv
FAST_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(FAST_DESIGN_JSON) FLOW_CONFIG=fast/config.mk \
	SYNTH_DIR=$(FAST_DIR)/synth FLOW_DIR=$(FAST_FLOW_DIR) VIEWS_DIR=$(FAST_DIR)/views \
	FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) VIEWS_SDC=$(FAST_VIEWS_SDC) VIEWS_MODE_SDC=constraints/idetx_fast_ \
	FLOORPLAN_SCRIPTS='$(FAST_FLOORPLAN_SCRIPTS)' CTS_SCRIPTS='$(FAST_CTS_SCRIPTS)'

FAST_STAGES := synth floorplan place cts grt route final gds check-floorplan hold-buffers \
	equivalence equivalence-final equivalence-final-bad
FAST_TARGETS := $(addprefix fast-,$(FAST_STAGES))

.PHONY: $(FAST_TARGETS)

$(FAST_TARGETS):
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

# The routed 1.3 layout timed at 833 ps at SS, on sign-off's parasitics of its run,
# with the grade's constraints, in each mode; failing and near endpoints by bus
GRADE_TIMING_DIR := build/grade_timing
GRADE_TIMING_SPEF = $(SIGNOFF_OUT)/idetx_refused/parasitics/SS.spef

.PHONY: grade-timing

grade-timing:
	$(call need_inputs,grade-timing,$(REFUSED_FINAL_DEF) $(GRADE_TIMING_SPEF) $(BUILD_LEFS))
	@rm -rf $(GRADE_TIMING_DIR) && mkdir -p $(GRADE_TIMING_DIR)
	@for mode in func shift; do \
		echo "grade-timing: $$mode setup at SS, log $(GRADE_TIMING_DIR)/$$mode.log"; \
		LEFS='$(BUILD_LEFS)' LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' DEF=$(REFUSED_FINAL_DEF) SPEF=$(GRADE_TIMING_SPEF) \
			MODE_SDC=constraints/idetx_fast_$$mode.sdc CHECK=setup OUTPUT=$(GRADE_TIMING_DIR)/$${mode}_setup PATH_COUNT=3000 \
			$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit scripts/worst_paths.tcl > $(GRADE_TIMING_DIR)/$$mode.log 2>&1 \
			|| { tail -20 $(GRADE_TIMING_DIR)/$$mode.log; echo "grade-timing: FAIL the $$mode session"; exit 1; }; \
	done
	$(PYTHON) scripts/grade_timing.py --mode func $(GRADE_TIMING_DIR)/func_setup.json \
		--mode shift $(GRADE_TIMING_DIR)/shift_setup.json --output $(GRADE_TIMING_DIR)/grade_timing.txt

# Spare islands of the grade from its own placement, with the pitch and mix of
# release 1.2; the result is committed
.PHONY: fast-spare-plan

fast-spare-plan:
	$(call need_inputs,fast-spare-plan,$(FAST_RESULTS)/3_place.def)
	$(PYTHON) eco/spare/plan.py --def $(FAST_RESULTS)/3_place.def --start-def $(FAST_RESULTS)/3_place.def \
		--lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef --mix $(SPARE_MIX) --pitch $(SPARE_PITCH_UM) \
		--margin $(SPARE_MARGIN_UM) --output $(FAST_DIR)/islands.csv
	{ echo "# Spare islands of release 2.0. Written by eco/spare/plan.py from the grade's placed DEF;"; \
		echo "# run make fast-spare-plan after the grade's floorplan changes."; \
		grep -v '^#' $(FAST_DIR)/islands.csv; } > fast/islands.csv

# Every stage of the grade starts from its patched sources
$(FAST_TARGETS) fast-spare-plan: fast-sources

# Hand-off views of the grade in build/fast/views, by the view rules of 1.0
FAST_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(FAST_DIR)/views/%,$(VIEWS))

.PHONY: fast-views

fast-views: fast-sources
	$(FAST_MAKE) $(FAST_VIEWS)

# Own checks of the grade, with its spare islands and the top's share of the drop
# judged on the grade's sign-off run
FAST_CHECK_INPUTS = CHECKS_DIR=$(FAST_DIR)/checks SPARE_ISLANDS=fast/islands.csv \
	SPARE_BAD_SOURCE=$(FAST_RESULTS)/6_final.def IR_SHARE_DIR=$(SIGNOFF_OUT)/idetx_fast

.PHONY: own-checks-fast own-checks-fast-bad

own-checks-fast own-checks-fast-bad: fast-sources
	@echo "$@: release 2.0, $(FAST_RESULTS), logs in $(FAST_DIR)/checks"
	@$(FAST_MAKE) $(subst -fast,,$@) $(FAST_CHECK_INPUTS) RELEASE_CHECKS='spare-islands ir-share' CHECKS_LABEL=$@

# Read-back of the grade's views against the 1.0 abstract: equal signal pins and
# outline, and M7 supply pins on the feed points of 1.0; supply shapes below M7
# and obstructions may differ and are listed
FAST_VIEWS_INPUTS = CHECK_VIEWS_DIR=$(FAST_DIR)/views CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef \
	CHECK_VIEWS_FEEDS=$(CONFIG) CHECKS_DIR=$(FAST_DIR)/checks

.PHONY: check-views-fast check-views-fast-bad

check-views-fast: fast-sources
	@$(FAST_MAKE) read-views $(FAST_VIEWS_INPUTS)

# A copy of the grade's views whose abstract has lost the M7 VDD shape on one
# feed point: the read-back must fail
BAD_FAST_VIEWS_DIR = $(FAST_DIR)/checks/bad/views

check-views-fast-bad: fast-sources
	@rm -rf $(BAD_FAST_VIEWS_DIR) && mkdir -p $(BAD_FAST_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_fast_bad/cut_feed.py $(FAST_DIR)/views $(BAD_FAST_VIEWS_DIR) $(DESIGN) 79.996 20.000
	@$(FAST_MAKE) --no-print-directory check-views-fast-bad-run $(FAST_VIEWS_INPUTS) CHECK_VIEWS_DIR=$(BAD_FAST_VIEWS_DIR)

check-views-fast-bad-run:
	$(call readback_fail,check-views-fast-bad,$(BAD_FAST_VIEWS_DIR),tests/cases/views_fast_bad,CHECK_VIEWS_REFERENCE=$(CHECK_VIEWS_REFERENCE) CHECK_VIEWS_FEEDS=$(CHECK_VIEWS_FEEDS))

# Constraints and taps of the grade judged on its placed design
.PHONY: fast-early

fast-early: fast-place $(MACRO_VIEW)
	signoff run $(FAST_CONFIG) --early $(FAST_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_fast

# Picture of the grade's final layout for its run record
FAST_PICTURE ?= runs/grade_layout.png

.PHONY: fast-picture

fast-picture:
	$(call need_inputs,fast-picture,$(FAST_RESULTS)/6_final.def $(BUILD_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(FAST_RESULTS)/6_final.def --lef $(BUILD_LEFS) \
		--commit $(LAYOUT_COMMIT) --output $(FAST_PICTURE)
