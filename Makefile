# IDETX build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/idetx.toml
SIGNOFF_OUT := build/signoff

include stack/stack.mk
include tools/tools.mk
include scripts/power_groups.mk
include tools/sim.mk
include checks/checks.mk
include scripts/layout_records.mk
include eco/eco.mk
include tools/eco.mk
include eco/spare/spare.mk
include tools/spare.mk
include eco/refused/refused.mk
include tools/refused.mk
include fast/fast.mk
include tools/fast.mk
include fast/layout.mk
include low_power/low_power.mk
include tools/low_power.mk
include low_power/layout.mk
include rectangle/rectangle.mk
include tools/rectangle.mk
include rectangle/layout.mk
include tools/hold_fall.mk
include tools/power_random.mk
include scripts/cts_power.mk
include tools/cts_power.mk

.PHONY: help ci bench bench-tee bench-refused bench-fast bench-low-power bench-rectangle design-spare function-checks early model macro-views signoff integration-figures clean

help:
	@echo "make ci             checks of every landing: sources, bench, mutants, coverage, flow to placement, equivalence, early sign-off"
	@echo "make bench          sign-off's design and bench checks on the RTL"
	@echo "make bench-fast     the same on the sources of release 2.0, the 1.2 GHz grade, in build/fast/src"
	@echo "make sim TEST=name  one testbench run in the simulator"
	@echo "make place          synthesis and the flow through global placement"
	@echo "make route          the flow through detailed routing; cts and grt stop earlier"
	@echo "make final          the final database and DEF, extracted timing of both modes, stage summary"
	@echo "make gds            the GDS of the final layout"
	@echo "make eco            release 1.1, the ECO on the routed 1.0 layout, in build/eco/tee"
	@echo "make spare          release 1.2, spares and setup recovery on the routed 1.1 layout, in build/eco/spare"
	@echo "make refused        release 1.3, the metal-only change on the routed 1.2 layout, in build/eco/refused"
	@echo "make views          hand-off views of 1.0 in build/views and of each later release in its folder under build/eco"
	@echo "make check-views    read-back of the views of every release, each later one against the 1.0 abstract"
	@echo "make own-checks     the project's own checks on 1.0; own-checks-tee on 1.1, -spare on 1.2, -refused on 1.3"
	@echo "make equivalence-fast-rtl  the release 2.0 RTL with its version set back, proved equal to the 1.3 RTL"
	@echo "make fast-place     release 2.0, the 1.2 GHz grade, through placement in build/fast; fast-route, fast-final, fast-gds go on"
	@echo "make fast-views     hand-off views of 2.0 in build/fast/views; check-views-fast reads them back against 1.0"
	@echo "make own-checks-fast  the project's own checks on 2.0, with its spare islands and the top's share of the drop"
	@echo "make bench-low-power  sign-off's design and bench checks on the sources of release 2.1 in build/low_power/src"
	@echo "make low-power-place  release 2.1, power and area recovery at 1.1 GHz, through placement in build/low_power; low-power-gds goes on"
	@echo "make equivalence-low-power-rtl  the release 2.1 RTL with its version set back, proved equal to the 1.3 RTL"
	@echo "make bench-rectangle  sign-off's design and bench checks on the sources of release 3.0 in build/rectangle/src"
	@echo "make grade-timing   the routed 1.3 layout timed at 833 ps, failing and near endpoints by bus"
	@echo "make clock-slack    worst setup and hold of each clock, each corner and mode, of 1.2, 1.3, 2.0, 2.1 and 3.0"
	@echo "make hold-fall      hold at FF by endpoint class from global routing to sign-off, HOLD_FALL_RELEASE=2.0|2.1, HOLD_FALL_BUILD=folder"
	@echo "make power-sources  the supply feed points of signoff/idetx.toml, from the final DEF"
	@echo "make power-groups-random POWER_RELEASE=2.1  power by group on the routed netlist's activity in test=random +seed=1"
	@echo "make rectangle-cts-power  power by group of the 2.1 and 3.0 clock tree databases on the workload, judged against +0.40 mW"
	@echo "make integration-figures  clock insertion, skew and port loads at SS, TT and FF in build/integration"
	@echo "make worst-paths    worst setup and hold paths of the final layout, BUILD=folder for another build"
	@echo "make pictures       doc/layout.png and runs/routing_density.png from the final DEF of BUILD"
	@echo "make model          protocol models (outside CI)"
	@echo "make signoff        every release from a clean checkout in four lanes, one sign-off at a time, logs in build/signoff_lanes"
	@echo "make signoff SIGNOFF_DRY=1  the same with a short stand-in for every step, SIGNOFF_DRY_FAIL=target to make one fail"

