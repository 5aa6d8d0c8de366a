# DESIGN
# A placed database is timed with ideal clocks and placement parasitics. A routed one (CORNER_DEF) is loaded as
# sign-off loads one corner, with the tree propagated and the sign-off run's parasitics. A globally routed
# database of the layout flow (STAGE_DB) is read by the flow's own tool, the only one that reads it, with the
# tree propagated and the parasitics of its global routes.
if { [info exists ::env(CORNER_DEF)] } {
  source [file join [file dirname [info script]] load_corner.tcl]
} elseif { [info exists ::env(STAGE_DB)] } {
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(STAGE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  puts "PARASITICS global routes of $::env(STAGE_DB), clocks propagated"
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(STAGE_DEF)
  read_sdc $::env(STAGE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# STAGES
# The clocks are ideal here, so a stage that the tree later helps can read negative. The report records slack
# and fails only when a stage cannot be measured. Each stage is the set of data pins that its registers or table inputs present. A stage that matches no pin
# fails the report, so that a renamed register cannot drop out of it. Bus brackets in instance names do not
# survive a glob, so a pattern ending in a bare name takes only the instances whose name goes on with '['.
set stages {
  coefficients        {u_farrow_coef.phase_* u_farrow_coef.amplitude_*}
  phase_c2_mu         {g_lane*.u_lane.g_step*.u_phase_step.u_horner.c2_mu_*}
  phase_u             {g_lane*.u_lane.g_step*.u_phase_step.u_horner.u}
  phase_u_mu          {g_lane*.u_lane.g_step*.u_phase_step.u_horner.u_mu_*}
  phase_sum           {g_lane*.u_lane.g_step*.u_phase_step.u_horner.y}
  center_move         {g_lane*.u_lane.g_step*.u_phase_step.mu_out*}
  amplitude           {g_lane*.u_lane.u_amplitude.u_horner.*}
  width_address       {g_lane*.u_lane.u_width_map.u_table.u_macro/addr_in*}
  width_read          {g_lane*.u_lane.u_width_map.slope* g_lane*.u_lane.u_width_map.value}
  width_product       {g_lane*.u_lane.u_width_map.product_* g_lane*.u_lane.u_width_map.value_product*}
  width               {g_lane*.u_lane.u_width_map.width*}
  inl_address         {g_lane*.u_lane.u_inl_*.u_table.u_macro/addr_in*}
  inl_position        {g_lane*.u_lane.u_inl_*.position_read* g_lane*.u_lane.empty_delay*}
  inl_read            {g_lane*.u_lane.u_inl_*.slope* g_lane*.u_lane.u_inl_*.value}
  inl_product         {g_lane*.u_lane.u_inl_*.product_* g_lane*.u_lane.u_inl_*.value_product*}
  edge_word           {u_output.edge_*}
}

# CONES
# A cone is timed from its start registers to its end registers. The narrow filter of release 1.1 runs from the
# INL products through the correction and the narrow decision to the edge word registers.
set cones {
  narrow_filter       {g_lane*.u_lane.u_inl_*.product_* g_lane*.u_lane.u_inl_*.value_product*}  {u_output.edge_*}
}
if { [info exists ::env(STAGE_CONES)] && !$::env(STAGE_CONES) } {
  set cones {}
}

proc stage_pins { patterns direction } {
  set pins {}
  foreach pattern $patterns {
    set bare [regexp {\.[a-z_0-9]+$} $pattern bare_name]
    set glob $pattern
    if { [string first / $glob] < 0 } {
      append glob [expr { $bare ? "*/*" : "/*" }]
    }
    foreach pin [get_pins -quiet $glob] {
      if { $bare && [string first "$bare_name\[" [get_full_name $pin]] < 0 } {
        continue
      }
      if { [get_property $pin direction] == $direction && ![get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_stage { stage path } {
  if { [llength $path] == 0 } {
    puts "FAIL  $stage: no timed path"
    return 1
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "%-16s %10.1f  %s -> %s" $stage $slack $from $to]
  return 0
}

set failures 0
puts [format "%-16s %10s  %s" stage "slack ps" "worst path"]
foreach {stage patterns} $stages {
  set pins [stage_pins $patterns input]
  if { [llength $pins] == 0 } {
    puts "FAIL  $stage: no data pin matches $patterns"
    incr failures
    continue
  }
  incr failures [report_stage $stage [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
}

foreach {stage start end} $cones {
  set start_pins [stage_pins $start output]
  set end_pins [stage_pins $end input]
  if { [llength $start_pins] == 0 || [llength $end_pins] == 0 } {
    puts "FAIL  $stage: no pin matches $start or $end"
    incr failures
    continue
  }
  incr failures [report_stage $stage [find_timing_paths -from $start_pins -to $end_pins -path_delay max -group_path_count 1]]
}

if { $failures > 0 } {
  puts "STAGE TIMING FAIL: $failures stages"
  exit 1
}
puts "STAGE TIMING PASS"
