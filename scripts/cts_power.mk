# Power at the clock tree stage, release 3.0 against 2.1

ifndef POWER_SAIF_SCOPE
$(error scripts/cts_power.mk must be included after scripts/power_groups.mk)
endif

.PHONY: rectangle-cts-power rectangle-cts-power-bad cts-power-release cts-power-views

# Clock tree databases of both releases. CTS_POWER_BUILD_2.1 and CTS_POWER_BUILD_3.0
# point at other builds.
CTS_POWER_BUILD_2.1 ?= build
CTS_POWER_BUILD_3.0 ?= build
CTS_POWER_LIMIT_MW ?= 0.40
CTS_POWER_DIR ?= build/cts_power
CTS_POWER_THREADS ?= 4
CTS_POWER_RELEASE ?= 3.0
CTS_POWER_RELEASES := 2.1 3.0
cts_power_results = $(CTS_POWER_BUILD_$(1))/$(power_layout_$(1))
cts_power_inputs = $(call cts_power_results,$(1))/4_cts.odb $(call cts_power_results,$(1))/4_cts.sdc

CTS_POWER_ODB = $(call cts_power_results,$(CTS_POWER_RELEASE))/4_cts.odb
CTS_POWER_SDC = $(call cts_power_results,$(CTS_POWER_RELEASE))/4_cts.sdc
CTS_POWER_OUT = $(CTS_POWER_DIR)/$(CTS_POWER_RELEASE)
CTS_POWER_DEF = $(CTS_POWER_OUT)/4_cts.def
CTS_POWER_NETLIST = $(CTS_POWER_OUT)/4_cts.v
CTS_POWER_SPEF = $(CTS_POWER_OUT)/4_cts_tt.spef
CTS_POWER_RC = $(FLOW_PLATFORM)/setRC.tcl

# Both releases take the port loads and driving cells of the 2.1 sign-off run.
# Release 3.0 has no sign-off run yet, and its configuration gives the same ports.
CTS_POWER_PORTS_SDC ?= $(CTS_POWER_BUILD_2.1)/signoff/idetx_low_power/power/ports.sdc
CTS_POWER_SHARED_INPUTS = $(CTS_POWER_PORTS_SDC) $(POWER_LEFS) $(POWER_MACRO_LIB) $(CTS_POWER_RC) $(TT_LIBS)

# The bench run and activity of one release, as for the routed netlist
CTS_POWER_SETTINGS = POWER_RELEASE=$(CTS_POWER_RELEASE) POWER_TEST=workload POWER_SEED=1 \
	POWER_NETLIST=$(CTS_POWER_NETLIST) POWER_DEF=$(CTS_POWER_DEF) POWER_SPEF=$(CTS_POWER_SPEF) \
	POWER_PORTS_SDC=$(CTS_POWER_PORTS_SDC) POWER_RANDOM_DIR=$(CTS_POWER_OUT) POWER_DIR=$(CTS_POWER_OUT) \
	POWER_THREADS=$(CTS_POWER_THREADS)

cts-power-views: $(CTS_POWER_DEF)

# Views, bench run, pin activity and split of one release
cts-power-release:
	@case "$(CTS_POWER_RELEASE)" in 2.1|3.0) ;; \
		*) echo "cts-power: FAIL CTS_POWER_RELEASE=$(CTS_POWER_RELEASE), not 2.1 or 3.0"; exit 1;; esac
	$(call need_inputs,cts-power,$(call cts_power_inputs,$(CTS_POWER_RELEASE)) $(CTS_POWER_SHARED_INPUTS))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory cts-power-views && \
	$(MAKE) --no-print-directory $(power_sources_$(CTS_POWER_RELEASE)) && \
	$(MAKE) --no-print-directory $(CTS_POWER_SETTINGS) $(CTS_POWER_OUT)/workload_1.saif && \
	$(MAKE) --no-print-directory $(CTS_POWER_SETTINGS) power-random-activity && \
	$(MAKE) --no-print-directory $(CTS_POWER_SETTINGS) power-groups POWER_ACTIVITY=$(CTS_POWER_OUT)/workload_1_activity.tcl \
		POWER_REPORT=$(CTS_POWER_OUT)/power_groups.txt \
		POWER_ACTIVITY_LABEL="the activity of the clock tree stage netlist in test=workload +seed=1" && \
	echo "cts-power: release $(CTS_POWER_RELEASE), $$(grep -m1 '^ *total' $(CTS_POWER_OUT)/power_groups.txt | awk '{print $$NF}') mW in $$(( $$(date +%s) - start )) s"

