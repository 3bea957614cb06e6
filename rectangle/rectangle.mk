# Release 3.0, the 2.1 function in a rectangular outline

RECTANGLE_DIR := build/rectangle
RECTANGLE_SRC := $(RECTANGLE_DIR)/src
RECTANGLE_PATCHES := $(sort $(wildcard rectangle/*.patch))
RECTANGLE_CONFIG := signoff/idetx_rectangle.toml
RECTANGLE_DESIGN_JSON ?= rectangle/design.json

.PHONY: rectangle-sources

# Copies of the RTL and the testbench with the 1.1, 1.3 and 3.0 patches in that order.
# The 3.0 patches set the version and mend the stream reconfiguration, the fc_init
# under an open group and tl_ready in reset, with the bench's tests of them. A patch
# that does not apply removes the stamp, and the next run copies the sources again.
rectangle-sources: $(RECTANGLE_SRC)/patched.sha

$(RECTANGLE_SRC)/patched.sha: $(ECO_PATCHES) $(REFUSED_PATCHES) $(RECTANGLE_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(RECTANGLE_SRC)
	@sha256sum $(ECO_PATCHES) $(REFUSED_PATCHES) $(RECTANGLE_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		rm -rf $(RECTANGLE_SRC)/rtl $(RECTANGLE_SRC)/tb && cp -r rtl tb $(RECTANGLE_SRC)/ && \
		for patch in $(ECO_PATCHES) $(REFUSED_PATCHES) $(RECTANGLE_PATCHES); do \
			echo "rectangle-sources: applying $$patch"; \
			patch -d $(RECTANGLE_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $@.new $@; exit 1; }; \
		done && mv $@.new $@; fi

# A bench run of release 3.0: make sim SIM_RELEASE=rectangle TEST=name
ifeq ($(SIM_RELEASE),rectangle)
sim: rectangle-sources
endif
