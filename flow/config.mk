PEC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PEC_ROOT := $(abspath $(PEC_FLOW)/..)
PEC_ORFS := $(if $(FLOW_HOME),$(FLOW_HOME),$(abspath $(dir $(firstword $(MAKEFILE_LIST)))))
PEC_RAM := $(PEC_ORFS)/platforms/asap7

export DESIGN_NAME = pec
export DESIGN_NICKNAME = pec
export PLATFORM = asap7
export NUM_CORES = 8

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PEC_ROOT)/build/synth/pec.v
export SDC_FILE ?= $(PEC_ROOT)/constraints/pec_func.sdc
export PEC_FUNC_SDC := $(SDC_FILE)
export PEC_SHIFT_SDC := $(PEC_ROOT)/constraints/pec_shift.sdc

# scan_en is held at 0 in the flow, as in sign-off. Shift hold is repaired
# with the shift constraints loaded beside the functional ones (modes.tcl).
export SCAN_EN_FREE = 0

# LIBRARIES AND CORNERS
# The first threshold flavour gives taps, fill and hold buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PEC_RAM)/lef/fakeram7_256x32.lef $(PEC_RAM)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PEC_RAM)/lib/NLDM/fakeram7_256x32.lib $(PEC_RAM)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list after reading the
# design settings, so it is set here with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# The outline is fixed at RTL freeze (commit 9f0deb9). floorplan_size.py derived
# it from that netlist: cells, scan flops and the nine tables at 56% of the
# core, 1.4 times as wide as tall. PEC_FOLLOW_NETLIST=1 derives it afresh.
export PEC_UTILIZATION ?= 0.56
ifeq ($(PEC_FOLLOW_NETLIST),1)
PEC_OUTLINE := $(shell python3 $(PEC_FLOW)/floorplan_size.py $(SYNTH_NETLIST_FILES) \
  --lef-dir $(PEC_RAM)/lef --utilization $(PEC_UTILIZATION) --aspect 1.4 --margin 2.16)
else
PEC_OUTLINE := 0.000 0.000 149.094 107.730 2.160 2.160 146.934 105.570
endif
export DIE_AREA = $(wordlist 1,4,$(PEC_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(PEC_OUTLINE))

export POST_FLOORPLAN_TCL = $(PEC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(PEC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PEC_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PEC_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PEC_FLOW)/tapcell.tcl
export PDN_TCL = $(PEC_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PEC_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PEC_FLOW)/region_members.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# The trunk to the five taps is built by script before the tree builder, which
# then makes one subtree below each tap. The regions are balanced and timing
# is repaired in the post-tree hook, once the tree's latencies are set.
export PRE_CTS_TCL = $(PEC_FLOW)/clock_trunk.tcl
export CTS_ARGS = -clk_nets {clock_input clock_lane0 clock_lane1 clock_lane2 clock_output clock_dfe} \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PEC_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PEC_FLOW)/global_route_hold.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# ECO
# A hold ECO on the routed database, for the path that the flow's timing reads too well (eco_hold.tcl).
export POST_DENSITY_FILL_TCL = $(PEC_FLOW)/eco_hold.tcl
export PEC_FILL_CELLS = $(FILL_CELLS)

# REPORTS
export PRE_FINAL_REPORT_TCL = $(PEC_FLOW)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
