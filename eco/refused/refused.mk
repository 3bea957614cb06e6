# Release 1.3: the write_refused change, made in metal on the routed 1.2 layout

REFUSED_DIR := build/eco/refused
REFUSED_SRC := $(REFUSED_DIR)/src
REFUSED_PATCHES := $(sort $(wildcard eco/refused/*.patch))
REFUSED_CONFIG := signoff/idetx_refused.toml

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
