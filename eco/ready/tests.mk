# RELEASE 1.6 TESTS
# The power-up test, the four-state reset check and the design bench on the 1.6 copy, where they must pass, and
# each of them with the 1.1 RTL, where they must fail on TREADY. Every result is under build/ready/checks.

READY_CHECKS_DIR := $(READY_DIR)/checks
READY_MACRO_MODELS := $(addprefix $(READY_SRC)/,$(wildcard rtl/models/*.sv))
READY_BASE_MODELS := $(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))
READY_BEFORE_RUNS := +test=reset_core +test=reset_dfe +test=reset_both

# The simulator's command line for a start state is kept in tools/.
START_STATE_SIM ?= tools/start_state_sim.sh
POWERUP_SEEDS ?= 8

design_files = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))

.PHONY: ready-check-powerup ready-check-powerup-before ready-check-reset-x ready-check-reset-x-before ready-bench \
  ready-bench-before

# POWER-UP
ready-check-powerup: $(READY_SRC)/applied
	START_STATE_SIM='$(START_STATE_SIM)' scripts/check_powerup_ready.sh --design $(READY_DESIGN) \
	  --seeds $(POWERUP_SEEDS) --out $(READY_CHECKS_DIR)/powerup

ready-check-powerup-before: $(READY_SRC)/applied
	START_STATE_SIM='$(START_STATE_SIM)' scripts/check_powerup_ready.sh --design $(ECO_DESIGN) \
	  --test $(READY_SRC)/tests/powerup_ready_tb.sv --seeds $(POWERUP_SEEDS) --out $(READY_CHECKS_DIR)/powerup_before \
	  --expect-fail

# FOUR-STATE RESET CHECK
# Before the mend every RTL file of the 1.1 copy stands in for the 1.6 one, and the check must fail on TREADY.
ready-check-reset-x: $(READY_SRC)/applied
	$(MAKE) --no-print-directory DESIGN_JSON=$(READY_DESIGN) RESET_X_DIR=$(READY_CHECKS_DIR)/reset_x check-reset-x

ready-check-reset-x-before: $(READY_SRC)/applied
	rm -rf $(READY_CHECKS_DIR)/reset_x_before
	! $(MAKE) --no-print-directory DESIGN_JSON=$(READY_DESIGN) RESET_X_DIR=$(READY_CHECKS_DIR)/reset_x_before \
	  RESET_X_REPLACE="$(call design_files,$(ECO_DESIGN))" check-reset-x
	@log=$(READY_CHECKS_DIR)/reset_x_before/sim.log; \
	if ! grep -q '^RESET X FAIL .*s_axis_tready' $$log || grep -qx 'RESET X PASS' $$log; then \
	  echo "ready-check-reset-x-before: the 1.1 RTL did not fail on TREADY"; exit 1; \
	fi; \
	echo "ready-check-reset-x-before: the 1.1 RTL fails on TREADY as it must"

# DESIGN BENCH
ready-bench: $(READY_SRC)/applied
	rm -rf $(READY_CHECKS_DIR)/bench
	@failed=; \
	for run in $$(python3 -c 'import json, sys; print(*(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(READY_DESIGN)); do \
	  name=$${run//+/}; log=$(READY_CHECKS_DIR)/bench/$${name//[=,]/_}.log; args=$${run//,/ }; \
	  $(call eco_bench,$(READY_DESIGN),MACRO_MODELS="$(READY_MACRO_MODELS)",$$args,$$log); \
	  if [ "$$(cat $$log.status)" != 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    tail -5 $$log; echo "$$run: failed"; failed="$$failed $$run"; \
	  else \
	    echo "$$run: BENCH PASS"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ready-bench: failed:$$failed"; exit 1; fi

# The 1.6 bench with the 1.1 RTL and SRAM models. Each reset run must end in a failed TREADY check.
ready-bench-before: $(READY_SRC)/applied
	rm -rf $(READY_CHECKS_DIR)/bench_before
	@passed=; rtl=$(call design_files,$(ECO_DESIGN)); \
	for run in $(READY_BEFORE_RUNS); do \
	  log=$(READY_CHECKS_DIR)/bench_before/$${run#+test=}.log; \
	  $(call eco_bench,$(READY_DESIGN),RTL_FILES="$$rtl" MACRO_MODELS="$(READY_BASE_MODELS)",$$run,$$log); \
	  if ! grep -q '^BENCH FAIL R4 C4: TREADY' $$log || grep -qx 'BENCH PASS' $$log; then \
	    tail -5 $$log; echo "$$run: did not fail on TREADY"; passed="$$passed $$run"; \
	  else \
	    echo "$$run: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "ready-bench-before: not caught on the 1.1 RTL:$$passed"; exit 1; fi; \
	echo "ready-bench-before: every reset run fails on TREADY with the 1.1 RTL"

# EXTRA BENCH
# The extra bench of the 1.6 copy, whose test-mode run reads TREADY right after each reset port falls. Before the
# mend that run, with the 1.1 RTL, must fail.
READY_EXTRA_MAKE = $(MAKE) --no-print-directory BENCH_FILES=$(READY_SRC)/tests/pec_extra_tb.sv

.PHONY: ready-check-extra-bench ready-check-extra-bench-before

ready-check-extra-bench: $(READY_SRC)/applied
	$(READY_EXTRA_MAKE) DESIGN_JSON=$(READY_DESIGN) MACRO_MODELS="$(READY_MACRO_MODELS)" \
	  EXTRA_BENCH_DIR=$(READY_CHECKS_DIR)/extra_bench check-survivor-tests

ready-check-extra-bench-before: $(READY_SRC)/applied
	rm -rf $(READY_CHECKS_DIR)/extra_bench_before
	! $(READY_EXTRA_MAKE) DESIGN_JSON=$(ECO_DESIGN) MACRO_MODELS="$(READY_BASE_MODELS)" \
	  EXTRA_BENCH_RUNS=test_mode EXTRA_BENCH_DIR=$(READY_CHECKS_DIR)/extra_bench_before check-survivor-tests
	grep -q 'reset port low, TREADY 1 before scan_clk edge' $(READY_CHECKS_DIR)/extra_bench_before/test_mode.log
	@echo "ready-check-extra-bench-before: the 1.1 RTL fails the test-mode run on TREADY as it must"

# LATENCY AND CLOCK GATES
.PHONY: ready-check-latency ready-check-clock-gates

ready-check-latency: $(READY_SRC)/applied
	$(MAKE) --no-print-directory DESIGN_JSON=$(READY_DESIGN) MACRO_MODELS="$(READY_MACRO_MODELS)" \
	  LATENCY_DIR=$(READY_CHECKS_DIR)/latency check-latency

ready-check-clock-gates: $(READY_SRC)/applied
	$(MAKE) --no-print-directory DESIGN_JSON=$(READY_DESIGN) MACRO_MODELS="$(READY_MACRO_MODELS)" \
	  CLOCK_GATES_DIR=$(READY_CHECKS_DIR)/clock_gates check-clock-gates
