# SPEED GRADES
#
# A grade is a new implementation of the 1.1 sources at a faster clock, in the 1.0 outline with the 1.0 pins and
# abstract: release 1.2 is the fast grade (fast/fast.mk), release 1.3 the upper grade (upper/upper.mk). The
# sources are the ECO's patched copy (make eco-src). A grade's design description differs from the copy's only in
# its clocks, so that the bench runs at the grade's period. The 1.0 rules of the Makefile build it, with the
# grade's folders, constraints and flow configuration passed in.
#
# Each grade's file adds the grade to GRADES and sets its parameters, named GRADE.PARAMETER:
#   core_ns, dfe_ns      the clock periods of the grade's design description
#   synth_margin_ps      the synthesis setup margin on clk_core
#   sram_scale           the SRAM powers' factor against their 1228.8 MHz figures
#   name                 the flow variant and build folder; another name keeps a trial apart
#   threads              the layout flow's thread count
#   flow_args            further flow settings, for a trial under another name
#   config               the flow configuration, GRADE/config.mk by default
#   synth_extra          the grade's further synthesis constraints, tools/synth_GRADE.tcl by default
#   uncertainty_ps       clk_core's setup uncertainty, for a grade whose synth_extra is the common file
#   sdc_parts            the files that the grade's functional constraints read from their folder
# and keeps in its own folder the flow configuration (GRADE/config.mk), the committed timing models
# (GRADE/views), and beside it constraints/pec_GRADE_func.sdc, tools/synth_GRADE.tcl and signoff/pec_GRADE.toml.
# Every target below is GRADE-TARGET, for example make fast-gds or make upper-checks.

GRADES :=

grade_of = $(firstword $(subst -, ,$(1)))
grade_dir = build/$($(1).name)
grade_design = $(ECO_SRC)/design_$(1).json
grade_func_sdc = constraints/pec_$(1)_func.sdc
grade_sdc_files = $(call grade_func_sdc,$(1)) constraints/pec_shift.sdc
grade_results = build/flow/results/asap7/$(TOP)/$($(1).name)
grade_reports = build/flow/reports/asap7/$(TOP)/$($(1).name)
grade_signoff = build/signoff/$(TOP)_$(1)
grade_sdc_dir = $(call grade_dir,$(1))/constraints
grade_views = $(call grade_dir,$(1))/views
grade_checks = $(call grade_dir,$(1))/checks

# The 1.0 rules, with the grade's description, folders, constraints and flow configuration.
grade_make = $(MAKE) --no-print-directory DESIGN_JSON=$(call grade_design,$(1)) \
  MACRO_MODELS="$(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))" \
  SYNTH_DIR=$(call grade_dir,$(1))/synth SYNTH_MARGIN_PS=$($(1).synth_margin_ps) SYNTH_EXTRA=$($(1).synth_extra) \
  SYNTH_UNCERTAINTY_PS=$($(1).uncertainty_ps) FUNC_SDC=$(call grade_func_sdc,$(1)) FUNC_SDC_PARTS="$($(1).sdc_parts)" SDC_FILES="$(call grade_sdc_files,$(1))" \
  STAGE_DIR=$(call grade_dir,$(1))/stages \
  FLOW_ARGS="DESIGN_CONFIG=$(CURDIR)/$($(1).config) FLOW_VARIANT=$($(1).name) NUM_CORES=$($(1).threads) \
  $($(1).flow_args)" \
  LAYOUT_DIRS="flow $(patsubst %/,%,$(dir $($(1).config)))" CI_DIR=$(call grade_dir,$(1))/ci PLACED_DEF=$(call grade_results,$(1))/3_place.odb.def \
  PLACED_NETLIST=$(call grade_dir,$(1))/ci/placed.v FINAL_DEF=$(call grade_results,$(1))/6_final.def \
  STAGE_CONES=1 STAGE_TIMING_OUT=$(call grade_dir,$(1))/stage_timing.txt

