# SETUP ECO REPLAY
# The setup ECO of the layout flow (POST_DETAIL_ROUTE_TCL, flow/eco_setup.tcl) run on a routed database of
# another run, under the constraints of the flow variant that runs this script: the flow's detailed-route step
# without the routing. The database and its constraints are copied into the variant's results first
# (peak/peak.mk, make peak-eco-replay). The result is written as DEF for sign-off's extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(POST_DETAIL_ROUTE_TCL)
write_def $::env(RESULTS_DIR)/5_2_route.def
