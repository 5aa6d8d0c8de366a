suppress_message STA 1212
source [file join [file dirname [info script]] load_corner.tcl]
report_parasitic_annotation -report_unannotated

set block [ord::get_db_block]

proc plain { name } {
  return [string map {"\\" ""} $name]
}

proc pin_of { iterm } {
  return [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc arrival { iterm } {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [expr { [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }]
}

# Register and SRAM clock pins below a net, through buffers.
proc sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend nets [[output_of $inst] getNet]
      } elseif { [is_register $inst] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

proc figure { name value } {
  puts [format "FIGURE %s %.2f" $name $value]
}

# TAPS
set taps {lane0 u_gate_lane0.u_icg CLK lane1 u_gate_lane1.u_icg CLK lane2 u_gate_lane2.u_icg CLK
  output u_gate_out.u_icg CLK input clock_input_tap A}
foreach { region name pin } $taps {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts "ERROR tap $name is missing"
    exit 1
  }
  set tap($region) [$inst findITerm $pin]
  figure tap_${region}_ps [arrival $tap($region)]
  set below($region) [sinks_below [[output_of $inst] getNet]]
}

# REGIONS
set all {}
foreach region {input lane0 lane1 lane2 output} {
  set times [lmap iterm $below($region) { arrival $iterm }]
  figure sinks_${region} [llength $times]
  figure insertion_${region}_min_ps [tcl::mathfunc::min {*}$times]
  figure insertion_${region}_max_ps [tcl::mathfunc::max {*}$times]
  lappend all {*}$times
}
set core_mean [mean $all]
figure core_mean_ps $core_mean

# CLK_DFE AGAINST CLK_CORE AT THE UNPACK REGISTERS
set dfe_root [[output_of [$block findInst u_clock_mux_dfe.u_mux]] getNet]
set dfe_times [lmap iterm [sinks_below $dfe_root] { arrival $iterm }]
set unpack {}
foreach iterm $below(input) {
  if { [string match u_unpack.* [plain [[$iterm getInst] getName]]] } {
    lappend unpack [arrival $iterm]
  }
}
set dfe_mean [mean $dfe_times]
figure dfe_sinks [llength $dfe_times]
figure dfe_min_ps [tcl::mathfunc::min {*}$dfe_times]
figure dfe_max_ps [tcl::mathfunc::max {*}$dfe_times]
figure dfe_mean_ps $dfe_mean
figure unpack_mean_ps [mean $unpack]

# GATED SHARE
set gated 0
foreach region {lane0 lane1 lane2 output} {
  foreach iterm $below($region) {
    incr gated [expr { ![[[$iterm getInst] getMaster] isBlock] }]
  }
}
set flops 0
foreach inst [$block getInsts] {
  incr flops [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
figure flops $flops
figure gated_flops $gated

# PORT REGISTERS
# Registers that a port reaches or that reach a port, through buffers and
# inverters, each against the mean arrival of its own clock.
proc port_registers { port } {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $port]
  set nets [list [$bterm getNet]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [$net getName] in $seen } {
      continue
    }
    lappend seen [$net getName]
    if { [$bterm getIoType] == "INPUT" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] != "INPUT" } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          lappend found $inst
        } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          lappend nets [[output_of $inst] getNet]
        }
      }
    } else {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [is_register $inst] } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  return $found
}

set worst 0.0
set worst_name ""
set count 0
foreach bterm [$block getBTerms] {
  set port [plain [$bterm getName]]
  if { ![regexp {^(tx_on|s_axis_|edge_|scan_in|scan_out)} $port] } {
    continue
  }
  foreach inst [port_registers [$bterm getName]] {
    set iterm [$inst findITerm CLK]
    set time [arrival $iterm]
    set mean [expr { [string match u_stream_rx.* [plain [$inst getName]]] ? $dfe_mean : $core_mean }]
    if { abs($time - $mean) > abs($worst) } {
      set worst [expr { $time - $mean }]
      set worst_name "[plain [$inst getName]] ($port)"
    }
    incr count
  }
}
figure port_registers $count
figure port_offset_ps $worst
puts "WORST_PORT_REGISTER $worst_name"

# ENABLE PATHS
# The enable register of a gate is the register in the fan-in of its ENA pin
# that reaches no other gate. The core reset, ORed in at every gate, reaches
# all four.
set gates {lane0 u_gate_lane0.u_icg lane1 u_gate_lane1.u_icg lane2 u_gate_lane2.u_icg output u_gate_out.u_icg}
foreach { region name } $gates {
  set fanin($region) {}
  foreach pin [get_fanin -to [get_pins $name/ENA] -startpoints_only -only_cells -flat] {
    lappend fanin($region) [get_full_name $pin]
  }
}
foreach { region name } $gates {
  set own {}
  foreach cell $fanin($region) {
    set shared 0
    foreach { other unused } $gates {
      incr shared [expr { $other != $region && $cell in $fanin($other) }]
    }
    if { !$shared } {
      lappend own $cell
    }
  }
  if { [llength $own] != 1 } {
    puts "ERROR gate $name has [llength $own] enable registers ($own)"
    exit 1
  }
  set register [lindex $own 0]

  # A path end is valid only until the next search, so its figures are taken at once.
  set worst [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
  if { $worst == "" } {
    puts "ERROR no setup path to $name/ENA"
    exit 1
  }
  figure enable_${region}_slack_ps [get_property $worst slack]
  puts "ENABLE_WORST_FROM $region [get_full_name [get_property $worst startpoint]]"
  set path [lindex [find_timing_paths -from [get_cells $register] -to [get_pins $name/ENA] -path_delay max] 0]
  if { $path == "" } {
    puts "ERROR no setup path from $register to $name/ENA"
    exit 1
  }
  figure enable_${region}_register_slack_ps [get_property $path slack]
  puts "ENABLE_REGISTER $region $register"
  figure enable_${region}_gate_clock_ps [get_property [get_pins $name/CLK] arrival_max_rise]
  figure enable_${region}_register_clock_ps [get_property [get_pins $register/CLK] arrival_max_rise]
}
exit 0
