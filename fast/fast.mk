# RELEASE 1.2: FAST GRADE
#
# A new implementation of the 1.1 sources at 1290.24 MHz in the 1.0 outline. The sources are the ECO's patched
# copy (make eco-src). The grade's own design description differs from the copy's only in its clocks, so that
# the bench runs at the new period. The 1.0 rules of the Makefile build it, with the grade's folders, constraints
# and flow configuration passed in.

FAST_NAME := fast
FAST_DIR := build/fast
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_FUNC_SDC := constraints/pec_fast_func.sdc
FAST_SDC_FILES := $(FAST_FUNC_SDC) constraints/pec_shift.sdc
FAST_RESULTS := build/flow/results/asap7/$(TOP)/$(FAST_NAME)
FAST_SYNTH_MARGIN_PS ?= 80
FAST_THREADS ?= 8

FAST_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(FAST_DESIGN) \
  MACRO_MODELS="$(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))" \
  SYNTH_DIR=$(FAST_DIR)/synth SYNTH_MARGIN_PS=$(FAST_SYNTH_MARGIN_PS) SYNTH_EXTRA=tools/synth_fast.tcl \
  FUNC_SDC=$(FAST_FUNC_SDC) SDC_FILES="$(FAST_SDC_FILES)" STAGE_DIR=$(FAST_DIR)/stages \
  FLOW_ARGS="DESIGN_CONFIG=$(CURDIR)/fast/config.mk FLOW_VARIANT=$(FAST_NAME) NUM_CORES=$(FAST_THREADS)" \
  LAYOUT_DIRS="flow fast" CI_DIR=$(FAST_DIR)/ci PLACED_DEF=$(FAST_RESULTS)/3_place.odb.def \
  PLACED_NETLIST=$(FAST_DIR)/ci/placed.v FINAL_DEF=$(FAST_RESULTS)/6_final.def \
  STAGE_CONES=1 STAGE_TIMING_OUT=$(FAST_DIR)/stage_timing.txt

# DESIGN DESCRIPTION

$(FAST_DESIGN): $(ECO_SRC)/applied fast/fast.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  periods = {"clk_core": 0.775, "clk_dfe": 1.55}; \
	  [c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in d["clocks"] if c["port"] in periods]; \
	  d["flow"] = {"config": "fast/config.mk", "sdc": sys.argv[3:]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' \
	  $(ECO_DESIGN) $@.new $(FAST_SDC_FILES)
	mv $@.new $@

# STAGES

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-finish fast-gds fast-stage-timing

fast-synth fast-floorplan fast-place fast-cts fast-route fast-finish fast-gds fast-stage-timing: $(FAST_DESIGN)
	$(FAST_MAKE) $(patsubst fast-%,%,$@)
