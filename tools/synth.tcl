set out [lindex $argv 0]
file mkdir $out

# LIBRARIES

foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS

# Registers keep the RTL's names and polarity, and constant or equal ones are not merged, so that the sign-off
# comparison with the RTL can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis maps against a tighter clock than sign-off. Its own wire estimate passed adders that missed by
# 120 ps once placed with scan flops (a ripple chain in lane 1's first phase step), so it keeps a margin.
set synthesis_margin [expr {[info exists ::env(SYNTH_MARGIN_PS)] ? $::env(SYNTH_MARGIN_PS) : 0}]
set_clock_uncertainty -setup [expr {24.42 + $synthesis_margin}] [get_clocks clk_core]

# Further constraints of a derivative, such as the fast grade's own uncertainty and path margins.
if {[info exists ::env(SYNTH_EXTRA)] && $::env(SYNTH_EXTRA) ne ""} {
    source $::env(SYNTH_EXTRA)
}

# The regional clock gates stay as the RTL places them, also where an enable could be proved constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The test_mode bypass of each reset synchronizer stays a gate of its own, ahead of the logic that reads the
# reset, so that the raw reset port enters the functional logic at one gate and not in every reader.
set_dont_touch [get_nets {u_reset_sync_core.reset u_reset_sync_dfe.reset}]

# SYNTHESIS

set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage
report_design_area

write_netlist $out/pec.v
write_register_record $out/registers.tsv
