# Release 2.1: power and area recovery of the 1.1 GHz product, the release 1.3
# function laid out again

LOW_POWER_DIR := build/low_power
LOW_POWER_SRC := $(LOW_POWER_DIR)/src
LOW_POWER_PATCHES := $(sort $(wildcard low_power/*.patch))
LOW_POWER_CONFIG := signoff/idetx_low_power.toml

.PHONY: low-power-sources

# Copies of the RTL and the testbench with the 1.1, 1.3 and 2.1 patches in that order.
# A patch that does not apply stops the build and removes the stamp, so that the
# half-patched copies are made again on the next run.
low-power-sources: $(LOW_POWER_SRC)/patched.sha

$(LOW_POWER_SRC)/patched.sha: $(ECO_PATCHES) $(REFUSED_PATCHES) $(LOW_POWER_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(LOW_POWER_SRC)
	@sha256sum $(ECO_PATCHES) $(REFUSED_PATCHES) $(LOW_POWER_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		rm -rf $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb && cp -r rtl tb $(LOW_POWER_SRC)/ && \
		for patch in $(ECO_PATCHES) $(REFUSED_PATCHES) $(LOW_POWER_PATCHES); do \
			echo "low-power-sources: applying $$patch"; \
			patch -d $(LOW_POWER_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { rm -f $@.new $@; exit 1; }; \
		done && mv $@.new $@; fi

# A bench run of release 2.1: make sim SIM_RELEASE=low_power TEST=name
ifeq ($(SIM_RELEASE),low_power)
sim: low-power-sources
endif

# The RTL of 2.1 with the version set back to that of 1.3, for the proof against
# the 1.3 RTL. The copy must differ from the 2.1 RTL in that one line.
LOW_POWER_BACK_DIR := $(LOW_POWER_DIR)/version_back
LOW_POWER_BACK_RTL := $(LOW_POWER_BACK_DIR)/rtl

.PHONY: low-power-version-back

low-power-version-back: $(LOW_POWER_BACK_DIR)/copied.sha

$(LOW_POWER_BACK_DIR)/copied.sha: $(LOW_POWER_SRC)/patched.sha fast/version_back.py
	@rm -rf $(LOW_POWER_BACK_RTL)
	$(PYTHON) fast/version_back.py --grade $(LOW_POWER_SRC)/rtl --out $(LOW_POWER_BACK_RTL) --from "8'h05" --to "8'h03"
	@sha256sum $(LOW_POWER_SRC)/patched.sha fast/version_back.py > $@
