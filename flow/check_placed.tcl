set failures 0
proc verdict { ok group message { names {} } } {
  global failures
  if { [llength $names] > 0 } {
    set shown [lrange $names 0 4]
    if { [llength $names] > 5 } {
      lappend shown "..."
    }
    append message " ([llength $names]: [join $shown {, }])"
  }
  if { $ok } {
    puts "PASS  $group: $message"
  } else {
    puts "FAIL  $group: $message"
    incr failures
  }
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The kit's libraries put timing groups on output pins, with a warning for each.
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] macros "[llength $macros] block instances"

# The DEF reader gives a FIXED component the status FIRM, so either passes. The kit's manufacturing grid is one
# DEF unit, so the origin is also held to the site pitch in x. The north tables stand flush with the core's top
# edge, off the row pitch, so y is held to the manufacturing grid alone.
set unfixed {}
set outside {}
set off_grid {}
set crowded {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIXED FIRM LOCKED } } {
    lappend unfixed "$name ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside $name
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_width } {
    lappend off_grid $name
  }
  foreach other [lrange $macros [expr { [lsearch -exact $macros $inst] + 1 }] end] {
    set near [$other getBBox]
    if { [$near xMax] > [$box xMin] - $halo_x && [$near xMin] < [$box xMax] + $halo_x
      && [$near yMax] > [$box yMin] - $halo_y && [$near yMin] < [$box yMax] + $halo_y } {
      lappend crowded "$name, [$other getName]"
    }
  }
}
verdict [expr { [llength $unfixed] == 0 }] macros "every block instance is FIXED" $unfixed
verdict [expr { [llength $outside] == 0 }] macros "every block instance lies inside the core" $outside
verdict [expr { [llength $off_grid] == 0 }] macros \
  "every block instance is on the manufacturing grid and the site pitch" $off_grid
verdict [expr { [llength $crowded] == 0 }] macros \
  "no block instance lies within another's halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um" $crowded

set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
      && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y } {
      lappend intruders "[$inst getName] by [$macro getName]"
      break
    }
  }
}
verdict [expr { [llength $intruders] == 0 }] macros "no cell lies in a macro halo" $intruders

set placement_failed [catch { check_placement -verbose } placement_error]
verdict [expr { !$placement_failed }] macros "check_placement is clean" \
  [expr { $placement_failed ? [list $placement_error] : {} }]

# SUPPLY
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" } {
      set supply VDD
    } elseif { $type == "GROUND" } {
      set supply VSS
    } else {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != $supply } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $open] == 0 }] supply "every supply pin is on VDD or VSS" $open

foreach supply { VDD VSS } {
  set grid_failed [catch { check_power_grid -net $supply } grid_error]
  verdict [expr { !$grid_failed }] supply "check_power_grid -net $supply" \
    [expr { $grid_failed ? [list $grid_error] : {} }]
}

# CONSTRAINTS
set sdc $::env(CHECK_SDC)
set sdc_failed [tee -variable sdc_log [list catch [list read_sdc $sdc] ::sdc_error]]
verdict [expr { !$sdc_failed }] objects "$sdc reads without error" [expr { $sdc_failed ? [list $::sdc_error] : {} }]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
verdict [expr { [llength $unmatched] == 0 }] objects "every object that $sdc names exists" $unmatched

tee -variable setup_log -quiet { check_setup -verbose }
set findings {}
set heading ""
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> heading] } {
    dict set findings $heading {}
  } elseif { $heading != "" && [regexp {^\s+(\S+)} $line -> name] } {
    dict lappend findings $heading $name
  }
}

# A clock input of the other mode has no input delay here. It passes when this mode's constants keep it
# from every register and output.
set endpoints [concat [all_registers -data_pins] [all_registers -clock_pins] [all_outputs]]
dict for { heading names } $findings {
  if { [string match "*missing set_input_delay*" $heading] } {
    set live {}
    foreach name $names {
      if { [llength [find_timing_paths -from [get_ports $name] -to $endpoints -unconstrained]] > 0 } {
        lappend live $name
      } else {
        puts "INFO  constrained: $name has no input delay and reaches no register or output in this mode"
      }
    }
    verdict [expr { [llength $live] == 0 }] constrained "every live input has an input delay" $live
  } else {
    verdict 0 constrained $heading $names
  }
}
if { [dict size $findings] == 0 } {
  verdict 1 constrained "check_setup finds nothing"
}

# NETLIST
if { [info exists ::env(PLACED_NETLIST)] && $::env(PLACED_NETLIST) != "" } {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in { CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL }
      || [string match ENDCAP* [$master getType]] || [llength [get_lib_cells -quiet */[$master getName]]] == 0 } {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
  puts "INFO  netlist $::env(PLACED_NETLIST) without [join $physical {, }]"
}

if { $failures > 0 } {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: every check passed"
