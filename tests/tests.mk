# EXTRA BENCH
# The extra bench runs beside the design's own: test mode and its reset bypass, scan_clk running in functional
# mode, a return to ON during DRAIN, and amplitudes whose low partial product carries. Sign-off runs it as an
# extra bench of its mutant draws. A run passes only when it ends with BENCH PASS.

EXTRA_BENCH_DIR ?= build/extra_bench
EXTRA_BENCH_RUNS := test_mode scan_clock drain_return amplitude_products

.PHONY: check-survivor-tests check-survivor-tests-fault

check-survivor-tests: BENCH_TOP = pec_extra_tb
check-survivor-tests: BENCH_FILES = tests/pec_extra_tb.sv
check-survivor-tests:
	mkdir -p $(EXTRA_BENCH_DIR)
	@failed=; \
	for run in $(EXTRA_BENCH_RUNS); do \
	  log=$(EXTRA_BENCH_DIR)/$$run.log; \
	  status=0; $(SIM_RUN) +test=$$run > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    tail -5 $$log; echo "$$run: failed (exit $$status)"; failed="$$failed $$run"; \
	  else \
	    echo "$$run: BENCH PASS"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-survivor-tests: failed:$$failed"; exit 1; fi

# FAULTS
# Each fault is one mutant of sign-off's draws with --seed 2 and 3, written into a copy of the RTL, and the run
# named after it must fail on that copy with a BENCH FAIL line. A parameter in the copy puts the change into the
# one instance that the mutant names.
EXTRA_FAULTS := bypass_release bypass_port dfe_mux_select drain_load amplitude_product

fault_run_bypass_release := test_mode
fault_edit_bypass_release := \
  --edit 'pec_reset_sync.sv|module pec_reset_sync (|module pec_reset_sync \#(parameter bit FAULT = 0) (' \
  --edit 'pec_reset_sync.sv|.B2(test_mode_n),|.B2(FAULT ? 1'"'"'b1 : test_mode_n),' \
  --edit 'pec.sv|pec_reset_sync u_reset_sync_core (|pec_reset_sync \#(.FAULT(1)) u_reset_sync_core ('

fault_run_bypass_port := test_mode
fault_edit_bypass_port := \
  --edit 'pec_reset_sync.sv|module pec_reset_sync (|module pec_reset_sync \#(parameter bit FAULT = 0) (' \
  --edit 'pec_reset_sync.sv|.A1(port_reset),|.A1(FAULT ? 1'"'"'b1 : port_reset),' \
  --edit 'pec.sv|pec_reset_sync u_reset_sync_core (|pec_reset_sync \#(.FAULT(1)) u_reset_sync_core ('

fault_run_dfe_mux_select := scan_clock
fault_edit_dfe_mux_select := \
  --edit 'pec_clock_mux.sv|module pec_clock_mux (|module pec_clock_mux \#(parameter bit FAULT = 0) (' \
  --edit 'pec_clock_mux.sv|.B2(select),|.B2(FAULT ? 1'"'"'b1 : select),' \
  --edit 'pec.sv|pec_clock_mux u_clock_mux_dfe (|pec_clock_mux \#(.FAULT(1)) u_clock_mux_dfe ('

# The mutant compares the state with OFF in place of ON in the counter's logic alone, so the counter loads in OFF
# and holds in ON.
fault_run_drain_load := drain_return
fault_edit_drain_load := \
  --edit 'pec_tx_control.sv|            state <= ON;\n        end\n        ON:|            state <= ON;\n          if (!tx_on_q)\n            drain_count <= DRAIN_LAST;\n        end\n        ON:' \
  --edit 'pec_tx_control.sv|            state <= DRAIN;\n            drain_count <= DRAIN_LAST;|            state <= DRAIN;'

fault_run_amplitude_product := amplitude_products
fault_edit_amplitude_product := \
  --edit 'pec_horner.sv|  parameter bit SATURATE|  parameter bit FAULT = 0,\n  parameter bit SATURATE' \
  --edit 'pec_horner.sv|mu[7:0]});\n|mu[7:0]});\n    if (FAULT)\n      c2_mu_low[8] <= 1'"'"'b0;\n' \
  --edit 'pec_amplitude.sv|module pec_amplitude (|module pec_amplitude \#(parameter bit FAULT = 0) (' \
  --edit 'pec_amplitude.sv|    .SATURATE (1'"'"'b1)|    .FAULT    (FAULT),\n    .SATURATE (1'"'"'b1)' \
  --edit 'pec_lane.sv|  pec_amplitude u_amplitude (|  pec_amplitude \#(.FAULT(LANE == 1)) u_amplitude ('

EXTRA_FAULT_TARGETS := $(addprefix check-survivor-tests-fault-,$(EXTRA_FAULTS))

.PHONY: $(EXTRA_FAULT_TARGETS)

check-survivor-tests-fault: $(EXTRA_FAULT_TARGETS)
	@echo "check-survivor-tests-fault: the bench fails on each of $(EXTRA_FAULTS)"

$(EXTRA_FAULT_TARGETS): BENCH_TOP = pec_extra_tb
$(EXTRA_FAULT_TARGETS): BENCH_FILES = tests/pec_extra_tb.sv
$(EXTRA_FAULT_TARGETS): RTL_FILES = $(addprefix $(EXTRA_BENCH_DIR)/faults/$*/,$(notdir $(call design,d["files"])))
$(EXTRA_FAULT_TARGETS): check-survivor-tests-fault-%:
	mkdir -p $(EXTRA_BENCH_DIR)/faults
	python3 tests/fault_copy.py --out $(EXTRA_BENCH_DIR)/faults/$* \
	  $(fault_edit_$*)
	@log=$(EXTRA_BENCH_DIR)/faults/$*.log; \
	status=0; $(SIM_RUN) +test=$(fault_run_$*) > $$log 2>&1 || status=$$?; \
	if ! grep -q '^BENCH FAIL' $$log || grep -qx 'BENCH PASS' $$log; then \
	  tail -5 $$log; echo "$*: +test=$(fault_run_$*) did not fail on the changed copy (exit $$status)"; exit 1; \
	fi; \
	echo "$*: +test=$(fault_run_$*) fails: $$(grep -m1 '^BENCH FAIL' $$log)"

