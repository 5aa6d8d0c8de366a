source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] modes.tcl]

# The tree is built, so port budgets now count from real latencies: both
# modes' constraints are read again before repair.
pec_load_modes -placement
repair_timing_helper
detailed_placement
check_placement -verbose
