# RESET PORTS TO TREADY

# Either reset port holds s_axis_tready low through one gate. The port's fall is asynchronous to clk_dfe, so the
# DFE's setup budget cannot hold on this path, and a bound of one clk_dfe period, with the input and output delays
# inside it, replaces the reset ports' shorter bound here. Hold is not checked, as for every path from the reset
# ports. The bound ends at the port, because the stream register behind the same gate keeps the reset ports'
# own bound.
set_max_delay [get_property [get_clocks clk_dfe] period] -ignore_clock_latency \
  -from [get_ports {rst_core_n rst_dfe_n}] -to [get_ports s_axis_tready]
