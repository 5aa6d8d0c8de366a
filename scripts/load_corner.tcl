set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set work $::env(CORNER_WORK)
file mkdir $work

# LIBRARIES
# The kit's clock gates carry a condition on their falling clock arc that
# disables the default arc of a gate held open. Sign-off times with a copy of
# the sequential libraries without that condition, so the same copy is read
# here.
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
    if { [string match *_SEQ_* $lib] } {
      set file [open $lib]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if { $count == 0 } {
        puts "ERROR no clock gate condition found in $lib"
        exit 1
      }

      # Sessions of other modes may write the same copy at the same time.
      set lib [file join $work [file tail $lib]]
      set file [open $lib.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $lib.[pid] $lib
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CORNER_DEF)

# SIGN-OFF RUN
# A sign-off run counts for this layout only if its record lists the DEF's
# own hash among its inputs.
set signoff_run $::env(CORNER_SIGNOFF)
set def_hash [lindex [exec sha256sum $::env(CORNER_DEF)] 0]
set record [file join $signoff_run report.json]
if { [file exists $record] } {
  set file [open $record]
  set text [read $file]
  close $file
  if { [string first "\"$def_hash\"" $text] < 0 } {
    puts "SIGNOFF $signoff_run is of another layout"
    set signoff_run ""
  }
} else {
  puts "SIGNOFF no run at $signoff_run"
  set signoff_run ""
}

# PARASITICS
# A given SPEF is read as it is, except that of a sign-off run of another
# layout. Otherwise the layout is extracted with the platform's rules and the
# via resistances of setRC.tcl.
set spef $::env(CORNER_SPEF)
set stale [expr { $signoff_run == "" && [string first [file normalize $::env(CORNER_SIGNOFF)]/ [file normalize $spef]] == 0 }]
if { ![file exists $spef] || $stale } {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $work extracted_$corner.spef]
  write_spef $spef
}
puts "PARASITICS $spef"
read_spef $spef

# CONSTRAINTS
# The port budgets in the SDC ask for clock arrivals, after which the timer
# keeps each net's reduced model. The parasitics are read again afterwards,
# as sign-off does.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
