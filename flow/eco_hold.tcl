source [file join [file dirname [info script]] modes.tcl]

# HOLD ECO ON THE ROUTED DATABASE
# The reset port's path into its synchronizer is timed against the mean arrival of the port registers, with a
# window of about 30 ps between its maximum delay and hold at FF. The flow's timing of that path read hold
# 6 to 12 ps better than sign-off's extracted timing, and its repair stopped short. Where the flow's own hold
# slack there is under the target, one SLVT buffer ahead of the first stage moves about 7 ps (FF) of the
# window from the maximum delay to hold.
set eco_target 20.0
set eco_loads {
  u_reset_sync_core.stage1$_DFF_P_/D reset_core_hold
}

pec_load_modes -placement
set eco_needed {}
foreach { pin_name label } $eco_loads {
  set path [find_timing_paths -to [get_pins $pin_name] -path_delay min -group_path_count 1]
  set slack [get_property $path slack]
  puts [format "ECO hold %s: %.1f ps in the flow's timing, target %.1f ps" $pin_name $slack $eco_target]
  if { $slack < $eco_target } {
    lappend eco_needed $pin_name $label
  }
}
if { [llength $eco_needed] == 0 } {
  return
}
set eco_loads $eco_needed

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
