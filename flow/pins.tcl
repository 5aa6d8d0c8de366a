source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc pec_bit { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

# Ports matching a pattern, highest bit first.
proc pec_ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [pec_plain_name [$bterm getName]]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -command { apply { { a b } { expr { [pec_bit $b] - [pec_bit $a] } } } } $names]
}

proc pec_interleave { first second } {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# Even spacing on the track grid between two heights, first name at the top.
proc pec_place_column { names x y_low y_high } {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr { ($y_high - $y_low) / ($count + 1) }]
  set index 1
  foreach name $names {
    set y [expr { $y_high - $index * $step }]
    set y [expr { $track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch }]
    place_pin -pin_name [[pec_find_port $name] getName] -layer M4 -location [list $x $y] \
      -pin_size {0.096 0.024} -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# North to south: upper stream half, upper scan chains, stream control,
# clocks and resets at the middle, test control, lower scan chains, lower
# stream half.
set scan_in [pec_ports scan_in*]
set scan_out [pec_ports scan_out*]
set half [expr { [llength $scan_in] / 2 }]
set data [pec_ports s_axis_tdata*]
set data_half [expr { [llength $data] / 2 }]

set west {}
lappend west {*}[lrange $data 0 [expr { $data_half - 1 }]]
lappend west {*}[pec_interleave [lrange $scan_in 0 [expr { $half - 1 }]] [lrange $scan_out 0 [expr { $half - 1 }]]]
lappend west s_axis_tvalid s_axis_tuser s_axis_tready rst_dfe_n
lappend west clk_dfe clk_core scan_clk
lappend west rst_core_n tx_on test_mode scan_en
lappend west {*}[pec_interleave [lrange $scan_in $half end] [lrange $scan_out $half end]]
lappend west {*}[lrange $data $data_half end]

set east {}
foreach lane {0 1 2} {
  set lane_pins($lane) {}
  set low [expr { 24 * $lane }]
  for { set bit [expr { $low + 23 }] } { $bit >= $low } { incr bit -1 } {
    lappend lane_pins($lane) "edge_code\[$bit\]"
  }
  lappend lane_pins($lane) "edge_suppress\[$lane\]"
  lappend east {*}$lane_pins($lane)
}

# Every port must be on exactly one list.
set placed [concat $west $east]
foreach bterm [$block getBTerms] {
  set name [pec_plain_name [$bterm getName]]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 921 "Port $name has no side."
  }
}
foreach name $placed {
  if { [pec_find_port $name] == "NULL" } {
    utl::error FLW 922 "Port $name is missing from the netlist."
  }
}

set core_low [expr { [$core yMin] / double($dbu) }]
set core_high [expr { [$core yMax] / double($dbu) }]
pec_place_column $west [expr { [$die xMin] / double($dbu) }] $core_low $core_high

# EAST EDGE
# Each lane's edge word faces its own band, lane 0 at the north.
set plan [pec_plan [pec_labels]]
foreach lane {0 1 2} {
  lassign [dict get $plan lane$lane] - y0 - y1
  pec_place_column $lane_pins($lane) [expr { [$die xMax] / double($dbu) }] \
    [expr { $y0 / double($dbu) }] [expr { $y1 / double($dbu) }]
}

utl::info FLW 923 "Placed [llength $west] west and [llength $east] east pins on M4."
