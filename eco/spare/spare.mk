# Release 1.2: spare cells and setup recovery on the routed 1.1 layout

SPARE_DIR := build/eco/spare
SPARE_CONFIG := signoff/idetx_spare.toml
SPARE_MIX := eco/spare/mix.csv
SPARE_ISLANDS := eco/spare/islands.csv
SPARE_PITCH_UM := 26
SPARE_MARGIN_UM := 3
SPARE_CHANGE_CELLS := $(SPARE_DIR)/tee_cells.txt
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_RESULTS := $(SPARE_FLOW_DIR)/results
SPARE_REPORTS := $(SPARE_FLOW_DIR)/reports
SPARE_LOGS := $(SPARE_FLOW_DIR)/logs
SPARE_FINAL_ODB := $(SPARE_RESULTS)/6_final.odb
SPARE_FINAL_DEF := $(SPARE_RESULTS)/6_final.def
SPARE_FINAL_NETLIST := $(SPARE_RESULTS)/6_final.v
SPARE_FINAL_SPEF := $(SPARE_RESULTS)/6_final.spef
SPARE_FINAL_GDS := $(SPARE_RESULTS)/6_final.gds
SPARE_VIEWS_DIR := $(SPARE_DIR)/views

# Cells that the flow never uses, taken from its settings
SPARE_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)

.PHONY: spare-plan spare-change-cells spare-slow-nets spare-spaced-nets

# Islands of the plan, from the routed 1.1 layout; the result is committed
spare-plan: $(ECO_FINAL_DEF)
	$(PYTHON) eco/spare/plan.py --def $(ECO_FINAL_DEF) --start-def $(FINAL_DEF) --lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef \
		--mix $(SPARE_MIX) --pitch $(SPARE_PITCH_UM) --margin $(SPARE_MARGIN_UM) --output $(SPARE_ISLANDS)

# The slowest 1.0 nets, from the net slack of the 1.0 layout, that keep their 1.1 wires
SPARE_SLOW_NETS := $(SPARE_DIR)/slow_nets.txt

spare-slow-nets: $(SPARE_SLOW_NETS)

$(SPARE_SLOW_NETS): $(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO_NET_SLACK) eco/spare/slow_nets.py
	@mkdir -p $(@D)
	$(PYTHON) eco/spare/slow_nets.py --start $(FINAL_DEF) --layout $(ECO_FINAL_DEF) --net-slack $(ECO_NET_SLACK) \
		--margin-ps 4 --output $@.new
	@mv $@.new $@

# Of those, the nets whose route the trial run did not lengthen keep the wider spacing
SPARE_TRIAL_DIR := $(SPARE_DIR)/trial
SPARE_TRIAL_LENGTHS := $(SPARE_TRIAL_DIR)/reports/spaced_lengths.txt
SPARE_SPACED_NETS := $(SPARE_DIR)/spaced_nets.txt

spare-spaced-nets: $(SPARE_SPACED_NETS)

$(SPARE_SPACED_NETS): $(SPARE_TRIAL_LENGTHS)
	@awk 'NF != 3 { print "spare-spaced-nets: unparsed line: " $$0; exit 1 } $$3 <= $$2 { print $$1 }' $< > $@.new
	@echo "spare-spaced-nets: $$(wc -l < $@.new) of $$(wc -l < $<) spaced nets kept their length in the trial"
	@mv $@.new $@

# Cells that the 1.1 change added to the 1.0 layout: the only cells that the recovery may size
spare-change-cells: $(SPARE_CHANGE_CELLS)

$(SPARE_CHANGE_CELLS): $(ECO_FINAL_DEF) $(FINAL_DEF) eco/spare/changed_cells.py
	@mkdir -p $(@D)
	$(PYTHON) eco/spare/changed_cells.py --start $(FINAL_DEF) --layout $(ECO_FINAL_DEF) --output $@.new
	@mv $@.new $@

.PHONY: spare-except spare-except-check spare-except-check-bad

# The [frozen] exceptions of the 1.2 configuration, from the stage record
spare-except: $(SPARE_FINAL_DEF)
	$(PYTHON) eco/spare/frozen_except.py --reports $(SPARE_REPORTS) --islands $(SPARE_ISLANDS) --config $(SPARE_CONFIG)