# The rules of scripts/views.mk on the grade's routed database, with the grade's constraints under the 1.0 names.
grade_views_make = $(MAKE) --no-print-directory VIEWS_SOURCE=$(call grade_results,$(1)) \
  VIEWS_DIR=$(call grade_views,$(1)) VIEWS_GENERATOR='make $(1)-views' VIEWS_SDC_DIR=$(call grade_sdc_dir,$(1))

grade_routed_make = $(MAKE) --no-print-directory ROUTED_RESULTS=$(call grade_results,$(1)) \
  ROUTED_REPORTS=$(call grade_reports,$(1))

# STAGES
# The 1.0 stages, the placed stage table at ideal clocks (stage-timing), and global-route, which stops after the
# global routes for a trial's reading before detailed routing.
GRADE_STAGES := synth floorplan place cts global-route route finish gds stage-timing

# THE STAGE TABLE AFTER GLOBAL ROUTING
# Each stage at SS with the tree propagated and the parasitics of the global routes, read from the flow's
# globally routed database by the flow's own tool, the only one that reads it. The table is the trial's go
# or no-go (doc/design_review.rst, U1).
grade_grt_timing = mkdir -p $(call grade_dir,$(1)) && source $(call grade_dir,$(1))/ci/flow.sh && \
  STAGE_CONES=1 STAGE_DB=$(call grade_results,$(1))/5_1_grt.odb STAGE_SDC=$(call grade_sdc_dir,$(1))/pec_func.sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD_EXE) -threads 4 -exit scripts/stage_timing.tcl > $(call grade_dir,$(1))/stage_timing_grt.log 2>&1 \
  || { tail -20 $(call grade_dir,$(1))/stage_timing_grt.log; exit 1; }; \
  grep -E '^(stage|FAIL|STAGE|PARASITICS)|^[a-z_0-9]+ +-?[0-9]' $(call grade_dir,$(1))/stage_timing_grt.log \
  > $(call grade_dir,$(1))/stage_timing_grt.txt; \
  cat $(call grade_dir,$(1))/stage_timing_grt.txt

# THE ROUTED STAGE TABLE
# make stage-timing on the routed grade at SS, with the tree and sign-off's parasitics, so that each stage's
# routed slack stands beside its placed and globally routed one. The second and third arguments name another
# routed DEF and the sign-off run that extracted it, and the fourth the table's name.
grade_routed_timing = mkdir -p $(call grade_dir,$(1))/$(4) && \
  STAGE_CONES=1 CORNER=SS CORNER_DEF=$(2) \
  CORNER_SDC=$(call grade_sdc_dir,$(1))/pec_func.sdc CORNER_SPEF=$(3)/parasitics/SS.spef \
  CORNER_SIGNOFF=$(3) CORNER_WORK=$(call grade_dir,$(1))/$(4) \
  openroad -no_init -no_splash -threads 4 -exit scripts/stage_timing.tcl \
  > $(call grade_dir,$(1))/$(4).log 2>&1 \
  || { tail -20 $(call grade_dir,$(1))/$(4).log; exit 1; }; \
  grep -E '^(stage|FAIL|STAGE|PARASITICS|SIGNOFF)|^[a-z_0-9]+ +-?[0-9]' \
  $(call grade_dir,$(1))/$(4).log > $(call grade_dir,$(1))/$(4).txt; \
  cat $(call grade_dir,$(1))/$(4).txt

# THE ROUTED STAGE TABLE BEFORE THE SETUP ECO
# A grade whose flow runs the setup ECO (flow/eco_setup.tcl) keeps the routed DEF from before it. Sign-off's
# timing extracts that DEF in a run of its own, and the stage table reads those parasitics.
grade_pre_eco = $(call grade_dir,$(1))/pre_eco

# OWN CHECKS
# The project's own checks on the grade's sources, routed database and views. They read what make GRADE-gds and
# make GRADE-views left and rebuild neither. Every check runs, and GRADE-checks fails if any of them failed.
GRADE_CHECKS := check-latency check-reset-x check-clock-gates check-scan-shift check-ir check-routed check-vt-mix \
  check-floorplan-final trunk-report check-abstract check-views check-models equivalence

