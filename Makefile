SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP := pec
FUNC_SDC := constraints/pec_func.sdc
SDC_FILES := constraints/pec_func.sdc constraints/pec_shift.sdc

# DESIGN_JSON names another description of the design, such as the ECO's patched copy (eco/eco.mk).
DESIGN_JSON ?= design.json
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(*$(1))')
RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_INCLUDES := $(call design,d["bench"]["inc"])
BENCH_TIMESCALE := $(call design,[d["bench"]["timescale"]])
BENCH_PLUSARGS := $(shell python3 -c 'import json; print(*(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
MACRO_MODELS ?= $(wildcard rtl/models/*.sv)

# SYNTH_EXTRA names a file of further synthesis constraints, such as the fast grade's.
SYNTH_EXTRA ?=
# FUNC_SDC_PARTS names the files that the functional constraints read from their folder, such as the grades'
# common part.
FUNC_SDC_PARTS ?=

# ITERATIONS=N synthesizes with that parameter in place of the RTL's default, for trials into their own folder.
ITERATIONS ?=
SYNTH_PARAMETERS := $(if $(ITERATIONS),ITERATIONS=$(ITERATIONS))
SYNTH_DIR ?= build/synth

include tools/tools.mk

# BUILD FOLDER

# build is a link into /var/cache on the team's machines and a plain folder elsewhere. A fresh cache leaves the
# link dangling, so its target is made first.
BUILD_READY := $(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; else mkdir -p build; fi)

# CONTENT STAMPS

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone when
# the content of its inputs changes and never for a date alone.
# The new stamp is written under a name of its own process and renamed into place, so that two makes running
# side by side never read or install half of one.
define write_stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1) /dev/null; echo '$(2)'; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS

.PHONY: synth
synth: $(SYNTH_DIR)/pec.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(RTL_FILES) $(FUNC_SDC) $(FUNC_SDC_PARTS) tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/pec.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	grep -q '^cells ' $(SYNTH_DIR)/synth.log

# LAYOUT

FLOW_WORK := $(CURDIR)/build/flow
STAGE_DIR := build/flow/stages
# FLOW_ARGS takes another flow configuration and variant, such as a speed grade's (scripts/grade.mk), and
# LAYOUT_DIRS the folders whose files every layout stage hashes.
FLOW_ARGS ?=
LAYOUT_DIRS ?= flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/pec.v $(FLOW_ARGS)

# Each layout stage hashes the files that the flow's settings name for it, the flow's other files, the
# constraints and the tool settings. The stage before it is an input as well.
FLOW_VARIABLES_floorplan := SDC_FILE FOOTPRINT FOOTPRINT_TCL IO_CONSTRAINTS MACRO_PLACEMENT MACRO_PLACEMENT_TCL \
  TAPCELL_TCL PDN_TCL ADDITIONAL_LEFS ADDITIONAL_LIBS \
  $(foreach step,SYNTH FLOORPLAN MACRO_PLACE TAPCELL PDN,PRE_$(step)_TCL POST_$(step)_TCL)
FLOW_VARIABLES_place := $(foreach step,GLOBAL_PLACE_SKIP_IO IO_PLACEMENT GLOBAL_PLACE RESIZE DETAIL_PLACE \
  REPAIR_TIMING_POST_PLACE,PRE_$(step)_TCL POST_$(step)_TCL)
FLOW_VARIABLES_cts := PRE_CTS_TCL POST_CTS_TCL
FLOW_VARIABLES_route := FASTROUTE_TCL \
  $(foreach step,GLOBAL_ROUTE DETAIL_ROUTE FILLCELL,PRE_$(step)_TCL POST_$(step)_TCL)
FLOW_VARIABLES_finish := $(foreach step,DENSITY_FILL FINAL_REPORT,PRE_$(step)_TCL POST_$(step)_TCL)
FLOW_VARIABLES_gds :=
LAYOUT_STAGES := floorplan place cts route finish gds
FLOW_VARIABLES := $(foreach stage,$(LAYOUT_STAGES),$(FLOW_VARIABLES_$(stage)))

flow_files = $(if $(strip $(1)),$$($(ORFS) $(addprefix print-,$(1)) | sed 's/^[A-Z_0-9]*: *//' | tr ' ' '\n' \
  | while read -r file; do if [ -f "$$file" ]; then realpath "$$file"; fi; done | sort -u))

define layout_stamp
@mkdir -p $(@D)
@own=$(call flow_files,$(FLOW_VARIABLES_$(1))); \
named=$(call flow_files,$(FLOW_VARIABLES)); \
others=$$(find $(addprefix $(CURDIR)/,$(LAYOUT_DIRS)) -type f ! -name '*.pyc' | sort | while read -r file; do \
  grep -qxF "$$file" <<< "$$named" || echo "$$file"; done); \
sha256sum $$own $$others $(SDC_FILES) tools/tools.mk $(2) /dev/null | sed "s| $(CURDIR)/| |" > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: $(LAYOUT_STAGES)
floorplan: $(STAGE_DIR)/floorplan.done
place: $(STAGE_DIR)/place.done
cts: $(STAGE_DIR)/cts.done
route: $(STAGE_DIR)/route.done
finish: $(STAGE_DIR)/finish.done
gds: $(STAGE_DIR)/gds.done

$(STAGE_DIR)/floorplan.sha256: $(SYNTH_DIR)/pec.v FORCE
	$(call layout_stamp,floorplan,$(SYNTH_DIR)/pec.v)
$(STAGE_DIR)/place.sha256: $(STAGE_DIR)/floorplan.done FORCE
	$(call layout_stamp,place,$(STAGE_DIR)/floorplan.sha256)
$(STAGE_DIR)/cts.sha256: $(STAGE_DIR)/place.done FORCE
	$(call layout_stamp,cts,$(STAGE_DIR)/place.sha256)
$(STAGE_DIR)/route.sha256: $(STAGE_DIR)/cts.done FORCE
	$(call layout_stamp,route,$(STAGE_DIR)/cts.sha256)
$(STAGE_DIR)/finish.sha256: $(STAGE_DIR)/route.done FORCE
	$(call layout_stamp,finish,$(STAGE_DIR)/route.sha256)
$(STAGE_DIR)/gds.sha256: $(STAGE_DIR)/finish.done FORCE
	$(call layout_stamp,gds,$(STAGE_DIR)/finish.sha256)

# The netlist enters the flow through SYNTH_NETLIST_FILES, so the flow's own synthesis step only copies it.
$(STAGE_DIR)/floorplan.done: $(STAGE_DIR)/floorplan.sha256
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	touch $@
$(STAGE_DIR)/place.done: $(STAGE_DIR)/place.sha256
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@
$(STAGE_DIR)/cts.done: $(STAGE_DIR)/cts.sha256
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@
$(STAGE_DIR)/route.done: $(STAGE_DIR)/route.sha256
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@
# The global routes alone, from the same inputs as the route stage, for a trial's reading before detailed
# routing. make route redoes them. The routed results are kept, because the same tree gives the same routes.
.PHONY: global-route
global-route: $(STAGE_DIR)/grt.done
$(STAGE_DIR)/grt.done: $(STAGE_DIR)/route.sha256
	$(ORFS) do-5_1_grt
	touch $@
$(STAGE_DIR)/finish.done: $(STAGE_DIR)/finish.sha256
	$(ORFS) clean_finish
	$(ORFS) do-finish
	touch $@
$(STAGE_DIR)/gds.done: $(STAGE_DIR)/gds.sha256
	$(ORFS) do-gds
	touch $@

# CHECKS

.PHONY: bench equivalence early check signoff

bench:
	mkdir -p build/bench
	for run in $(BENCH_PLUSARGS); do \
	  name=$${run//+/}; log=build/bench/$${name//[=,]/_}.log; \
	  $(SIM_RUN) $${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done

equivalence: $(SYNTH_DIR)/pec.v
	$(EQUIVALENCE_RUN) $(SYNTH_DIR)/pec.v build/equivalence$(if $(ITERATIONS),_it$(ITERATIONS)) $(SYNTH_DIR)/stages

EARLY_INPUT ?= $(SYNTH_DIR)/pec.v
early: $(EARLY_INPUT)
	signoff run signoff/pec.toml --early $(EARLY_INPUT) --out build/signoff_early

check:
	signoff validate signoff/pec.toml
	signoff run signoff/pec.toml --only lock,design,bench --out build/signoff_check

# The sign-off command, then the project's own checks of what it does not measure, for each release on its own
# database. make signoff takes release 1.6, the offered one, in each grade (eco/ready/ready.mk), and builds the
# databases of 1.1 and of the speed grades that its ECOs start from. The targets of the releases 1.0 to 1.5, which
# 1.6 supersedes (signoff-base, signoff-eco and signoff-GRADE), stay, so that their release commits' runs can be
# repeated. Every step runs, and a target fails if any of its steps failed. The views are built first, because
# sign-off holds the committed ones to them.
OWN_CHECKS := check-latency check-reset-x check-clock-gates check-postroute check-vt-mix check-floorplan-final trunk_report check-views \
  check-models

# SIGNOFF_ARGS takes --record or --release.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=

.PHONY: signoff-base signoff-eco
signoff:
	status=0; \
	for release in $(addprefix signoff-,$(READY_VARIANTS)); do $(MAKE) --no-print-directory $$release || status=1; done; \
	exit $$status

signoff-base: $(STAGE_DIR)/gds.done views
	status=0; \
	signoff run signoff/pec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

signoff-eco: $(STAGE_DIR)/gds.done
	status=0; \
	for step in eco eco-equivalence eco-views; do $(MAKE) --no-print-directory $$step || status=1; done; \
	signoff run signoff/pec_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in eco-checks check-narrow-proof check-narrow-lane-proof; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

.PHONY: check-vt-mix check-floorplan-final
FINAL_DEF := build/flow/results/asap7/$(TOP)/base/6_final.def

check-vt-mix: $(STAGE_DIR)/gds.done
	python3 scripts/check_vt_mix.py $(FINAL_DEF)

check-floorplan-final: $(STAGE_DIR)/gds.done
	python3 scripts/check_floorplan.py --after-tree $(FINAL_DEF)

# HAND-OFF VIEWS

include scripts/views.mk
include scripts/model_check.mk

# CONTINUOUS INTEGRATION

include scripts/ci.mk

# EQUIVALENCE OF THE ROUTED NETLIST AND THE ECO

include scripts/equivalence.mk

# LAYOUT REPORTS

include flow/layout.mk

# OWN CHECKS

include scripts/checks.mk
include scripts/postroute.mk
include scripts/records.mk
include scripts/power.mk

# RELEASE 1.1 ECO

include eco/eco.mk

# EXTRA BENCH AND MUTANT SURVIVORS

include tests/tests.mk

# RELEASE 1.2 FAST GRADE AND RELEASE 1.3 UPPER GRADE

include scripts/grade.mk
include fast/fast.mk
include upper/upper.mk
include top/top.mk
include peak/peak.mk
include eco/ready/ready.mk
include probe/probe.mk
