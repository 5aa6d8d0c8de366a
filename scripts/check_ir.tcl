proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set results build/flow/results/asap7/pec/base
set def [setting IR_DEF $results/6_final.def]
set sdc [setting IR_SDC $results/6_final.sdc]
set out [setting IR_OUT build/ir]
set limit_pct [setting IR_LIMIT_PCT 3.0]
set supply 0.63
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
file mkdir $out

foreach file [list $def $sdc] {
  if { ![file exists $file] } {
    puts "IR FAIL: $file not found"
    exit 1
  }
}

# LIBRARIES
# Slow corner at 0.63 V, every threshold flavour that the netlist uses
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_def $def
read_sdc $sdc
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# CELL POWER
# Vectorless: every input port toggles in 10% of its clock's cycles and the activity is propagated through the
# logic, with the clocks at their constraint periods (clk_core 1228.8 MHz, 1290.24 MHz in the fast grade).
set_power_activity -input -activity 0.1
report_power > $out/power.rpt

# SRAM POWER
# Liberty gives the fakerams no real power, so every SRAM draws the specification's figure instead.
# The figures are stated at 1228.8 MHz, and IR_SRAM_SCALE scales them with a faster clock.
set sram_scale [setting IR_SRAM_SCALE 1.0]
set sram_mw [dict create fakeram7_256x32 [expr {4.0 * $sram_scale}] fakeram7_64x28 [expr {1.5 * $sram_scale}]]
set sram_total_mw 0.0
set sram_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $sram_mw $master] } {
    set power_mw [dict get $sram_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $power_mw * 1e-3 }]
    set sram_total_mw [expr { $sram_total_mw + $power_mw }]
    dict set sram_insts [string map {\\ ""} [$inst getName]] $master
  }
}
puts [format "SRAM power %.1f mW" $sram_total_mw]

# SUPPLIES
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ANALYSIS
# With no source file the grid is fed at the nets' block pins, which lie on the M9 straps.
set failures 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.rpt

  # Each line is one instance's supply pin. The worst pin and the worst SRAM pin are kept to show where the
  # drop gathers.
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst_mv 0.0
  set worst_place ""
  set sram_worst_mv 0.0
  set sram_worst_place ""
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] inst terminal layer x y voltage
    if { $net == "VDD" } {
      set drop_mv [expr { ($supply - $voltage) * 1e3 }]
    } else {
      set drop_mv [expr { $voltage * 1e3 }]
    }
    if { $drop_mv > $worst_mv } {
      set worst_mv $drop_mv
      set worst_place "$inst/$terminal $layer ($x, $y)"
    }
    if { [dict exists $sram_insts [string map {\\ ""} $inst]] && $drop_mv > $sram_worst_mv } {
      set sram_worst_mv $drop_mv
      set sram_worst_place "$inst/$terminal $layer ($x, $y)"
    }
  }
  close $stream
  puts [format "IR %s worst SRAM pin %.2f mV at %s" $net $sram_worst_mv $sram_worst_place]

  set worst_pct [expr { $worst_mv / ($supply * 1e3) * 100 }]
  if { $worst_pct <= $limit_pct } {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "IR %s worst %.2f mV %.2f%% limit %.2f%% at %s %s" $net $worst_mv $worst_pct $limit_pct \
    $worst_place $verdict]
}

if { $failures == 0 } {
  puts "IR PASS"
} else {
  puts "IR FAIL"
  exit 1
}
