# Simulator run of the power split on other traffic

ifndef POWER_SAIF_SCOPE
$(error tools/power_random.mk must be included after scripts/power_groups.mk)
endif
ifndef CELL_MODELS
$(error tools/power_random.mk must be included after checks/checks.mk)
endif

# Poppy runs the routed netlist with the cell models in four states and writes the
# activity of the block as SAIF
$(POWER_SAIF): $(POWER_NETLIST) $(POWER_SOURCES_STAMP) $(POWER_DESIGN) $(CELL_MODELS) sim/run_length.sv
	@mkdir -p $(@D)
	@echo "power-groups-random: poppy sim test=$(POWER_TEST) +seed=$(POWER_SEED), log in $(POWER_SIM_LOG)"
	@start=$$(date +%s); \
	poppy sim --timescale 1ns/1ps --threads $(POWER_THREADS) --top run_length --seed $(POWER_SEED) \
		$(CELL_MODELS) $(POWER_SIM_FILES) sim/run_length.sv +test=$(POWER_TEST) +seed=$(POWER_SEED) +period_ns=0.909 \
		--activity $@.new --activity-scope $(subst /,.,$(POWER_SAIF_SCOPE)) > $(POWER_SIM_LOG) 2>&1 \
		|| { tail -20 $(POWER_SIM_LOG); rm -f $@.new; exit 1; }; \
	echo "power-groups-random: simulated in $$(( $$(date +%s) - start )) s"
	@grep -qx 'BENCH PASS' $(POWER_SIM_LOG) || { echo "power-groups-random: no BENCH PASS in $(POWER_SIM_LOG)"; rm -f $@.new; exit 1; }
	@grep '^run_length:' $(POWER_SIM_LOG) || { echo "power-groups-random: no run length in $(POWER_SIM_LOG)"; rm -f $@.new; exit 1; }
	@[ -e $@.new ] || { echo "power-groups-random: no activity written to $@.new"; exit 1; }
	@mv $@.new $@