# A grade's file calls $(call grade,NAME) last, once its parameters are set: the defaults first, then the
# targets, whose names and folders follow the defaults. A probe (probe/probe.mk) is set up the same way with
# $(call grade_probe,NAME) and gets only the flow's targets: it is not in GRADES, has no sign-off, views, own
# checks or CI, and its stage tables come from its own file.
grade = $(eval GRADES += $(1))$(eval $(call grade_defaults,$(1)))$(eval $(call grade_flow_targets,$(1)))$(eval \
  $(call grade_targets,$(1)))
grade_probe = $(eval $(call grade_defaults,$(1)))$(eval $(call grade_flow_targets,$(1)))

define grade_defaults
$(1).name ?= $(1)
$(1).config ?= $(1)/config.mk
$(1).threads ?= 8
$(1).flow_args ?=
$(1).synth_extra ?= tools/synth_$(1).tcl
$(1).uncertainty_ps ?=
$(1).sdc_parts ?=
endef

define grade_flow_targets
# DESIGN DESCRIPTION
# The grade's description stands beside the copy's, because the project's checks find the copy's SRAM models
# and test cells beside the description that they are given. It is written under another name and renamed into
# place, so that a make running beside this one never reads half of it.
$(call grade_design,$(1)): $(ECO_SRC)/applied scripts/grade.mk $(1)/$(1).mk
	tmp=$$@.$$$$$$$$; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  periods = {"clk_core": float(sys.argv[4]), "clk_dfe": float(sys.argv[5])}; \
	  [c.update(period_ns=periods[c["port"]], target_ns=periods[c["port"]]) for c in d["clocks"] if c["port"] in periods]; \
	  d["flow"] = {"config": sys.argv[3], "sdc": sys.argv[6:]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' \
	  $$(ECO_DESIGN) $$$$tmp $($(1).config) $($(1).core_ns) $($(1).dfe_ns) $(call grade_sdc_files,$(1)); \
	mv $$$$tmp $$@

.PHONY: $(addprefix $(1)-,$(GRADE_STAGES) stage-timing-grt)

$(addprefix $(1)-,$(GRADE_STAGES)): $(call grade_design,$(1)) $(call grade_sdc_dir,$(1))/pec_func.sdc
	$$(call grade_make,$(1)) $$(patsubst $(1)-%,%,$$@)

$(1)-stage-timing-grt: $(call grade_design,$(1)) $(call grade_sdc_dir,$(1))/pec_func.sdc
	$$(call grade_make,$(1)) global-route $(call grade_dir,$(1))/ci/flow.sh
	$$(call grade_grt_timing,$(1))

# THE FLOW'S CONSTRAINTS
# The grade's functional constraints with the files that they read written into them (scripts/sdc_flatten.py),
# under the 1.0 name. The layout flow, the views and the records read this file; a grade whose constraints read
# no file gets a plain copy.
$(call grade_sdc_dir,$(1))/pec_func.sdc: $(call grade_func_sdc,$(1)) $($(1).sdc_parts) scripts/sdc_flatten.py
	mkdir -p $$(@D)
	python3 scripts/sdc_flatten.py $$< $$@

endef

define grade_targets
.PHONY: $(addprefix $(1)-,stage-timing-routed stage-timing-pre-eco check-ir-grt views check-abstract views-commit \
  checks $(GRADE_CHECKS) records power-corners ci ci-function) signoff-$(1)

$(1)-stage-timing-routed: $(call grade_sdc_dir,$(1))/pec_func.sdc
	$$(call grade_routed_timing,$(1),$(call grade_results,$(1))/6_final.def,$(call grade_signoff,$(1)),stage_timing_routed)

$(1)-stage-timing-pre-eco: $(call grade_sdc_dir,$(1))/pec_func.sdc
	mkdir -p $(call grade_pre_eco,$(1))/layout
	cp $(call grade_results,$(1))/5_2_route_pre_eco.def $(call grade_pre_eco,$(1))/layout/6_final.def
	signoff run signoff/pec_$(1).toml -j $$(SIGNOFF_JOBS) --only slack -D layout=$(call grade_pre_eco,$(1))/layout \
	  --out $(call grade_pre_eco,$(1))/signoff | tee $(call grade_pre_eco,$(1))/signoff.log || true
	$$(call grade_routed_timing,$(1),$(call grade_pre_eco,$(1))/layout/6_final.def,$(call grade_pre_eco,$(1))/signoff,stage_timing_pre_eco)

# CONTINUOUS INTEGRATION
# The grade's function checks at its period, its flow through placement with the placed-database checks, the
# equivalence of its placed netlist with the patched RTL, and early sign-off on its placed DEF. The steps run
# in order even under make -j, because the equivalence reads the netlist that the placed checks write.
$(1)-ci: $(1)-ci-function $(call grade_sdc_dir,$(1))/pec_func.sdc
	$$(call grade_make,$(1)) -j 1 CI_CONFIG=signoff/pec_$(1).toml CI_EARLY_OUT=$(call grade_dir,$(1))/signoff_early_ci \
	  ci-place ci-checks ci-equivalence ci-early

$(1)-ci-function: $(call grade_design,$(1))
	@mkdir -p $(call grade_dir,$(1))/ci
	signoff validate signoff/pec_$(1).toml
	signoff run signoff/pec_$(1).toml -j $$(CI_THREADS) --only lock,design,bench \
	  --out $(call grade_dir,$(1))/signoff_ci 2>&1 | tee $(call grade_dir,$(1))/ci/function.log
	@$$(call signoff_verdict,$(call grade_dir,$(1))/ci/function.log)

# HAND-OFF VIEWS
# Built by the rules of scripts/views.mk from the grade's routed database. Its abstract and pin table must
# equal the committed 1.0 files, and its timing models are committed under GRADE/views.

$(call grade_sdc_dir,$(1))/pec_shift.sdc: constraints/pec_shift.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(1)-views: $(call grade_sdc_dir,$(1))/pec_func.sdc $(call grade_sdc_dir,$(1))/pec_shift.sdc
	$$(call grade_views_make,$(1)) views

$(1)-check-abstract: $(1)-views
	cmp views/pec.lef $(call grade_views,$(1))/pec.lef
	cmp views/pec_pins.csv $(call grade_views,$(1))/pec_pins.csv

$(1)-views-commit: $(1)-check-abstract
	$$(call grade_views_make,$(1)) check-views check-models
	mkdir -p $(1)/views
	cp $$(addprefix $(call grade_views,$(1))/,$$(ECO_VIEWS_MODELS)) $(1)/views/

# OWN CHECKS
$(1)-checks:
	failed=; \
	for check in $(addprefix $(1)-,$(GRADE_CHECKS)); do \
	  $$(MAKE) --no-print-directory $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$(shell echo $(1) | tr a-z A-Z) CHECKS FAIL:$$$$failed"; exit 1; fi; \
	echo "$(shell echo $(1) | tr a-z A-Z) CHECKS PASS"

$(1)-check-latency: $(call grade_design,$(1))
	$$(call grade_make,$(1)) LATENCY_DIR=$(call grade_checks,$(1))/latency check-latency

$(1)-check-reset-x: $(call grade_design,$(1))
	$$(call grade_make,$(1)) RESET_X_DIR=$(call grade_checks,$(1))/reset_x check-reset-x

$(1)-check-clock-gates: $(call grade_design,$(1))
	$$(call grade_make,$(1)) CLOCK_GATES_DIR=$(call grade_checks,$(1))/clock_gates check-clock-gates

$(1)-check-scan-shift:
	$$(call grade_routed_make,$(1)) SCAN_SHIFT_DIR=$(call grade_checks,$(1))/scan_shift check-scan-shift

$(1)-check-ir:
	$$(call grade_routed_make,$(1)) IR_DIR=$(call grade_checks,$(1))/ir IR_SRAM_SCALE=$($(1).sram_scale) check-ir

# The same check on the globally routed database, whose cells are those of the tree and the repair before
# detailed routing. The flow's tool alone reads that database, so it is written out as DEF first.
$(1)-check-ir-grt:
	mkdir -p $(call grade_checks,$(1))/ir_grt
	printf 'read_db %s\nwrite_def %s\n' $(call grade_results,$(1))/5_1_grt.odb $(call grade_checks,$(1))/ir_grt/5_1_grt.def \
	  > $(call grade_checks,$(1))/ir_grt/write_def.tcl
	$(OPENROAD_EXE) -exit $(call grade_checks,$(1))/ir_grt/write_def.tcl > $(call grade_checks,$(1))/ir_grt/write_def.log 2>&1
	$$(call grade_routed_make,$(1)) ROUTED_DEF=$(call grade_checks,$(1))/ir_grt/5_1_grt.def \
	  ROUTED_SDC=$(call grade_results,$(1))/5_1_grt.sdc IR_DIR=$(call grade_checks,$(1))/ir_grt \
	  IR_SRAM_SCALE=$($(1).sram_scale) check-ir

$(1)-check-routed:
	$$(call grade_routed_make,$(1)) check-routed

$(1)-check-vt-mix:
	python3 scripts/check_vt_mix.py $(call grade_results,$(1))/6_final.def

$(1)-check-floorplan-final:
	python3 scripts/check_floorplan.py --after-tree --netlist $(call grade_dir,$(1))/synth/pec.v \
	  $(call grade_results,$(1))/6_final.def

# The report reads the grade's sign-off parasitics when that run read this DEF, and extracts them otherwise.
$(1)-trunk-report: $(call grade_sdc_dir,$(1))/pec_func.sdc
	mkdir -p $(call grade_checks,$(1))
	python3 scripts/trunk_report.py --def $(call grade_results,$(1))/6_final.def \
	  --parasitics $(call grade_signoff,$(1))/parasitics --signoff $(call grade_signoff,$(1)) \
	  --sdc $(call grade_sdc_dir,$(1))/pec_func.sdc --work $(call grade_checks,$(1))/trunk \
	  --out $(call grade_dir,$(1))/trunk_report.txt

$(1)-check-views:
	$$(call grade_views_make,$(1)) check-views

$(1)-check-models:
	$$(call grade_views_make,$(1)) check-models

# The routed netlist against the patched RTL, with the grade's own synthesis stages as hints.
$(1)-equivalence: $(call grade_design,$(1))
	$$(call grade_make,$(1)) FINAL_NETLIST=$(call grade_results,$(1))/6_final.v \
	  FINAL_EQUIVALENCE_DIR=$(call grade_dir,$(1))/equivalence_final \
	  FINAL_EQUIVALENCE_HINTS=$(call grade_dir,$(1))/synth/stages equivalence-final

# SIGN-OFF
# The grade alone: its layout, its sign-off and its own checks.
signoff-$(1): $(1)-gds $(1)-views
	status=0; \
	signoff run signoff/pec_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	exit $$$$status

# RECORDS
# Pictures, worst paths and the trunk report of the grade's routed database, under runs/GRADE. The sign-off run
# of signoff/pec_GRADE.toml on the same DEF gives the parasitics, and power at SS, TT and FF its activity.
$(1)-records: $(call grade_sdc_dir,$(1))/pec_func.sdc $(call grade_sdc_dir,$(1))/pec_shift.sdc
	$$(MAKE) --no-print-directory RECORDS_RESULTS=$(call grade_results,$(1)) \
	  RECORDS_SIGNOFF=$(call grade_signoff,$(1)) RECORDS_OUT=runs/$(1) RECORDS_WORK=$(call grade_dir,$(1))/records \
	  RECORDS_SDC_DIR=$(call grade_sdc_dir,$(1)) RECORDS_NAME=pec_$(1) records

$(1)-power-corners:
	$$(MAKE) --no-print-directory POWER_RESULTS=$(call grade_results,$(1)) POWER_SIGNOFF=$(call grade_signoff,$(1)) \
	  POWER_LIMITS=signoff/pec_$(1).limits.toml POWER_DIR=$(call grade_dir,$(1))/power_corners power-corners
endef
