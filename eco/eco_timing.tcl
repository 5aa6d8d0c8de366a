suppress_message STA 1212
source [file join [file dirname [info script]] .. scripts load_corner.tcl]

set side [dict get {setup max hold min} $::env(PATHS_CHECK)]
# Every path through the patch ends at the edge word register.
set patch [get_pins -of_objects [get_cells u_output.edge_*] -filter "direction == input && name == D"]

# WORST PATH THROUGH THE PATCH
set path [find_timing_paths -path_delay $side -to $patch -group_path_count 1]
if { [llength $path] == 0 } {
  puts "ERROR no $::env(PATHS_CHECK) path through the patch"
  exit 1
}
puts [format "PATCH %s %s %.1f ps" $::env(PATHS_CHECK) $corner [get_property $path slack]]
report_checks -path_delay $side -to $patch -format full_clock -fields {slew cap} -digits 1

# WORST PATH OF THE BLOCK
report_worst_slack -$side -digits 1
