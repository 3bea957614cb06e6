# Release 1.3: the write_refused change, made in metal on the routed 1.2 layout

REFUSED_DIR := build/eco/refused
REFUSED_SRC := $(REFUSED_DIR)/src
REFUSED_PATCHES := $(sort $(wildcard eco/refused/*.patch))
REFUSED_CONFIG := signoff/idetx_refused.toml
REFUSED_SYNTH_DIR := $(REFUSED_DIR)/synth
REFUSED_NETLIST := $(REFUSED_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: refused-sources

# Copies of the RTL and the testbench with the 1.1 patches and then the 1.3 patches
refused-sources: $(REFUSED_SRC)/patched.sha

$(REFUSED_SRC)/patched.sha: $(ECO_PATCHES) $(REFUSED_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(REFUSED_SRC)
	@sha256sum $(ECO_PATCHES) $(REFUSED_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		rm -rf $(REFUSED_SRC)/rtl $(REFUSED_SRC)/tb && cp -r rtl tb $(REFUSED_SRC)/ && \
		for patch in $(ECO_PATCHES) $(REFUSED_PATCHES); do \
			echo "refused-sources: applying $$patch"; \
			patch -d $(REFUSED_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $@.new; exit 1; }; \
		done && mv $@.new $@; fi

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
