# RELEASE 1.1 HAND-OFF VIEWS
# The views are built from the ECO's routed database by the rules of scripts/views.mk, into a folder of their
# own. The ECO keeps ports, pins and outline, so its abstract and pin table must equal the committed ones of 1.0,
# and only its timing models are committed, under eco/views.

ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) \
  VIEWS_GENERATOR='make eco-views'
ECO_VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pec_$(mode)_$(corner).lib))

.PHONY: eco-views eco-check-abstract eco-views-commit

eco-views:
	$(ECO_VIEWS_MAKE) views

eco-check-abstract: eco-views
	cmp views/pec.lef $(ECO_VIEWS)/pec.lef
	cmp views/pec_pins.csv $(ECO_VIEWS)/pec_pins.csv

eco-views-commit: eco-check-abstract
	$(ECO_VIEWS_MAKE) check-views check-models
	mkdir -p eco/views
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEWS_MODELS)) eco/views/

# RELEASE 1.1 OWN CHECKS
# The project's own checks on the patched sources, the ECO's routed database and its views. They read what
# make eco-src and make eco left and rebuild neither. Every check runs, and the target fails if any of them
# failed.

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF := build/signoff/$(TOP)_$(ECO_NAME)
ECO_TRUNK_REPORT := $(ECO_DIR)/trunk_report.txt
ECO_ROUTED_MAKE = $(MAKE) --no-print-directory ROUTED_RESULTS=$(ECO_RESULTS)

ECO_OWN_CHECKS := eco-check-latency eco-check-reset-x eco-check-clock-gates eco-check-scan-shift eco-check-ir \
  eco-check-routed eco-check-vt-mix eco-check-floorplan-final eco-trunk-report eco-trunk-compare eco-check-abstract \
  eco-check-views eco-check-models

.PHONY: eco-checks $(ECO_OWN_CHECKS) eco-trunk-compare-fault

eco-checks:
	failed=; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASS"

# PATCHED SOURCES

eco-check-latency:
	$(ECO_MAKE) LATENCY_DIR=$(ECO_CHECKS_DIR)/latency check-latency

eco-check-reset-x:
	$(ECO_MAKE) RESET_X_DIR=$(ECO_CHECKS_DIR)/reset_x check-reset-x

eco-check-clock-gates:
	$(ECO_MAKE) CLOCK_GATES_DIR=$(ECO_CHECKS_DIR)/clock_gates check-clock-gates

# ROUTED DATABASE
# The ECO keeps the 1.0 scan chains and adds no flop, so the chain lengths are those of 1.0's stitch report,
# which the shift simulation holds the ECO's netlist to.

eco-check-scan-shift:
	$(ECO_ROUTED_MAKE) SCAN_CHAINS_REPORT=$(ROUTED_REPORTS)/scan_chains.rpt SCAN_SHIFT_DIR=$(ECO_CHECKS_DIR)/scan_shift \
	  check-scan-shift

eco-check-ir:
	$(ECO_ROUTED_MAKE) IR_DIR=$(ECO_CHECKS_DIR)/ir check-ir

eco-check-routed:
	$(ECO_ROUTED_MAKE) check-routed

eco-check-vt-mix:
	python3 scripts/check_vt_mix.py $(ECO_RESULTS)/6_final.def

eco-check-floorplan-final:
	python3 scripts/check_floorplan.py --after-tree --netlist $(ECO_SYNTH_DIR)/pec.v $(ECO_RESULTS)/6_final.def

# CLOCK TRUNK
# The report reads the ECO sign-off run's parasitics when that run read this DEF, and extracts them otherwise.
# The tree is frozen, so every tap and insertion figure must stay within 1 ps of 1.0's report.

eco-trunk-report:
	mkdir -p $(ECO_CHECKS_DIR)
	rm -f $(ECO_TRUNK_REPORT)
	python3 scripts/trunk_report.py --def $(ECO_RESULTS)/6_final.def --parasitics $(ECO_SIGNOFF)/parasitics \
	  --signoff $(ECO_SIGNOFF) --work $(ECO_CHECKS_DIR)/trunk --out $(ECO_TRUNK_REPORT)

# A report left by an earlier database must not pass for this one, so its hash is checked first.
eco-trunk-compare:
	mkdir -p $(ECO_CHECKS_DIR)
	grep -q "(sha256 $$(sha256sum $(ECO_RESULTS)/6_final.def | cut -c1-12))" $(ECO_TRUNK_REPORT) || \
	  { echo "$(ECO_TRUNK_REPORT) is missing or of another database"; exit 1; }
	python3 scripts/compare_trunk.py runs/trunk_report.txt $(ECO_TRUNK_REPORT) | tee $(ECO_CHECKS_DIR)/trunk_compare.txt

# The comparison must fail on a tap that moved. The copy of 1.0's report has lane 1's SS tap 2 ps later.
ECO_TRUNK_FAULT := $(ECO_CHECKS_DIR)/trunk_fault

eco-trunk-compare-fault:
	mkdir -p $(ECO_TRUNK_FAULT)
	awk '/^SS +tap lane1 \(port to tap pin\)/ { sub(/[0-9]+\.[0-9]/, sprintf("%.1f", $$8 + 2)) } { print }' \
	  runs/trunk_report.txt > $(ECO_TRUNK_FAULT)/trunk_report.txt
	! cmp -s runs/trunk_report.txt $(ECO_TRUNK_FAULT)/trunk_report.txt
	! python3 scripts/compare_trunk.py runs/trunk_report.txt $(ECO_TRUNK_FAULT)/trunk_report.txt \
	  > $(ECO_TRUNK_FAULT)/compare.log
	grep -x 'FAIL: SS tap lane1 (port to tap pin) moved by +2.0 ps' $(ECO_TRUNK_FAULT)/compare.log

# VIEWS

eco-check-views:
	$(ECO_VIEWS_MAKE) check-views

eco-check-models:
	$(ECO_VIEWS_MAKE) check-models
