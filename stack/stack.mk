# Reduced metal stack

FLOW_HOME ?= /opt/orfs/flow
STACK_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STACK_ROOT := $(patsubst %/,%,$(dir $(STACK_HOME)))
STACK_KIT ?= $(FLOW_HOME)/platforms/asap7
STACK_PLATFORM ?= $(STACK_ROOT)/build/platform/asap7_m7
STACK_BUILD ?= $(STACK_ROOT)/build/stack
STACK_TECH_LEF := $(STACK_PLATFORM)/lef/asap7_tech_1x_201209.lef
STACK_BAD_LEF := $(STACK_ROOT)/tests/cases/stack_bad/tech.lef
STACK_INPUTS := $(STACK_HOME)/make_stack.tcl \
	$(STACK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(STACK_KIT)/rcx_patterns.rules \
	$(STACK_KIT)/setRC.tcl \
	$(STACK_KIT)/openRoad/make_tracks.tcl \
	$(STACK_KIT)/KLayout/asap7.lyt

.PHONY: stack test-stack test-stack-bad stack-inputs

stack: $(STACK_TECH_LEF)

# Fingerprint the script and the kit by content
# The file is rewritten only when the fingerprint changes, so an unchanged kit
# with new timestamps does not rebuild the platform. Every lane of make signoff
# reaches this rule at once, so each make writes its sum under a name of its own.
$(STACK_BUILD)/inputs.sha256: stack-inputs
	@mkdir -p $(@D)
	@sum=$@.$$$$.new; \
	( cat $(STACK_INPUTS) | sha256sum; cd $(STACK_KIT) && find . | LC_ALL=C sort | sha256sum; echo $(STACK_PLATFORM) ) > $$sum; \
	if cmp -s $$sum $@; then rm $$sum; else mv $$sum $@; fi

$(STACK_TECH_LEF): $(STACK_BUILD)/inputs.sha256
	tclsh $(STACK_HOME)/make_stack.tcl $(STACK_KIT) $(STACK_PLATFORM)
	@touch $@

test-stack: stack
	tclsh $(STACK_HOME)/test_stack.tcl -kit $(STACK_KIT) -platform $(STACK_PLATFORM)

# Check a stack that still has M8, which must fail
test-stack-bad: stack
	@mkdir -p $(STACK_BUILD)
	@echo "test-stack-bad: checking $(STACK_BAD_LEF), expecting FAIL"
	@status=0; tclsh $(STACK_HOME)/test_stack.tcl -kit $(STACK_KIT) -platform $(STACK_PLATFORM) \
		-lef $(STACK_BAD_LEF) > $(STACK_BUILD)/test_stack_bad.log 2>&1 || status=$$?; \
	cat $(STACK_BUILD)/test_stack_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL  routing layers: found .*M8' $(STACK_BUILD)/test_stack_bad.log; then \
		echo "test-stack-bad: PASS (the check rejected M8)"; \
	else \
		echo "test-stack-bad: FAIL (the check exited $$status)"; exit 1; \
	fi
