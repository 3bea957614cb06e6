# Layout settings of the 1.2 GHz grade

# Every setting of 1.0, then those that the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Constraints at 833 ps
export FUNC_SDC = $(PROJECT_DIR)/constraints/idetx_fast_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Power grid with wider straps for the grade's current
export PDN_TCL = $(PROJECT_DIR)/fast/pdn.tcl
