# Layout settings of release 3.0

# The settings of release 2.1, then those of the rectangle
include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk

# Outline: the second top's slot, 3,340 sites by 649 rows, with no notch
export SLOT_WIDTH = 180.36
export SLOT_HEIGHT = 175.23
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/rectangle/outline.tcl
export FOOTPRINT_TCL =
unexport FROZEN_SIDE

# Macros, grid and pins designed for the rectangle
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/rectangle/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/rectangle/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/rectangle/pins.tcl
export EAST_PIN_TRACKS ?= 3

# Spare islands of the 1.2 mix and pitch on the rectangle's own placement
export SPARE_ISLANDS = $(PROJECT_DIR)/rectangle/islands.csv

# Hold margins by class (doc/plan.rst, Release 3.0): the scan links within one
# leaf net at 21.1 ps, every other endpoint at the 23.4 ps of 2.1
export SCAN_LEAF_HOLD_MARGIN = 21.1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/rectangle/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/rectangle/global_route_repair.tcl
export RECOVER_SETUP_GUARD = 25

# Route again where detailed routing leaves violations, after taking out hold
# buffers that the routed wires show unneeded below the setup margin. The flow
# drops the stage margins in this stage, so they travel under names of their own.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/rectangle/detail_route_repair.tcl
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
