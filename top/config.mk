# Release 1.4 runs the 1.0 flow on the top grade's netlist and constraints, in the flow variant top. The
# settings below replace the 1.0 ones where the faster clock needs them. The grid and the clock spacing start
# from the fast grade's.
PEC_TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SDC_FILE = $(abspath $(PEC_TOP)/../constraints/pec_top_func.sdc)
include $(PEC_TOP)/../flow/config.mk

# POWER GRID
# The fast grade's grid: strengthened below M9 over the INL tables and the east strip.
export PDN_TCL = $(abspath $(PEC_TOP)/../fast/pdn.tcl)

# ROUTING
# Clock nets are routed with double spacing.
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(PEC_TOP)/../fast/clock_spacing.tcl)

# SETUP ECO
# Run on the routed database before fill (eco_setup.tcl). The margin covers the difference between the flow's
# extraction and sign-off's at SS.
export POST_DETAIL_ROUTE_TCL = $(PEC_FLOW)/eco_setup.tcl
export PEC_SETUP_ECO_MARGIN = 15
export PEC_SETUP_ECO_PASSES = 10
export PEC_SETUP_ECO_DONT_USE = $(DONT_USE_CELLS)
export PEC_SETUP_ECO_RCX_RULES = $(RCX_RULES)
