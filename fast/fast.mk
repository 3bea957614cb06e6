# Release 2.0: the 1.2 GHz grade of the release 1.3 function

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_CONFIG := signoff/idetx_fast.toml

.PHONY: fast-sources

# Copies of the RTL and the testbench with the 1.1, 1.3 and 2.0 patches in that order.
# A patch that does not apply stops the build and removes the stamp, so that the
# half-patched copies are made again on the next run.
fast-sources: $(FAST_SRC)/patched.sha

$(FAST_SRC)/patched.sha: $(ECO_PATCHES) $(REFUSED_PATCHES) $(FAST_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(FAST_SRC)
	@sha256sum $(ECO_PATCHES) $(REFUSED_PATCHES) $(FAST_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb && cp -r rtl tb $(FAST_SRC)/ && \
		for patch in $(ECO_PATCHES) $(REFUSED_PATCHES) $(FAST_PATCHES); do \
			echo "fast-sources: applying $$patch"; \
			patch -d $(FAST_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $@.new $@; exit 1; }; \
		done && mv $@.new $@; fi

# A bench run of the grade: make sim SIM_DESIGN=fast/design.json TEST=name, at the grade's period
ifeq ($(SIM_RELEASE),fast)
sim: fast-sources
PERIOD_NS := 0.833
endif

# The grade's RTL with the version set back to that of 1.3, for the proof against the 1.3 RTL.
# fast/version_back.py stops unless the copy differs from the grade's RTL in that one line.
FAST_BACK_DIR := $(FAST_DIR)/version_back
FAST_BACK_RTL := $(FAST_BACK_DIR)/rtl

.PHONY: fast-version-back

fast-version-back: $(FAST_BACK_DIR)/copied.sha

$(FAST_BACK_DIR)/copied.sha: $(FAST_SRC)/patched.sha fast/version_back.py
	@rm -rf $(FAST_BACK_RTL)
	$(PYTHON) fast/version_back.py --grade $(FAST_SRC)/rtl --out $(FAST_BACK_RTL) --from "8'h04" --to "8'h03"
	@sha256sum $(FAST_SRC)/patched.sha fast/version_back.py > $@
