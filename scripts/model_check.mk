# TIMING MODELS AGAINST THE FLAT BLOCK

# Each model is held to the block's own timing on its SPEF at the corners of sign-off, in both modes. Both sides
# run in OpenSTA with the same constraints, clock and data slews and output load.
MODEL_CHECK_DIR := $(VIEWS_WORK)/model_check
MODEL_CHECK_CORNERS := SS FF
MODEL_CHECK_THREADS ?= 3
MODEL_CLOCK_SLEW ?= 20
MODEL_DATA_SLEW ?= 40

# A quarter of the 8 ps hold uncertainty. Interpolation in the model's tables stays far below it, and a lost or
# mistimed arc far above it.
MODEL_TOLERANCE_PS ?= 2

MODEL_PAIRS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(mode)_$(corner)))

MODEL_RUN = env -u SCAN_EN_FREE MODEL_CLOCK_SLEW=$(MODEL_CLOCK_SLEW) MODEL_DATA_SLEW=$(MODEL_DATA_SLEW) \
  sta -no_init -no_splash -threads $(MODEL_CHECK_THREADS) -exit scripts/model_ports.tcl

# The port budgets reference a register of the flat block, which the model has not. Both sides drop them and
# time each port against the clock at the port instead, as the model's arcs are defined.
$(MODEL_CHECK_DIR)/pec_%.sdc: $(VIEWS_WORK)/pec_%_model.sdc
	mkdir -p $(@D)
	grep -v -e 'set_input_delay' -e 'set_output_delay' -e 'at_mean_arrival' $< > $@

$(MODEL_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/pec.v scripts/model_check.py
	mkdir -p $(@D)
	python3 scripts/model_check.py wrapper $< -o $@

define model_check_pair
$(MODEL_CHECK_DIR)/flat_$(1)_$(2).csv: export MODEL_LIBS = $(call views_libs,$(2))
$(MODEL_CHECK_DIR)/flat_$(1)_$(2).csv: $(VIEWS_DIR)/pec.v $(VIEWS_DIR)/pec_$(2).spef $(MODEL_CHECK_DIR)/pec_$(1).sdc \
  scripts/model_ports.tcl $(call views_libs,$(2))
	MODEL_SIDE=flat MODEL_MODE=$(1) MODEL_OUT=$$@ MODEL_NETLIST=$(VIEWS_DIR)/pec.v MODEL_SPEF=$(VIEWS_DIR)/pec_$(2).spef \
	  MODEL_SDC=$(MODEL_CHECK_DIR)/pec_$(1).sdc $(MODEL_RUN) > $$(@:.csv=.log) 2>&1 || { tail -20 $$(@:.csv=.log); exit 1; }

$(MODEL_CHECK_DIR)/model_$(1)_$(2).csv: export MODEL_LIBS = $(call views_libs,$(2))
$(MODEL_CHECK_DIR)/model_$(1)_$(2).csv: $(VIEWS_DIR)/pec_$(1)_$(2).lib $(MODEL_CHECK_DIR)/wrapper.v \
  $(MODEL_CHECK_DIR)/pec_$(1).sdc scripts/model_ports.tcl $(call views_libs,$(2))
	MODEL_SIDE=model MODEL_MODE=$(1) MODEL_OUT=$$@ MODEL_LIBERTY=$$< MODEL_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v \
	  MODEL_SDC=$(MODEL_CHECK_DIR)/pec_$(1).sdc $(MODEL_RUN) > $$(@:.csv=.log) 2>&1 || { tail -20 $$(@:.csv=.log); exit 1; }
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check_pair,$(mode),$(corner)))))

.PHONY: check-models check-models-fault
check-models: $(foreach pair,$(MODEL_PAIRS),$(MODEL_CHECK_DIR)/flat_$(pair).csv $(MODEL_CHECK_DIR)/model_$(pair).csv)
	python3 scripts/model_check.py compare --tolerance $(MODEL_TOLERANCE_PS) --report $(MODEL_CHECK_DIR)/report.txt \
	  $(foreach pair,$(MODEL_PAIRS),--pair '$(subst _, ,$(pair))' $(MODEL_CHECK_DIR)/flat_$(pair).csv $(MODEL_CHECK_DIR)/model_$(pair).csv)

# The check must fail on a model with one wrong arc. The copy adds 20 ps to every value of tx_on's setup arc in
# the func SS model, and the check must name that port.
MODEL_FAULT := $(MODEL_CHECK_DIR)/fault

check-models-fault: $(MODEL_CHECK_DIR)/flat_func_SS.csv $(MODEL_CHECK_DIR)/wrapper.v $(MODEL_CHECK_DIR)/pec_func.sdc
	rm -rf $(MODEL_FAULT) && mkdir -p $(MODEL_FAULT)
	awk '/pin\("tx_on"\)/ { port = 1 } port && /timing_type : setup_rising;/ { arc = 1 } \
	  arc && /^ *(values\(|")/ { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } \
	  arc && /^      }$$/ { arc = 0; port = 0 } { print }' $(VIEWS_DIR)/pec_func_SS.lib > $(MODEL_FAULT)/pec_func_SS.lib
	! cmp -s $(VIEWS_DIR)/pec_func_SS.lib $(MODEL_FAULT)/pec_func_SS.lib
	MODEL_LIBS='$(call views_libs,SS)' MODEL_SIDE=model MODEL_MODE=func MODEL_OUT=$(MODEL_FAULT)/model_func_SS.csv \
	  MODEL_LIBERTY=$(MODEL_FAULT)/pec_func_SS.lib MODEL_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v \
	  MODEL_SDC=$(MODEL_CHECK_DIR)/pec_func.sdc $(MODEL_RUN) > $(MODEL_FAULT)/model.log 2>&1
	! python3 scripts/model_check.py compare --tolerance $(MODEL_TOLERANCE_PS) \
	  --pair 'func SS' $(MODEL_CHECK_DIR)/flat_func_SS.csv $(MODEL_FAULT)/model_func_SS.csv > $(MODEL_FAULT)/check.log
	grep -E '^FAIL: func SS: tx_on setup (rise|fall): .* beyond' $(MODEL_FAULT)/check.log
