# Release 1.3 runs the 1.0 flow on the upper grade's netlist and constraints, in the flow variant upper. The
# settings below replace the 1.0 ones where the faster clock needs them. The grid and the clock spacing start
# from the fast grade's.
PEC_UPPER := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SDC_FILE = $(abspath $(PEC_UPPER)/../constraints/pec_upper_func.sdc)
include $(PEC_UPPER)/../flow/config.mk

# POWER GRID
# The fast grade's grid: strengthened below M9 over the INL tables and the east strip.
export PDN_TCL = $(abspath $(PEC_UPPER)/../fast/pdn.tcl)

# ROUTING
# Clock nets are routed with double spacing.
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(PEC_UPPER)/../fast/clock_spacing.tcl)
