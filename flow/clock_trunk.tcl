source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] release_regions.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wires are estimated as M5, which has a third of the resistance that
# the platform gives clock wires.
set_wire_rc -clock -layer M5

proc pec_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1001 "Clock plan cell $name is missing."
  }
  return $inst
}

proc pec_center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pec_centroid { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [pec_center_of $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  set count [llength $insts]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# Puts a cell on the row and site grid, with the row's orientation, for the
# legalizer to settle.
proc pec_put { inst x y } {
  global pec_row_orient
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x [expr { [$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + int(double($y - [$core yMin]) / $row_height) * $row_height }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $row_height)) }]
  if { [info exists pec_row_orient($y)] } {
    $inst setOrient $pec_row_orient($y)
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach row [$block getRows] {
  set pec_row_orient([[$row getBBox] yMin]) [$row getOrient]
}

proc pec_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of buffers from a net to the pin of a tap. The buffers stand
# evenly along an L from (x0, y0) east or west first, then north or south, so
# each drives an equal share of the wire.
proc pec_chain { source_net x0 y0 x1 y1 masters prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [llength $masters]
  set net $source_net
  set cells {}
  for { set index 0 } { $index < $count } { incr index } {
    set step [expr { $length * $index / double($count) }]
    set run [expr { abs($x1 - $x0) }]
    if { $step <= $run } {
      set x [expr { $x0 + ($x1 >= $x0 ? 1 : -1) * $step }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 >= $y0 ? 1 : -1) * ($step - $run) }]
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $masters $index]] "${prefix}_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [pec_new_net "${prefix}_$index"]
    [$buffer findITerm Y] connect $net
    pec_put $buffer [expr { round($x) }] [expr { round($y) }]
    lappend cells $buffer
  }
  return [list $net $cells]
}

# CELLS OF THE CLOCK PLAN
set core_mux [pec_inst u_clock_mux_core.u_mux]
set dfe_mux [pec_inst u_clock_mux_dfe.u_mux]
set core_select [pec_inst u_clock_mux_core.u_select_inverter]
set dfe_select [pec_inst u_clock_mux_dfe.u_select_inverter]
set gate(lane0) [pec_inst u_gate_lane0.u_icg]
set gate(lane1) [pec_inst u_gate_lane1.u_icg]
set gate(lane2) [pec_inst u_gate_lane2.u_icg]
set gate(output) [pec_inst u_gate_out.u_icg]
set core_root [[pec_output_iterm $core_mux] getNet]
set dfe_root [[pec_output_iterm $dfe_mux] getNet]

# SRAM CLOCKS
# The tree builder would give the nine tables a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off the tree
# here and joined to the register tree beside each table after it is built.
set ::pec_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 1002 "Table [$inst getName] has no clock."
  }
  lappend ::pec_sram_clocks [$inst getName]
  $iterm disconnect
}

# REGION SINKS
proc pec_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set gate_insts [lmap name {lane0 lane1 lane2 output} { set gate($name) }]
set input_sinks {}
foreach iterm [pec_sinks $core_root] {
  if { [$iterm getInst] ni $gate_insts } {
    lappend input_sinks $iterm
  }
}
set dfe_sinks [pec_sinks $dfe_root]
foreach name {lane0 lane1 lane2 output} {
  set net [[$gate($name) findITerm GCLK] getNet]
  set sinks($name) [lmap iterm [pec_sinks $net] { $iterm getInst }]
}
set sinks(input) [lmap iterm $input_sinks { $iterm getInst }]

# ROOTS
# Both root muxes stand on the west edge level with their clock ports. The
# synthesized RVT mux took 55 to 70 ps at the slow corner, so the flow gives
# it the SLVT twin.
set west [$core xMin]
foreach mux [list $core_mux $dfe_mux] select [list $core_select $dfe_select] port {clk_core clk_dfe} {
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  set box [[pec_find_port $port] getBBox]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  pec_put $mux $west $port_y
  pec_put $select [expr { $west + [[$mux getMaster] getWidth] }] $port_y
}
lassign [pec_center_of $core_mux] root_x root_y

# TAPS
# Each gate stands at the centre of the registers that it clocks, so that its
# subtree reaches the whole band in the fewest levels, and is taken from ICGx1
# to ICGx3 to drive the subtree's root. The ungated branch ends in a buffer
# that stands in for a gate's delay, at the centre of the input strip.
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set tap_master BUFx4_ASAP7_75t_SL
foreach name {lane0 lane1 lane2 output} {
  lassign [pec_centroid $sinks($name)] x y
  $gate($name) swapMaster $gate_master
  pec_put $gate($name) $x $y
  set tap_pin($name) [$gate($name) findITerm CLK]
  [[$gate($name) findITerm GCLK] getNet] rename clock_$name
  $tap_pin($name) disconnect
}

