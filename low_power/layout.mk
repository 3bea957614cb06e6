# Release 2.1, laid out from synthesis by the flow rules of 1.0 with its own
# settings, in build/low_power

LOW_POWER_FLOW_DIR := $(LOW_POWER_DIR)/flow
LOW_POWER_RESULTS := $(LOW_POWER_FLOW_DIR)/results
LOW_POWER_DESIGN_JSON ?= low_power/design.json

# The release's settings and scripts join the stamps of the stages that read them
LOW_POWER_FLOORPLAN_SCRIPTS = low_power/config.mk low_power/floorplan.tcl low_power/ties.tcl fast/pdn.tcl fast/pins.tcl $(FLOORPLAN_SCRIPTS)
LOW_POWER_CTS_SCRIPTS = $(CTS_SCRIPTS) low_power/cts_repair.tcl fast/spares.tcl low_power/islands.csv eco/spare/mix.csv
LOW_POWER_GRT_SCRIPTS = $(GRT_SCRIPTS) low_power/recover.tcl
LOW_POWER_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(LOW_POWER_DESIGN_JSON) FLOW_CONFIG=low_power/config.mk \
	SYNTH_DIR=$(LOW_POWER_DIR)/synth FLOW_DIR=$(LOW_POWER_FLOW_DIR) VIEWS_DIR=$(LOW_POWER_DIR)/views \
	FLOORPLAN_SCRIPTS='$(LOW_POWER_FLOORPLAN_SCRIPTS)' CTS_SCRIPTS='$(LOW_POWER_CTS_SCRIPTS)' \
	GRT_SCRIPTS='$(LOW_POWER_GRT_SCRIPTS)' $(LOW_POWER_TOOL_SETTINGS)

LOW_POWER_STAGES := synth floorplan place cts grt route final gds check-floorplan hold-buffers \
	equivalence equivalence-final equivalence-final-bad
LOW_POWER_TARGETS := $(addprefix low-power-,$(LOW_POWER_STAGES))

.PHONY: $(LOW_POWER_TARGETS)

$(LOW_POWER_TARGETS):
	$(LOW_POWER_MAKE) $(patsubst low-power-%,%,$@)

# Spare islands of 2.1 from its own placement, with the pitch and mix of
# release 1.2; the result is committed
.PHONY: low-power-spare-plan

low-power-spare-plan:
	$(call need_inputs,low-power-spare-plan,$(LOW_POWER_RESULTS)/3_place.def)
	$(PYTHON) eco/spare/plan.py --def $(LOW_POWER_RESULTS)/3_place.def --start-def $(LOW_POWER_RESULTS)/3_place.def \
		--lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef --mix $(SPARE_MIX) --pitch $(SPARE_PITCH_UM) \
		--margin $(SPARE_MARGIN_UM) --output $(LOW_POWER_DIR)/islands.csv
	{ echo "# Spare islands of release 2.1. Written by eco/spare/plan.py from its placed DEF;"; \
		echo "# run make low-power-spare-plan after the floorplan or placement settings change."; \
		grep -v '^#' $(LOW_POWER_DIR)/islands.csv; } > low_power/islands.csv

# Every stage starts from the patched sources
$(LOW_POWER_TARGETS) low-power-spare-plan: low-power-sources

# Hand-off views of 2.1 in build/low_power/views, by the view rules of 1.0
LOW_POWER_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(LOW_POWER_DIR)/views/%,$(VIEWS))

.PHONY: low-power-views

low-power-views: low-power-sources
	$(LOW_POWER_MAKE) $(LOW_POWER_VIEWS)

# Own checks of 2.1, with its spare islands and the top's share of the drop
# judged on its sign-off run
LOW_POWER_CHECK_INPUTS = CHECKS_DIR=$(LOW_POWER_DIR)/checks SPARE_ISLANDS=low_power/islands.csv \
	SPARE_BAD_SOURCE=$(LOW_POWER_RESULTS)/6_final.def IR_SHARE_DIR=$(SIGNOFF_OUT)/idetx_low_power

.PHONY: own-checks-low-power own-checks-low-power-bad

own-checks-low-power own-checks-low-power-bad: low-power-sources
	@echo "$@: release 2.1, $(LOW_POWER_RESULTS), logs in $(LOW_POWER_DIR)/checks"
	@$(LOW_POWER_MAKE) $(subst -low-power,,$@) $(LOW_POWER_CHECK_INPUTS) RELEASE_CHECKS='spare-islands ir-share' CHECKS_LABEL=$@

# Read-back of the views of 2.1 against the 1.0 abstract: equal signal pins and
# outline, and M7 supply pins on the feed points of 1.0; supply shapes below M7
# and obstructions may differ and are listed
LOW_POWER_VIEWS_INPUTS = CHECK_VIEWS_DIR=$(LOW_POWER_DIR)/views CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef \
	CHECK_VIEWS_FEEDS=$(CONFIG) CHECKS_DIR=$(LOW_POWER_DIR)/checks

.PHONY: check-views-low-power check-views-low-power-bad

check-views-low-power: low-power-sources
	@$(LOW_POWER_MAKE) read-views $(LOW_POWER_VIEWS_INPUTS)

# A copy of the views of 2.1 whose abstract has lost the M7 VDD shape on one
# feed point: the read-back must fail
BAD_LOW_POWER_VIEWS_DIR = $(LOW_POWER_DIR)/checks/bad/views

check-views-low-power-bad: low-power-sources
	@rm -rf $(BAD_LOW_POWER_VIEWS_DIR) && mkdir -p $(BAD_LOW_POWER_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_fast_bad/cut_feed.py $(LOW_POWER_DIR)/views $(BAD_LOW_POWER_VIEWS_DIR) $(DESIGN) 79.996 20.000
	@$(LOW_POWER_MAKE) --no-print-directory check-views-low-power-bad-run $(LOW_POWER_VIEWS_INPUTS) CHECK_VIEWS_DIR=$(BAD_LOW_POWER_VIEWS_DIR)

check-views-low-power-bad-run:
	$(call readback_fail,check-views-low-power-bad,$(BAD_LOW_POWER_VIEWS_DIR),tests/cases/views_fast_bad,CHECK_VIEWS_REFERENCE=$(CHECK_VIEWS_REFERENCE) CHECK_VIEWS_FEEDS=$(CHECK_VIEWS_FEEDS))

# Constraints and taps of 2.1 judged on its placed design
.PHONY: low-power-early

low-power-early: low-power-place $(MACRO_VIEW)
	signoff run $(LOW_POWER_CONFIG) --early $(LOW_POWER_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_low_power

# Picture of the final layout of 2.1 for its run record
LOW_POWER_PICTURE ?= runs/low_power_layout.png

.PHONY: low-power-picture

low-power-picture:
	$(call need_inputs,low-power-picture,$(LOW_POWER_RESULTS)/6_final.def $(BUILD_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(LOW_POWER_RESULTS)/6_final.def --lef $(BUILD_LEFS) \
		--commit $(LAYOUT_COMMIT) --output $(LOW_POWER_PICTURE)
