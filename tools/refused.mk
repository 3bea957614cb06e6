# Tool commands of the release 1.3 metal-only change on the routed 1.2 layout

ifndef REFUSED_DIR
$(error tools/refused.mk must be included after eco/refused/refused.mk)
endif

REFUSED_SYNTH_DIR := $(REFUSED_DIR)/synth
REFUSED_NETLIST := $(REFUSED_SYNTH_DIR)/$(DESIGN)_synth.v
REFUSED_DESIGN_FILES := $(addprefix $(REFUSED_SRC)/,$(DESIGN_FILES))

.PHONY: refused-synth

refused-synth: $(REFUSED_NETLIST)

# Synthesis of the 1.3 RTL, with the settings of the frozen design
REFUSED_SYNTH_ENV := $(subst SYNTH_DIR='$(SYNTH_DIR)',SYNTH_DIR='$(REFUSED_SYNTH_DIR)',\
	$(subst SYNTH_FILES='$(DESIGN_FILES)',SYNTH_FILES='$(REFUSED_DESIGN_FILES)',$(SYNTH_ENV)))

$(REFUSED_SYNTH_DIR)/inputs.sha: $(REFUSED_SRC)/patched.sha $(PLATFORM_TARGET) FORCE
	$(call stamp,design.json $(REFUSED_DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl $(TECH_LEF),$(REFUSED_SYNTH_ENV) $(shell $(GATESYN) --version))

$(REFUSED_NETLIST): $(REFUSED_SYNTH_DIR)/inputs.sha
	@echo "refused-synth: gatesyn tools/synth.tcl on the 1.3 RTL, log in $(REFUSED_SYNTH_DIR)/synth.log"
	@rm -rf $(REFUSED_SYNTH_DIR)/stages
	@$(REFUSED_SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(REFUSED_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(REFUSED_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(REFUSED_SYNTH_DIR)/synth.log || true
	@tclsh scripts/cells_by_unit.tcl $@ > $(REFUSED_SYNTH_DIR)/cells_by_unit.txt
	@cat $(REFUSED_SYNTH_DIR)/cells_by_unit.txt
