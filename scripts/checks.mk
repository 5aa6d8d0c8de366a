# PROJECT CHECKS

.PHONY: check-latency check-reset-x check-clock-gates

# LATENCY_TOP names a copy of the top that stands in for the design's own, to show the check failing.
LATENCY_LIMIT ?= 34
LATENCY_DIR ?= build/latency
LATENCY_TOP ?=

check-latency:
	scripts/check_latency.sh --limit $(LATENCY_LIMIT) --out $(LATENCY_DIR) --design $(DESIGN_JSON) \
	  $(addprefix --top ,$(LATENCY_TOP))

# The simulator's command line is kept in tools/. RESET_X_REPLACE names copies of RTL files that stand in for the
# originals.
FOUR_STATE_SIM ?= tools/four_state_sim.sh
RESET_X_REPLACE ?=
RESET_X_DIR ?= build/reset_x

check-reset-x:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/check_reset_x.sh --out $(RESET_X_DIR) --design $(DESIGN_JSON) \
	  $(addprefix --replace ,$(RESET_X_REPLACE))

CLOCK_GATES_REPLACE ?=
CLOCK_GATES_DIR ?= build/clock_gates

check-clock-gates:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/check_clock_gates.sh --out $(CLOCK_GATES_DIR) --design $(DESIGN_JSON) \
	  $(addprefix --replace ,$(CLOCK_GATES_REPLACE))
