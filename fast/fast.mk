# RELEASE 1.2: FAST GRADE
#
# A new implementation of the 1.1 sources at 1290.24 MHz in the 1.0 outline. The sources are the ECO's patched
# copy (make eco-src). The grade's own design description differs from the copy's only in its clocks, so that
# the bench runs at the new period. The 1.0 rules of the Makefile build it, with the grade's folders, constraints
# and flow configuration passed in.

FAST_NAME ?= fast
FAST_DIR ?= build/$(FAST_NAME)
# The grade's description stands beside the copy's, because the project's checks find the copy's SRAM models
# and test cells beside the description that they are given.
FAST_DESIGN := $(ECO_SRC)/design_fast.json
FAST_FUNC_SDC := constraints/pec_fast_func.sdc
FAST_SDC_FILES := $(FAST_FUNC_SDC) constraints/pec_shift.sdc
FAST_RESULTS := build/flow/results/asap7/$(TOP)/$(FAST_NAME)
FAST_SYNTH_MARGIN_PS ?= 80
FAST_THREADS ?= 8
# FAST_FLOW_ARGS takes further flow settings for a trial in a variant of its own (FAST_NAME, FAST_DIR).
FAST_FLOW_ARGS ?=

FAST_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(FAST_DESIGN) \
  MACRO_MODELS="$(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))" \
  SYNTH_DIR=$(FAST_DIR)/synth SYNTH_MARGIN_PS=$(FAST_SYNTH_MARGIN_PS) SYNTH_EXTRA=tools/synth_fast.tcl \
  FUNC_SDC=$(FAST_FUNC_SDC) SDC_FILES="$(FAST_SDC_FILES)" STAGE_DIR=$(FAST_DIR)/stages \
  FLOW_ARGS="DESIGN_CONFIG=$(CURDIR)/fast/config.mk FLOW_VARIANT=$(FAST_NAME) NUM_CORES=$(FAST_THREADS) $(FAST_FLOW_ARGS)" \
  LAYOUT_DIRS="flow fast" CI_DIR=$(FAST_DIR)/ci PLACED_DEF=$(FAST_RESULTS)/3_place.odb.def \
  PLACED_NETLIST=$(FAST_DIR)/ci/placed.v FINAL_DEF=$(FAST_RESULTS)/6_final.def \
  STAGE_CONES=1 STAGE_TIMING_OUT=$(FAST_DIR)/stage_timing.txt

# DESIGN DESCRIPTION

