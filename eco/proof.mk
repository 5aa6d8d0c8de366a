# RELEASE 1.1 NARROW-PULSE PROOF
# The lanes decide narrow pulses from the INL sums' terms, and legal inputs never reach the clamp cases.
# The proof holds the lane's own lines, cut from the patched pec_lane.sv, to the rule on the clamped codes
# for every value of the eight terms. Only a finished proof passes: a counterexample, a time-out or a cut
# that finds no lines fails.

NARROW_PROOF_DIR := build/narrow_proof
NARROW_PROOF_LANE ?= $(ECO_SRC)/rtl/pec_lane.sv
NARROW_PROOF_TIMEOUT_S ?= 900
NARROW_PROOF_EDIT ?=

# The lane's block runs from its section label to the end of the module. It is wrapped in a module with
# the signals that it reads as inputs.
narrow_proof_cut = python3 -c 'import re, sys; \
  text = open(sys.argv[1]).read(); start = text.find("  // NARROW AND CROSSED PULSES"); end = text.rfind("endmodule"); \
  start >= 0 and end > start or sys.exit("narrow proof: no narrow block in " + sys.argv[1]); \
  block = text[start:end]; \
  edit = sys.argv[3]; \
  edit and (edit.split("=>")[0] in block or sys.exit("narrow proof: the edit matches nothing")); \
  block = block.replace(*edit.split("=>")) if edit else block; \
  ports = ["input logic signed [23:0] rise_sum", "input logic signed [23:0] fall_sum"] + \
    [f"input logic {kind} {side}_term_{name}" for side in ("rise", "fall") \
     for name, kind in (("position", "[11:0]"), ("value", "signed [15:0]"), ("high", "signed [13:0]"), ("low", "signed [13:0]"))] + \
    ["output logic narrow"]; \
  open(sys.argv[2], "w").write("module narrow_block (\n  " + ",\n  ".join(ports) + "\n);\n" + block + "endmodule\n")' \
  $(1) $(2) '$(3)'

narrow_proof_run = timeout $(NARROW_PROOF_TIMEOUT_S) yosys -p "read_verilog -sv $(1) tests/narrow_proof.sv; \
  hierarchy -top narrow_proof; proc; flatten; opt -fast; sat -prove equal 1 -verify -show-inputs" > $(2) 2>&1

.PHONY: check-narrow-proof check-narrow-proof-fault

check-narrow-proof: $(ECO_SRC)/applied
	mkdir -p $(NARROW_PROOF_DIR)
	$(call narrow_proof_cut,$(NARROW_PROOF_LANE),$(NARROW_PROOF_DIR)/narrow_block.sv,$(NARROW_PROOF_EDIT))
	start=$$(date +%s); status=0; \
	$(call narrow_proof_run,$(NARROW_PROOF_DIR)/narrow_block.sv,$(NARROW_PROOF_DIR)/proof.log) || status=$$?; \
	grep -E '^Solving|SAT proof finished|failed' $(NARROW_PROOF_DIR)/proof.log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'SAT proof finished - no model found: SUCCESS' $(NARROW_PROOF_DIR)/proof.log; then \
	  echo "check-narrow-proof: not proved (exit $$status)"; exit 1; \
	fi; \
	echo "check-narrow-proof: narrow equals the rule on the clamped codes for every value of the terms, in $$(( $$(date +%s) - start )) s"

# The proof must fail when the borrow case's bound is one code wrong.
check-narrow-proof-fault: $(ECO_SRC)/applied
	! $(MAKE) --no-print-directory check-narrow-proof NARROW_PROOF_DIR=$(NARROW_PROOF_DIR)/fault \
	  NARROW_PROOF_EDIT='(NARROW_CODES - 1) * 1024=>(NARROW_CODES - 1) * 1024 + 1024'
	grep -q 'SAT proof finished - model found: FAIL' $(NARROW_PROOF_DIR)/fault/proof.log
	@echo "check-narrow-proof-fault: the proof fails with the borrow bound one code high"
