# Layout settings of idetx

export DESIGN_NAME = idetx
export DESIGN_NICKNAME = idetx
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# Platform: the seven-layer stack once it is built, the kit's own until then
REDUCED_STACK := $(PROJECT_DIR)/build/platform/asap7_m7
export PLATFORM_DIR ?= $(if $(wildcard $(REDUCED_STACK)/config.mk),$(REDUCED_STACK),$(FLOW_HOME)/platforms/asap7)

# Libraries: slow corner, LVT first so that flops, taps and ties are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FUNC_SDC = $(PROJECT_DIR)/constraints/idetx_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Corners: setup is repaired at the slow one, hold at both. The register file has
# one typical view, which is read at each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells that repair may not insert: the platform's own list, the slow full adder,
# new clock gates and flops without a scan twin. The platform sets this list after
# this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* FAx1* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins.tcl
export UTILIZATION_TARGET = 0.52
export PLACED_AREA_GROWTH = 1.22
# Side of the L, fixed at RTL freeze
export FROZEN_SIDE = 208.98
export MACRO_CHANNEL = 15.12
export MACRO_ROW_HALO = 0.54
export TAP_DISTANCE = 25

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export SCAN_CHAINS = 16

# Clock tree. The tree builder's options are the tool's own and are set with it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 22

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_checks.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_checks.tcl

# Fill with plain fillers of each threshold: no decap cells
override export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/fill_checks.tcl

# Final database and GDS. The register file has no layout. Sign-off measures the
# static drop from its own feed points, so the flow's drop analysis is skipped.
export GDS_ALLOW_EMPTY = fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Stage folders
override export RESULTS_DIR = $(WORK_HOME)/results
override export LOG_DIR = $(WORK_HOME)/logs
override export REPORTS_DIR = $(WORK_HOME)/reports
override export OBJECTS_DIR = $(WORK_HOME)/objects
export FLOW_REPORTS = $(WORK_HOME)/reports

# Runs repeat: fixed thread count and seed
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
