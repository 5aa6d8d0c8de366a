# FINAL NETLIST AGAINST THE RTL

# The routed netlist carries the scan chains, hold buffers and clock tree. As for the placed netlist in CI,
# scan_en is held at 0 and the scan outputs are taken off both sides. The ECO's netlist is proved against the
# patched copy with DESIGN_JSON=$(ECO_DESIGN), FINAL_NETLIST, FINAL_EQUIVALENCE_DIR and, as hints, the stages of
# the ECO's own synthesis in FINAL_EQUIVALENCE_HINTS.
FINAL_NETLIST ?= $(FINAL_DEF:.def=.v)
FINAL_EQUIVALENCE_DIR ?= build/equivalence_final
FINAL_EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/stages

# Only the 1.0 netlist against the 1.0 RTL brings the layout up to date first. Any other netlist is taken as it
# stands, so that the flow never runs on a copy of the RTL.
FINAL_IS_BASE := $(and $(filter design.json,$(DESIGN_JSON)),$(filter $(FINAL_DEF:.def=.v),$(FINAL_NETLIST)))

.PHONY: equivalence-final equivalence-pairs equivalence-eco

equivalence-final: $(if $(FINAL_IS_BASE),$(STAGE_DIR)/finish.done)
	@test -f $(FINAL_NETLIST) || { echo "equivalence-final: $(FINAL_NETLIST) does not exist"; exit 1; }
	$(EQUIVALENCE_RUN) $(FINAL_NETLIST) $(FINAL_EQUIVALENCE_DIR) $(FINAL_EQUIVALENCE_HINTS)

# REGISTER BY REGISTER

# Two netlists whose registers keep their RTL names are compared register by register, by default the
# synthesized and the routed 1.0 netlists. Any register that differs fails, and the list is left in
# $(PAIRS_DIR)/points.txt. The ECO check below takes a difference as its result.
PAIRS_GOLDEN ?= $(SYNTH_DIR)/pec.v
PAIRS_NETLIST ?= $(FINAL_NETLIST)
PAIRS_DIR ?= build/equivalence_final_pairs

equivalence-pairs: $(if $(FINAL_IS_BASE),$(STAGE_DIR)/finish.done)
	$(EQUIVALENCE_RUN) --pairs $(PAIRS_GOLDEN) $(PAIRS_NETLIST) $(PAIRS_DIR)

# REGISTERS THAT THE ECO CHANGES

# The patched RTL cannot be held to the 1.0 netlist register by register, because synthesis removed 255 of its
# registers that nothing reads. The patched copy is therefore synthesized with the 1.0 settings and proved equal
# to its RTL, and that netlist is compared with the 1.0 netlist register by register. Every register but the
# edge word must be proved equal, and every bit of the edge word must differ.
ECO_EQUIVALENCE_DIR ?= build/equivalence_eco
ECO_EQUIVALENCE_SYNTH := $(ECO_EQUIVALENCE_DIR)/synth
ECO_CHANGED_REGISTERS := $(foreach bit,$(shell seq 0 71),u_output.edge_code[$(bit)]) \
  $(foreach bit,0 1 2,u_output.edge_suppress[$(bit)])

equivalence-eco: eco-src $(SYNTH_DIR)/pec.v
	$(ECO_MAKE) SYNTH_DIR=$(ECO_EQUIVALENCE_SYNTH) SYNTH_THREADS=$(EQUIVALENCE_THREADS) synth
	$(ECO_MAKE) SYNTH_DIR=$(ECO_EQUIVALENCE_SYNTH) FINAL_NETLIST=$(ECO_EQUIVALENCE_SYNTH)/pec.v \
	  FINAL_EQUIVALENCE_DIR=$(ECO_EQUIVALENCE_DIR)/rtl FINAL_EQUIVALENCE_HINTS=$(ECO_EQUIVALENCE_SYNTH)/stages \
	  equivalence-final
	status=0; \
	$(EQUIVALENCE_RUN) --pairs $(ECO_EQUIVALENCE_SYNTH)/pec.v $(SYNTH_DIR)/pec.v $(ECO_EQUIVALENCE_DIR)/registers \
	  || status=$$?; \
	[ $$status -le 1 ]
	printf '%s\n' $(ECO_CHANGED_REGISTERS) | LC_ALL=C sort > $(ECO_EQUIVALENCE_DIR)/expected.txt
	LC_ALL=C sort $(ECO_EQUIVALENCE_DIR)/registers/points.txt | diff $(ECO_EQUIVALENCE_DIR)/expected.txt -
	@echo "equivalence-eco: exactly the $(words $(ECO_CHANGED_REGISTERS)) edge word registers differ from 1.0"
