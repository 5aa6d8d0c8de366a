# HAND-OFF VIEWS

# VIEWS_SOURCE and VIEWS_DIR take another routed database and folder, such as the ECO's (eco/checks.mk).
# VIEWS_GENERATOR is the command named on the first line of the timing models. The abstract keeps its own line,
# because an ECO's abstract must equal the committed 1.0 file to the byte.
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SOURCE ?= build/flow/results/asap7/pec/base
VIEWS_GENERATOR ?= make views
# VIEWS_SDC_DIR holds the constraints of each mode as pec_MODE.sdc, such as the fast grade's copies.
VIEWS_SDC_DIR ?= constraints
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS ?= 3

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_VTS := LVT RVT SLVT
VIEWS_RAMS := fakeram7_256x32 fakeram7_64x28

VIEWS_LAYOUT := $(VIEWS_WORK)/layout/6_final.odb
VIEWS_DEF := $(VIEWS_WORK)/layout/6_final.def

VIEWS_FILES := pec.lef pec.v pec.gds pec_func.sdc pec_shift.sdc pec_pins.csv \
  $(foreach corner,$(VIEWS_CORNERS),pec_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pec_$(mode)_$(corner).lib))

VIEWS_RUN = env -u SCAN_EN_FREE VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
  $(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl

.PHONY: views check-views
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# The layout tool writes its own name and version on the first line of every file. The LEF and Liberty views are
# committed, so that line is replaced by the command that made the view, and the version stays in the tool notes.
views_stamp = sed -i -e '1{/generated-by:/d}' $(1) && sed -i -e '1i $(2)' $(1)

# LAYOUT COPY

# The flow may rewrite its results at any time. The final files are copied together and compared with the
# originals afterwards, so that a copy taken during a rerun fails here and not later as a mixed set.
VIEWS_FINAL := 6_final.odb 6_final.def 6_final.gds

$(VIEWS_WORK)/layout/copied: $(addprefix $(VIEWS_SOURCE)/,$(VIEWS_FINAL))
	mkdir -p $(@D)
	cp -p $^ $(@D)/
	for file in $(VIEWS_FINAL); do \
	  cmp -s $(VIEWS_SOURCE)/$$file $(@D)/$$file || { echo "$$file changed while copying, run again"; exit 1; }; \
	done
	touch $@

# LIBRARIES

# The ICG cells' clock arcs carry 'when: ENA or SE'. With scan_en held at 1 in shift, OpenSTA then passes no
# clock edge through a gate and leaves its registers out of the model. The run-time copy of each SEQ library
# drops that condition on the combinational arcs only, as sign-off does.
views_seq = $(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
views_libs = $(foreach vt,$(VIEWS_VTS), \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call views_seq,$(vt),$(1)) \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach ram,$(VIEWS_RAMS),$(VIEWS_LIB_DIR)/$(ram).lib)

$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_%: $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_%
	mkdir -p $(@D)
	awk '/timing_type : combinational/ { arc = 1; print; next } \
	  arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { arc = 0; print ""; next } \
	  { arc = 0; print }' $< > $@
	! cmp -s $< $@

# CONSTRAINTS

# write_timing_model can count a port's driving cell into every arc, and the top adds its own driver
# again. The models are therefore written from copies without set_driving_cell.
$(VIEWS_WORK)/pec_%_model.sdc: $(VIEWS_SDC_DIR)/pec_%.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_DIR)/pec_%.sdc: $(VIEWS_SDC_DIR)/pec_%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST

$(VIEWS_DIR)/pec.lef $(VIEWS_DIR)/pec.v &: $(VIEWS_WORK)/layout/copied flow/views.tcl scripts/views.mk
	VIEWS_STEP=abstract $(VIEWS_RUN) > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(call views_stamp,$(VIEWS_DIR)/pec.lef,# generated-by: make views (write_abstract_lef on 6_final.odb))

$(VIEWS_DIR)/pec.gds: $(VIEWS_WORK)/layout/copied
	cp $(VIEWS_WORK)/layout/6_final.gds $@

$(VIEWS_DIR)/pec_pins.csv: $(VIEWS_WORK)/layout/copied scripts/pin_order.py
	python3 scripts/pin_order.py $(VIEWS_DEF) -o $@

# PARASITICS AND TIMING MODELS

# ASAP7 ships one set of extraction rules, so the three SPEF files carry the same wiring. Each model is written
# in a session of its own, because with several corners loaded the fast model gets the slow clock-to-output.
VIEWS_RCX_RULES ?= $(VIEWS_PLATFORM)/rcx_patterns.rules

$(VIEWS_DIR)/pec_%.spef: $(VIEWS_WORK)/layout/copied flow/views.tcl
	VIEWS_STEP=parasitics VIEWS_CORNER=$* VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/parasitics_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/parasitics_$*.log; exit 1; }

define views_model
$(VIEWS_DIR)/pec_$(1)_$(2).lib: export VIEWS_LIBS = $(call views_libs,$(2))
$(VIEWS_DIR)/pec_$(1)_$(2).lib: $(VIEWS_DIR)/pec_$(2).spef $(VIEWS_WORK)/pec_$(1)_model.sdc $(call views_libs,$(2)) \
  flow/views.tcl scripts/views.mk
	VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_WORK)/pec_$(1)_model.sdc \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; exit 1; }
	$$(call views_stamp,$$@,/* generated-by: $(VIEWS_GENERATOR) (write_timing_model for $(1) at $(2)) */)
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# CHECKS

check-views: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) --constraints $(VIEWS_SDC_DIR)

# The check must fail on a LEF that lacks a port. The copy drops tx_on and links every other view.
VIEWS_FAULT := $(VIEWS_WORK)/fault

.PHONY: check-views-fault
check-views-fault: views
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_FAULT)/$$file; done
	rm $(VIEWS_FAULT)/pec.lef
	awk '/^ *PIN tx_on$$/ { skip = 1 } !skip { print } /^ *END tx_on$$/ { skip = 0 }' $(VIEWS_DIR)/pec.lef > $(VIEWS_FAULT)/pec.lef
	! python3 scripts/check_views.py --views $(VIEWS_FAULT) --def $(VIEWS_DEF) > $(VIEWS_FAULT)/check.log
	grep -x 'FAIL: $(VIEWS_FAULT)/pec.lef: port tx_on is not a PIN' $(VIEWS_FAULT)/check.log

# COMMITTED VIEWS

# The abstract, the timing models and the pin table are what an integrator takes without running the flow, so
# they are committed under views/. They are copied only once the views and the models have passed their checks,
# and sign-off holds each committed file to the one just built here.
VIEWS_COMMITTED := pec.lef pec_pins.csv \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pec_$(mode)_$(corner).lib))

.PHONY: views-commit
views-commit: check-views check-models
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
