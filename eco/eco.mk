# Release 1.1: the tee change, made as an ECO on the routed 1.0 layout

ECO_DIR := build/eco/tee
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/tee/*.patch))
ECO_CONFIG := signoff/idetx_tee.toml

.PHONY: eco-sources eco-except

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