set input_tap [odb::dbInst_create $block [$db findMaster $tap_master] clock_input_tap]
set input_net [pec_new_net clock_input]
[$input_tap findITerm Y] connect $input_net
foreach iterm $input_sinks {
  $iterm disconnect
  $iterm connect $input_net
}
lassign [pec_centroid $sinks(input)] x y
pec_put $input_tap $x $y
set tap_pin(input) [$input_tap findITerm A]

# TRUNK
# Every tap is behind the same number of buffers, one branch each from the
# root mux, so that their delays differ only by wire and size. The sizes are
# evened out below.
set depth 2
set trunk_master BUFx16f_ASAP7_75t_SL
set ::pec_trunk_cells {}
foreach name {input lane0 lane1 lane2 output} {
  lassign [pec_center_of [$tap_pin($name) getInst]] x y
  lassign [pec_chain $core_root $root_x $root_y $x $y [lrepeat $depth $trunk_master] clock_trunk_$name] net cells
  $tap_pin($name) connect $net
  dict set ::pec_trunk_branches $name $cells
  lappend ::pec_trunk_cells {*}$cells
}

# CLK_DFE ROOT
# clk_dfe reaches only the stream registers in the input strip. Its root
# carries a chain of the same depth and a buffer like the input tap, so that
# its insertion starts out like that of clk_core's ungated branch. The balance
# after the tree then brings it to the unpack registers.
lassign [pec_centroid [lmap iterm $dfe_sinks { $iterm getInst }]] dfe_x dfe_y
lassign [pec_chain $dfe_root $root_x $root_y $dfe_x $dfe_y \
  [concat [lrepeat $depth $trunk_master] $tap_master] clock_dfe_trunk] net cells
foreach iterm $dfe_sinks {
  $iterm disconnect
  $iterm connect $net
}
$net rename clock_dfe
lappend ::pec_trunk_cells {*}$cells

global_connect

# EVEN OUT THE TAPS
# Arrival at each tap pin, with the clocks propagated through the trunk. The
# branch buffers keep their size, so the root mux sees the same load
# throughout. An early tap gets up to three small buffers in front of it,
# each of the size that brings it closest to the latest tap, as long as that
# closes the gap.
set sizes [lmap size {8 6f 5 4f 4 3 2} { format BUFx%s_ASAP7_75t_SL $size }]
set tolerance 3.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name {input lane0 lane1 lane2 output} {
  set arrival($name) [pec_arrival $tap_pin($name)]
}
set latest [tcl::mathfunc::max {*}[lmap name {input lane0 lane1 lane2 output} { set arrival($name) }]]
foreach name {input lane0 lane1 lane2 output} {
  lassign [pec_center_of [$tap_pin($name) getInst]] x y
  for { set index 0 } { $index < 3 && $latest - $arrival($name) > $tolerance } { incr index } {
    set feed [$tap_pin($name) getNet]
    set pad [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] clock_trunk_${name}_pad_buffer_$index]
    set net [pec_new_net clock_trunk_${name}_pad_$index]
    $tap_pin($name) disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    $tap_pin($name) connect $net
    pec_put $pad $x $y
    estimate_parasitics -placement
    set best [lindex $sizes 0]
    set best_gap 1e9
    foreach size $sizes {
      $pad swapMaster [$db findMaster $size]
      set gap [expr { abs($latest - [pec_arrival $tap_pin($name)]) }]
      if { $gap < $best_gap } {
        set best $size
        set best_gap $gap
      }
    }
    $pad swapMaster [$db findMaster $best]

    # A pad that overshoots by more than the gap it closes is taken out again.
    if { $best_gap >= $latest - $arrival($name) } {
      $tap_pin($name) disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      $tap_pin($name) connect $feed
      break
    }
    set arrival($name) [pec_arrival $tap_pin($name)]
    dict lappend ::pec_trunk_branches $name $pad
    lappend ::pec_trunk_cells $pad
  }
}

foreach name {input lane0 lane1 lane2 output} {
  lassign [pec_center_of [$tap_pin($name) getInst]] x y
  utl::info FLW 1003 [format "tap %-6s at %7.2f %7.2f um, %4d sinks, arrival %6.1f ps, %s" $name \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [llength $sinks($name)] \
    [pec_arrival $tap_pin($name)] [lmap buffer [dict get $::pec_trunk_branches $name] { [$buffer getMaster] getName }]]
}
unset_propagated_clock [all_clocks]

# LEGALIZE AND HOLD
# The trunk, the taps and the roots are legalized once and then fixed, so that
# later legalization cannot stretch the trunk.
set fixed [concat $::pec_trunk_cells [list $input_tap $core_mux $dfe_mux $core_select $dfe_select] $gate_insts]
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $fixed { $inst getName }]
