# CEILING PROBE AT 1536 MHz
#
# One attempt at the step beyond the peak grade, 12.5 x 122.88 MHz, constrained at 651.0 ps (4608.29 Mpulse/s
# on the bench), to record what the locked RTL lacks there. It is derived as the peak grade is: the 1.1 sources,
# the grades' common constraints and synthesis at high effort, the peak grade's flow configuration (with the
# setup ECO at 15 ps) in the 1.0 outline, in the flow variant probe. It has no configuration or limits file, is
# not signed off or released, and is in no grade list, make ci or make signoff. The floorplan check's
# utilization bound does not bind it; its netlist's utilization is recorded instead.
#
#   make probe-stage-timing        placed table at ideal clocks
#   make probe-stage-timing-grt    the tree and the global routes, and the table after global routing
#   make probe-gds                 detailed routing with the setup ECO, fill and GDS
#   make probe-stage-timing-routed the routed tables before and after the ECO
#   make probe-paths               the worst setup (SS) and hold (FF) paths of the routed probe, ports included
#
# The routed tables read the probe's constraints on sign-off's parasitics. Sign-off's slack check extracts each
# DEF under the peak grade's configuration, whose parasitics do not depend on the clock; its verdict and slack
# figures are the peak grade's constraints' and are not the probe's result.

probe.core_ns := 0.651
probe.dfe_ns := 1.302
probe.synth_margin_ps ?= 80
probe.uncertainty_ps := 19.53
probe.synth_extra := tools/synth_grade.tcl
probe.sdc_parts := constraints/pec_grade_func.sdc
probe.config := peak/config.mk
# Six threads, so that the probe runs beside the grade on this machine's 15 cores; runs repeat at a fixed count.
probe.threads := 6

$(call grade_probe,probe)

.PHONY: probe-stage-timing-routed
probe-stage-timing-routed: $(call grade_sdc_dir,probe)/pec_func.sdc
	for side in pre_eco routed; do \
	  mkdir -p $(call grade_dir,probe)/$$side/layout; \
	  def=$(call grade_results,probe)/$$( [ $$side = routed ] && echo 6_final.def || echo 5_2_route_pre_eco.def ); \
	  cp $$def $(call grade_dir,probe)/$$side/layout/6_final.def; \
	  signoff run signoff/pec_peak.toml -j $(SIGNOFF_JOBS) --only slack -D layout=$(call grade_dir,probe)/$$side/layout \
	    --out $(call grade_dir,probe)/$$side/signoff > $(call grade_dir,probe)/$$side/signoff.log 2>&1 || true; \
	  test -s $(call grade_dir,probe)/$$side/signoff/parasitics/SS.spef; \
	done
	$(call grade_routed_timing,probe,$(call grade_dir,probe)/pre_eco/layout/6_final.def,$(call grade_dir,probe)/pre_eco/signoff,stage_timing_pre_eco)
	$(call grade_routed_timing,probe,$(call grade_dir,probe)/routed/layout/6_final.def,$(call grade_dir,probe)/routed/signoff,stage_timing_routed)

# The worst setup path at SS and hold path at FF of the routed probe, ports included, with the probe's
# constraints on the same parasitics (runs/probe/).
.PHONY: probe-paths
probe-paths: $(call grade_sdc_dir,probe)/pec_func.sdc
	$(MAKE) --no-print-directory RECORDS_DEF=$(call grade_dir,probe)/routed/layout/6_final.def \
	  RECORDS_SIGNOFF=$(call grade_dir,probe)/routed/signoff RECORDS_OUT=runs/probe \
	  RECORDS_WORK=$(call grade_dir,probe)/records RECORDS_SDC_DIR=$(call grade_sdc_dir,probe) \
	  RECORDS_PATHS="func_SS_setup func_FF_hold" PATHS_OTHER_CONSTRAINTS="the peak grade's constraints" records-timing
