# Runs in the GUI (openroad -gui with QT_QPA_PLATFORM=offscreen), which
# alone draws highlights. An error would leave the GUI waiting, so every step
# is caught.
proc draw {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(PICTURE_DEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]
  
  # ROUTED LAYOUT
  # Standard cells, M1 to M4 and the supply mesh are left out, because their
  # detail fills the picture and makes the file large.
  foreach control {"Nets/Power" "Nets/Ground" "Layers/M1" "Layers/M2" "Layers/M3" "Layers/M4" "Layers/M8"
    "Layers/M9" "Instances/StdCells/*" "Instances/Physical/*" "Misc/Instances/Names"} {
    gui::set_display_controls $control visible false
  }
  save_image -area $area -width $::env(PICTURE_LAYOUT_WIDTH) $::env(PICTURE_LAYOUT)

  # ECO CELLS
  # An ECO's cells carry its prefix and are drawn highlighted, without the wiring, on a picture of their own.
  if { [info exists ::env(PICTURE_MARK_PREFIX)] && $::env(PICTURE_MARK_PREFIX) != "" } {
    set marked 0
    foreach inst [$block getInsts] {
      if { [string match "$::env(PICTURE_MARK_PREFIX)*" [$inst getName]] } {
        gui::highlight_inst [$inst getName] 2
        incr marked
      }
    }
    if { $marked == 0 } {
      error "no cell name starts with $::env(PICTURE_MARK_PREFIX)"
    }
    puts "MARKED $marked cells"
    foreach control {"Layers/*" "Nets/*"} {
      gui::set_display_controls $control visible false
    }
    save_image -area $area -width $::env(PICTURE_LAYOUT_WIDTH) $::env(PICTURE_MARKED)
    gui::clear_highlights -1
    gui::set_display_controls "Layers/*" visible true
  }

  # TRUNK
  # Each tap is traced back through the trunk buffers to its root mux.
  set taps {input clock_input_tap A lane0 u_gate_lane0.u_icg CLK lane1 u_gate_lane1.u_icg CLK
    lane2 u_gate_lane2.u_icg CLK output u_gate_out.u_icg CLK}

  # The clk_dfe chain ends in a buffer that stands for the input tap, and the
  # balance after the tree may have put more buffers behind it.
  set last -1
  foreach inst [$block getInsts] {
    if { [regexp {^clock_dfe_trunk_buffer_(\d+)$} [$inst getName] -> index] && $index > $last } {
      set last $index
    }
  }
  if { $last >= 0 } {
    lappend taps clk_dfe clock_dfe_trunk_buffer_$last A
  } else {
    puts "NOTE no clk_dfe tap"
  }
  set roots [lmap name {u_clock_mux_core.u_mux u_clock_mux_dfe.u_mux} { find_inst $name }]
  set trunk_nets {}
  set trunk_cells {}
  set tap_cells {}
  foreach { region name pin } $taps {
    set tap [find_inst $name]
    lappend tap_cells $tap
    set net [[$tap findITerm $pin] getNet]
    set buffers {}
    while { 1 } {
      lappend trunk_nets $net
      set cell [[driver_of $net] getInst]
      if { $cell in $roots } {
        break
      }
      if { [llength $buffers] > 8 || [$cell findITerm A] == "NULL" } {
        error "tap $region does not lead back to a root mux ([$cell getName])"
      }
      lappend buffers $cell
      set net [[$cell findITerm A] getNet]
    }
    lappend trunk_cells {*}$buffers
    lassign [center $tap] x y
    set label($region) [list $x $y]
    puts [format "TAP %-7s %-24s at %6.1f %6.1f um, %d trunk buffers from %s" $region [$tap getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [llength $buffers] [$cell getName]]
  }

  # SUBTREES
  set subtree_nets {}
  set queue [lmap tap $tap_cells { [output_of $tap] getNet }]
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { $net == "NULL" || $net in $subtree_nets } {
      continue
    }
    lappend subtree_nets $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { [$iterm getIoType] == "INPUT" && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]] } {
        lappend queue [[output_of $cell] getNet]
      }
    }
  }
  puts "TRUNK [llength [lsort -unique $trunk_nets]] nets, [llength [lsort -unique $trunk_cells]] buffers;\
    SUBTREES [llength $subtree_nets] nets"

  # CLOCK PICTURE
  foreach control {"Layers/*" "Misc/Scale bar"} {
    gui::set_display_controls $control visible true
  }
  foreach control {"Nets/*"} {
    gui::set_display_controls $control visible false
  }
  foreach net $subtree_nets {
    gui::highlight_net [$net getName] 7
  }
  foreach net [lsort -unique $trunk_nets] {
    gui::highlight_net [$net getName] 4
  }
  foreach cell [concat $trunk_cells $roots] {
    gui::highlight_inst [$cell getName] 4
  }
  foreach cell $tap_cells {
    gui::highlight_inst [$cell getName] 1
  }

  # Labels beside the west and east edges are turned inward and kept apart.
  set anchors {input {"top left" 1.5 -1.5} clk_dfe {"bottom left" 1.5 1.5} output {"bottom right" -1.5 1.5}}
  foreach { region name pin } $taps {
    lassign $label($region) x y
    lassign [expr { [dict exists $anchors $region] ? [dict get $anchors $region] : {"bottom left" 1.5 1.5} }] anchor dx dy
    add_label -position [list [expr { $x / double($dbu) + $dx }] [expr { $y / double($dbu) + $dy }]] -color white \
      -size 12 -anchor $anchor $region
  }
  save_image -area $area -width $::env(PICTURE_CLOCK_WIDTH) $::env(PICTURE_CLOCK)
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "no cell $name"
  }
  return $inst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  error "cell [$inst getName] has no output"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The GUI exits with 0 whatever the status, so the last line tells.
if { [catch draw message] } {
  puts "ERROR $message"
} else {
  puts "PICTURES WRITTEN"
}
exit
