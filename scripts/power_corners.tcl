proc fail { text } {
  puts "POWER FAIL: $text"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(POWER_CORNER)
set sram_mw $::env(POWER_SRAM_MW)

# INPUTS
foreach name {POWER_DEF POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_PORTS POWER_RECORD} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0 } {
    fail "cannot read $name ([expr { [info exists ::env($name)] ? $::env($name) : {unset} }])"
  }
}
if { [dict size $sram_mw] == 0 } {
  fail "no SRAM power is stated"
}

# SIGN-OFF RUN
# The activity, the parasitics and the port loads are taken from a sign-off run,
# which counts only if its record lists the DEF's own hash among its inputs.
set def_hash [lindex [exec sha256sum $::env(POWER_DEF)] 0]
set file [open $::env(POWER_RECORD)]
set record [read $file]
close $file
if { [string first "\"$def_hash\"" $record] < 0 } {
  fail "$::env(POWER_RECORD) is of another layout than $::env(POWER_DEF)"
}

# STANDARD CELLS
# The same dated files as sign-off. FF has a second SIMPLE_RVT file, which is left out.
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

set file [open $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature] } {
  fail "no nominal voltage or temperature in the $corner libraries"
}

# SRAMS
# Sign-off's power check reads the SRAM views with their clocked read arcs made
# combinational, so that activity is taken behind them. The same copy is read here.
set work [file dirname $::env(POWER_REPORT)]
file mkdir $work
foreach master [dict keys $sram_mw] {
  set file [open $nldm/$master.lib]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> sram_supply] } {
    fail "no nominal voltage in $master.lib"
  }
  set copy [file join $work ${master}_${corner}.lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

# The SRAM views are typical only. At SS and FF their internal and switching
# power is scaled with the square of the supply, and their leakage is left at
# the typical figure, so the SRAM part there is an estimate.
set sram_scale [expr { ($supply / $sram_supply) ** 2 }]

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The activity file keeps its table in the sign-off command's namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ACTIVITY
# Sign-off asks for the workload's activity on 95% of the pins.
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if { [$inst liberty_cell] eq "NULL" } {
    fail "no $corner Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr pins
    if { [lindex [get_property $pin activity] 2] eq "user" } {
      incr annotated
    }
  }
}
set annotated_pct [expr { $pins ? 100.0 * $annotated / $pins : 0.0 }]
puts [format "ACTIVITY %d of %d pins annotated (%.2f%%)" $annotated $pins $annotated_pct]
if { $annotated_pct < 95.0 } {
  fail "the activity covers only [format %.2f $annotated_pct]% of the pins"
}

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set parts [dict create]
foreach part {cells srams} {
  dict set parts $part [dict create internal 0.0 switching 0.0 leakage 0.0 stated 0.0 count 0]
}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  # Sign-off adds each SRAM's stated power (power.macro_mw) to what its
  # Liberty gives, so the same sum is taken here.
  if { [dict exists $sram_mw $master] } {
    set part srams
    set stated [expr { [dict get $sram_mw $master] * 1e-3 }]
    set internal [expr { $internal * $sram_scale }]
    set switching [expr { $switching * $sram_scale }]
    set stated [expr { $stated * $sram_scale }]
  } else {
    set part cells
    set stated 0.0
  }
  foreach {key value} [list internal $internal switching $switching leakage $leakage stated $stated count 1] {
    dict set parts $part $key [expr { [dict get $parts $part $key] + $value }]
  }
}

foreach master [dict keys $sram_mw] {
  if { [llength [get_cells -quiet -filter "ref_name == $master" *]] == 0 } {
    fail "$master has a stated power but no instance"
  }
}

# REPORT
dict set parts block [dict create]
foreach key {internal switching leakage stated count} {
  dict set parts block $key [expr { [dict get $parts cells $key] + [dict get $parts srams $key] }]
}
set file [open $::env(POWER_REPORT) w]
puts $file [format "%-6s %-6s %-5s %-6s %9s %11s %11s %9s %9s %9s  %s" corner volts deg_c part instances \
  internal_mw switching_mw leakage_mw stated_mw total_mw basis]
foreach part {cells srams block} {
  set figures [dict get $parts $part]
  set total_mw [expr { 1e3 * ([dict get $figures internal] + [dict get $figures switching] \
    + [dict get $figures leakage] + [dict get $figures stated]) }]
  if { !($total_mw > 0.0) } {
    fail "no power found for the $part at $corner"
  }
  if { $part eq "cells" } {
    set basis "Liberty $corner"
  } elseif { $corner eq "TT" } {
    set basis "estimate: typical SRAM views and stated SRAM power"
  } else {
    set basis [format "estimate: typical SRAM views and stated SRAM power, SRAM dynamic x %.3f" $sram_scale]
  }
  puts $file [format "%-6s %-6.2f %-5g %-6s %9d %11.3f %11.3f %9.3f %9.3f %9.3f  %s" $corner $supply $temperature $part \
    [dict get $figures count] [expr { 1e3 * [dict get $figures internal] }] [expr { 1e3 * [dict get $figures switching] }] \
    [expr { 1e3 * [dict get $figures leakage] }] [expr { 1e3 * [dict get $figures stated] }] $total_mw $basis]
}
close $file
puts "POWER $corner DONE"
