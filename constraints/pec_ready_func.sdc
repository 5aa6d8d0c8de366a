# RESET PORTS TO TREADY

# Either reset port holds s_axis_tready low through one gate, and the stream register takes its beat on that
# TREADY. The DFE and the stream register both sample it at clk_dfe edges, so the reset ports' paths into the
# clk_dfe side, to the port and to the stream register, are bounded by one clk_dfe period, as rst_dfe_n's paths
# are. This replaces rst_core_n's bound of one core period, which is meant for its synchronizer. The port's fall
# is asynchronous to clk_dfe, so the bound keeps the input and output delays inside it in place of the DFE's
# setup budget. Hold is not checked, as for every path from the reset ports.
# The period is counted as the functional constraints count their own reset bounds: from the domain's mean clock
# arrival, where the ports' delays start, if they define reset_bound (the speed grades), and from the clock's
# source otherwise (1.0).
set ready_bound [get_property [get_clocks clk_dfe] period]
if {[info commands reset_bound] ne ""} {
    set ready_bound [reset_bound clk_dfe $ready_bound]
}
set_max_delay $ready_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_dfe_n}] -to [get_clocks clk_dfe]
