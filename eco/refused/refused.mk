# Release 1.3: the write_refused change, made in metal on the routed 1.2 layout

REFUSED_DIR := build/eco/refused
REFUSED_SRC := $(REFUSED_DIR)/src
REFUSED_PATCHES := $(sort $(wildcard eco/refused/*.patch))
REFUSED_CONFIG := signoff/idetx_refused.toml
REFUSED_SYNTH_DIR := $(REFUSED_DIR)/synth
REFUSED_NETLIST := $(REFUSED_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: refused-sources

# Copies of the RTL and the testbench with the 1.1 patches and then the 1.3 patches.
# The proofs of 2.0, 2.1 and 3.0 ask for them from lanes of make signoff that run
# side by side, so each make writes its sum under a name of its own.
refused-sources: $(REFUSED_SRC)/patched.sha

$(REFUSED_SRC)/patched.sha: $(ECO_PATCHES) $(REFUSED_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(REFUSED_SRC)
	@sum=$@.$$$$.new; sha256sum $(ECO_PATCHES) $(REFUSED_PATCHES) rtl/*.sv tb/*.sv > $$sum; \
	if cmp -s $$sum $@; then rm $$sum; else \
		rm -rf $(REFUSED_SRC)/rtl $(REFUSED_SRC)/tb && cp -r rtl tb $(REFUSED_SRC)/ && \
		for patch in $(ECO_PATCHES) $(REFUSED_PATCHES); do \
			echo "refused-sources: applying $$patch"; \
			patch -d $(REFUSED_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $$sum; exit 1; }; \
		done && mv $$sum $@; fi

# Paths of the stage
REFUSED_PATCH_DIR := $(REFUSED_DIR)/patch
REFUSED_EDITS := $(REFUSED_PATCH_DIR)/edits.tcl
REFUSED_USED := eco/refused/used_spares.csv
REFUSED_PATCH_LOGIC := eco/refused/patch_logic.txt
REFUSED_FLOW_DIR := $(REFUSED_DIR)/flow
REFUSED_RESULTS := $(REFUSED_FLOW_DIR)/results
REFUSED_REPORTS := $(REFUSED_FLOW_DIR)/reports
REFUSED_LOGS := $(REFUSED_FLOW_DIR)/logs
REFUSED_ROUTED_ODB := $(REFUSED_RESULTS)/refused_route.odb
REFUSED_FINAL_ODB := $(REFUSED_RESULTS)/6_final.odb
REFUSED_FINAL_DEF := $(REFUSED_RESULTS)/6_final.def
REFUSED_FINAL_NETLIST := $(REFUSED_RESULTS)/6_final.v
REFUSED_FINAL_SPEF := $(REFUSED_RESULTS)/6_final.spef
REFUSED_FINAL_GDS := $(REFUSED_RESULTS)/6_final.gds
REFUSED_SCAN_REPORT := $(REFUSED_REPORTS)/scan_chains.txt
REFUSED_VIEWS_DIR := $(REFUSED_DIR)/views

.PHONY: refused-patch refused-used refused-used-check refused-except refused-except-check refused-except-check-bad

# The patch logic proved against the resynthesized netlist and placed on the spares of
# the routed 1.2 layout: layout edits, chain report and the list of used spares
refused-patch: $(REFUSED_EDITS)

$(REFUSED_PATCH_DIR)/inputs.sha: $(REFUSED_NETLIST) $(SPARE_FINAL_DEF) FORCE
	@mkdir -p $(REFUSED_PATCH_DIR)
	@sha256sum eco/patch.py $(REFUSED_PATCH_LOGIC) $(REFUSED_NETLIST) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_DEF) $(ECO_SCAN_REPORT) \
		$(SPARE_MIX) $(SPARE_ISLANDS) $(ECO_PATCH_LEFS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REFUSED_EDITS): $(REFUSED_PATCH_DIR)/inputs.sha
	@mkdir -p $(REFUSED_REPORTS)
	@echo "refused-patch: eco/patch.py with eco/refused/patch_logic.txt, log in $(REFUSED_PATCH_DIR)/patch.log"
	@set -o pipefail; $(PYTHON) eco/patch.py --liberty $(ECO_PATCH_LIBS) --lef $(ECO_PATCH_LEFS) \
		--new $(REFUSED_NETLIST) --layout $(SPARE_FINAL_NETLIST) --def $(SPARE_FINAL_DEF) --chains $(ECO_SCAN_REPORT) \
		--spare-mix $(SPARE_MIX) --spare-islands $(SPARE_ISLANDS) --patch-logic $(REFUSED_PATCH_LOGIC) --prove-each 200 \
		--prefix eco_refused --used $(REFUSED_PATCH_DIR)/used_spares.csv --tcl $@.new --summary $(REFUSED_PATCH_DIR)/summary.txt \
		--chains-out $(REFUSED_SCAN_REPORT) --work $(REFUSED_PATCH_DIR)/miters 2>&1 | tee $(REFUSED_PATCH_DIR)/patch.log
	@mv $@.new $@

# The committed list of used spares is the one that the patch writes
refused-used: $(REFUSED_EDITS)
	cp $(REFUSED_PATCH_DIR)/used_spares.csv $(REFUSED_USED)

refused-used-check: $(REFUSED_EDITS)
	@if diff -u $(REFUSED_USED) $(REFUSED_PATCH_DIR)/used_spares.csv; then \
		echo "refused-used-check: PASS $(REFUSED_USED) is the list that the patch writes"; \
	else echo "refused-used-check: FAIL make refused-used would change $(REFUSED_USED)"; exit 1; fi

# The [frozen] exceptions of the 1.3 configuration, from the patch record
refused-except: $(REFUSED_EDITS)
	$(PYTHON) eco/refused/frozen_except.py --summary $(REFUSED_PATCH_DIR)/summary.json --used $(REFUSED_USED) --config $(REFUSED_CONFIG)

# The committed exceptions must be those that the patch record gives, written
# into a copy so that a clean checkout stays clean
REFUSED_EXCEPT_CONFIG ?= $(REFUSED_CONFIG)
REFUSED_EXCEPT_COPY ?= $(REFUSED_DIR)/except/$(notdir $(REFUSED_CONFIG))

refused-except-check: $(REFUSED_EDITS)
	@mkdir -p $(dir $(REFUSED_EXCEPT_COPY))
	@cp $(REFUSED_EXCEPT_CONFIG) $(REFUSED_EXCEPT_COPY)
	@$(PYTHON) eco/refused/frozen_except.py --summary $(REFUSED_PATCH_DIR)/summary.json --used $(REFUSED_USED) --config $(REFUSED_EXCEPT_COPY)
	@if diff -u $(REFUSED_EXCEPT_CONFIG) $(REFUSED_EXCEPT_COPY); then \
		echo "refused-except-check: PASS the [frozen] except list of $(REFUSED_EXCEPT_CONFIG) is the patch's"; \
	else \
		echo "refused-except-check: FAIL make refused-except would change $(REFUSED_EXCEPT_CONFIG)"; exit 1; \
	fi

# The same check on a copy of the configuration whose list has lost its first cell
REFUSED_EXCEPT_BAD_DIR := $(REFUSED_DIR)/except/bad

refused-except-check-bad: $(REFUSED_EDITS)
	@mkdir -p $(REFUSED_EXCEPT_BAD_DIR)
	@awk '/^except = \[/ { inside = 1 } inside && /^    "/ && !dropped { dropped = 1; next } { print }' $(REFUSED_CONFIG) > $(REFUSED_EXCEPT_BAD_DIR)/short.toml
	@! cmp -s $(REFUSED_CONFIG) $(REFUSED_EXCEPT_BAD_DIR)/short.toml
	@echo "refused-except-check-bad: checking $(REFUSED_EXCEPT_BAD_DIR)/short.toml, expecting FAIL"
	@status=0; $(MAKE) --no-print-directory refused-except-check REFUSED_EXCEPT_CONFIG=$(REFUSED_EXCEPT_BAD_DIR)/short.toml \
		REFUSED_EXCEPT_COPY=$(REFUSED_EXCEPT_BAD_DIR)/written.toml > $(REFUSED_EXCEPT_BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep '^refused-except-check:' $(REFUSED_EXCEPT_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^refused-except-check: FAIL make refused-except would change' $(REFUSED_EXCEPT_BAD_DIR)/check.log; then \
		echo "refused-except-check-bad: PASS (the check failed)"; \
	else echo "refused-except-check-bad: FAIL (the check exited $$status)"; exit 1; fi

# The same check on a copy of the used list with one connection changed
refused-used-check-bad: $(REFUSED_EDITS)
	@mkdir -p $(REFUSED_EXCEPT_BAD_DIR)
	@sed '0,/ Y=/s// Y=eco_refused_wrong_/' $(REFUSED_USED) > $(REFUSED_EXCEPT_BAD_DIR)/used_spares.csv
	@! cmp -s $(REFUSED_USED) $(REFUSED_EXCEPT_BAD_DIR)/used_spares.csv
	@status=0; $(MAKE) --no-print-directory refused-used-check REFUSED_USED=$(REFUSED_EXCEPT_BAD_DIR)/used_spares.csv \
		> $(REFUSED_EXCEPT_BAD_DIR)/used_check.log 2>&1 || status=$$?; \
	grep '^refused-used-check:' $(REFUSED_EXCEPT_BAD_DIR)/used_check.log; \
	if [ $$status -ne 0 ] && grep -q '^refused-used-check: FAIL' $(REFUSED_EXCEPT_BAD_DIR)/used_check.log; then \
		echo "refused-used-check-bad: PASS (the check failed)"; \
	else echo "refused-used-check-bad: FAIL (the check exited $$status)"; exit 1; fi

# Picture of the 1.3 layout with the used spares and their nets marked
REFUSED_PICTURE ?= runs/eco_refused.png

.PHONY: refused-picture

refused-picture:
	$(call need_inputs,refused-picture,$(REFUSED_FINAL_DEF) $(SPARE_FINAL_DEF) $(PICTURE_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(REFUSED_FINAL_DEF) --start $(SPARE_FINAL_DEF) --used $(REFUSED_USED) \
		--lef $(PICTURE_LEFS) --commit $(LAYOUT_COMMIT) --output $(REFUSED_PICTURE)

# Read-back of the 1.3 views, against the 1.0 abstract that the top was built on
.PHONY: check-views-refused check-views-refused-bad

check-views-refused:
	@$(CHECKS_MAKE) read-views CHECK_VIEWS_DIR=$(REFUSED_VIEWS_DIR) CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef CHECKS_DIR=$(REFUSED_DIR)/checks

# A copy of the 1.3 views whose abstract has one pin moved along its edge, the damage of the 1.1 case
BAD_REFUSED_VIEWS_DIR = $(REFUSED_DIR)/checks/bad/views

check-views-refused-bad:
	@rm -rf $(BAD_REFUSED_VIEWS_DIR) && mkdir -p $(BAD_REFUSED_VIEWS_DIR)
	@$(PYTHON) tests/cases/views_tee_bad/move_pin.py $(REFUSED_VIEWS_DIR) $(BAD_REFUSED_VIEWS_DIR) $(DESIGN)
	$(call readback_fail,check-views-refused-bad,$(BAD_REFUSED_VIEWS_DIR),tests/cases/views_tee_bad,CHECK_VIEWS_REFERENCE=$(VIEWS_DIR)/$(DESIGN).lef)
