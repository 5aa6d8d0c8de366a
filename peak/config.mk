# Release 1.5 runs the 1.0 flow on the peak grade's netlist and constraints, in the flow variant peak, with the
# top grade's settings: the fast grade's grid and clock spacing, and the setup ECO on the routed database. The
# flow reads the grade's functional constraints with the common part written into them
# (build/VARIANT/constraints/pec_func.sdc, made by scripts/grade.mk), because it copies the file that it is given.
PEC_PEAK := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SDC_FILE = $(abspath $(PEC_PEAK)/../build/$(FLOW_VARIANT)/constraints/pec_func.sdc)
include $(PEC_PEAK)/../flow/config.mk

# POWER GRID
# The fast grade's grid: strengthened below M9 over the INL tables and the east strip.
export PDN_TCL = $(abspath $(PEC_PEAK)/../fast/pdn.tcl)

# ROUTING
# Clock nets are routed with double spacing.
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(PEC_PEAK)/../fast/clock_spacing.tcl)

# SETUP ECO
# Run on the routed database before fill (eco_setup.tcl). The margin covers the difference between the flow's
# extraction and sign-off's at SS.
export POST_DETAIL_ROUTE_TCL = $(PEC_FLOW)/eco_setup.tcl
export PEC_SETUP_ECO_MARGIN = 15
export PEC_SETUP_ECO_PASSES = 10
export PEC_SETUP_ECO_DONT_USE = $(DONT_USE_CELLS)
export PEC_SETUP_ECO_RCX_RULES = $(RCX_RULES)
