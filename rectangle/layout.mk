# Release 3.0, laid out from its own synthesis in the rectangle with the flow
# settings of 2.1, in build/rectangle

RECTANGLE_FLOW_DIR := $(RECTANGLE_DIR)/flow
RECTANGLE_RESULTS := $(RECTANGLE_FLOW_DIR)/results
RECTANGLE_DESIGN_JSON ?= rectangle/design.json

# The release's settings and scripts join the stamps of the stages that read them
RECTANGLE_FLOORPLAN_SCRIPTS = rectangle/config.mk low_power/config.mk rectangle/outline.tcl rectangle/macros.tcl \
	rectangle/pdn.tcl rectangle/pins.tcl low_power/floorplan.tcl low_power/ties.tcl low_power/gate_test.tcl \
	$(FLOORPLAN_SCRIPTS)
RECTANGLE_CTS_SCRIPTS = $(CTS_SCRIPTS) flow/leaf_links.tcl low_power/cts_repair.tcl fast/spares.tcl rectangle/islands.csv eco/spare/mix.csv
RECTANGLE_GRT_SCRIPTS = $(GRT_SCRIPTS) flow/leaf_links.tcl rectangle/global_route_setup.tcl rectangle/global_route_repair.tcl \
	low_power/recover.tcl
RECTANGLE_ROUTE_SCRIPTS = $(ROUTE_SCRIPTS) rectangle/detail_route_repair.tcl
RECTANGLE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(RECTANGLE_DESIGN_JSON) FLOW_CONFIG=rectangle/config.mk \
	SYNTH_DIR=$(RECTANGLE_DIR)/synth FLOW_DIR=$(RECTANGLE_FLOW_DIR) VIEWS_DIR=$(RECTANGLE_DIR)/views \
	FLOORPLAN_SCRIPTS='$(RECTANGLE_FLOORPLAN_SCRIPTS)' CTS_SCRIPTS='$(RECTANGLE_CTS_SCRIPTS)' \
	GRT_SCRIPTS='$(RECTANGLE_GRT_SCRIPTS)' ROUTE_SCRIPTS='$(RECTANGLE_ROUTE_SCRIPTS)' $(RECTANGLE_TOOL_SETTINGS)

RECTANGLE_STAGES := synth floorplan place cts grt route final gds hold-buffers \
	equivalence equivalence-final equivalence-final-bad
RECTANGLE_TARGETS := $(addprefix rectangle-,$(RECTANGLE_STAGES))

.PHONY: $(RECTANGLE_TARGETS)

$(RECTANGLE_TARGETS):
	$(RECTANGLE_MAKE) $(patsubst rectangle-%,%,$@)

# Spare islands of 3.0 from its own placement, with the pitch and mix of
# release 1.2; the result is committed
.PHONY: rectangle-spare-plan

rectangle-spare-plan:
	$(call need_inputs,rectangle-spare-plan,$(RECTANGLE_RESULTS)/3_place.def)
	$(PYTHON) eco/spare/plan.py --def $(RECTANGLE_RESULTS)/3_place.def --start-def $(RECTANGLE_RESULTS)/3_place.def \
		--lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef --mix $(SPARE_MIX) --pitch $(SPARE_PITCH_UM) \
		--margin $(SPARE_MARGIN_UM) --output $(RECTANGLE_DIR)/islands.csv
	{ echo "# Spare islands of release 3.0. Written by eco/spare/plan.py from its placed DEF;"; \
		echo "# run make rectangle-spare-plan after the floorplan or placement settings change."; \
		grep -v '^#' $(RECTANGLE_DIR)/islands.csv; } > rectangle/islands.csv

# Every stage starts from the patched sources
$(RECTANGLE_TARGETS) rectangle-spare-plan: rectangle-sources

# Hand-off views of 3.0 in build/rectangle/views, by the view rules of 1.0
RECTANGLE_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(RECTANGLE_DIR)/views/%,$(VIEWS))

.PHONY: rectangle-views

rectangle-views: rectangle-sources
	$(RECTANGLE_MAKE) $(RECTANGLE_VIEWS)

# Constraints and taps of 3.0 judged on its placed design
.PHONY: rectangle-early

rectangle-early: rectangle-place $(MACRO_VIEW)
	signoff run $(RECTANGLE_CONFIG) --early $(RECTANGLE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_rectangle

# Picture of the final layout of 3.0 for its run record
RECTANGLE_PICTURE ?= runs/rectangle_layout.png

.PHONY: rectangle-picture

rectangle-picture:
	$(call need_inputs,rectangle-picture,$(RECTANGLE_RESULTS)/6_final.def $(BUILD_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(RECTANGLE_RESULTS)/6_final.def --lef $(BUILD_LEFS) \
		--commit $(LAYOUT_COMMIT) --output $(RECTANGLE_PICTURE)

# The own checks of 3.0 read its patched RTL and its abstract
own-checks-rectangle own-checks-rectangle-bad: rectangle-sources rectangle-views

# Supply feed points of 3.0 in its sign-off configuration, from the final DEF:
# the second top's lattice, each point on its M7 strap and at least 5 um inside
.PHONY: rectangle-power-sources

rectangle-power-sources:
	$(call need_inputs,rectangle-power-sources,$(RECTANGLE_RESULTS)/6_final.def)
	$(PYTHON) scripts/power_sources.py --vdd 10,30 --vss 30,10 --inside 5 --target rectangle-power-sources $(RECTANGLE_RESULTS)/6_final.def $(RECTANGLE_CONFIG)
