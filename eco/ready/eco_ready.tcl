source $::env(SCRIPTS_DIR)/load.tcl
load_design ready_0_start.odb ready_0_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# LOCK THE START
# Every start cell keeps its place. Only the gate is legalized.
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

# TREADY NET
# The port's buffer reads the net that the stream register's logic reads too. Its driver takes the TREADY
# register's inverted output, so the gate goes between that driver and the net.
set tready_port_net [[$block findBTerm s_axis_tready] getNet]
set port_buffer [[$tready_port_net getFirstOutput] getInst]
set tready_net ""
foreach iterm [$port_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    set tready_net [$iterm getNet]
  }
}
set register_driver [[$tready_net getFirstOutput] getInst]

set register [$block findInst {u_stream_rx.s_axis_tready$_DFF_P_}]
if { $register == "NULL" } {
  error "no TREADY register"
}
set driver_inputs {}
foreach iterm [$register_driver getITerms] {
  if { [$iterm isInputSignal] } {
    lappend driver_inputs [[[$iterm getNet] getFirstOutput] getInst]
  }
}
if { $driver_inputs != [list $register] } {
  error "[$register_driver getName] driving [$tready_net getName] is not fed by the TREADY register alone"
}
puts "ECO TREADY net [$tready_net getName], driven by [$register_driver getName] ([[$register_driver getMaster] getName])"

# RESET NETS
# Each reset port feeds one input buffer. The gate reads the buffer's output, beside the synchronizer.
proc pec_buffered_port_net { block port } {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if { [llength $loads] != 1 } {
    error "$port feeds [llength $loads] pins, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      puts "ECO $port through [$buffer getName] ([[$buffer getMaster] getName]) to [[$iterm getNet] getName]"
      return [$iterm getNet]
    }
  }
  error "no output on [$buffer getName]"
}

set core_reset_net [pec_buffered_port_net $block rst_core_n]
set dfe_reset_net [pec_buffered_port_net $block rst_dfe_n]

# GATE
# s_axis_tready = ready & rst_core_n & rst_dfe_n, where ready is the register's value.
set ready_net [odb::dbNet_create $block u_stream_rx.ready]
foreach iterm [$register_driver getITerms] {
  if { [$iterm isOutputSignal] } {
    $iterm disconnect
    $iterm connect $ready_net
  }
}

set gate [odb::dbInst_create $block [$db findMaster AND3x1_ASAP7_75t_R] u_stream_rx.ready_gate]
[$gate findITerm A] connect $ready_net
[$gate findITerm B] connect $core_reset_net
[$gate findITerm C] connect $dfe_reset_net
[$gate findITerm Y] connect $tready_net

global_connect

# PLACE
# The gate starts on the core reset port's input buffer, and is legalized beside it. The core port's bound into
# its synchronizer has the design's thinnest margin, so that buffer gets the shortest wire, and the long wires go
# to the dfe port's buffer and to the gate's output, whose paths end on clk_dfe with far more margin.
set box [[[$core_reset_net getFirstOutput] getInst] getBBox]
$gate setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
$gate setPlacementStatus PLACED

detailed_placement
check_placement -verbose
puts "ECO gate [$gate getName] at [$gate getLocation] (dbu)"

estimate_parasitics -placement
report_checks -path_delay max -through [get_pins u_stream_rx.ready_gate/Y] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/ready_1_place.odb

# ROUTE
# The four nets' wires are redone, and nothing else.
foreach net [list $tready_net $ready_net $core_reset_net $dfe_reset_net] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/ready_route_drc.rpt -droute_end_iter 64 -verbose 1

# RELEASE THE START
foreach { name status } $start_status {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [$inst getPlacementStatus] == "LOCKED" && $status != "LOCKED" } {
    $inst setPlacementStatus $status
  }
}

orfs_write_db $::env(RESULTS_DIR)/ready_2_route.odb

# FILL
filler_placement $::env(PEC_FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
