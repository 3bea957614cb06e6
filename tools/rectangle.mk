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

