# RECORDS FROM THE ROUTED LAYOUT

# Pictures, worst timing paths and the trunk report, read from the routed DEF. Sign-off's parasitics and reports
# are used only where its run read that same DEF; otherwise the layout is extracted afresh and nothing is compared.
RECORDS_RESULTS ?= build/flow/results/asap7/$(TOP)/base
RECORDS_DEF ?= $(RECORDS_RESULTS)/6_final.def
RECORDS_SIGNOFF ?= build/signoff/$(TOP)
RECORDS_PARASITICS ?= $(RECORDS_SIGNOFF)/parasitics
RECORDS_OUT ?= runs
RECORDS_WORK ?= build/records
RECORDS_LAYOUT_WIDTH ?= 560
RECORDS_CLOCK_WIDTH ?= 800
RECORDS_SDC_DIR ?= constraints
# RECORDS_NAME starts each picture's name. With RECORDS_MARK_PREFIX, the cells whose names start with it, such as
# an ECO's, are highlighted on a third picture.
RECORDS_NAME ?= pec
RECORDS_MARK_PREFIX ?=
RECORDS_PICTURES = $(addprefix $(RECORDS_OUT)/$(RECORDS_NAME)_,routed.png clock_trunk.png \
  $(if $(RECORDS_MARK_PREFIX),marked.png))

.PHONY: records records-pictures records-timing records-trunk

records: records-pictures records-timing records-trunk

# PICTURES
# The GUI exits with 0 even after an error, so the log's last line is checked.
records-pictures:
	mkdir -p $(RECORDS_WORK) $(RECORDS_OUT)
	rm -f $(RECORDS_PICTURES)
	PICTURE_DEF=$(abspath $(RECORDS_DEF)) PICTURE_LAYOUT=$(abspath $(RECORDS_OUT)/$(RECORDS_NAME)_routed.png) \
	  PICTURE_CLOCK=$(abspath $(RECORDS_OUT)/$(RECORDS_NAME)_clock_trunk.png) PICTURE_LAYOUT_WIDTH=$(RECORDS_LAYOUT_WIDTH) \
	  PICTURE_MARK_PREFIX=$(RECORDS_MARK_PREFIX) PICTURE_MARKED=$(abspath $(RECORDS_OUT)/$(RECORDS_NAME)_marked.png) \
	  PICTURE_CLOCK_WIDTH=$(RECORDS_CLOCK_WIDTH) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads 1 scripts/layout_pictures.tcl \
	  > $(RECORDS_WORK)/pictures.log 2>&1 || true
	grep -E '^(TAP|TRUNK|MARKED|NOTE|ERROR)' $(RECORDS_WORK)/pictures.log || tail -20 $(RECORDS_WORK)/pictures.log
	tail -1 $(RECORDS_WORK)/pictures.log | grep -qx 'PICTURES WRITTEN'
	ls -l $(RECORDS_PICTURES)

# WORST PATHS
# One session for each mode and corner, as sign-off loads them.
RECORDS_PATHS := func_SS_setup func_FF_hold shift_FF_hold

records-timing: $(addprefix records-timing-,$(RECORDS_PATHS))

records-timing-%:
	mkdir -p $(RECORDS_WORK) $(RECORDS_OUT)
	CORNER=$(word 2,$(subst _, ,$*)) CORNER_DEF=$(RECORDS_DEF) CORNER_SDC=$(RECORDS_SDC_DIR)/pec_$(word 1,$(subst _, ,$*)).sdc \
	  CORNER_SPEF=$(RECORDS_PARASITICS)/$(word 2,$(subst _, ,$*)).spef CORNER_SIGNOFF=$(RECORDS_SIGNOFF) \
	  CORNER_WORK=$(RECORDS_WORK)/$* PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CHECK=$(word 3,$(subst _, ,$*)) \
	  PATHS_OUT=$(RECORDS_OUT)/timing_$*.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/timing_paths.tcl > $(RECORDS_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(RECORDS_WORK)/timing_$*.log; tail -3 $(RECORDS_OUT)/timing_$*.txt; exit 1; }
	tail -2 $(RECORDS_OUT)/timing_$*.txt

# TRUNK REPORT
records-trunk:
	mkdir -p $(RECORDS_OUT)
	python3 scripts/trunk_report.py --def $(RECORDS_DEF) --parasitics $(RECORDS_PARASITICS) \
	  --signoff $(RECORDS_SIGNOFF) --sdc $(RECORDS_SDC_DIR)/pec_func.sdc --work $(RECORDS_WORK)/trunk \
	  --out $(RECORDS_OUT)/trunk_report.txt
