# Release 1.2 runs the 1.0 flow on the fast grade's netlist and constraints, in the flow variant fast. The
# settings below replace the 1.0 ones where the faster clock needs them.
PEC_FAST := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SDC_FILE = $(abspath $(PEC_FAST)/../constraints/pec_fast_func.sdc)
include $(PEC_FAST)/../flow/config.mk

# POWER GRID
# Strengthened below M9 over the INL tables and the east strip (pdn.tcl).
export PDN_TCL = $(PEC_FAST)/pdn.tcl

# ROUTING
# Clock nets are routed with double spacing (clock_spacing.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PEC_FAST)/clock_spacing.tcl
