# Release 1.1: the tee change, made as an ECO on the routed 1.0 layout

ECO_DIR := build/eco/tee
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/tee/*.patch))
ECO_CONFIG := signoff/idetx_tee.toml

.PHONY: eco-sources eco-except eco-except-check eco-except-check-bad eco-picture

# Patched copies of the RTL and the testbench; a patch that does not apply stops the build
eco-sources: $(ECO_SRC)/patched.sha

$(ECO_SRC)/patched.sha: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do \
			echo "eco-sources: applying $$patch"; \
			patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $@.new; exit 1; }; \
		done && mv $@.new $@; fi

# The [frozen] exceptions of the sign-off configuration, from the patch record
eco-except: eco-patch
	$(PYTHON) eco/frozen_except.py $(ECO_DIR)/patch/summary.json $(ECO_CONFIG)

# The committed exceptions must be those that the patch record gives. Write them
# into a copy of the configuration, so that a clean checkout stays clean.
EXCEPT_CONFIG ?= $(ECO_CONFIG)
EXCEPT_COPY ?= $(ECO_DIR)/except/$(notdir $(ECO_CONFIG))

eco-except-check: eco-patch
	@mkdir -p $(dir $(EXCEPT_COPY))
	@cp $(EXCEPT_CONFIG) $(EXCEPT_COPY)
	@$(PYTHON) eco/frozen_except.py $(ECO_DIR)/patch/summary.json $(EXCEPT_COPY)
	@if diff -u $(EXCEPT_CONFIG) $(EXCEPT_COPY); then \
		echo "eco-except-check: PASS the [frozen] except list of $(EXCEPT_CONFIG) is the patch's"; \
	else \
		echo "eco-except-check: FAIL make eco-except would change $(EXCEPT_CONFIG)"; exit 1; \
	fi

# The same check on a copy of the configuration whose list has lost its first cell
EXCEPT_BAD_DIR := $(ECO_DIR)/except/bad

eco-except-check-bad: eco-patch
	@mkdir -p $(EXCEPT_BAD_DIR)
	@awk '/^except = \[/ { print; getline; next } { print }' $(ECO_CONFIG) > $(EXCEPT_BAD_DIR)/short.toml
	@! cmp -s $(ECO_CONFIG) $(EXCEPT_BAD_DIR)/short.toml
	@echo "eco-except-check-bad: checking $(EXCEPT_BAD_DIR)/short.toml, expecting FAIL"
	@status=0; $(MAKE) --no-print-directory eco-except-check EXCEPT_CONFIG=$(EXCEPT_BAD_DIR)/short.toml \
		EXCEPT_COPY=$(EXCEPT_BAD_DIR)/written.toml > $(EXCEPT_BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep '^eco-except-check:' $(EXCEPT_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^eco-except-check: FAIL make eco-except would change' $(EXCEPT_BAD_DIR)/check.log; then \
		echo "eco-except-check-bad: PASS (the check failed)"; \
	else echo "eco-except-check-bad: FAIL (the check exited $$status)"; exit 1; fi

# Picture of the 1.1 layout with the cells that the ECO added marked
ECO_PICTURE ?= runs/eco_tee.png

eco-picture:
	$(call need_inputs,eco-picture,$(ECO_DIR)/flow/results/6_final.def $(FLOW_DIR)/results/6_final.def $(PICTURE_LEFS))
	@$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(ECO_DIR)/flow/results/6_final.def --start $(FLOW_DIR)/results/6_final.def \
		--lef $(PICTURE_LEFS) --commit $(LAYOUT_COMMIT) --output $(ECO_PICTURE)