$(FAST_DESIGN): $(ECO_SRC)/applied fast/fast.mk
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  periods = {"clk_core": 0.775, "clk_dfe": 1.55}; \
	  [c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in d["clocks"] if c["port"] in periods]; \
	  d["flow"] = {"config": "fast/config.mk", "sdc": sys.argv[3:]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' \
	  $(ECO_DESIGN) $@.new $(FAST_SDC_FILES)
	mv $@.new $@

# STAGES

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-finish fast-gds fast-stage-timing

fast-synth fast-floorplan fast-place fast-cts fast-route fast-finish fast-gds fast-stage-timing: $(FAST_DESIGN)
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

# CONTINUOUS INTEGRATION
# The grade's function checks at 775.0 ps, its flow through placement with the placed-database checks, the
# equivalence of its placed netlist with the patched RTL, and early sign-off on its placed DEF.

.PHONY: ci-fast ci-fast-function

ci-fast: ci-fast-function
	$(FAST_MAKE) CI_CONFIG=signoff/pec_fast.toml CI_EARLY_OUT=$(FAST_DIR)/signoff_early_ci ci-place ci-checks \
	  ci-equivalence ci-early

ci-fast-function: $(FAST_DESIGN)
	@mkdir -p $(FAST_DIR)/ci
	signoff validate signoff/pec_fast.toml
	signoff run signoff/pec_fast.toml -j $(CI_THREADS) --only lock,design,bench --out $(FAST_DIR)/signoff_ci \
	  2>&1 | tee $(FAST_DIR)/ci/function.log
	@$(call signoff_verdict,$(FAST_DIR)/ci/function.log)

# HAND-OFF VIEWS
# The views are built by the rules of scripts/views.mk from the grade's routed database. Its abstract and pin
# table must equal the committed 1.0 files, and its timing models are committed under fast/views. The views'
# constraints are the grade's, under the 1.0 names.

FAST_VIEWS := $(FAST_DIR)/views
FAST_SDC_DIR := $(FAST_DIR)/constraints
FAST_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_SOURCE=$(FAST_RESULTS) VIEWS_DIR=$(FAST_VIEWS) \
  VIEWS_GENERATOR='make fast-views' VIEWS_SDC_DIR=$(FAST_SDC_DIR)

$(FAST_SDC_DIR)/pec_func.sdc: $(FAST_FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

$(FAST_SDC_DIR)/pec_shift.sdc: constraints/pec_shift.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: fast-views fast-check-abstract fast-views-commit

fast-views: $(FAST_SDC_DIR)/pec_func.sdc $(FAST_SDC_DIR)/pec_shift.sdc
	$(FAST_VIEWS_MAKE) views

fast-check-abstract: fast-views
	cmp views/pec.lef $(FAST_VIEWS)/pec.lef
	cmp views/pec_pins.csv $(FAST_VIEWS)/pec_pins.csv

fast-views-commit: fast-check-abstract
	$(FAST_VIEWS_MAKE) check-views check-models
	mkdir -p fast/views
	cp $(addprefix $(FAST_VIEWS)/,$(ECO_VIEWS_MODELS)) fast/views/

# OWN CHECKS
# The project's own checks on the grade's sources, routed database and views. They read what make fast-gds and
# make fast-views left and rebuild neither. Every check runs, and the target fails if any of them failed.

FAST_CHECKS_DIR := $(FAST_DIR)/checks
FAST_SIGNOFF := build/signoff/$(TOP)_$(FAST_NAME)
FAST_ROUTED_MAKE = $(MAKE) --no-print-directory ROUTED_RESULTS=$(FAST_RESULTS) \
  ROUTED_REPORTS=build/flow/reports/asap7/$(TOP)/$(FAST_NAME)

# The SRAM powers are stated at 1228.8 MHz and scale with the clock.
FAST_SRAM_SCALE := 1.05

FAST_OWN_CHECKS := fast-check-latency fast-check-reset-x fast-check-clock-gates fast-check-scan-shift fast-check-ir \
  fast-check-routed fast-check-vt-mix fast-check-floorplan-final fast-trunk-report fast-check-abstract \
  fast-check-views fast-check-models fast-equivalence

.PHONY: fast-checks $(FAST_OWN_CHECKS)

fast-checks:
	failed=; \
	for check in $(FAST_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAST CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "FAST CHECKS PASS"

fast-check-latency: $(FAST_DESIGN)
	$(FAST_MAKE) LATENCY_DIR=$(FAST_CHECKS_DIR)/latency check-latency

fast-check-reset-x: $(FAST_DESIGN)
	$(FAST_MAKE) RESET_X_DIR=$(FAST_CHECKS_DIR)/reset_x check-reset-x

fast-check-clock-gates: $(FAST_DESIGN)
	$(FAST_MAKE) CLOCK_GATES_DIR=$(FAST_CHECKS_DIR)/clock_gates check-clock-gates

fast-check-scan-shift:
	$(FAST_ROUTED_MAKE) SCAN_SHIFT_DIR=$(FAST_CHECKS_DIR)/scan_shift check-scan-shift

fast-check-ir:
	$(FAST_ROUTED_MAKE) IR_DIR=$(FAST_CHECKS_DIR)/ir IR_SRAM_SCALE=$(FAST_SRAM_SCALE) check-ir

fast-check-routed:
	$(FAST_ROUTED_MAKE) check-routed

fast-check-vt-mix:
	python3 scripts/check_vt_mix.py $(FAST_RESULTS)/6_final.def

fast-check-floorplan-final:
	python3 scripts/check_floorplan.py --after-tree --netlist $(FAST_DIR)/synth/pec.v $(FAST_RESULTS)/6_final.def

# The report reads the grade's sign-off parasitics when that run read this DEF, and extracts them otherwise.
fast-trunk-report: $(FAST_SDC_DIR)/pec_func.sdc
	mkdir -p $(FAST_CHECKS_DIR)
	python3 scripts/trunk_report.py --def $(FAST_RESULTS)/6_final.def --parasitics $(FAST_SIGNOFF)/parasitics \
	  --signoff $(FAST_SIGNOFF) --sdc $(FAST_SDC_DIR)/pec_func.sdc --work $(FAST_CHECKS_DIR)/trunk \
	  --out $(FAST_DIR)/trunk_report.txt

fast-check-views:
	$(FAST_VIEWS_MAKE) check-views

fast-check-models:
	$(FAST_VIEWS_MAKE) check-models

# The routed netlist against the patched RTL, with the grade's own synthesis stages as hints.
fast-equivalence: $(FAST_DESIGN)
	$(FAST_MAKE) FINAL_NETLIST=$(FAST_RESULTS)/6_final.v FINAL_EQUIVALENCE_DIR=$(FAST_DIR)/equivalence_final \
	  FINAL_EQUIVALENCE_HINTS=$(FAST_DIR)/synth/stages equivalence-final

# SIGN-OFF
# The grade alone: its layout, its sign-off and its own checks.

.PHONY: signoff-fast
signoff-fast: fast-gds fast-views
	status=0; \
	signoff run signoff/pec_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# RECORDS
# Pictures, worst paths and the trunk report of the grade's routed database, under runs/fast. The sign-off run
# of signoff/pec_fast.toml on the same DEF gives the parasitics, and power at SS, TT and FF its activity.
FAST_RECORDS_MAKE = $(MAKE) --no-print-directory RECORDS_RESULTS=$(FAST_RESULTS) RECORDS_SIGNOFF=$(FAST_SIGNOFF) \
  RECORDS_OUT=runs/fast RECORDS_WORK=$(FAST_DIR)/records RECORDS_SDC_DIR=$(FAST_SDC_DIR) RECORDS_NAME=pec_fast

.PHONY: fast-records fast-power-corners fast-stage-timing-routed

fast-records: $(FAST_SDC_DIR)/pec_func.sdc $(FAST_SDC_DIR)/pec_shift.sdc
	$(FAST_RECORDS_MAKE) records

fast-power-corners:
	$(MAKE) --no-print-directory POWER_RESULTS=$(FAST_RESULTS) POWER_SIGNOFF=$(FAST_SIGNOFF) \
	  POWER_LIMITS=signoff/pec_fast.limits.toml POWER_DIR=$(FAST_DIR)/power_corners power-corners

# ROUTED STAGE TIMING
# The stage table of make stage-timing on the routed grade at SS, with the tree and sign-off's parasitics, so that
# the narrow filter's routed slack stands beside its placed one.
fast-stage-timing-routed: $(FAST_SDC_DIR)/pec_func.sdc
	mkdir -p $(FAST_DIR)/stage_timing_routed
	STAGE_CONES=1 CORNER=SS CORNER_DEF=$(FAST_RESULTS)/6_final.def CORNER_SDC=$(FAST_SDC_DIR)/pec_func.sdc \
	  CORNER_SPEF=$(FAST_SIGNOFF)/parasitics/SS.spef CORNER_SIGNOFF=$(FAST_SIGNOFF) \
	  CORNER_WORK=$(FAST_DIR)/stage_timing_routed \
	  openroad -no_init -no_splash -threads 4 -exit scripts/stage_timing.tcl > $(FAST_DIR)/stage_timing_routed.log 2>&1 \
	  || { tail -20 $(FAST_DIR)/stage_timing_routed.log; exit 1; }
	grep -E '^(stage|FAIL|STAGE|PARASITICS|SIGNOFF)|^[a-z_0-9]+ +-?[0-9]' $(FAST_DIR)/stage_timing_routed.log \
	  > $(FAST_DIR)/stage_timing_routed.txt
	cat $(FAST_DIR)/stage_timing_routed.txt
