source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [pec_plan [pec_labels]]
set dbu [dict get $plan dbu]
set site_width [dict get $plan site_width]
set row_height [dict get $plan row_height]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# FIND THE TABLES
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master != "fakeram7_256x32" && $master != "fakeram7_64x28" } {
    continue
  }
  set name [pec_plain_name [$inst getName]]
  set lane [pec_lane_of $name]
  if { $lane < 0 || ![regexp {u_table\.u_macro$} $name] } {
    utl::error FLW 901 "Macro [$inst getName] is not a lane table."
  }
  if { $master == "fakeram7_256x32" } {
    set role width
  } elseif { [regexp {u_inl_rise} $name] } {
    set role rise
  } elseif { [regexp {u_inl_fall} $name] } {
    set role fall
  } else {
    utl::error FLW 902 "Cannot tell the converter of [$inst getName]."
  }
  if { [dict exists $tables $lane,$role] } {
    utl::error FLW 903 "Two tables for lane $lane $role."
  }
  dict set tables $lane,$role $inst
}
if { [dict size $tables] != 9 } {
  utl::error FLW 904 "Expected 9 lane tables, found [dict size $tables]."
}

# ORIENTATION
# Pins sit on the west edge. Of R0 and MX, take the one that brings the centre
# of the input pins closer to the middle of the lane band.
proc pec_input_pin_offset { master } {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc pec_orientation { master y band_center } {
  set offset [pec_input_pin_offset $master]
  set height [$master getHeight]
  set r0 [expr { abs($y + $offset - $band_center) }]
  set mx [expr { abs($y + $height - $offset - $band_center) }]
  if { $mx < $r0 } {
    return MX
  }
  return R0
}

proc pec_snap { value grid origin } {
  return [expr { $origin + round(double($value - $origin) / $grid) * $grid }]
}

# The router reaches the SRAM pins only where they lie on M4 tracks, so each
# table is moved up or down by less than a track pitch until they do, in the
# direction that keeps it inside the core.
proc pec_place_table { inst x y orientation } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin - track_pitch
  set pin ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set pin $iterm
      break
    }
  }
  set height [[$inst getMaster] getHeight]
  foreach attempt {first second} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -orientation $orientation -exact
    set box [$pin getBBox]
    set offset [expr { (([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch }]
    if { $offset == 0 } {
      break
    }
    set down [expr { $y - $offset >= [$core yMin] }]
    set up [expr { $y + $track_pitch - $offset + $height <= [$core yMax] }]
    if { $down && ($offset <= $track_pitch / 2 || !$up) } {
      set y [expr { $y - $offset }]
    } else {
      set y [expr { $y + $track_pitch - $offset }]
    }
  }
  if { $offset != 0 } {
    utl::error FLW 906 "The pins of [$inst getName] are off the M4 tracks."
  }
  $inst setPlacementStatus FIRM
}

# WIDTH MAP TABLES
# Lane 0 and lane 2 stand flush with the north and south core edges, lane 1 is
# centred on its band and set east of them, with a pin channel in between. The
# pair sits a little east of the lane middle because most of a lane's
# multiplies come before the table read.
set width_master [[dict get $tables 0,width] getMaster]
set width_w [$width_master getWidth]
set width_h [$width_master getHeight]
set pin_channel [expr { 200 * $site_width }]
lassign [dict get $plan lane0] lane_x0 - lane_x1 -
set pair_width [expr { 2 * $width_w + $pin_channel }]
set column_x [pec_snap [expr { $lane_x0 + 0.58 * ($lane_x1 - $lane_x0) - $pair_width / 2 }] $site_width $core_x0]
set column_x1 [pec_snap [expr { $column_x + $width_w + $pin_channel }] $site_width $core_x0]

foreach lane {0 1 2} {
  lassign [pec_box_center [dict get $plan lane$lane]] - band_center
  switch $lane {
    0 { set x $column_x ; set y [expr { $core_y1 - $width_h }] }
    1 {
      set x $column_x1
      set y [pec_snap [expr { $band_center - $width_h / 2 }] $row_height $core_y0]
    }
    2 { set x $column_x ; set y $core_y0 }
  }
  set inst [dict get $tables $lane,width]
  pec_place_table $inst $x $y [pec_orientation $width_master $y $band_center]
}

# CONVERTER TABLES
# The rise and fall tables stand one above the other near the east end of the
# lane, with a channel between them that both pin columns face.
set inl_master [[dict get $tables 0,rise] getMaster]
set inl_w [$inl_master getWidth]
set inl_h [$inl_master getHeight]
set inl_gap [expr { 16 * $row_height }]
set inl_x [pec_snap [expr { $lane_x1 - 80 * $site_width - $inl_w }] $site_width $core_x0]

foreach lane {0 1 2} {
  lassign [pec_box_center [dict get $plan lane$lane]] - band_center
  set fall_y [pec_snap [expr { $band_center + $inl_gap / 2 }] $row_height $core_y0]
  set rise_y [pec_snap [expr { $band_center - $inl_gap / 2 - $inl_h }] $row_height $core_y0]
  foreach role {fall rise} y [list $fall_y $rise_y] {
    set inst [dict get $tables $lane,$role]
    pec_place_table $inst $inl_x $y [pec_orientation $inl_master $y $band_center]
  }
}

foreach key [lsort [dict keys $tables]] {
  set inst [dict get $tables $key]
  set box [$inst getBBox]
  utl::info FLW 905 [format "%-8s %-50s %-3s %8.3f %8.3f %8.3f %8.3f" $key [$inst getName] \
    [$inst getOrient] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
