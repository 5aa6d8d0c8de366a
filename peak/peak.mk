# RELEASE 1.5: PEAK GRADE
#
# A new implementation of the 1.1 sources at 1474.56 MHz (constrained at 678.1 ps) in the 1.0 outline, pins and
# abstract. The grade's targets come from scripts/grade.mk; this file gives its parameters. Its functional
# constraints read the grades' common part (constraints/pec_grade_func.sdc), and its synthesis the grades'
# common synthesis constraints (tools/synth_grade.tcl) with the grade's setup uncertainty.

peak.core_ns := 0.6781
peak.dfe_ns := 1.3562
peak.synth_margin_ps ?= 80
peak.uncertainty_ps := 20.35
peak.synth_extra := tools/synth_grade.tcl
peak.sdc_parts := constraints/pec_grade_func.sdc
# The SRAM powers are stated at 1228.8 MHz and scale with the clock.
peak.sram_scale := 1.2

$(call grade,peak)

# SETUP ECO REPLAY
# A calibration before the grade's first run, not a release: the setup ECO at the grade's 15 ps target, run on
# the top grade's routed database (before fill) under the peak grade's constraints, where six stages are
# negative. Sign-off's slack check extracts the database before and after it, and the stage table reads those
# parasitics with the peak grade's constraints. The tables are build/peak/replay_before.txt and
# replay_after.txt.
PEAK_REPLAY := build/peak_replay
PEAK_REPLAY_RESULTS := build/flow/results/asap7/$(TOP)/peak_replay
.PHONY: peak-eco-replay
peak-eco-replay: $(call grade_sdc_dir,peak)/pec_func.sdc
	rm -rf $(PEAK_REPLAY) $(PEAK_REPLAY_RESULTS)
	mkdir -p $(PEAK_REPLAY)/constraints $(PEAK_REPLAY)/before $(PEAK_REPLAY)/after $(PEAK_REPLAY_RESULTS)
	cp $(call grade_sdc_dir,peak)/pec_func.sdc $(PEAK_REPLAY)/constraints/pec_func.sdc
	cp $(call grade_sdc_dir,peak)/pec_func.sdc $(PEAK_REPLAY_RESULTS)/5_1_grt.sdc
	cp $(call grade_results,top)/5_2_route.odb $(PEAK_REPLAY_RESULTS)/5_2_route.odb
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/peak/config.mk FLOW_VARIANT=peak_replay NUM_CORES=4 \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(call grade_dir,top)/synth/pec.v \
	  run RUN_SCRIPT=$(CURDIR)/scripts/eco_replay.tcl RUN_LOG_NAME_STEM=eco_replay > $(PEAK_REPLAY)/eco_replay.log 2>&1 \
	  || { tail -20 $(PEAK_REPLAY)/eco_replay.log; exit 1; }
	grep -E '^ECO setup' $(PEAK_REPLAY)/eco_replay.log
	cp $(call grade_results,top)/6_final.def $(PEAK_REPLAY)/before/6_final.def
	cp $(PEAK_REPLAY_RESULTS)/5_2_route.def $(PEAK_REPLAY)/after/6_final.def
	for side in before after; do \
	  signoff run signoff/pec_peak.toml -j $(SIGNOFF_JOBS) --only slack -D layout=$(PEAK_REPLAY)/$$side \
	    --out $(PEAK_REPLAY)/signoff_$$side > $(PEAK_REPLAY)/signoff_$$side.log 2>&1 || true; \
	  tail -3 $(PEAK_REPLAY)/signoff_$$side.log; \
	done
	$(call grade_routed_timing,peak,$(PEAK_REPLAY)/before/6_final.def,$(PEAK_REPLAY)/signoff_before,replay_before)
	$(call grade_routed_timing,peak,$(PEAK_REPLAY)/after/6_final.def,$(PEAK_REPLAY)/signoff_after,replay_after)
