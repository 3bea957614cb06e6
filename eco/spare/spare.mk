# Release 1.2: spare cells and setup recovery on the routed 1.1 layout

SPARE_DIR := build/eco/spare
SPARE_CONFIG := signoff/idetx_spare.toml
SPARE_MIX := eco/spare/mix.csv
SPARE_ISLANDS := eco/spare/islands.csv
SPARE_PITCH_UM := 26
SPARE_MARGIN_UM := 3
SPARE_CHANGE_CELLS := $(SPARE_DIR)/tee_cells.txt

# Cells that the flow never uses, taken from its settings
SPARE_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)

.PHONY: spare-plan spare-change-cells

# Islands of the plan, from the routed 1.1 layout; the result is committed
spare-plan: $(ECO_FINAL_DEF)
	$(PYTHON) eco/spare/plan.py --def $(ECO_FINAL_DEF) --start-def $(FINAL_DEF) --lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef \
		--mix $(SPARE_MIX) --pitch $(SPARE_PITCH_UM) --margin $(SPARE_MARGIN_UM) --output $(SPARE_ISLANDS)

# Cells that the 1.1 change added to the 1.0 layout: the only cells that the recovery may size
spare-change-cells: $(SPARE_CHANGE_CELLS)

$(SPARE_CHANGE_CELLS): $(ECO_FINAL_DEF) $(FINAL_DEF) eco/spare/changed_cells.py
	@mkdir -p $(@D)
	$(PYTHON) eco/spare/changed_cells.py --start $(FINAL_DEF) --layout $(ECO_FINAL_DEF) --output $@.new
	@mv $@.new $@
