# RELEASE 1.1 NARROW-PULSE PROOF ON THE WHOLE LANE
# The patched lanes, as make eco-src leaves them, with every register free: each corrected code against the
# specification's correction, and the narrow decision against the rule on the two clamped codes, for every value
# of the eight registered terms. Only a completed proof passes, so a failed, undecided or timed-out task fails.

NARROW_LANE_PROOF_DIR ?= build/narrow_proof/lane
NARROW_LANE_PROOF_SOURCE ?= $(ECO_SRC)/rtl
NARROW_LANE_PROOF_HARNESS ?= tests/narrow_lane_proof.sv
NARROW_LANE_PROOF_SBY ?= tests/narrow_lane_proof.sby
NARROW_LANE_PROOF_TASKS := codes_lane0 codes_lane1 codes_lane2 rule_lane0 rule_lane1 rule_lane2
NARROW_LANE_PROOF_THREADS ?= 2
NARROW_LANE_PROOF_TIMEOUT_S ?= 600

# Proof of the task $(4) on the RTL folder $(1), in the work folder $(2)_$(4), with $(3) solvers at a time. Each
# task runs alone, because sby waited forever for a job slot after two of three tasks had failed.
narrow_lane_proof_run = NARROW_LANE_PROOF_RTL=$(CURDIR)/$(1) NARROW_LANE_PROOF_HARNESS=$(CURDIR)/$(NARROW_LANE_PROOF_HARNESS) \
  timeout --kill-after=30 $(NARROW_LANE_PROOF_TIMEOUT_S) \
  sby -f -j $(3) --prefix $(2) $(NARROW_LANE_PROOF_SBY) $(4) > $(2)_$(4).log 2>&1

narrow_lane_proof_result = $$(cut -d ' ' -f 1 $(1)/status 2>/dev/null || echo NONE)

.PHONY: check-narrow-lane-proof check-narrow-lane-proof-fault

check-narrow-lane-proof: $(ECO_SRC)/applied
	rm -rf $(NARROW_LANE_PROOF_DIR)/proof_*
	mkdir -p $(NARROW_LANE_PROOF_DIR)
	@failed=; \
	start=$$(date +%s); \
	for task in $(NARROW_LANE_PROOF_TASKS); do \
	  task_start=$$(date +%s); \
	  rc=0; $(call narrow_lane_proof_run,$(NARROW_LANE_PROOF_SOURCE),$(NARROW_LANE_PROOF_DIR)/proof,$(NARROW_LANE_PROOF_THREADS),$$task) || rc=$$?; \
	  result=$(call narrow_lane_proof_result,$(NARROW_LANE_PROOF_DIR)/proof_$$task); \
	  echo "$$task: $$result, exit status $$rc, $$(( $$(date +%s) - task_start )) s"; \
	  if [ "$$result" != PASS ] || [ $$rc != 0 ]; then \
	    grep 'failed assertion' $(NARROW_LANE_PROOF_DIR)/proof_$$task.log | head -n 1 || true; failed="$$failed $$task"; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "check-narrow-lane-proof: not proved:$$failed"; exit 1; fi; \
	echo "check-narrow-lane-proof: codes and narrow decision proved in every lane in $$seconds s"

# FAULTS
# Each fault is a copy of the patched RTL with one line of the lane's narrow logic changed, and the proof must end
# in a counterexample on it. A limit of 15361 in place of 15360 is no fault and is proved, because with a borrow
# the sum difference is never a multiple of 1024.
NARROW_LANE_PROOF_FAULTS := borrow clamp
narrow_lane_proof_fault_borrow := s/fall_sum\[9:0\] < rise_sum\[9:0\]/fall_sum[9:0] > rise_sum[9:0]/
narrow_lane_proof_fault_clamp := s/rise_sum >= (3072 - NARROW_CODES)/rise_sum > (3072 - NARROW_CODES)/

NARROW_LANE_PROOF_FAULT_TARGETS := $(addprefix check-narrow-lane-proof-fault-,$(NARROW_LANE_PROOF_FAULTS))

.PHONY: $(NARROW_LANE_PROOF_FAULT_TARGETS)

check-narrow-lane-proof-fault: $(NARROW_LANE_PROOF_FAULT_TARGETS)
	@echo "check-narrow-lane-proof-fault: the proof fails on each of $(NARROW_LANE_PROOF_FAULTS)"

# One solver at a time, so that faults run side by side stay within two threads.
$(NARROW_LANE_PROOF_FAULT_TARGETS): check-narrow-lane-proof-fault-%: $(ECO_SRC)/applied
	rm -rf $(NARROW_LANE_PROOF_DIR)/fault_$*
	mkdir -p $(NARROW_LANE_PROOF_DIR)/fault_$*
	cp -r $(ECO_SRC)/rtl $(NARROW_LANE_PROOF_DIR)/fault_$*/rtl
	sed -i '$(narrow_lane_proof_fault_$*)' $(NARROW_LANE_PROOF_DIR)/fault_$*/rtl/pec_lane.sv
	@changed=$$(diff $(ECO_SRC)/rtl/pec_lane.sv $(NARROW_LANE_PROOF_DIR)/fault_$*/rtl/pec_lane.sv | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "check-narrow-lane-proof-fault: fault $* changed $$changed lines of the lane"; exit 1; fi
	@$(call narrow_lane_proof_run,$(NARROW_LANE_PROOF_DIR)/fault_$*/rtl,$(NARROW_LANE_PROOF_DIR)/fault_$*/proof,1,rule_lane0) || true; \
	result=$(call narrow_lane_proof_result,$(NARROW_LANE_PROOF_DIR)/fault_$*/proof_rule_lane0); \
	log=$(NARROW_LANE_PROOF_DIR)/fault_$*/proof_rule_lane0.log; \
	if [ "$$result" != FAIL ] || ! grep -q 'failed assertion .*narrow_rule' $$log; then \
	  tail -n 20 $$log; echo "check-narrow-lane-proof-fault: fault $* gave $$result, not a counterexample"; exit 1; \
	fi; \
	echo "fault $*: $$(grep -o 'failed assertion .*' $$log | head -n 1)"
