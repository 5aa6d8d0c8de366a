# RELEASE 1.6: TREADY HELD LOW BY THE RESET PORTS
#
# The 1.1 sources with the patches of eco/ready applied after those of eco/, so that the releases before
# keep their inputs. The copy is made from the 1.1 copy (make eco-src) under build/ready/src, and its
# design.json names the copied files.

READY_DIR := build/ready
READY_SRC := $(READY_DIR)/src
READY_PATCHES := $(sort $(wildcard eco/ready/*.patch))
READY_DESIGN := $(READY_SRC)/design.json

.PHONY: ready-src

ready-src: $(READY_SRC)/applied

$(READY_DIR)/src.sha256: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_SRC)/applied $(READY_PATCHES) eco/ready/ready.mk,)

# The copy is made in a folder of its own and moved into place, so that a make reading it never sees half of one.
$(READY_SRC)/applied: $(READY_DIR)/src.sha256
	new=$$(mktemp -d $(READY_SRC).new.XXXXXX); \
	cp -r $(ECO_SRC)/. $$new/; \
	rm -f $$new/applied; \
	for patch in $(READY_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $$new < $$patch; \
	done; \
	sed -i 's#"$(ECO_SRC)/#"$(READY_SRC)/#' $$new/design.json; \
	sha256sum < $< > $$new/applied; \
	chmod 755 $$new; \
	old=$(READY_SRC).old.$$$$; if [ -d $(READY_SRC) ]; then mv $(READY_SRC) $$old; fi; mv $$new $(READY_SRC); rm -rf $$old

# THE GRADES' DESCRIPTIONS
# Each speed grade's description of the 1.1 copy (scripts/grade.mk), naming the files of this copy.
$(READY_SRC)/design_%.json: $(ECO_SRC)/design_%.json $(READY_SRC)/applied
	sed 's#"$(ECO_SRC)/#"$(READY_SRC)/#' $< > $@.$$$$ && mv $@.$$$$ $@

# DATABASES
# The ECO runs on the routed database of 1.1 (variant ready) and of every speed grade (GRADE_ready). Each takes
# its start's flow configuration, functional constraints and synthesis settings, and the copy's description
# with its start's clocks. The synthesized netlist is sign-off's reference for the ECO's netlist.
READY_VARIANTS := ready $(addsuffix _ready,$(GRADES))

ready.start := eco1
ready.start_done := $(ECO_STAGE_DIR)/final.done
ready.start_reports := base
ready.start_synth := build/synth
ready.config := flow/config.mk
ready.design := $(READY_DESIGN)
ready.func_sdc := constraints/pec_func.sdc
ready.sram_scale := 1.0
ready.synth_make = $(MAKE) --no-print-directory DESIGN_JSON=$(READY_DESIGN) \
  MACRO_MODELS="$(addprefix $(READY_SRC)/,$(wildcard rtl/models/*.sv))" SYNTH_DIR=build/ready/synth synth

define ready_grade
$(1)_ready.start := $($(1).name)
$(1)_ready.start_done := $(1)-gds
$(1)_ready.start_reports := $($(1).name)
$(1)_ready.start_synth := $(call grade_dir,$(1))/synth
$(1)_ready.config := $($(1).config)
$(1)_ready.design := $(READY_SRC)/design_$(1).json
$(1)_ready.func_sdc := $(call grade_sdc_dir,$(1))/pec_func.sdc
$(1)_ready.sram_scale := $($(1).sram_scale)
$(1)_ready.synth_make = $$(call grade_make,$(1)) DESIGN_JSON=$(READY_SRC)/design_$(1).json \
  MACRO_MODELS="$(addprefix $(READY_SRC)/,$(wildcard rtl/models/*.sv))" SYNTH_DIR=build/$(1)_ready/synth synth
endef

$(foreach grade,$(GRADES),$(eval $(call ready_grade,$(grade))))

READY_THREADS ?= 8

# The checks of the copy, shared by every database, and those of each database.
READY_SOURCE_CHECKS := ready-check-powerup ready-check-powerup-before ready-check-reset-x ready-check-reset-x-before \
  ready-check-extra-bench ready-check-extra-bench-before ready-bench-before ready-check-latency ready-check-clock-gates
READY_LAYOUT_CHECKS := check-scan-shift check-ir check-routed check-vt-mix check-floorplan-final trunk-report \
  check-abstract check-views check-models equivalence

ready_results = build/flow/results/asap7/$(TOP)/$(1)
ready_stages = build/$(1)/stages
ready_views = build/$(1)/views
ready_checks = build/$(1)/checks
ready_signoff = build/signoff/$(TOP)_$(1)
ready_orfs = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$($(1).config) FLOW_VARIANT=$(1) NUM_CORES=$(READY_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/pec.v

define ready_eco
.PHONY: $(1) $(1)-synth $(1)-views $(1)-check-abstract $(1)-views-commit

$(1)-synth: $(READY_SRC)/applied $($(1).design)
	$$($(1).synth_make)

build/$(1)/constraints/pec_func.sdc: $($(1).func_sdc) constraints/pec_ready_func.sdc
	mkdir -p $$(@D)
	cat $$^ > $$@

build/$(1)/constraints/pec_shift.sdc: constraints/pec_shift.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(1): $(call ready_stages,$(1))/final.done

$(call ready_stages,$(1))/start.sha256: $($(1).start_done) build/$(1)/constraints/pec_func.sdc FORCE
	$$(call write_stamp,$(call ready_results,$($(1).start))/6_final.odb $(call ready_results,$($(1).start))/6_final.sdc \
	  build/$(1)/constraints/pec_func.sdc,)

$(call ready_stages,$(1))/start.done: $(call ready_stages,$(1))/start.sha256
	mkdir -p $(call ready_results,$(1))
	cp $(call ready_results,$($(1).start))/6_final.odb $(call ready_results,$(1))/ready_0_start.odb
	cp build/$(1)/constraints/pec_func.sdc $(call ready_results,$(1))/ready_0_start.sdc
	touch $$@

$(call ready_stages,$(1))/route.sha256: $(call ready_stages,$(1))/start.done $(1)-synth FORCE
	$$(call write_stamp,eco/ready/eco_ready.tcl $($(1).config) build/$(1)/synth/pec.v $(call ready_stages,$(1))/start.sha256,threads $(READY_THREADS))

$(call ready_stages,$(1))/route.done: $(call ready_stages,$(1))/route.sha256
	rm -f $(call ready_results,$(1))/ready_1_place.odb $(call ready_results,$(1))/ready_2_route.odb \
	  $(call ready_results,$(1))/6_1_fill.odb
	$$(call ready_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/eco/ready/eco_ready.tcl RUN_LOG_NAME_STEM=ready_2_route run
	test -f $(call ready_results,$(1))/6_1_fill.odb
	cp $(call ready_results,$(1))/ready_0_start.sdc $(call ready_results,$(1))/6_1_fill.sdc
	touch $$@

$(call ready_stages,$(1))/final.done: $(call ready_stages,$(1))/route.done
	cp $(call ready_results,$(1))/ready_0_start.sdc $(call ready_results,$(1))/6_final.sdc
	$$(call ready_orfs,$(1)) do-6_report
	$$(call ready_orfs,$(1)) do-gds
	touch $$@

# HAND-OFF VIEWS
# The ECO keeps ports, pins and outline, so its abstract and pin table must equal the committed 1.0 files. Its
# timing models are committed under eco/ready/views/NAME.
$(1)-views: build/$(1)/constraints/pec_func.sdc build/$(1)/constraints/pec_shift.sdc
	$(MAKE) --no-print-directory VIEWS_SOURCE=$(call ready_results,$(1)) VIEWS_DIR=$(call ready_views,$(1)) \
	  VIEWS_GENERATOR='make $(1)-views' VIEWS_SDC_DIR=build/$(1)/constraints views

$(1)-check-abstract: $(1)-views
	cmp views/pec.lef $(call ready_views,$(1))/pec.lef
	cmp views/pec_pins.csv $(call ready_views,$(1))/pec_pins.csv

$(1)-views-commit: $(1)-check-abstract
	$(MAKE) --no-print-directory VIEWS_SOURCE=$(call ready_results,$(1)) VIEWS_DIR=$(call ready_views,$(1)) \
	  VIEWS_GENERATOR='make $(1)-views' VIEWS_SDC_DIR=build/$(1)/constraints check-views check-models
	mkdir -p eco/ready/views/$(1)
	cp $$(addprefix $(call ready_views,$(1))/,$$(ECO_VIEWS_MODELS)) eco/ready/views/$(1)/

# OWN CHECKS
# The project's own checks on the copy, the ECO's routed database and its views. They read what make NAME and
# make NAME-views left and rebuild neither. The ECO adds no flop, so the scan chains are those of the start's
# stitch report. Every check runs, and NAME-checks fails if any of them failed.
$(1)-checks:
	failed=; \
	for check in $$(READY_SOURCE_CHECKS) $(addprefix $(1)-,$(READY_LAYOUT_CHECKS)); do \
	  $$(MAKE) --no-print-directory $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$(1) CHECKS FAIL:$$$$failed"; exit 1; fi; \
	echo "$(1) CHECKS PASS"

$(1)-check-scan-shift:
	$(MAKE) --no-print-directory ROUTED_RESULTS=$(call ready_results,$(1)) \
	  SCAN_CHAINS_REPORT=build/flow/reports/asap7/$(TOP)/$($(1).start_reports)/scan_chains.rpt \
	  SCAN_SHIFT_DIR=$(call ready_checks,$(1))/scan_shift check-scan-shift

$(1)-check-ir:
	$(MAKE) --no-print-directory ROUTED_RESULTS=$(call ready_results,$(1)) IR_DIR=$(call ready_checks,$(1))/ir \
	  IR_SRAM_SCALE=$($(1).sram_scale) check-ir

$(1)-check-routed:
	$(MAKE) --no-print-directory ROUTED_RESULTS=$(call ready_results,$(1)) check-routed

$(1)-check-vt-mix:
	python3 scripts/check_vt_mix.py $(call ready_results,$(1))/6_final.def

$(1)-check-floorplan-final:
	python3 scripts/check_floorplan.py --after-tree --netlist build/$(1)/synth/pec.v $(call ready_results,$(1))/6_final.def

$(1)-check-views:
	$(MAKE) --no-print-directory VIEWS_SOURCE=$(call ready_results,$(1)) VIEWS_DIR=$(call ready_views,$(1)) \
	  VIEWS_GENERATOR='make $(1)-views' VIEWS_SDC_DIR=build/$(1)/constraints check-views

$(1)-check-models:
	$(MAKE) --no-print-directory VIEWS_SOURCE=$(call ready_results,$(1)) VIEWS_DIR=$(call ready_views,$(1)) \
	  VIEWS_GENERATOR='make $(1)-views' VIEWS_SDC_DIR=build/$(1)/constraints check-models

# The routed netlist against the copy's RTL. The netlist is the start's with the gate, so the start's synthesis
# stages are the hints. With the copy's own synthesis stages, whose cells are named apart, the proof had not
# ended after 3 minutes, when it was stopped.
$(1)-equivalence: $($(1).design)
	$(MAKE) --no-print-directory DESIGN_JSON=$($(1).design) MACRO_MODELS="$(READY_MACRO_MODELS)" \
	  SYNTH_DIR=build/$(1)/synth FINAL_NETLIST=$(call ready_results,$(1))/6_final.v \
	  FINAL_EQUIVALENCE_DIR=build/$(1)/equivalence_final FINAL_EQUIVALENCE_HINTS=$($(1).start_synth)/stages \
	  equivalence-final

# The clock trunk report on the sign-off run's parasitics of this database. The ECO keeps the start's tree,
# which sign-off's frozen check holds.
$(1)-trunk-report: build/$(1)/constraints/pec_func.sdc
	mkdir -p $(call ready_checks,$(1))
	python3 scripts/trunk_report.py --def $(call ready_results,$(1))/6_final.def \
	  --parasitics $(call ready_signoff,$(1))/parasitics --signoff $(call ready_signoff,$(1)) \
	  --sdc build/$(1)/constraints/pec_func.sdc --work $(call ready_checks,$(1))/trunk \
	  --out build/$(1)/trunk_report.txt

# SIGN-OFF
# The release alone: its layout, its sign-off and its own checks.
.PHONY: signoff-$(1) $(1)-checks $(1)-records $(addprefix $(1)-,$(READY_LAYOUT_CHECKS))
signoff-$(1): $(1) $(1)-views
	status=0; \
	signoff run signoff/pec_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	exit $$$$status

# RECORDS
# Pictures, worst paths and the trunk report of the ECO's routed database under runs/NAME, with the gate marked.
$(1)-records: build/$(1)/constraints/pec_func.sdc build/$(1)/constraints/pec_shift.sdc
	$$(MAKE) --no-print-directory RECORDS_RESULTS=$(call ready_results,$(1)) \
	  RECORDS_SIGNOFF=$(call ready_signoff,$(1)) RECORDS_OUT=runs/$(1) RECORDS_WORK=build/$(1)/records \
	  RECORDS_SDC_DIR=build/$(1)/constraints RECORDS_NAME=pec_$(1) RECORDS_MARK_PREFIX=u_stream_rx.ready_gate records
endef

$(foreach variant,$(READY_VARIANTS),$(eval $(call ready_eco,$(variant))))

include eco/ready/tests.mk
