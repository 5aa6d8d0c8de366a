source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK SOURCES
# Walk back from a clock pin to the ports that can reach it. Sequential cells
# (the clock gates) are crossed through their clock pin only, so that enable
# logic does not pull other clocks in.
proc pec_clock_ports { net } {
  global pec_clock_ports_seen
  set key [$net getName]
  if { [info exists pec_clock_ports_seen($key)] } {
    return $pec_clock_ports_seen($key)
  }
  set pec_clock_ports_seen($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set sequential [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if { [$input getIoType] != "INPUT" || [$input getNet] == "NULL" } {
        continue
      }
      if { $sequential && [[$input getMTerm] getName] != "CLK" } {
        continue
      }
      lappend ports {*}[pec_clock_ports [$input getNet]]
    }
  }
  set pec_clock_ports_seen($key) [lsort -unique $ports]
  return $pec_clock_ports_seen($key)
}

proc pec_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A loop through a group of flops: east along its upper half, back west along
# the lower half, so that both ends lie at the west edge by the scan ports.
proc pec_loop_order { flops } {
  set by_y [lsort -integer -decreasing -index 2 $flops]
  set upper [lrange $by_y 0 [expr { [llength $by_y] / 2 - 1 }]]
  set lower [lrange $by_y [expr { [llength $by_y] / 2 }] end]
  set order [lsort -integer -increasing -index 1 $upper]
  lappend order {*}[lsort -integer -decreasing -index 1 $lower]
  return $order
}

proc pec_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc pec_output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set core_flops {}
set dfe_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 941 "Scan flop [$inst getName] has no clock."
  }
  set ports [pec_clock_ports $clock_net]
  lassign [pec_center $inst] x y
  if { "clk_dfe" in $ports } {
    lappend dfe_flops [list $inst $x $y]
  } elseif { "clk_core" in $ports } {
    lappend core_flops [list $inst $x $y]
  } else {
    utl::error FLW 942 "Scan flop [$inst getName] is clocked from neither clk_core nor clk_dfe."
  }
}

