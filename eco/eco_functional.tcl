source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(PEC_ECO_PATCH)

proc setting_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set db [ord::get_db]
set block [ord::get_db_block]

# LOCK THE START
# Every start cell keeps its place. Only the patch's cells are legalized.
remove_fillers

set start_status {}
foreach inst [$block getInsts] {
  lappend start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "NONE" && [$inst getPlacementStatus] != "UNPLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# NEW NETS AND CELLS
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}

set new_cells {}
foreach { name master_name connections } $eco_new_cells {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net_name } $connections {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}

# CHANGED REGISTER INPUTS
# The old next-state net keeps its driver and now feeds the patch, so its wires are redone.
set touched_nets {}
foreach { register pin net_name } $eco_register_pins {
  set inst [$block findInst $register]
  if { $inst == "NULL" } {
    error "no register $register"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend touched_nets $old_net
}

foreach name $eco_dead_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend touched_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

global_connect

# SEED PLACES
# Each new cell starts at the mean of the placed pins on its nets, repeated so that cells fed only by
# other new cells move toward their placed neighbours.
proc pec_pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The strip east of the last M9 straps (VDD at 140.76 um, VSS at 137.16 um) is fed only sideways, and
# the output region's clock tree runs there. Only the cells that drive the edge word registers are
# seeded in it. The rest of the filter is held west of PEC_ECO_EAST_LIMIT, beside the INL terms that
# feed it.
set east_limit [expr { int([setting_or PEC_ECO_EAST_LIMIT 1e9] * [$block getDbUnitsPerMicron]) }]
set register_drivers {}
foreach { register pin net_name } $eco_register_pins {
  lappend register_drivers [[[$block findNet $net_name] getFirstOutput] getInst]
}

# A gate that drives an edge word register starts on the register, so that its short net to the D pin
# runs beside the register's clock pin and not along the output region's clock wires.
set places [dict create]
foreach { register pin net_name } $eco_register_pins {
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  dict set places [$driver getName] [pec_pin_center [[$block findInst $register] findITerm $pin]]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $places [$neighbour getName]] } {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif { [$neighbour getPlacementStatus] == "LOCKED" } {
          lassign [pec_pin_center $other] x y
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $inst in $register_drivers } {
      continue
    }
    if { $count > 0 } {
      set x [expr { $sum_x / $count }]
      if { $inst ni $register_drivers && $x > $east_limit } {
        set x $east_limit
      }
      dict set places [$inst getName] [list $x [expr { $sum_y / $count }]]
    }
  }
}

foreach inst $new_cells {
  if { ![dict exists $places [$inst getName]] } {
    error "no place for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# The outermost columns at the east edge are the farthest from every strap, so the patch is kept out of
# them while it is legalized. The blockage is removed again afterwards.
set keepout_x [setting_or PEC_ECO_EAST_KEEPOUT ""]
set keepout {}
if { $keepout_x != "" } {
  set core [$block getCoreArea]
  set keepout [odb::dbBlockage_create $block [expr { int($keepout_x * [$block getDbUnitsPerMicron]) }] \
    [$core yMin] [$core xMax] [$core yMax]]
}

detailed_placement
if { $keepout != {} } {
  odb::dbBlockage_destroy $keepout
}
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_cell_*]] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "ECO setup through the patch at placement: %.1f ps" \
  [get_property [find_timing_paths -through [get_pins -of_objects [get_cells eco1_cell_*]] -path_delay max] slack]]

orfs_write_db $::env(RESULTS_DIR)/eco_1_place.odb

if { [info exists ::env(PEC_ECO_STOP_AT_PLACEMENT)] && $::env(PEC_ECO_STOP_AT_PLACEMENT) } {
  exit
}

# ROUTING
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# RELEASE THE START
foreach { name status } $start_status {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [$inst getPlacementStatus] == "LOCKED" && $status != "LOCKED" } {
    $inst setPlacementStatus $status
  }
}

orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
