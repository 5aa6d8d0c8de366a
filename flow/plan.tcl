# NAMES
# Netlists may carry escaped brackets and '/' or '.' as the hierarchy divider.
proc pec_plain_name { name } {
  return [string map {"\\" "" "/" "."} $name]
}

proc pec_lane_of { name } {
  set name [pec_plain_name $name]
  if {
    [regexp {(?:^|\.)u_lane\[(\d)\]\.} $name -> lane]
    || [regexp {(?:^|\.)g_lane\[(\d)\]\.u_lane\.} $name -> lane]
    || [regexp {(?:^|\.)u_lane_?(\d)\.} $name -> lane]
  } {
    return $lane
  }
  return -1
}

proc pec_region_of { name } {
  set lane [pec_lane_of $name]
  if { $lane >= 0 } {
    return lane$lane
  }
  set name [pec_plain_name $name]
  if { [regexp {^u_output\.} $name] } {
    return output
  }
  if {
    [regexp {^(u_stream_rx|u_unpack|u_farrow_coef|u_config|u_tx_control|u_reset_sync_\w+)\.} $name]
  } {
    return input
  }
  return ""
}

# REGION OF EVERY CELL
# Synthesis keeps hierarchical names on registers and wrappers only. Every
# other cell goes with the registers that it feeds: its fan-in walk starts at
# each named cell and stops at registers and macros. Logic that feeds more
# than one region is shared, so it goes to the input strip. Clock gates and
# clock muxes stay free for the clock tree.
proc pec_labels { } {
  set block [ord::get_db_block]
  set labels [dict create]
  set reached [dict create]
  foreach inst [$block getInsts] {
    set region [pec_region_of [$inst getName]]
    if { $region == "" || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set labels [$inst getName] $region
    set stack [list $inst]
    while { [llength $stack] > 0 } {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$current getITerms] {
        if { [$iterm getIoType] != "INPUT" || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if { [$source getIoType] != "OUTPUT" } {
            continue
          }
          set driver [$source getInst]
          set name [$driver getName]
          if { [pec_region_of $name] != "" || [[$driver getMaster] isBlock]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$driver getMaster] getName]]
            || [regexp {^(u_gate_|u_clock_mux_)} [pec_plain_name $name]] } {
            continue
          }
          if { [dict exists $reached $name] && $region in [dict get $reached $name] } {
            continue
          }
          dict lappend reached $name $region
          lappend stack $driver
        }
      }
    }
  }
  dict for { name regions } $reached {
    if { [llength $regions] == 1 } {
      dict set labels $name [lindex $regions 0]
    } else {
      dict set labels $name input
    }
  }
  return $labels
}

# PLAN
# Every size is in database units. Strip widths follow the cell area that the
# netlist puts into each strip, at the floorplan's utilization.
proc pec_plan { labels } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]

  set utilization 0.56
  if { [info exists ::env(PEC_UTILIZATION)] } {
    set utilization $::env(PEC_UTILIZATION)
  }

  set area(input) 0.0
  set area(output) 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { ![dict exists $labels [$inst getName]] } {
      continue
    }
    set region [dict get $labels [$inst getName]]
    if { $region == "input" || $region == "output" } {
      set area($region) [expr { $area($region) + double([$master getWidth]) * [$master getHeight] }]
    }
  }

  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set height [expr { $y1 - $y0 }]
  set channel [expr { 8 * $row_height }]

  foreach region {input output} minimum {6.48 4.32} {
    set width [expr { $area($region) / ($utilization * $height) }]
    set width [expr { max($width, $minimum * $dbu) }]
    set strip($region) [expr { int(ceil($width / $site_width)) * $site_width }]
  }

  set band [expr { $height / 3 }]
  dict set plan dbu $dbu
  dict set plan core [list $x0 $y0 $x1 $y1]
  dict set plan channel $channel
  dict set plan site_width $site_width
  dict set plan row_height $row_height
  dict set plan input [list $x0 $y0 [expr { $x0 + $strip(input) }] $y1]
  dict set plan output [list [expr { $x1 - $strip(output) }] $y0 $x1 $y1]
  set lane_x0 [expr { $x0 + $strip(input) + $channel }]
  set lane_x1 [expr { $x1 - $strip(output) - $channel }]
  for { set lane 0 } { $lane < 3 } { incr lane } {
    set top [expr { $y1 - round($lane * $band) }]
    set bottom [expr { $y1 - round(($lane + 1) * $band) }]
    dict set plan lane$lane [list $lane_x0 $bottom $lane_x1 $top]
  }
  return $plan
}

proc pec_box_center { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

# Ports by their plain name, whether the netlist kept buses or split them.
proc pec_find_port { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [$block findBTerm [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  return $bterm
}

# CLOCK NETWORK
proc pec_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc pec_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

# Latest rising arrival at an instance pin, with the clocks as they are set.
proc pec_arrival { iterm } {
  set pin [get_pins "[pec_plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
