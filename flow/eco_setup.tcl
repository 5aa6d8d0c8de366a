source [file join [file dirname [info script]] modes.tcl]

# SETUP ECO ON THE ROUTED DATABASE
# Stages within a few picoseconds of the period are judged on routed wires, so the repair reads parasitics
# extracted from this database with the platform's rules. Cells are sized, swapped in
# threshold voltage and buffered on the failing paths. A swap within a footprint keeps the pins in place. Cells
# that grew or are new are legalized with every other cell locked, and only nets whose pins changed or moved are
# routed again, so the rest of the routing stays as it is.
set eco_spef $::env(RESULTS_DIR)/5_eco_setup.spef
set block [ord::get_db_block]

proc eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(PEC_SETUP_ECO_RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc eco_report { label } {
  puts [format "ECO setup %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
}

# Net pins by instance and terminal name, so that a change of driver, load or buffer shows.
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# TIMING
pec_load_modes -placement
set_dont_use $::env(PEC_SETUP_ECO_DONT_USE)
define_process_corner -ext_model_index 0 X
eco_extract $eco_spef
eco_report before
write_def $::env(RESULTS_DIR)/5_2_route_pre_eco.def

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco_net_pins $block]

global_route -start_incremental

# REPAIR
repair_timing -setup -setup_margin $::env(PEC_SETUP_ECO_MARGIN) -repair_tns 100 \
  -max_passes $::env(PEC_SETUP_ECO_PASSES) -skip_gate_cloning -verbose

# LEGALIZATION
# Only cells that changed footprint or are new may move.
set moved [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    dict set moved $name 1
    continue
  }
  set old [[ord::get_db] findMaster [dict get $masters_before $name]]
  set master [$inst getMaster]
  if { [$old getName] eq [$master getName] } {
    continue
  }
  if { [$old getWidth] != [$master getWidth] } {
    dict set moved $name 1
  } else {
    incr swapped
  }
}
puts "ECO setup: $swapped cells swapped within their footprint, [dict size $moved] cells resized or added"

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set pins_after [eco_net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      if { [dict exists $moved [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO setup: $rerouted routed nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

eco_extract $eco_spef
eco_report after
