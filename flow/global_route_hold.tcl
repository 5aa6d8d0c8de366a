source [file join [file dirname [info script]] modes.tcl]

# The flow's repair at global route times the functional mode alone, and
# routed parasitics moved shift hold at the synchronizers by 10 ps, so hold is
# repaired again on the global routes with both modes loaded.
global_route -start_incremental
pec_load_modes -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
