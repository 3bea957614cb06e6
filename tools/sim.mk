# Simulation with Poppy

# Bench of release 1.0 by default; SIM_DESIGN=eco/tee/design.json runs the patched copies of release 1.1,
# SIM_DESIGN=eco/refused/design.json those of release 1.3
# Take the design file of a release named by SIM_RELEASE alone. Without it the
# run would take the 1.0 sources under the release's name.
ifeq ($(origin SIM_RELEASE),command line)
SIM_DESIGN ?= $(firstword $(wildcard $(SIM_RELEASE)/design.json eco/$(SIM_RELEASE)/design.json))
ifeq ($(SIM_DESIGN),)
$(error sim: no design file for SIM_RELEASE=$(SIM_RELEASE))
endif
endif
SIM_DESIGN ?= design.json
SIM_RELEASE := $(if $(filter design.json,$(SIM_DESIGN)),,$(notdir $(patsubst %/,%,$(dir $(SIM_DESIGN)))))
SIM_BUILD := build/sim$(if $(SIM_RELEASE),/$(SIM_RELEASE))
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))['files']))")
SIM_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))['bench']['files']))")
SIM_MODELS := rtl/models/fakeregfile_128x64.sv sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 0.909

.PHONY: sim

# Run one bench run in four states
sim: $(if $(SIM_RELEASE),$(if $(filter refused,$(SIM_RELEASE)),refused-sources,eco-sources))
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; poppy sim --timescale 1ns/1ps --top idetx_tb --seed $(SEED) \
		$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
		2>&1 | tee $(SIM_BUILD)/$(TEST)_$(SEED).log

# Take the verdict from the log, because the bench ends with $finish after BENCH FAIL as well
	@grep -qx 'BENCH PASS' $(SIM_BUILD)/$(TEST)_$(SEED).log || { echo "sim: no BENCH PASS in $(SIM_BUILD)/$(TEST)_$(SEED).log"; exit 1; }