# Both releases side by side, then the comparison. The cell models are made
# first, because both bench runs read them.
rectangle-cts-power:
	@echo "rectangle-cts-power: 3.0 in $(CTS_POWER_BUILD_3.0) against 2.1 in $(CTS_POWER_BUILD_2.1), limit +$(CTS_POWER_LIMIT_MW) mW"
	@missing=0; \
	for input in $(foreach release,$(CTS_POWER_RELEASES),$(call cts_power_inputs,$(release))) $(CTS_POWER_SHARED_INPUTS); do \
		[ -r "$$input" ] || { echo "rectangle-cts-power: FAIL no $$input"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@rm -f $(CTS_POWER_DIR)/comparison.txt $(foreach release,$(CTS_POWER_RELEASES),$(CTS_POWER_DIR)/$(release)/power_groups.csv)
	@$(MAKE) --no-print-directory $(LIBERTY_CELLS)
	@status=0; \
	for release in $(CTS_POWER_RELEASES); do \
		( set -o pipefail; $(MAKE) --no-print-directory cts-power-release CTS_POWER_RELEASE=$$release 2>&1 \
			| sed -u "s/^/[$$release] /" ) & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "rectangle-cts-power: FAIL (a release stopped, see above)"; exit 1; fi
	@$(PYTHON) scripts/cts_power_compare.py --base $(CTS_POWER_DIR)/2.1/power_groups.csv --new $(CTS_POWER_DIR)/3.0/power_groups.csv \
		--limit-mw $(CTS_POWER_LIMIT_MW) --output $(CTS_POWER_DIR)/comparison.txt

# A 3.0 split over the limit must fail the comparison, and a missing clock tree
# database must stop the target before any run
CTS_POWER_BAD_CASE := tests/cases/cts_power_bad
CTS_POWER_BAD_DIR := $(CTS_POWER_DIR)/bad

rectangle-cts-power-bad:
	@rm -rf $(CTS_POWER_BAD_DIR) && mkdir -p $(CTS_POWER_BAD_DIR)
	@failed=0; \
	echo "rectangle-cts-power-bad: 3.0 split 0.45 mW above 2.1, expecting FAIL"; \
	status=0; $(PYTHON) scripts/cts_power_compare.py --base $(CTS_POWER_BAD_CASE)/base.csv --new $(CTS_POWER_BAD_CASE)/over.csv \
		--limit-mw $(CTS_POWER_LIMIT_MW) --output $(CTS_POWER_BAD_DIR)/over.txt > $(CTS_POWER_BAD_DIR)/over.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^verdict: FAIL' $(CTS_POWER_BAD_DIR)/over.log; then \
		echo "rectangle-cts-power-bad: over the limit: $$(grep '^verdict' $(CTS_POWER_BAD_DIR)/over.log)"; \
	else echo "rectangle-cts-power-bad: the comparison passed a split over the limit (exit $$status)"; failed=1; fi; \
	echo "rectangle-cts-power-bad: no 3.0 clock tree database, expecting FAIL"; \
	status=0; $(MAKE) --no-print-directory rectangle-cts-power CTS_POWER_BUILD_3.0=$(CTS_POWER_BAD_CASE) \
		CTS_POWER_DIR=$(CTS_POWER_BAD_DIR) > $(CTS_POWER_BAD_DIR)/missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'FAIL no $(CTS_POWER_BAD_CASE)/rectangle/flow/results/4_cts.odb' $(CTS_POWER_BAD_DIR)/missing.log \
		&& [ ! -e $(CTS_POWER_BAD_DIR)/3.0 ]; then \
		echo "rectangle-cts-power-bad: missing database: $$(grep -m1 'FAIL no $(CTS_POWER_BAD_CASE)' $(CTS_POWER_BAD_DIR)/missing.log)"; \
	else echo "rectangle-cts-power-bad: the target was not stopped by the missing database (exit $$status)"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "rectangle-cts-power-bad: PASS (both stopped)"; \
	else echo "rectangle-cts-power-bad: FAIL"; exit 1; fi
