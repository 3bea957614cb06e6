# Layout settings of the 1.2 GHz grade

# Every setting of 1.0, then those that the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Constraints at 833 ps
export FUNC_SDC = $(PROJECT_DIR)/constraints/idetx_fast_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Power grid with wider straps for the grade's current
export PDN_TCL = $(PROJECT_DIR)/fast/pdn.tcl

# After the clock tree: the repair of 1.x, then the spare islands with the mix
# and pitch of release 1.2
export POST_CTS_TCL = $(PROJECT_DIR)/fast/cts_repair.tcl
export SPARE_MIX = $(PROJECT_DIR)/eco/spare/mix.csv
export SPARE_ISLANDS = $(PROJECT_DIR)/fast/islands.csv

# Signal pins placed as on the grid of 1.x, so that they land where 1.0 has them
export POST_PDN_TCL = $(PROJECT_DIR)/fast/pins.tcl
