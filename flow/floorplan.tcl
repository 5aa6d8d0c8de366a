source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set labels [pec_labels]
set plan [pec_plan $labels]
set dbu [dict get $plan dbu]
set channel [dict get $plan channel]
set half [expr { $channel / 2 }]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# OBSTACLES
# Each macro and its halo are cut out of the regions, so the halo stays a channel.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
}

# Cut rectangles out of one rectangle, slab by slab along x.
proc pec_subtract { box obstacles } {
  lassign $box x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if { $ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1 } {
      continue
    }
    lappend cuts [expr { max($ox0, $x0) }] [expr { min($ox1, $x1) }]
  }
  set cuts [lsort -integer -unique $cuts]
  set boxes {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set free [list [list $y0 $y1]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if { $ox1 <= $left || $ox0 >= $right } {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span a b
        if { $oy1 <= $a || $oy0 >= $b } {
          lappend next $span
          continue
        }
        if { $oy0 > $a } {
          lappend next [list $a $oy0]
        }
        if { $oy1 < $b } {
          lappend next [list $oy1 $b]
        }
      }
      set free $next
    }
    foreach span $free {
      lassign $span a b
      lappend boxes [list $left $a $right $b]
    }
  }
  return $boxes
}

# REGION OUTLINES
# Internal band edges give up half a channel each, for tree and repair buffers.
set outline(input) [dict get $plan input]
set outline(output) [dict get $plan output]
foreach lane {0 1 2} {
  lassign [dict get $plan lane$lane] x0 y0 x1 y1
  if { $y0 > $core_y0 } {
    set y0 [expr { $y0 + $half }]
  }
  if { $y1 < $core_y1 } {
    set y1 [expr { $y1 - $half }]
  }
  set outline(lane$lane) [list $x0 $y0 $x1 $y1]
}

# REGIONS AND GROUPS
foreach name {input lane0 lane1 lane2 output} {
  set region [odb::dbRegion_create $block pec_$name]
  $region setRegionType EXCLUSIVE
  foreach box [pec_subtract $outline($name) $obstacles] {
    odb::dbBox_create $region {*}$box
  }
  set group($name) [odb::dbGroup_create $region pec_$name]
  set members($name) 0
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $labels [$inst getName]] } {
    set name [dict get $labels [$inst getName]]
    $group($name) addInst $inst
    incr members($name)
  }
}

foreach name {input lane0 lane1 lane2 output} {
  if { $members($name) == 0 } {
    utl::error FLW 911 "Region $name has no instances: check the hierarchy names."
  }
  set boxes [pec_subtract $outline($name) $obstacles]
  lassign $outline($name) x0 y0 x1 y1
  utl::info FLW 912 [format "region %-6s %6d instances, %2d boxes, outline %.2f %.2f %.2f %.2f" \
    $name $members($name) [llength $boxes] [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}
