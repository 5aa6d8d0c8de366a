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

# PROOFS
# Three survivors change no output, each under the condition that its proof states. Only a finished proof passes,
# and each proof must fail on its fault: a counterexample, or an equivalence left unproven.
#
# - Lane 0's amplitude clamp with bit 28 of its sum inverted at the compare: the compare with 2^33 reads only
#   bits 33 to 36, so the Horner stage with that change is equivalent to its own. The fault inverts bit 33.
# - Lane 1's INL rise clamp held off: from a start of zeros the lane never sends a rise code of 3071, because its
#   center stays within 1/6 of 0.5 and the correction adds at most 542 codes. The fault asks the same of the
#   fall code, which does reach the clamp.
# - Lane 1's first phase step without its valid reset: with every core reset held for 7 or more edges, which a
#   reset at the specification's minimum length gives, the lane's valid path is the same. The fault allows 5.

# DESIGN_JSON=build/eco/src/design.json runs the same proofs on the patched copy.
SURVIVOR_PROOF_DIR ?= build/survivor_proofs
SURVIVOR_PROOF_TIMEOUT_S ?= 600
SURVIVOR_PROOF_RTL = $(patsubst ./%,%,$(dir $(DESIGN_JSON)))rtl

.PHONY: check-survivor-proofs check-survivor-proofs-fault

amplitude_compare_mutant = python3 tests/fault_copy.py --design $(DESIGN_JSON) --out $(2) \
  --edit 'pec_horner.sv|module pec_horner \#(|module pec_horner_mutant \#(' \
  --edit "pec_horner.sv|if (y_sum >= 37'sh2_0000_0000)|if ((y_sum ^ 37'sh$(1)) >= 37'sh2_0000_0000)"

amplitude_compare_proof = timeout $(SURVIVOR_PROOF_TIMEOUT_S) yosys -p "read_verilog -sv $(SURVIVOR_PROOF_RTL)/pec_horner.sv $(1)/pec_horner.sv; \
  chparam -set SATURATE 1 pec_horner pec_horner_mutant; proc; select -assert-count 1 pec_horner/t:\$$ge; \
  select -assert-count 1 pec_horner_mutant/t:\$$ge; opt_clean; equiv_make pec_horner pec_horner_mutant equiv; \
  hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert" > $(2) 2>&1

proof_env = INL_CLAMP_PROOF_HARNESS=$(CURDIR)/tests/inl_clamp_proof.sv INL_CLAMP_PROOF_RTL=$(CURDIR)/$(SURVIVOR_PROOF_RTL) \
  VALID_RESET_PROOF_HARNESS=$(CURDIR)/tests/valid_reset_proof.sv VALID_RESET_PROOF_RTL=$(CURDIR)/$(SURVIVOR_PROOF_RTL) \
  VALID_RESET_PROOF_MUTANT=$(CURDIR)/$(SURVIVOR_PROOF_DIR)/valid_mutant

# Task $(2) of tests/$(1).sby into $(SURVIVOR_PROOF_DIR)/$(1)_$(2), whose status file holds the result.
sby_run = $(proof_env) timeout --kill-after=30 $(SURVIVOR_PROOF_TIMEOUT_S) sby -f --prefix $(SURVIVOR_PROOF_DIR)/$(1) \
  tests/$(1).sby $(2) > $(SURVIVOR_PROOF_DIR)/$(1)_$(2).log 2>&1
sby_result = $$(cut -d ' ' -f 1 $(SURVIVOR_PROOF_DIR)/$(1)_$(2)/status 2>/dev/null || echo NONE)

valid_reset_mutant = python3 tests/fault_copy.py --design $(DESIGN_JSON) --out $(SURVIVOR_PROOF_DIR)/valid_mutant \
  --edit 'pec_phase_step.sv|module pec_phase_step \#(|module pec_phase_step_mutant \#(' \
  --edit "pec_phase_step.sv|    if (reset)\n      valid_delay <= '0;\n    else\n      valid_delay <= {valid_delay[3:0], valid_in};|    valid_delay <= {valid_delay[3:0], valid_in};"

