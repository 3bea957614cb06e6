# Hold fall by endpoint class

ifndef FF_LIBS
$(error tools/hold_fall.mk must be included after tools/tools.mk)
endif

.PHONY: hold-fall hold-fall-bad

# The layouts and sign-off run of a release; HOLD_FALL_BUILD points at another build
HOLD_FALL_RELEASE ?= 2.1
HOLD_FALL_BUILD ?= build
hold_fall_layout_2.0 := fast/flow/results
hold_fall_layout_2.1 := low_power/flow/results
hold_fall_run_2.0 := idetx_fast
hold_fall_run_2.1 := idetx_low_power
hold_fall_sdc_2.0 := constraints/idetx_fast_func.sdc
hold_fall_sdc_2.1 := constraints/idetx_func.sdc
hold_fall_config_2.0 := fast/config.mk
hold_fall_config_2.1 := low_power/config.mk

HOLD_FALL_RESULTS = $(HOLD_FALL_BUILD)/$(hold_fall_layout_$(HOLD_FALL_RELEASE))
HOLD_FALL_RUN = $(HOLD_FALL_BUILD)/signoff/$(hold_fall_run_$(HOLD_FALL_RELEASE))
HOLD_FALL_SDC = $(hold_fall_sdc_$(HOLD_FALL_RELEASE))
HOLD_FALL_LEFS = $(addprefix $(HOLD_FALL_BUILD)/platform/asap7_m7/lef/,$(notdir $(CELL_LEFS)))
HOLD_FALL_RC = $(HOLD_FALL_BUILD)/platform/asap7_m7/setRC.tcl
HOLD_FALL_MACRO_VIEW = $(HOLD_FALL_BUILD)/views/fakeregfile_128x64.lib
HOLD_FALL_DIR = build/hold_fall/$(HOLD_FALL_RELEASE)
HOLD_FALL_THREADS ?= 4

# The margin at which the release's flow repairs hold: the last setting of its configuration
HOLD_FALL_MARGIN = $(lastword $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk $(hold_fall_config_$(HOLD_FALL_RELEASE))))

# Run one step of scripts/hold_fall.tcl with its progress on the terminal
# $(call hold_fall_step,TOOL,STAGE,REPORT,SETTINGS)
define hold_fall_step
set -o pipefail; STAGE=$(2) REPORT=$(3) $(4) \
	$(1) -no_splash -threads $(HOLD_FALL_THREADS) -exit scripts/hold_fall.tcl 2>&1 \
	| tee $(HOLD_FALL_DIR)/$(2).log | grep --line-buffered '^hold_fall:'
endef

# Global routing and the final layout are timed in laypnr, which ran the flow and
# alone reads its databases. Sign-off's parasitics are timed in OpenROAD, as
# sign-off times them, on the final DEF.
hold-fall:
	@if [ -z "$(hold_fall_run_$(HOLD_FALL_RELEASE))" ]; then \
		echo "hold-fall: FAIL HOLD_FALL_RELEASE is $(HOLD_FALL_RELEASE), not 2.0 or 2.1"; exit 1; fi
	@mkdir -p $(HOLD_FALL_DIR)
	@echo "hold-fall: release $(HOLD_FALL_RELEASE) in $(HOLD_FALL_BUILD), hold margin $(HOLD_FALL_MARGIN) ps, logs in $(HOLD_FALL_DIR)"
	@md5sum $(HOLD_FALL_RESULTS)/6_final.def
	@$(call hold_fall_step,$(LAYPNR),grt,$(HOLD_FALL_DIR)/grt.tsv,LAYOUT=$(HOLD_FALL_RESULTS)/5_1_grt.odb \
		LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' \
		SDC=$(HOLD_FALL_RESULTS)/5_1_grt.sdc RC_TCL=$(HOLD_FALL_RC))
	@$(call hold_fall_step,$(LAYPNR),final,$(HOLD_FALL_DIR)/final.tsv,LAYOUT=$(HOLD_FALL_RESULTS)/6_final.odb \
		LIB_FILES='$(FF_LIBS) $(MACRO_LIBS)' SLOW_LIB_FILES='$(SS_LIBS) $(MACRO_LIBS)' \
		SDC=$(HOLD_FALL_SDC) SPEF=$(HOLD_FALL_RESULTS)/6_final.spef)
	@$(call hold_fall_step,$(OPENROAD),signoff,$(HOLD_FALL_DIR)/signoff.tsv,LAYOUT=$(HOLD_FALL_RESULTS)/6_final.def \
		LEFS='$(HOLD_FALL_LEFS)' LIB_FILES='$(FF_LIBS) $(HOLD_FALL_MACRO_VIEW)' \
		SDC=$(HOLD_FALL_SDC) SPEF=$(HOLD_FALL_RUN)/parasitics/FF.spef)
	@$(call hold_fall_step,$(OPENROAD),table,$(HOLD_FALL_DIR)/hold_fall.txt,MARGIN=$(HOLD_FALL_MARGIN) \
		GRT=$(HOLD_FALL_DIR)/grt.tsv FINAL=$(HOLD_FALL_DIR)/final.tsv SIGNOFF=$(HOLD_FALL_DIR)/signoff.tsv \
		SIGNOFF_FACTS=$(HOLD_FALL_RUN)/timing/func/FF/sta.tsv)
	@cat $(HOLD_FALL_DIR)/hold_fall.txt

# A latch behind a flop is an endpoint of no class, so the measurement must stop.
# The kit's own LEFs serve, so that the case runs before any flow.
HOLD_FALL_BAD_CASE := tests/cases/hold_fall_bad
HOLD_FALL_BAD_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

hold-fall-bad:
	@mkdir -p build/hold_fall
	@echo "hold-fall-bad: measuring $(HOLD_FALL_BAD_CASE)/layout.def, expecting an error"
	@status=0; STAGE=signoff REPORT=build/hold_fall/bad.tsv LAYOUT=$(HOLD_FALL_BAD_CASE)/layout.def \
		LEFS='$(HOLD_FALL_BAD_LEFS)' LIB_FILES='$(FF_LIBS)' SDC=$(HOLD_FALL_BAD_CASE)/constraints.sdc \
		SPEF=$(HOLD_FALL_BAD_CASE)/layout.spef $(OPENROAD) -no_splash -threads $(HOLD_FALL_THREADS) -exit scripts/hold_fall.tcl \
		> build/hold_fall/bad.log 2>&1 || status=$$?; \
	grep 'hold_fall: ERROR' build/hold_fall/bad.log; \
	if [ $$status -eq 1 ] && grep -qxF -f $(HOLD_FALL_BAD_CASE)/expected build/hold_fall/bad.log; then \
		echo "hold-fall-bad: PASS (the measurement stopped)"; \
	else echo "hold-fall-bad: FAIL (the measurement exited $$status)"; exit 1; fi
