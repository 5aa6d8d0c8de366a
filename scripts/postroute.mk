# POST-ROUTE CHECKS

ROUTED_RESULTS ?= build/flow/results/asap7/pec/base
ROUTED_REPORTS ?= build/flow/reports/asap7/pec/base
ROUTED_DEF ?= $(ROUTED_RESULTS)/6_final.def
ROUTED_NETLIST ?= $(ROUTED_RESULTS)/6_final.v
ROUTED_SDC ?= $(ROUTED_RESULTS)/6_final.sdc
SCAN_CHAINS_REPORT ?= $(ROUTED_REPORTS)/scan_chains.rpt

.PHONY: check-postroute check-scan-shift check-ir check-routed

check-postroute: check-scan-shift check-ir check-routed

# The simulator's command line is kept in tools/. An empty SCAN_SHIFT_SIM runs Icarus.
SCAN_SHIFT_SIM ?= tools/four_state_sim.sh
SCAN_SHIFT_DIR ?= build/scan_shift

check-scan-shift:
	SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' scripts/check_scan_shift.sh --netlist $(ROUTED_NETLIST) \
	  --report $(SCAN_CHAINS_REPORT) --out $(SCAN_SHIFT_DIR)

IR_LIMIT_PCT ?= 3.0
IR_DIR ?= build/ir
IR_THREADS ?= 3
IR_SRAM_SCALE ?= 1.0

check-ir:
	mkdir -p $(IR_DIR)
	IR_DEF=$(ROUTED_DEF) IR_SDC=$(ROUTED_SDC) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_SRAM_SCALE=$(IR_SRAM_SCALE) IR_OUT=$(IR_DIR) \
	  openroad -no_init -threads $(IR_THREADS) -exit scripts/check_ir.tcl > $(IR_DIR)/ir.log 2>&1 || true
	grep -E '^(IR|SRAM)' $(IR_DIR)/ir.log || tail -20 $(IR_DIR)/ir.log
	grep -qx 'IR PASS' $(IR_DIR)/ir.log

check-routed:
	python3 scripts/check_routed.py --def $(ROUTED_DEF)