check-survivor-proofs:
	@failed=; start=$$(date +%s); \
	mkdir -p $(SURVIVOR_PROOF_DIR); \
	$(valid_reset_mutant); \
	$(call amplitude_compare_mutant,0_1000_0000,$(SURVIVOR_PROOF_DIR)/compare28); \
	status=0; $(call amplitude_compare_proof,$(SURVIVOR_PROOF_DIR)/compare28,$(SURVIVOR_PROOF_DIR)/compare28.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'Of those cells [0-9]* are proven and 0 are unproven' $(SURVIVOR_PROOF_DIR)/compare28.log; then \
	  echo "amplitude compare bit 28: not proved (exit $$status)"; failed="$$failed compare28"; \
	else \
	  echo "amplitude compare bit 28: equivalent, $$(grep -o 'Of those cells [0-9]* are proven' $(SURVIVOR_PROOF_DIR)/compare28.log)"; \
	fi; \
	for proof in inl_clamp_proof:rise valid_reset_proof:minimum; do \
	  name=$${proof%:*}; task=$${proof#*:}; \
	  rc=0; $(call sby_run,$${name},$${task}) || rc=$$?; \
	  result=$(call sby_result,$${name},$${task}); \
	  echo "$$name $$task: $$result, exit status $$rc"; \
	  [ "$$result" = PASS ] && [ $$rc = 0 ] || failed="$$failed $$name:$$task"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-survivor-proofs: not proved:$$failed"; exit 1; fi; \
	echo "check-survivor-proofs: three proofs in $$(( $$(date +%s) - start )) s"

check-survivor-proofs-fault:
	@failed=; \
	mkdir -p $(SURVIVOR_PROOF_DIR); \
	$(valid_reset_mutant); \
	$(call amplitude_compare_mutant,2_0000_0000,$(SURVIVOR_PROOF_DIR)/compare33); \
	status=0; $(call amplitude_compare_proof,$(SURVIVOR_PROOF_DIR)/compare33,$(SURVIVOR_PROOF_DIR)/compare33.log) || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'Found a total of [1-9][0-9]* unproven' $(SURVIVOR_PROOF_DIR)/compare33.log; then \
	  echo "amplitude compare bit 33: not refuted (exit $$status)"; failed="$$failed compare33"; \
	else \
	  echo "amplitude compare bit 33: $$(grep -o 'Found a total of [0-9]* unproven' $(SURVIVOR_PROOF_DIR)/compare33.log) cells"; \
	fi; \
	for proof in inl_clamp_proof:fall valid_reset_proof:short; do \
	  name=$${proof%:*}; task=$${proof#*:}; \
	  rc=0; $(call sby_run,$${name},$${task}) || rc=$$?; \
	  result=$(call sby_result,$${name},$${task}); \
	  echo "$$name $$task: $$result, $$(grep -m1 -o 'failed assertion.*' $(SURVIVOR_PROOF_DIR)/$${name}_$$task.log || echo 'no counterexample')"; \
	  [ "$$result" = FAIL ] && grep -q 'failed assertion' $(SURVIVOR_PROOF_DIR)/$${name}_$$task.log || failed="$$failed $$name:$$task"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-survivor-proofs-fault: these passed:$$failed"; exit 1; fi; \
	echo "check-survivor-proofs-fault: every proof fails on its fault"

# RELEASE 1.1 NARROW COMPARE
# The seed 2 draw on the patched copy leaves bit 1 of lane 1's rise sum inverted where the narrow test compares
# it with 3072 * 1024. The limit is 3 * 2^20, so no bit below 20 decides the compare, and the patched lane with
# that change is equivalent to its own, register by register. The fault inverts bit 20.
ECO_LANE_RTL := $(addprefix $(ECO_SRC)/rtl/,models/fakeram7_256x32.sv models/fakeram7_64x28.sv pec_sram_256x32.sv \
  pec_sram_64x28.sv pec_horner.sv pec_phase_step.sv pec_amplitude.sv pec_width_map.sv pec_edge_compose.sv \
  pec_inl_correct.sv pec_lane.sv)

narrow_compare_mutant = python3 tests/fault_copy.py --design $(ECO_DESIGN) --out $(2) \
  --edit 'pec_lane.sv|module pec_lane \#(|module pec_lane_mutant \#(' \
  --edit "pec_lane.sv| rise_sum >= SUM_LIMIT)| (rise_sum ^ 24'sd$(1)) >= SUM_LIMIT)"

narrow_compare_proof = timeout $(SURVIVOR_PROOF_TIMEOUT_S) yosys -p "read_slang --top pec_lane --top pec_lane_mutant \
  -G LANE=1 -G ITERATIONS=3 --blackboxed-module pec_sram_256x32 --blackboxed-module pec_sram_64x28 \
  $(ECO_LANE_RTL) $(1)/pec_lane.sv; proc; memory -nomap; memory_map; opt_clean; \
  equiv_make pec_lane pec_lane_mutant equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_status -assert" \
  > $(2) 2>&1

.PHONY: check-survivor-proofs-eco1

check-survivor-proofs-eco1: $(ECO_SRC)/applied
	@failed=; start=$$(date +%s); \
	for bit in 1:2 20:1048576; do \
	  name=narrow$${bit%:*}; \
	  $(call narrow_compare_mutant,$${bit#*:},$(SURVIVOR_PROOF_DIR)/$$name); \
	  status=0; $(call narrow_compare_proof,$(SURVIVOR_PROOF_DIR)/$$name,$(SURVIVOR_PROOF_DIR)/$$name.log) || status=$$?; \
	  proved=$$(grep -c 'Of those cells [0-9]* are proven and 0 are unproven' $(SURVIVOR_PROOF_DIR)/$$name.log || true); \
	  echo "narrow compare bit $${bit%:*}: exit status $$status, $$(grep -o -E 'Of those cells [0-9]* are proven and [0-9]* are unproven' $(SURVIVOR_PROOF_DIR)/$$name.log || grep -o -E 'Found a total of [0-9]* unproven.*' $(SURVIVOR_PROOF_DIR)/$$name.log)"; \
	  if [ $$name = narrow1 ] && { [ $$status -ne 0 ] || [ $$proved -ne 1 ]; }; then failed="$$failed bit 1 not proved"; fi; \
	  if [ $$name = narrow20 ] && { [ $$status -eq 0 ] || ! grep -q 'Found a total of [1-9][0-9]* unproven' $(SURVIVOR_PROOF_DIR)/$$name.log; }; then \
	    failed="$$failed bit 20 not refuted"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-survivor-proofs-eco1:$$failed"; exit 1; fi; \
	echo "check-survivor-proofs-eco1: bit 1 proved equivalent and bit 20 refuted in $$(( $$(date +%s) - start )) s"
