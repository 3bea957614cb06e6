# Tool commands of release 2.0, the 1.2 GHz grade

ifndef FAST_DIR
$(error tools/fast.mk must be included after fast/fast.mk)
endif

FAST_BACK_FILES := $(addprefix $(FAST_BACK_DIR)/,$(DESIGN_FILES))

# The grade's RTL with its version set back, against the 1.3 RTL. eqcheck takes word
# cells only on the golden side and refuses them in the candidate ("parameters on an
# instance"), so the 1.3 RTL is the reference of gatesyn ref and the grade's RTL is read
# by gatesyn into generic gates before they are optimised (the blast stage), which
# eqcheck takes as Yosys gate cells under fine_cells: both. No mapping, no hints.
# $(call run_eqcheck_rtl,RTL,FOLDER) proves the files RTL against the 1.3 RTL.
EQ_FAST_RTL_DIR = $(shell realpath -m $(FAST_DIR)/eqcheck_rtl)
EQ_FAST_RTL_BAD_DIR = $(shell realpath -m $(FAST_DIR)/eqcheck_rtl_bad)
EQ_FAST_RTL_WALL_S ?= 1200

define run_eqcheck_rtl
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		$(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES)) \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(REFUSED_DESIGN_FILES) > $(2)/ref.log 2>&1
	$(GATESYN) --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --threads $(NUM_CORES) \
		$(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES)) \
		--dump blast=$(2)/grade.gates.v --stop-after blast $(1) > $(2)/grade.log 2>&1
	tclsh tools/remove_ports.tcl scan_out < $(2)/grade.gates.v > $(2)/in/grade.v
	@# An x, undriven net or full_case of the 1.3 RTL may take any value in the grade
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
		{ printenv EQ_FAST_RTL_JOB; echo "golden_x: $$golden_x"; } > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status
endef

define EQ_FAST_RTL_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/grade.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]
mode: replace
coarse_cells: true
fine_cells: both
clock: [$(DESIGN_CLOCKS)]
reset: {$(DESIGN_RESETS)}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
threads: $(NUM_CORES)
budget_wall_s: $(EQ_FAST_RTL_WALL_S)
report_json: 'report.json'
endef
export EQ_FAST_RTL_JOB

.PHONY: equivalence-fast-rtl eqcheck-fast-rtl

eqcheck-fast-rtl: fast-version-back refused-sources
	@echo "equivalence-fast-rtl: the grade's RTL at version 8'h03 against the 1.3 RTL, log in $(EQ_FAST_RTL_DIR)/eqcheck.log"
	$(call run_eqcheck_rtl,$(FAST_BACK_FILES),$(EQ_FAST_RTL_DIR))

equivalence-fast-rtl: eqcheck-fast-rtl

# The same proof on a copy whose ring answer carries the write bit of its request
# inverted: eqcheck must answer NOT-EQUIVALENT
FAST_BAD_DIR := $(FAST_DIR)/version_back_bad
FAST_BAD_FILES := $(addprefix $(FAST_BAD_DIR)/,$(DESIGN_FILES))
FAST_BAD_FROM := 1'b1, is_write, status,
FAST_BAD_TO := 1'b1, ~is_write, status,

.PHONY: equivalence-fast-rtl-bad eqcheck-fast-rtl-bad eqcheck-fast-rtl-run-bad

eqcheck-fast-rtl-bad: fast-version-back refused-sources
	@rm -rf $(FAST_BAD_DIR) && mkdir -p $(FAST_BAD_DIR) && cp -r $(FAST_BACK_RTL) $(FAST_BAD_DIR)/
	@sed -i "s/$(FAST_BAD_FROM)/$(FAST_BAD_TO)/" $(FAST_BAD_DIR)/rtl/idetx_ring.sv
	@if [ "$$(diff $(FAST_BACK_RTL)/idetx_ring.sv $(FAST_BAD_DIR)/rtl/idetx_ring.sv | grep -c '^[<>]')" != 2 ]; then \
		echo "equivalence-fast-rtl-bad: FAIL (the copy was not edited in one line)"; exit 1; fi
	@echo "equivalence-fast-rtl-bad: write bit of the answer inverted in $(FAST_BAD_DIR)/rtl/idetx_ring.sv, expecting NOT-EQUIVALENT"
	@status=0; $(MAKE) --no-print-directory eqcheck-fast-rtl-run-bad > $(FAST_DIR)/eqcheck_rtl_bad.log 2>&1 || status=$$?; \
	tail -3 $(FAST_DIR)/eqcheck_rtl_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FAST_RTL_BAD_DIR)/eqcheck.log; then echo "equivalence-fast-rtl-bad: PASS (the check failed)"; \
	else echo "equivalence-fast-rtl-bad: FAIL (the check exited $$status)"; exit 1; fi

eqcheck-fast-rtl-run-bad:
	$(call run_eqcheck_rtl,$(FAST_BAD_FILES),$(EQ_FAST_RTL_BAD_DIR))

equivalence-fast-rtl-bad: eqcheck-fast-rtl-bad
