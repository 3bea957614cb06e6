# Tool commands of release 2.1, power and area recovery at 1.1 GHz

ifndef LOW_POWER_DIR
$(error tools/low_power.mk must be included after low_power/low_power.mk)
endif

# Clock tree builder options of 2.1, laypnr's own: those of 1.x with a small root
# buffer, since every clock gate's branch is a tree of its own with a root buffer
# after the gate
LOW_POWER_CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx4f_ASAP7_75t_L -max_slew 45 -max_skew 30

# The workload at the ports of the block, dumped by Poppy from the bench's run
# test=workload on the RTL of 2.1, for synthesis to weigh power by
LOW_POWER_ACTIVITY := $(LOW_POWER_DIR)/activity/ports.vcd
LOW_POWER_SIM_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(LOW_POWER_DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")

$(LOW_POWER_ACTIVITY): $(LOW_POWER_SRC)/patched.sha low_power/design.json sim/port_dump.sv $(SIM_MODELS)
	@mkdir -p $(@D)
	@echo "low-power-activity: poppy sim test=workload with sim/port_dump.sv, log in $(@D)/workload.log"
	@poppy sim --timescale 1ns/1ps --top port_dump --seed 1 $(SIM_MODELS) $(LOW_POWER_SIM_FILES) sim/port_dump.sv \
		+test=workload +seed=1 +period_ns=0.909 +port_vcd=$@.new > $(@D)/workload.log 2>&1 \
		|| { tail -20 $(@D)/workload.log; rm -f $@.new; exit 1; }
	@grep -qx 'BENCH PASS' $(@D)/workload.log || { echo "low-power-activity: no BENCH PASS in $(@D)/workload.log"; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: low-power-activity
low-power-activity: low-power-sources $(LOW_POWER_ACTIVITY)

# Synthesis of 2.1 weighs power at 1% of area for 1% of power on that run. The
# clock gate is named: ICGx3_ASAP7_75t_SL is the one that gatesyn takes unasked,
# the one with the least area per register that it drives, and the trial layouts
# with ICGx1, ICGx2 and ICGx3 RVT drew 1.2 to 2.2 mW more
LOW_POWER_SYNTH_POWER = SYNTH_ACTIVITY=$(LOW_POWER_ACTIVITY) SYNTH_ACTIVITY_SCOPE=port_dump/bench/dut SYNTH_POWER=1 \
	SYNTH_CLOCK_GATE=ICGx3_ASAP7_75t_SL
LOW_POWER_TOOL_SETTINGS = CTS_ARGS='$(LOW_POWER_CTS_ARGS)' SYNTH_ACTIVITY_FILE=$(LOW_POWER_ACTIVITY) \
	SYNTH_POWER_ENV='$(LOW_POWER_SYNTH_POWER)'

# The RTL of 2.1 with its version set back, against the 1.3 RTL, as for 2.0
LOW_POWER_BACK_FILES := $(addprefix $(LOW_POWER_BACK_DIR)/,$(DESIGN_FILES))
EQ_LOW_POWER_RTL_DIR = $(shell realpath -m $(LOW_POWER_DIR)/eqcheck_rtl)
EQ_LOW_POWER_RTL_BAD_DIR = $(shell realpath -m $(LOW_POWER_DIR)/eqcheck_rtl_bad)

.PHONY: equivalence-low-power-rtl eqcheck-low-power-rtl

eqcheck-low-power-rtl: low-power-version-back refused-sources
	@echo "equivalence-low-power-rtl: the RTL of 2.1 at version 8'h03 against the 1.3 RTL, log in $(EQ_LOW_POWER_RTL_DIR)/eqcheck.log"
	$(call run_eqcheck_rtl,$(LOW_POWER_BACK_FILES),$(EQ_LOW_POWER_RTL_DIR))

equivalence-low-power-rtl: eqcheck-low-power-rtl

# The same proof on a copy whose ring answer carries the write bit of its request
# inverted: eqcheck must answer NOT-EQUIVALENT
LOW_POWER_BAD_DIR := $(LOW_POWER_DIR)/version_back_bad
LOW_POWER_BAD_FILES := $(addprefix $(LOW_POWER_BAD_DIR)/,$(DESIGN_FILES))

.PHONY: equivalence-low-power-rtl-bad eqcheck-low-power-rtl-bad eqcheck-low-power-rtl-run-bad

eqcheck-low-power-rtl-bad: low-power-version-back refused-sources
	@rm -rf $(LOW_POWER_BAD_DIR) && mkdir -p $(LOW_POWER_BAD_DIR) && cp -r $(LOW_POWER_BACK_RTL) $(LOW_POWER_BAD_DIR)/
	@sed -i "s/$(FAST_BAD_FROM)/$(FAST_BAD_TO)/" $(LOW_POWER_BAD_DIR)/rtl/idetx_ring.sv
	@if [ "$$(diff $(LOW_POWER_BACK_RTL)/idetx_ring.sv $(LOW_POWER_BAD_DIR)/rtl/idetx_ring.sv | grep -c '^[<>]')" != 2 ]; then \
		echo "equivalence-low-power-rtl-bad: FAIL (the copy was not edited in one line)"; exit 1; fi
	@echo "equivalence-low-power-rtl-bad: write bit of the answer inverted in $(LOW_POWER_BAD_DIR)/rtl/idetx_ring.sv, expecting NOT-EQUIVALENT"
	@status=0; $(MAKE) --no-print-directory eqcheck-low-power-rtl-run-bad > $(LOW_POWER_DIR)/eqcheck_rtl_bad.log 2>&1 || status=$$?; \
	tail -3 $(LOW_POWER_DIR)/eqcheck_rtl_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_LOW_POWER_RTL_BAD_DIR)/eqcheck.log; then echo "equivalence-low-power-rtl-bad: PASS (the check failed)"; \
	else echo "equivalence-low-power-rtl-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-low-power-rtl-run-bad:
	$(call run_eqcheck_rtl,$(LOW_POWER_BAD_FILES),$(EQ_LOW_POWER_RTL_BAD_DIR))

equivalence-low-power-rtl-bad: eqcheck-low-power-rtl-bad

# The routed netlist of 2.1 with the enable of one clock gate that synthesis added
# tied high, against the RTL: eqcheck must answer NOT-EQUIVALENT, so a gate that
# leaves its registers loading every cycle is caught by the proof
EQ_GATE_BAD_DIR = $(shell realpath -m $(FLOW_DIR)/../eqcheck_gate_bad)
EQ_GATE_BAD_EDIT := sed -E 's/^( ICGx3_ASAP7_75t_SL \\u_classify\.clockgate\$$_1  \(\.ENA\()[^)]+\),$$/\11'"'"'b1),/'

.PHONY: low-power-equivalence-gate-bad eqcheck-gate-bad eqcheck-gate-run-bad

low-power-equivalence-gate-bad: low-power-sources
	@$(LOW_POWER_MAKE) eqcheck-gate-bad

eqcheck-gate-bad: $(FLOW_RESULTS)/6_final.def
	@status=0; $(MAKE) --no-print-directory eqcheck-gate-run-bad > $(FLOW_DIR)/eqcheck_gate_bad.log 2>&1 || status=$$?; \
	tail -3 $(FLOW_DIR)/eqcheck_gate_bad.log; \
	if ! grep -qF "ICGx3_ASAP7_75t_SL \\u_classify.clockgate\$$_1  (.ENA(1'b1)," $(EQ_GATE_BAD_DIR)/in/net.v; then \
		echo "equivalence-gate-bad: FAIL (the netlist was not edited)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_GATE_BAD_DIR)/eqcheck.log; then echo "equivalence-gate-bad: PASS (the check failed)"; \
	else echo "equivalence-gate-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-gate-run-bad:
	$(call run_eqcheck,$(FLOW_RESULTS)/6_final.v,$(EQ_GATE_BAD_DIR),$(EQ_GATE_BAD_EDIT),$(DESIGN_FILES),$(SYNTH_DIR)/stages)
