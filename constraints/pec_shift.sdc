source /opt/signoff/sdc.tcl

# CLOCKS

# scan_clk comes from the test controller and replaces clk_core and clk_dfe at both root muxes, so it is the only
# clock of this mode.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Scan shift: test_mode selects scan_clk at the root muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en opens every regional gate and selects the scan data of each flop.
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which is read at every corner, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_dfe scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [get_ports {rst_core_n rst_dfe_n test_mode scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tuser tx_on}]
set_load 5 [all_outputs]

# PORTS (scan_clk)

# The tester drives and samples every port on scan_clk, the resets included, since test_mode takes them past
# the synchronizers. Each port gets 40% of the scan period.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {rst_core_n rst_dfe_n test_mode scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tuser tx_on}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
