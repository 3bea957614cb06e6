# Layout settings of release 2.1

# Every setting of 1.0, then those that 2.1 changes
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Power grid and pins of release 2.0: the 1.x grid style with the straps that
# keep the drop under 2.6% a rail, and every signal pin where 1.0 has it
export PDN_TCL = $(PROJECT_DIR)/fast/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/fast/pins.tcl

# Shared tie cells at the register files, then the scan flops of 1.x
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/low_power/floorplan.tcl
export PINS_PER_TIE = 16

# Margins at which the flow repairs, from the falls on record between the flow
# and sign-off (doc/plan.rst, Release 2.1)
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 23.4

# Cells that repair may not insert: those of 1.x less the delay cells (HB*xp67),
# which hold repair takes in place of chains of BUFx2
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* HA*xp*_ASAP7* FILLER*xp*_ASAP7* FAx1* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# After the clock tree: the repair of 1.x, then the spare islands with the mix
# and pitch of release 1.2
export POST_CTS_TCL = $(PROJECT_DIR)/low_power/cts_repair.tcl
export SPARE_MIX = $(PROJECT_DIR)/eco/spare/mix.csv
export SPARE_ISLANDS = $(PROJECT_DIR)/low_power/islands.csv

# After global routing's repair: downsizing and buffer removal down to the setup
# guard, then hold repair again
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/low_power/recover.tcl
export RECOVER_SETUP_GUARD = 25
