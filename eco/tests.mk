# RELEASE 1.1 VECTORS ON BOTH RELEASES OF THE RTL
# The copy's bench runs its narrow-pulse vectors on the frozen 1.0 RTL, where they must fail on a word, and on
# the patched RTL, where they must pass. The workload's figures must be the same on 1.0 and on the copy.

ECO_VERIFY_DIR := build/eco_verif
ECO_VECTORS_RUN ?= +test=narrow
ECO_BASE_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
ECO_BASE_MODELS := $(wildcard rtl/models/*.sv)
ECO_COPY_MODELS := $(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))

.PHONY: eco-vectors-check eco-workload-check eco-bench-one

# One bench run into ECO_RUN_LOG, with its exit status beside it. The caller judges the log.
eco-bench-one:
	mkdir -p $(dir $(ECO_RUN_LOG))
	status=0; $(SIM_RUN) $(ECO_RUN_ARGS) > $(ECO_RUN_LOG) 2>&1 || status=$$?; echo $$status > $(ECO_RUN_LOG).status

eco_bench = $(MAKE) --no-print-directory DESIGN_JSON=$(1) $(2) ECO_RUN_ARGS="$(3)" ECO_RUN_LOG=$(4) eco-bench-one

# The 1.0 run must end in a failed word of the narrow case, not in a bench error or a build that never ran.
eco-vectors-check: $(ECO_SRC)/applied
	rm -f $(ECO_VERIFY_DIR)/vectors_rtl10.log* $(ECO_VERIFY_DIR)/vectors_rtl11.log*
	$(call eco_bench,$(ECO_DESIGN),RTL_FILES="$(ECO_BASE_RTL)" MACRO_MODELS="$(ECO_BASE_MODELS)",$(ECO_VECTORS_RUN),$(ECO_VERIFY_DIR)/vectors_rtl10.log)
	$(call eco_bench,$(ECO_DESIGN),MACRO_MODELS="$(ECO_COPY_MODELS)",$(ECO_VECTORS_RUN),$(ECO_VERIFY_DIR)/vectors_rtl11.log)
	@log=$(ECO_VERIFY_DIR)/vectors_rtl10.log; \
	if ! grep -q '^BENCH FAIL narrow pulse' $$log || grep -qx 'BENCH PASS' $$log; then \
	  tail -20 $$log; echo "eco-vectors-check: $(ECO_VECTORS_RUN) did not fail on a narrow pulse with the 1.0 RTL"; exit 1; \
	fi; \
	echo "1.0 RTL: $$(grep -m1 '^BENCH FAIL' $$log)"
	@log=$(ECO_VERIFY_DIR)/vectors_rtl11.log; \
	if [ "$$(cat $$log.status)" != 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	  tail -20 $$log; echo "eco-vectors-check: $(ECO_VECTORS_RUN) did not pass with the patched RTL"; exit 1; \
	fi; \
	echo "1.1 RTL: $$(tail -2 $$log | head -1)"; \
	echo "eco-vectors-check: $(ECO_VECTORS_RUN) fails on 1.0 and passes on 1.1"

# The FIGURE lines of the 1.0 workload against those of the copy. Both runs must pass.
eco-workload-check: $(ECO_SRC)/applied
	rm -f $(ECO_VERIFY_DIR)/workload_v10.log* $(ECO_VERIFY_DIR)/workload_v11.log*
	$(call eco_bench,design.json,,+test=workload,$(ECO_VERIFY_DIR)/workload_v10.log)
	$(call eco_bench,$(ECO_DESIGN),MACRO_MODELS="$(ECO_COPY_MODELS)",+test=workload $(ECO_WORKLOAD_ARGS),$(ECO_VERIFY_DIR)/workload_v11.log)
	@for log in $(ECO_VERIFY_DIR)/workload_v10.log $(ECO_VERIFY_DIR)/workload_v11.log; do \
	  if [ "$$(cat $$log.status)" != 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    tail -20 $$log; echo "eco-workload-check: $$log did not pass"; exit 1; \
	  fi; \
	  grep -q '^FIGURE ' $$log || { echo "eco-workload-check: $$log prints no figure"; exit 1; }; \
	done
	@grep '^FIGURE ' $(ECO_VERIFY_DIR)/workload_v10.log > $(ECO_VERIFY_DIR)/workload_v10.figures
	@grep '^FIGURE ' $(ECO_VERIFY_DIR)/workload_v11.log > $(ECO_VERIFY_DIR)/workload_v11.figures
	@sed 's/^/1.0 /' $(ECO_VERIFY_DIR)/workload_v10.figures
	@sed 's/^/1.1 /' $(ECO_VERIFY_DIR)/workload_v11.figures
	@cmp -s $(ECO_VERIFY_DIR)/workload_v10.figures $(ECO_VERIFY_DIR)/workload_v11.figures || \
	  { echo "eco-workload-check: the workload's figures differ between 1.0 and 1.1"; exit 1; }
	@echo "eco-workload-check: throughput and latency figures unchanged"