# Register file view for sign-off, without the internal power that the specification replaces
MACRO_VIEW := build/views/fakeregfile_128x64.lib

$(MACRO_VIEW): scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

macro-views: $(MACRO_VIEW)

# Check the sources against the lock and the bench
bench: $(MACRO_VIEW)
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The same on the patched sources of release 1.1
bench-tee: eco-sources $(MACRO_VIEW)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tee

# The same on the patched sources of release 1.3
bench-refused: refused-sources $(MACRO_VIEW)
	signoff run $(REFUSED_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_refused

# The same on the sources of release 2.0
bench-fast: fast-sources $(MACRO_VIEW)
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_fast

# The same on the sources of release 2.1
bench-low-power: low-power-sources $(MACRO_VIEW)
	signoff run $(LOW_POWER_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_low_power

# The same on the sources of release 3.0
bench-rectangle: rectangle-sources $(MACRO_VIEW)
	signoff run $(RECTANGLE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_rectangle

# Release 1.2 has the sources and bench of 1.1, so only its lock and design are checked again
design-spare: eco-sources $(MACRO_VIEW)
	signoff run $(SPARE_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design_spare

function-checks: $(MACRO_VIEW)
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Judge constraints and taps on the placed design
early: place $(MACRO_VIEW)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

model:
	$(MAKE) -C model

# Landing checks: the stack, the bad cases and the shared views one after
# another, then three lanes side by side, each with the sources and build
# folders of its own levels, at the flow's pinned thread count
LANDING_FIRST := test-stack test-stack-bad check-floorplan-bad rectangle-check-floorplan-bad hold-buffers-bad outline-bad macro-views
LANDING_LANES := 'function-checks bench-tee design-spare bench-refused bench-low-power low-power-place low-power-check-floorplan low-power-equivalence low-power-early' \
	'place check-floorplan equivalence early bench-fast fast-place fast-check-floorplan fast-equivalence fast-early' \
	'bench-rectangle rectangle-place rectangle-check-floorplan rectangle-equivalence rectangle-early'

ci:
	bash scripts/landing_checks.sh $(LANDING_FIRST) --lanes $(LANDING_LANES)

# Every level from the sources to GDS, each with the sign-off command under the
# release bars, its own checks, the proofs of its routed netlist and RTL, its hold
# buffers, views and read-back and its power splits, then the clock slack and
# each of the project's checks on its bad input. SIGNOFF_FLAGS=--record writes the
# figures of each release under its own name in runs/signoff.csv, in a run without
# the release bars.
SIGNOFF_FLAGS ?= --release
SIGNOFF_RUN ?= signoff run
SIGNOFF_LEVELS := idetx_fast idetx_low_power idetx_rectangle idetx idetx_tee idetx_spare idetx_refused

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) views-frozen

# One level's sign-off
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%: $(MACRO_VIEW)
	$(SIGNOFF_RUN) signoff/$*.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# Views of 1.0 alone
views-frozen: $(VIEWS)

# Inputs that several lanes read
SIGNOFF_SETUP := stack macro-views eco-sources refused-sources $(LIBERTY_CELLS)

# Lanes, one for each chain of levels. A NAME=VALUE word belongs to the target
# before it, and a step that ends in & runs beside the steps after it. A step
# must not take another lane's files as prerequisites, or make would build them
# beside that lane: after:STEP waits for a step of another lane instead, as the
# read-back of 2.0, 2.1 and 3.0 waits for the 1.0 abstract. The ECO lane runs each
# sign-off beside the checks of its level and the layout of the next, because
# the later levels of the chain are built from the routed layout alone, and the
# chain's four sign-offs would otherwise wait for them one after another.
SIGNOFF_LANE_2.0 := fast-gds signoff-run-idetx_fast own-checks-fast fast-equivalence-final equivalence-fast-rtl \
	fast-hold-buffers fast-views after:views-frozen check-views-fast
SIGNOFF_LANE_2.1 := low-power-gds signoff-run-idetx_low_power own-checks-low-power low-power-equivalence-final \
	equivalence-low-power-rtl low-power-hold-buffers power-groups POWER_RELEASE=2.1 power-groups-random POWER_RELEASE=2.1 \
	low-power-views after:views-frozen check-views-low-power
SIGNOFF_LANE_3.0 := rectangle-gds after:signoff-run-idetx_low_power rectangle-cts-power signoff-run-idetx_rectangle rectangle-views \
	own-checks-rectangle rectangle-equivalence-final rectangle-hold-buffers power-groups POWER_RELEASE=3.0 \
	power-groups-random POWER_RELEASE=3.0 after:views-frozen check-views-rectangle
SIGNOFF_LANE_1.x := gds signoff-run-idetx& views-frozen read-views own-checks equivalence-final \
	eco eco-except-check signoff-run-idetx_tee& own-checks-tee equivalence-final-tee views-tee check-views-tee \
	spare spare-except-check signoff-run-idetx_spare& own-checks-spare equivalence-final-spare views-spare check-views-spare \
	refused refused-used-check refused-except-check signoff-run-idetx_refused& own-checks-refused equivalence-final-refused \
	views-refused check-views-refused after:signoff-run-idetx_refused power-groups POWER_RELEASE=1.3 \
	power-groups-random POWER_RELEASE=1.3

# Steps that read the results of several lanes
SIGNOFF_LAST := clock-slack

BAD_CASES := own-checks-bad own-checks-tee-bad own-checks-spare-bad own-checks-refused-bad \
	check-views-bad check-views-tee-bad check-views-spare-bad check-views-refused-bad \
	own-checks-fast-bad check-views-fast-bad own-checks-low-power-bad check-views-low-power-bad \
	own-checks-rectangle-bad check-views-rectangle-bad \
	equivalence-final-bad equivalence-final-tee-bad equivalence-final-spare-bad equivalence-final-refused-bad equivalence-fast-rtl-bad \
	fast-equivalence-final-bad equivalence-low-power-rtl-bad low-power-equivalence-final-bad low-power-equivalence-gate-bad \
	rectangle-equivalence-final-bad power-groups-bad power-groups-random-bad rectangle-cts-power-bad \
	eco-except-check-bad spare-except-check-bad refused-except-check-bad refused-used-check-bad \
	hold-buffers-bad hold-fall-bad worst-paths-bad pictures-bad test-stack-bad check-floorplan-bad

# The setup first, then the four lanes side by side, then the last steps and the
# bad cases, each step also after a failure of the one before. A sign-off takes
# up to 36 GB, so the lanes take turns at it under a lock in build/signoff_lanes:
# of the sign-offs that are ready, the first in SIGNOFF_LEVELS runs next. Flows
# run at four threads whatever the environment sets, so that the layouts repeat.
# SIGNOFF_DRY=SECONDS puts a stand-in of that length in place of every step (four
# times as long for a sign-off), and the stand-ins of the targets that
# SIGNOFF_DRY_FAIL names fail.
signoff:
	@NUM_CORES=4 MAKE='$(MAKE)' bash scripts/signoff_lanes.sh $(if $(SIGNOFF_DRY),--dry $(SIGNOFF_DRY) --fail '$(SIGNOFF_DRY_FAIL)') \
		--setup '$(SIGNOFF_SETUP)' --lane 2.0 '$(SIGNOFF_LANE_2.0)' --lane 2.1 '$(SIGNOFF_LANE_2.1)' \
		--lane 3.0 '$(SIGNOFF_LANE_3.0)' --lane 1.x '$(SIGNOFF_LANE_1.x)' \
		--order '$(addprefix signoff-run-,$(SIGNOFF_LEVELS))' --last '$(SIGNOFF_LAST)' --bad '$(BAD_CASES)'

# Clock figures for chip integration, one corner a session, from the final
# layout of this build or of INTEGRATION_BUILD
INTEGRATION_BUILD ?= build
INTEGRATION_DIR := build/integration
INTEGRATION_LEF_DIR = $(INTEGRATION_BUILD)/platform/asap7_m7/lef
INTEGRATION_LEFS = $(INTEGRATION_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(INTEGRATION_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(INTEGRATION_LEF_DIR)/fakeregfile_128x64.lef
INTEGRATION_CORNERS := ss tt ff

integration-figures: $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clock_$(corner).txt)
	cat $^ > $(INTEGRATION_DIR)/clock_figures.txt
	cat $(INTEGRATION_DIR)/clock_figures.txt

$(INTEGRATION_DIR)/clock_%.txt: scripts/integration_figures.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(INTEGRATION_DIR)/clock_figures.txt
	@echo "integration-figures: $* corner of $(INTEGRATION_BUILD), log in $(INTEGRATION_DIR)/clock_$*.log"
	@set -o pipefail; CORNER=$* REPORT=$@ LEF_FILES='$(INTEGRATION_LEFS)' LIB_FILES='$(VIEWS_LIBS_$*)' \
		DEF=$(INTEGRATION_BUILD)/flow/results/6_final.def SPEF=$(INTEGRATION_BUILD)/flow/results/6_final.spef SDC=$(FUNC_SDC) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit scripts/integration_figures.tcl 2>&1 \
		| tee $(INTEGRATION_DIR)/clock_$*.log | grep --line-buffered -E '^(integration_figures|\[ERROR|Error)'
	@test -s $@

# Worst setup and hold slack of each clock, at each corner and mode, of releases 1.2,
# 1.3, 2.0 and 2.1 (lowpower), on the parasitics that sign-off extracted in each release's run
CLOCK_SLACK_DIR := build/clock_slack
CLOCK_SLACK_CORNERS := ss tt ff
CLOCK_SLACK_RELEASES := spare refused fast lowpower rectangle
CLOCK_SLACK_DEF_spare = $(SPARE_FINAL_DEF)
CLOCK_SLACK_DEF_refused = $(REFUSED_FINAL_DEF)
CLOCK_SLACK_DEF_fast = $(FAST_RESULTS)/6_final.def
CLOCK_SLACK_DEF_lowpower = $(LOW_POWER_RESULTS)/6_final.def
CLOCK_SLACK_RUN_lowpower = idetx_low_power
CLOCK_SLACK_DEF_rectangle = $(RECTANGLE_RESULTS)/6_final.def
CLOCK_SLACK_SDC_func = $(FUNC_SDC)
CLOCK_SLACK_SDC_shift = $(SHIFT_SDC)
CLOCK_SLACK_SDC_fast_func = $(FAST_FUNC_SDC)
CLOCK_SLACK_SDC_fast_shift = $(FAST_SHIFT_SDC)
CLOCK_SLACK_REPORTS := $(foreach release,$(CLOCK_SLACK_RELEASES),$(foreach mode,func shift,\
	$(foreach corner,$(CLOCK_SLACK_CORNERS),$(CLOCK_SLACK_DIR)/$(release)_$(mode)_$(corner).txt)))

.PHONY: clock-slack

clock-slack: $(CLOCK_SLACK_REPORTS)
	@for release in $(CLOCK_SLACK_RELEASES); do sed "s/^/$$release /" $(CLOCK_SLACK_DIR)/$${release}_*.txt; done \
		| sort > $(CLOCK_SLACK_DIR)/clock_slack.txt
	@cat $(CLOCK_SLACK_DIR)/clock_slack.txt

$(CLOCK_SLACK_DIR)/%.txt: scripts/clock_slack.tcl FORCE
	@mkdir -p $(@D)
	@set -o pipefail; release=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); corner=$(word 3,$(subst _, ,$*)); \
	spef=$(SIGNOFF_OUT)/$(or $(CLOCK_SLACK_RUN_$(word 1,$(subst _, ,$*))),idetx_$(word 1,$(subst _, ,$*)))/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	CORNER=$$corner MODE=$$mode REPORT=$@ LEF_FILES='$(INTEGRATION_LEFS)' LIB_FILES="$(VIEWS_LIBS_$(word 3,$(subst _, ,$*)))" \
		DEF=$(CLOCK_SLACK_DEF_$(word 1,$(subst _, ,$*))) SPEF=$$spef SDC=$(or $(CLOCK_SLACK_SDC_$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*))),$(CLOCK_SLACK_SDC_$(word 2,$(subst _, ,$*)))) \
		$(OPENROAD) -no_splash -threads $(NUM_CORES) -exit scripts/clock_slack.tcl > $(CLOCK_SLACK_DIR)/$*.log 2>&1 \
		|| { tail -5 $(CLOCK_SLACK_DIR)/$*.log; exit 1; }
	@test -s $@

clean:
	rm -rf build/*
