# Tool commands of release 3.0, the 2.1 function in a rectangular outline

ifndef RECTANGLE_DIR
$(error tools/rectangle.mk must be included after rectangle/rectangle.mk)
endif
ifndef LOW_POWER_CTS_ARGS
$(error tools/rectangle.mk must be included after tools/low_power.mk)
endif

# The workload at the ports of the block, dumped by Poppy from the bench's run
# test=workload on the RTL of 3.0, for synthesis to weigh power by
RECTANGLE_ACTIVITY := $(RECTANGLE_DIR)/activity/ports.vcd
RECTANGLE_SIM_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(RECTANGLE_DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")

$(RECTANGLE_ACTIVITY): $(RECTANGLE_SRC)/patched.sha $(RECTANGLE_DESIGN_JSON) sim/port_dump.sv $(SIM_MODELS)
	@mkdir -p $(@D)
	@echo "rectangle-activity: poppy sim test=workload with sim/port_dump.sv, log in $(@D)/workload.log"
	@poppy sim --timescale 1ns/1ps --top port_dump --seed 1 $(SIM_MODELS) $(RECTANGLE_SIM_FILES) sim/port_dump.sv \
		+test=workload +seed=1 +period_ns=0.909 +port_vcd=$@.new > $(@D)/workload.log 2>&1 \
		|| { tail -20 $(@D)/workload.log; rm -f $@.new; exit 1; }
	@grep -qx 'BENCH PASS' $(@D)/workload.log || { echo "rectangle-activity: no BENCH PASS in $(@D)/workload.log"; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: rectangle-activity
rectangle-activity: rectangle-sources $(RECTANGLE_ACTIVITY)

# Synthesis and clock trees of 3.0 take the settings of 2.1: power weighed at 1%
# of area for 1% of power on the workload, ICGx3_ASAP7_75t_SL as the clock gate,
# and the small root buffer behind the gates
RECTANGLE_CTS_ARGS := $(LOW_POWER_CTS_ARGS)
RECTANGLE_SYNTH_POWER = SYNTH_ACTIVITY=$(RECTANGLE_ACTIVITY) SYNTH_ACTIVITY_SCOPE=port_dump/bench/dut SYNTH_POWER=1 \
	SYNTH_CLOCK_GATE=ICGx3_ASAP7_75t_SL
RECTANGLE_TOOL_SETTINGS = CTS_ARGS='$(RECTANGLE_CTS_ARGS)' SYNTH_ACTIVITY_FILE=$(RECTANGLE_ACTIVITY) \
	SYNTH_POWER_ENV='$(RECTANGLE_SYNTH_POWER)'

# The RTL of 3.0 with its version set back, against the 1.3 RTL, as for 2.0 and 2.1
RECTANGLE_BACK_FILES := $(addprefix $(RECTANGLE_BACK_DIR)/,$(DESIGN_FILES))
EQ_RECTANGLE_RTL_DIR = $(shell realpath -m $(RECTANGLE_DIR)/eqcheck_rtl)
EQ_RECTANGLE_RTL_BAD_DIR = $(shell realpath -m $(RECTANGLE_DIR)/eqcheck_rtl_bad)

.PHONY: equivalence-rectangle-rtl eqcheck-rectangle-rtl

eqcheck-rectangle-rtl: rectangle-version-back refused-sources
	@echo "equivalence-rectangle-rtl: the RTL of 3.0 at version 8'h03 against the 1.3 RTL, log in $(EQ_RECTANGLE_RTL_DIR)/eqcheck.log"
	$(call run_eqcheck_rtl,$(RECTANGLE_BACK_FILES),$(EQ_RECTANGLE_RTL_DIR))

equivalence-rectangle-rtl: eqcheck-rectangle-rtl

# The same proof on a copy whose ring answer carries the write bit of its request
# inverted: eqcheck must answer NOT-EQUIVALENT
RECTANGLE_BAD_DIR := $(RECTANGLE_DIR)/version_back_bad
RECTANGLE_BAD_FILES := $(addprefix $(RECTANGLE_BAD_DIR)/,$(DESIGN_FILES))

.PHONY: equivalence-rectangle-rtl-bad eqcheck-rectangle-rtl-bad eqcheck-rectangle-rtl-run-bad

eqcheck-rectangle-rtl-bad: rectangle-version-back refused-sources
	@rm -rf $(RECTANGLE_BAD_DIR) && mkdir -p $(RECTANGLE_BAD_DIR) && cp -r $(RECTANGLE_BACK_RTL) $(RECTANGLE_BAD_DIR)/
	@sed -i "s/$(FAST_BAD_FROM)/$(FAST_BAD_TO)/" $(RECTANGLE_BAD_DIR)/rtl/idetx_ring.sv
	@if [ "$$(diff $(RECTANGLE_BACK_RTL)/idetx_ring.sv $(RECTANGLE_BAD_DIR)/rtl/idetx_ring.sv | grep -c '^[<>]')" != 2 ]; then \
		echo "equivalence-rectangle-rtl-bad: FAIL (the copy was not edited in one line)"; exit 1; fi
	@echo "equivalence-rectangle-rtl-bad: write bit of the answer inverted in $(RECTANGLE_BAD_DIR)/rtl/idetx_ring.sv, expecting NOT-EQUIVALENT"
	@status=0; $(MAKE) --no-print-directory eqcheck-rectangle-rtl-run-bad > $(RECTANGLE_DIR)/eqcheck_rtl_bad.log 2>&1 || status=$$?; \
	tail -3 $(RECTANGLE_DIR)/eqcheck_rtl_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_RECTANGLE_RTL_BAD_DIR)/eqcheck.log; then echo "equivalence-rectangle-rtl-bad: PASS (the check failed)"; \
	else echo "equivalence-rectangle-rtl-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-rectangle-rtl-run-bad:
	$(call run_eqcheck_rtl,$(RECTANGLE_BAD_FILES),$(EQ_RECTANGLE_RTL_BAD_DIR))

equivalence-rectangle-rtl-bad: eqcheck-rectangle-rtl-bad
