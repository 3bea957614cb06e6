# IDETX build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/idetx.toml
SIGNOFF_OUT := build/signoff

include stack/stack.mk
include tools/tools.mk
include tools/sim.mk
include checks/checks.mk

.PHONY: help ci bench function-checks early model macro-views signoff clean

help:
	@echo "make ci             checks of every landing: sources, bench, mutants, coverage, flow to placement, equivalence, early sign-off"
	@echo "make bench          sign-off's design and bench checks on the RTL"
	@echo "make sim TEST=name  one testbench run in the simulator"
	@echo "make place          synthesis and the flow through global placement"
	@echo "make route          the flow through detailed routing; cts and grt stop earlier"
	@echo "make final          the final database and DEF, extracted timing of both modes, stage summary"
	@echo "make gds            the GDS of the final layout"
	@echo "make views          hand-off views in build/views: abstract, netlists, timing models, SPEF, GDS, SDC"
	@echo "make power-sources  the supply feed points of signoff/idetx.toml, from the final DEF"
	@echo "make model          protocol models (outside CI)"
	@echo "make signoff        every level from a clean checkout to GDS, then sign-off"

# Register file view for sign-off, without the internal power that the specification replaces
MACRO_VIEW := build/views/fakeregfile_128x64.lib

$(MACRO_VIEW): scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

macro-views: $(MACRO_VIEW)

# Check the sources against the lock and the bench
bench: $(MACRO_VIEW)
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function-checks: $(MACRO_VIEW)
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Judge constraints and taps on the placed design
early: place $(MACRO_VIEW)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

model:
	$(MAKE) -C model

LANDING_CHECKS := test-stack test-stack-bad check-floorplan-bad hold-buffers-bad outline-bad function-checks place check-floorplan equivalence early

ci:
	bash scripts/landing_checks.sh $(LANDING_CHECKS)

# Every level from the sources to GDS, then the sign-off command and the own checks
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv anew)
signoff: gds $(MACRO_VIEW)
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/idetx; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