# The committed exceptions must be those that the stage record gives, written
# into a copy so that a clean checkout stays clean
SPARE_EXCEPT_CONFIG ?= $(SPARE_CONFIG)
SPARE_EXCEPT_COPY ?= $(SPARE_DIR)/except/$(notdir $(SPARE_CONFIG))

spare-except-check: $(SPARE_FINAL_DEF)
	@mkdir -p $(dir $(SPARE_EXCEPT_COPY))
	@cp $(SPARE_EXCEPT_CONFIG) $(SPARE_EXCEPT_COPY)
	@$(PYTHON) eco/spare/frozen_except.py --reports $(SPARE_REPORTS) --islands $(SPARE_ISLANDS) --config $(SPARE_EXCEPT_COPY)
	@if diff -u $(SPARE_EXCEPT_CONFIG) $(SPARE_EXCEPT_COPY); then \
		echo "spare-except-check: PASS the [frozen] except list of $(SPARE_EXCEPT_CONFIG) is the stage's"; \
	else \
		echo "spare-except-check: FAIL make spare-except would change $(SPARE_EXCEPT_CONFIG)"; exit 1; \
	fi

# The same check on a copy of the configuration whose list has lost its first entry
SPARE_EXCEPT_BAD_DIR := $(SPARE_DIR)/except/bad

spare-except-check-bad: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE_EXCEPT_BAD_DIR)
	@awk '/^except = \[/ { print; getline; next } { print }' $(SPARE_CONFIG) > $(SPARE_EXCEPT_BAD_DIR)/short.toml
	@! cmp -s $(SPARE_CONFIG) $(SPARE_EXCEPT_BAD_DIR)/short.toml
	@echo "spare-except-check-bad: checking $(SPARE_EXCEPT_BAD_DIR)/short.toml, expecting FAIL"
	@status=0; $(MAKE) --no-print-directory spare-except-check SPARE_EXCEPT_CONFIG=$(SPARE_EXCEPT_BAD_DIR)/short.toml \
		SPARE_EXCEPT_COPY=$(SPARE_EXCEPT_BAD_DIR)/written.toml > $(SPARE_EXCEPT_BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep '^spare-except-check:' $(SPARE_EXCEPT_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^spare-except-check: FAIL make spare-except would change' $(SPARE_EXCEPT_BAD_DIR)/check.log; then \
		echo "spare-except-check-bad: PASS (the check failed)"; \
	else echo "spare-except-check-bad: FAIL (the check exited $$status)"; exit 1; fi

# Picture of the 1.2 layout with the islands, the new buffers and the resized cells marked
SPARE_PICTURE ?= runs/eco_spare.png

.PHONY: spare-picture

spare-picture:
	$(call need_inputs,spare-picture,$(SPARE_FINAL_DEF) $(ECO_FINAL_DEF) $(PICTURE_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(SPARE_FINAL_DEF) --start $(ECO_FINAL_DEF) \
		--lef $(PICTURE_LEFS) --commit $(LAYOUT_COMMIT) --output $(SPARE_PICTURE)

# Read-back of the 1.2 views, against the 1.0 abstract that the top was built on
.PHONY: check-views-spare check-views-spare-bad

check-views-spare:
	@$(CHECKS_MAKE) read-views CHECK_VIEWS_DIR=$(SPARE_VIEWS_DIR) CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef CHECKS_DIR=$(SPARE_DIR)/checks

# A copy of the 1.2 views whose abstract has one pin moved along its edge, the damage of the 1.1 case
BAD_SPARE_VIEWS_DIR = $(SPARE_DIR)/checks/bad/views

check-views-spare-bad:
	@rm -rf $(BAD_SPARE_VIEWS_DIR) && mkdir -p $(BAD_SPARE_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_tee_bad/move_pin.py $(SPARE_VIEWS_DIR) $(BAD_SPARE_VIEWS_DIR) $(DESIGN)
	$(call readback_fail,check-views-spare-bad,$(BAD_SPARE_VIEWS_DIR),tests/cases/views_tee_bad,CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef)
