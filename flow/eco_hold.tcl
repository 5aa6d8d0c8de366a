# HOLD ECO ON THE ROUTED DATABASE
# The reset port's path into its synchronizer is timed against the mean arrival of the port registers, with a
# window of about 35 ps between setup at SS and hold at FF. The flow's timing of that path reads hold about
# 8 ps better and setup tighter than sign-off's extracted timing, so its hold repair stops short. One SLVT
# buffer ahead of the first stage moves about 7 ps (FF) from setup to hold.
set eco_loads {
  u_reset_sync_core.stage1$_DFF_P_/D reset_core_hold
}

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
foreach { pin_name label } $eco_loads {
  set pin [get_pins $pin_name]
  set old_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name eco_$label -net_name eco_$label
  if { [$old_net getWire] != "NULL" } {
    odb::dbWire_destroy [$old_net getWire]
  }
}

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(PEC_FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
