# POWER AT SS, TT AND FF

# The netlist and DEF of a routed database, with the activity, parasitics and port loads of a sign-off run on
# that DEF. The 1.1 ECO's database takes POWER_RESULTS=build/flow/results/asap7/pec/eco1
# POWER_SIGNOFF=build/signoff/pec_eco1 POWER_DIR=build/power_corners/eco1.
POWER_RESULTS ?= build/flow/results/asap7/$(TOP)/base
POWER_DEF ?= $(POWER_RESULTS)/6_final.def
POWER_NETLIST ?= $(POWER_RESULTS)/6_final.v
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_PORTS ?= $(POWER_SIGNOFF)/power/ports.sdc
POWER_RECORD ?= $(POWER_SIGNOFF)/report.json
POWER_SPEF_SS ?= $(POWER_SIGNOFF)/parasitics/SS.spef
POWER_SPEF_TT ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_SPEF_FF ?= $(POWER_SIGNOFF)/parasitics/FF.spef
POWER_LIMITS ?= signoff/$(TOP).limits.toml
POWER_DIR ?= build/power_corners
POWER_THREADS ?= 1
POWER_CORNERS := SS TT FF

# The TT total must stay within this share of the sign-off run's own power figure, which is taken at TT.
POWER_AGREEMENT_PCT ?= 1.0

.PHONY: power-corners

power-corner-%:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/$*.txt
	sram_mw=$$(python3 -c 'import sys, tomllib; \
	  stated = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw", {}); \
	  print(*(f"{name} {mw}" for name, mw in stated.items()))' $(POWER_LIMITS)); \
	POWER_CORNER=$* POWER_SRAM_MW="$$sram_mw" POWER_TOP=$(TOP) POWER_DEF=$(POWER_DEF) POWER_NETLIST=$(POWER_NETLIST) \
	  POWER_SPEF=$(POWER_SPEF_$*) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_PORTS=$(POWER_PORTS) \
	  POWER_RECORD=$(POWER_RECORD) POWER_REPORT=$(POWER_DIR)/$*.txt \
	  sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_corners.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || { grep -E '^(POWER|ACTIVITY|Error)' $(POWER_DIR)/$*.log || tail -20 $(POWER_DIR)/$*.log; exit 1; }
	grep -E '^ACTIVITY' $(POWER_DIR)/$*.log
	! grep -E '^Warning [0-9]+: .*\.spef line [0-9]+, .* not found' $(POWER_DIR)/$*.log
	test -s $(POWER_DIR)/$*.txt

power-corners: $(addprefix power-corner-,$(POWER_CORNERS))
	{ head -1 $(POWER_DIR)/SS.txt; tail -q -n +2 $(addprefix $(POWER_DIR)/,$(addsuffix .txt,$(POWER_CORNERS))); } \
	  > $(POWER_DIR)/power_corners.txt
	cat $(POWER_DIR)/power_corners.txt
	python3 -c 'import json, sys; \
	  signoff = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  ours = next(float(line.split()[9]) for line in open(sys.argv[2]) if line.split()[:4:3] == ["TT", "block"]); \
	  gap = 100 * (ours - signoff) / signoff; \
	  print(f"TT {ours:.3f} mW, sign-off run {signoff:.3f} mW, {gap:+.2f}%"); \
	  sys.exit(abs(gap) > float(sys.argv[3]))' $(POWER_RECORD) $(POWER_DIR)/power_corners.txt $(POWER_AGREEMENT_PCT)
