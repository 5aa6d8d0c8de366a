# SPEED GRADES: THE COMMON PART
# The further synthesis constraints of a grade from the peak grade on (scripts/grade.mk, GRADE.synth_extra). The
# fast, upper and top grades were released with the same lines in files of their own, which stay as they are.

# The grade's clock has the setup uncertainty that the grade names (GRADE.uncertainty_ps), and synthesis keeps
# its margin on top.
if {![info exists ::env(SYNTH_UNCERTAINTY_PS)] || $::env(SYNTH_UNCERTAINTY_PS) eq ""} {
    error "synth_grade.tcl: SYNTH_UNCERTAINTY_PS, the grade's setup uncertainty on clk_core, is not set"
}
set_clock_uncertainty -setup [expr {$::env(SYNTH_UNCERTAINTY_PS) + $synthesis_margin}] [get_clocks clk_core]
puts "grade: clk_core setup uncertainty $::env(SYNTH_UNCERTAINTY_PS) ps and synthesis margin $synthesis_margin ps"

# NARROW FILTER
# The synthesis tool has no path groups (group_path changes no timing), so the narrow filter's cone, from the
# INL products through the correction and the narrow decision to the edge word registers, gets a margin of its
# own. It met timing in the 1.1 ECO only when mapped 120 ps tighter than the rest, where it was
# placed around a fixed layout. Here it is placed with the rest, and 40 ps is taken.
set filter_margin 40
set filter_start [get_cells {g_lane*.u_lane.u_inl_*.product_* g_lane*.u_lane.u_inl_*.value_product*}]
set filter_end [get_cells {u_output.edge_code* u_output.edge_suppress*}]
puts "narrow filter: [llength $filter_start] start and [llength $filter_end] end registers, margin $filter_margin ps"
set_path_margin $filter_margin -from $filter_start -to $filter_end
