# SYNTHESIS (gatesyn)

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Worst-case corner, three threshold flavours. Every file is in ps and fF, and the macros come last because the
# first file read sets the units.
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(foreach macro,fakeram7_256x32 fakeram7_64x28,$(ASAP7_LIB_DIR)/$(macro).lib)

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the flow or the RTL, never inferred.
# FAx1 is left out because its carry chains set the first placement's worst paths (the Horner combine stages):
# without it the ideal-clock slack at SS rose from 38 to 55 ps, for 12% more area.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* FAx1_ASAP7*

# The top grade's netlist at medium effort missed 707.6 ps by 20 ps at the layout estimate (FLOW-040, FLOW-044)
# and took 7,816 um2. At high effort it met the estimate with 7,704 um2, inside the floorplan bound. The grades
# from the peak grade on read the common file tools/synth_grade.tcl and map at high effort too; the released
# grades keep their efforts, so that they rebuild unchanged.
SYNTH_HIGH_EFFORT := tools/synth_top.tcl tools/synth_grade.tcl
SYNTH_EFFORT ?= $(if $(filter $(SYNTH_HIGH_EFFORT),$(SYNTH_EXTRA)),high,medium)
# Extra setup uncertainty on clk_core in synthesis only, in ps (see synth.tcl).
SYNTH_MARGIN_PS ?= 80
SYNTH_THREADS ?= 8
SYNTH_SETTINGS = effort $(SYNTH_EFFORT); margin $(SYNTH_MARGIN_PS); vts $(SYNTH_VTS); dont_use $(SYNTH_DONT_USE); parameters $(SYNTH_PARAMETERS)$(if $(SYNTH_UNCERTAINTY_PS),; uncertainty $(SYNTH_UNCERTAINTY_PS))

SYNTH_RUN = SYNTH_TOP='$(TOP)' SYNTH_SOURCES='$(RTL_FILES)' SYNTH_SDC='$(FUNC_SDC)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_MARGIN_PS='$(SYNTH_MARGIN_PS)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_UNCERTAINTY_PS='$(SYNTH_UNCERTAINTY_PS)' \
  gatesyn tools/synth.tcl

# LAYOUT (laypnr under ORFS)

OPENROAD_EXE := $(shell command -v laypnr)

# SIMULATION (poppy)

ASAP7_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*_RVT_*.v)
SIM_RUN = poppy sim --timescale $(BENCH_TIMESCALE) $(addprefix -I,$(BENCH_INCLUDES)) \
  $(addprefix -v ,$(ASAP7_CELL_MODELS)) --top $(BENCH_TOP) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)

# EQUIVALENCE (eqcheck)

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_RUN = EQCHECK_LIBS='$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)' EQCHECK_SOURCES='$(RTL_FILES)' \
  EQCHECK_PARAMETERS='$(SYNTH_PARAMETERS)' EQCHECK_THREADS='$(EQUIVALENCE_THREADS)' \
  tools/eqcheck/run.sh
