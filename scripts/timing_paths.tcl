suppress_message STA 1212
source [file join [file dirname [info script]] load_corner.tcl]

set mode $::env(PATHS_MODE)
set side [dict get {setup max hold min} $::env(PATHS_CHECK)]
set out $::env(PATHS_OUT)

report_parasitic_annotation -report_unannotated

# WORST PATH
set ends [find_timing_paths -path_delay $side -group_path_count 6 -sort_by_slack]
if { [llength $ends] == 0 } {
  puts "ERROR no $::env(PATHS_CHECK) path in $mode at $corner"
  exit 1
}
set rows [lmap end $ends {
  list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]
}]
set rows [lrange $rows 0 5]
lassign [lindex $rows 0] worst endpoint
set target [get_pins -quiet $endpoint]
if { [llength $target] == 0 } {
  set target [get_ports $endpoint]
}

set file [open $out w]
puts $file "$::env(PATHS_CHECK) in $mode at $corner, worst path"
puts $file "Layout $::env(CORNER_DEF) (sha256 [string range $def_hash 0 11])"
puts $file "Parasitics $spef"
puts $file "Constraints $::env(CORNER_SDC), clocks propagated, 5% derate on cells and nets, 10% on the SRAMs"
puts $file ""
close $file
report_checks -path_delay $side -to $target -format full_clock -fields {slew cap} -digits 1 \
  >> $out

# NEXT ENDPOINTS
set file [open $out a]
puts $file "Worst endpoints"
puts $file ""
puts $file [format "%9s  %s" "slack ps" "endpoint (startpoint)"]
foreach row $rows {
  puts $file [format "%9.1f  %s (%s)" {*}$row]
}
puts $file ""

# AGAINST SIGN-OFF
# Sign-off's report is in ns with four digits, so both slacks must agree to
# 0.1 ps.
set status 0
set report [file join $signoff_run timing $mode $corner $::env(PATHS_CHECK).rpt]
if { $signoff_run == "" } {
  puts $file "Not compared with sign-off, which has no run of this layout."
} elseif { [info exists ::env(PATHS_OTHER_CONSTRAINTS)] && $::env(PATHS_OTHER_CONSTRAINTS) ne "" } {
  # A probe's layout is extracted by a sign-off run under another configuration's constraints, whose slacks
  # are not this file's to compare.
  puts $file "Not compared with sign-off, whose run of this layout timed $::env(PATHS_OTHER_CONSTRAINTS)."
} elseif { ![file exists $report] } {
  puts $file "ERROR sign-off's run of this layout has no $report"
  set status 1
} else {
  set theirs ""
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^Endpoint: (\S+)} $line -> name] } {
      set last $name
    } elseif { [regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value] } {
      set value [expr { $value * 1000.0 }]
      if { $theirs == "" || $value < $theirs } {
        set theirs $value
        set theirs_end $last
      }
    }
  }
  close $handle
  if { $theirs == "" } {
    puts $file "ERROR no slack could be read from $report"
    set status 1
  } elseif { abs($theirs - $worst) > 0.1 } {
    puts $file [format "ERROR sign-off's worst slack is %.1f ps at %s, here %.1f ps at %s (%s)" \
      $theirs $theirs_end $worst $endpoint $report]
    set status 1
  } else {
    puts $file [format "Sign-off's worst slack is %.1f ps at %s, the same to 0.1 ps (%s)." \
      $theirs $theirs_end $report]
  }
}
puts $file [format "WORST %.2f %s" $worst $endpoint]

# PORT PATHS
# The edge word's output delay, tx_on's input delay and the reset bound all count from the mean clock arrival,
# so their slack is the margin left inside the block for clock-to-output, wire, the first register's logic and
# the synchronizer's first stage.
if { $mode eq "func" && $side eq "max" } {
  puts $file ""
  foreach { label ports direction } {
    "edge word outputs" {edge_code[*] edge_suppress[*]} -to
    "tx_on input" {tx_on} -from
    "reset ports" {rst_core_n rst_dfe_n} -from
    "TREADY output" {s_axis_tready} -to
  } {
    set paths [find_timing_paths -path_delay max $direction [get_ports $ports] -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts $file "ERROR no setup path for the $label"
      set status 1
      continue
    }
    set path [lindex $paths 0]
    puts $file [format "PORT %-18s worst setup slack %.1f ps, %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
exit $status
