# TOP GRADE

# The top grade's clock has a setup uncertainty of 21.23 ps, and synthesis keeps its margin on top.
set_clock_uncertainty -setup [expr {21.23 + $synthesis_margin}] [get_clocks clk_core]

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
