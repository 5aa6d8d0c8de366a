source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc pec_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Register and SRAM clock pins below a net, through buffers.
proc pec_tree_sinks { net } {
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
      if { [pec_is_buffer $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Leaf buffers below a net: buffers that drive register clock pins.
proc pec_leaf_buffers { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [pec_is_buffer $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [pec_is_buffer [[pec_driver_of $net] getInst]] } {
        lappend leaves [[pec_driver_of $net] getInst]
      }
    }
  }
  return [lsort -unique $leaves]
}

proc pec_mean_arrival { sinks } {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr { $sum + [pec_arrival $iterm] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

# TAPS
set tap(input) [$block findInst clock_input_tap]
set tap(lane0) [$block findInst u_gate_lane0.u_icg]
set tap(lane1) [$block findInst u_gate_lane1.u_icg]
set tap(lane2) [$block findInst u_gate_lane2.u_icg]
set tap(output) [$block findInst u_gate_out.u_icg]
set tap(dfe) [[pec_driver_of [$block findNet clock_dfe]] getInst]
set regions {input lane0 lane1 lane2 output}
foreach name [concat $regions dfe] {
  set top($name) [[pec_output_iterm $tap($name)] getNet]
}

# SRAM CLOCKS
# Each table hangs on a copy of the leaf buffer nearest its clock pin, fed
# from the same net, so it is clocked at the level of the registers beside it.
foreach name $::pec_sram_clocks {
  set sram [$block findInst $name]
  set lane [pec_lane_of $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set distance 1e12
  foreach leaf [pec_leaf_buffers $top(lane$lane)] {
    lassign [$leaf getLocation] x y
    set d [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $d < $distance } {
      set nearest $leaf
      set distance $d
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clock_sram_[regsub -all {\W+} [pec_plain_name $name] _]"]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { $pin_x - 4 * [[$buffer getMaster] getWidth] }] [expr { $pin_y }]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# REGION BALANCE
# The tree builder balances each tap's subtree alone, and the small regions
# come out well ahead of the lanes. Every region gets delay buffers at the
# top of its subtree until its mean arrival is within a few picoseconds of the
# latest region's, so that the port registers stay near the clock's mean.
set pad_sizes [lmap size {16f 12f 8 6f 5 4 3 2} { format BUFx%s_ASAP7_75t_SL $size }]
set tolerance 4.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pec_pad { name net target sinks sizes tolerance } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set mean [pec_mean_arrival $sinks]
  while { $target - $mean > $tolerance && $count < 12 } {
    set driver [[pec_driver_of $net] getInst]
    lassign [$driver getLocation] x y
    unset_dont_touch [$driver getName]
    insert_buffer -net [$net getName] -buffer_cell [lindex $sizes 0] \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -buffer_name clock_pad_${name}_buffer_$count -net_name clock_pad_${name}_$count
    set_dont_touch [$driver getName]

    # The new buffer either takes over the net or drives it from the old driver's side.
    set inst [[pec_driver_of $net] getInst]
    if { $inst == $driver } {
      foreach iterm [$net getITerms] {
        if { [string match clock_pad_* [[$iterm getInst] getName]] } {
          set inst [$iterm getInst]
        }
      }
    }
    estimate_parasitics -placement
    set best [lindex $sizes 0]
    set best_gap 1e9
    foreach size $sizes {
      $inst swapMaster [$db findMaster $size]
      set gap [expr { abs($target - [pec_mean_arrival $sinks]) }]
      if { $gap < $best_gap } {
        set best $size
        set best_gap $gap
      }
    }
    $inst swapMaster [$db findMaster $best]
    set new_mean [pec_mean_arrival $sinks]
    if { $new_mean > $target + $tolerance && $target - $mean < $new_mean - $target } {
      remove_buffers [list [$inst getName]]
      break
    }
    set_dont_touch [$inst getName]
    set mean $new_mean
    incr count
  }
  return [list $mean $count]
}

foreach name $regions {
  set sinks($name) [pec_tree_sinks $top($name)]
  set mean($name) [pec_mean_arrival $sinks($name)]
}
set target [tcl::mathfunc::max {*}[lmap name $regions { set mean($name) }]]
foreach name $regions {
  lassign [pec_pad $name $top($name) $target $sinks($name) $pad_sizes $tolerance] balanced count
  utl::info FLW 1011 [format "region %-6s %4d clock pins, mean arrival %6.1f ps, %d pad buffers, now %6.1f ps" \
    $name [llength $sinks($name)] $mean($name) $count $balanced]
}

# CLK_DFE AGAINST CLK_CORE
# The stream registers are held to the unpack registers, which capture them.
set unpack {}
foreach iterm $sinks(input) {
  if { [regexp {^u_unpack\.} [pec_plain_name [[$iterm getInst] getName]]] } {
    lappend unpack $iterm
  }
}
set sinks(dfe) [pec_tree_sinks $top(dfe)]
set unpack_mean [pec_mean_arrival $unpack]
set dfe_mean [pec_mean_arrival $sinks(dfe)]
lassign [pec_pad dfe $top(dfe) $unpack_mean $sinks(dfe) $pad_sizes $tolerance] balanced count
utl::info FLW 1012 [format "clk_dfe mean %6.1f ps against %6.1f at the unpack registers, %d pad buffers, now %6.1f ps" \
  $dfe_mean $unpack_mean $count $balanced]

unset_propagated_clock [all_clocks]
detailed_placement