# PORTS
set port_count [llength [lsearch -all [lmap bterm [$block getBTerms] { pec_plain_name [$bterm getName] }] scan_in*]]
if { $port_count < 2 } {
  utl::error FLW 943 "Found $port_count scan inputs."
}
set ports {}
for { set chain 0 } { $chain < $port_count } { incr chain } {
  set bterm [pec_find_port "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  lappend ports [list $chain [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clk_dfe flops get the port nearest to their centre.
set dfe_y 0
foreach flop $dfe_flops {
  set dfe_y [expr { $dfe_y + [lindex $flop 2] }]
}
set dfe_y [expr { $dfe_y / max(1, [llength $dfe_flops]) }]
set nearest [lindex [lsort -real -index 1 [lmap port $ports {
  list [lindex $port 0] [expr { abs([lindex $port 1] - $dfe_y) }]
}]] 0 0]

# CHAINS
# clk_core flops are cut into strips of equal count from north to south, and
# the strips take the remaining ports in the same order.
set core_ports [lsort -integer -decreasing -index 1 [lsearch -all -inline -not -index 0 $ports $nearest]]
set strips [llength $core_ports]
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set total [llength $by_y]
set chains [dict create $nearest [pec_loop_order $dfe_flops]]
for { set strip 0 } { $strip < $strips } { incr strip } {
  set first [expr { $strip * $total / $strips }]
  set last [expr { ($strip + 1) * $total / $strips - 1 }]
  dict set chains [lindex $core_ports $strip 0] [pec_loop_order [lrange $by_y $first $last]]
}

# A chain must not end on a reset synchronizer: the last other flop moves to
# the end instead.
dict for { chain order } $chains {
  set names [lmap flop $order { pec_plain_name [[lindex $flop 0] getName] }]
  set last [lindex [lsearch -all -not -regexp $names {u_reset_sync}] end]
  if { $last != "" && $last != [llength $order] - 1 } {
    set flop [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $flop
    dict set chains $chain $order
  }
}

# SCAN INPUTS AND SHIFT PATH
set vt [lindex [split [[[lindex $core_flops 0 0] getMaster] getName] _] end]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set inverter_master [$db findMaster INVx2_ASAP7_75t_$vt]

dict for { chain order } $chains {
  set bterm [pec_find_port "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [pec_output_net [$inst findITerm QN] "scan_shift_[$inst getName]"]
  }

  # The end of the chain drives scan_out in place of the constant that the
  # netlist ties it to, directly or through buffers.
  set bterm [pec_find_port "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $bterm connect $port_net
  }
  set driver [pec_driver $port_net]
  if { $driver != "" } {
    set source $driver
    while { [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]] } {
      set source [pec_driver [[[$source getInst] findITerm A] getNet]]
      if { $source == "" } {
        break
      }
    }
    if { $source == "" || ![regexp {^TIE} [[[$source getInst] getMaster] getName]] } {
      utl::error FLW 944 "scan_out\[$chain\] is driven by logic through [[$driver getInst] getName]."
    }
    set tie_net [$source getNet]
    if { [$driver getInst] == [$source getInst] } {
      $driver disconnect
    } else {
      odb::dbInst_destroy [$driver getInst]
    }
    if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$source getInst]
    }
  }

  # QN makes every stage invert, so an odd chain ends on an inverter and the
  # chain as a whole does not invert.
  set length [llength $order]
  if { $length % 2 } {
    set end_master $inverter_master
  } else {
    set end_master $buffer_master
  }
  set end_cell [odb::dbInst_create $block $end_master "scan_out_driver_$chain"]
  [$end_cell findITerm A] connect $net
  [$end_cell findITerm Y] connect $port_net
  lassign [lindex $order end] - x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# Leaf buffers each drive one compact cluster of SE pins, and upper levels
# collect the buffers the same way until a few remain on the port net.
proc pec_clusters { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set middle [expr { [llength $sorted] / 2 }]
  return [concat [pec_clusters [lrange $sorted 0 [expr { $middle - 1 }]] $size] \
    [pec_clusters [lrange $sorted $middle end] $size]]
}

set scan_enable [[pec_find_port scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 945 "scan_en is not connected."
}
set loads {}
foreach flop [concat $core_flops $dfe_flops] {
  lassign $flop inst x y
  lappend loads [list [$inst findITerm SE] $x $y]
}
set level 0
set cluster_size 24
while { [llength $loads] > 8 } {
  incr level
  set next {}
  set index 0
  foreach cluster [pec_clusters $loads $cluster_size] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $cluster {
      [lindex $load 0] connect $net
      set x [expr { $x + [lindex $load 1] }]
      set y [expr { $y + [lindex $load 2] }]
    }
    set x [expr { $x / [llength $cluster] }]
    set y [expr { $y / [llength $cluster] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $next
  set cluster_size 12
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}

# The new buffers and chain end drivers get their supplies.
global_connect

# REPORT
set report_dir .
if { [info exists ::env(REPORTS_DIR)] } {
  set report_dir $::env(REPORTS_DIR)
}
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report "# chain length scan_in scan_out then one line per flop: chain position instance inverted"
dict for { chain order } [lsort -stride 2 -integer -index 0 $chains] {
  puts $report "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
}
dict for { chain order } [lsort -stride 2 -integer -index 0 $chains] {
  set position 0
  foreach flop $order {
    set name [string map {"\\" ""} [[lindex $flop 0] getName]]
    puts $report "$chain $position $name [expr { $position % 2 }]"
    incr position
  }
}
close $report

utl::info FLW 946 "Stitched [dict size $chains] chains: [llength $core_flops] clk_core flops in\
  $strips, [llength $dfe_flops] clk_dfe flops on scan_in\[$nearest\]; scan_en tree of $level levels."
