# FUNCTIONAL MODE OF A SPEED GRADE: THE COMMON PART
#
# A grade's functional constraints (constraints/pec_GRADE_func.sdc) load sign-off's helpers, set the grade's
# clock periods and setup uncertainties in ps and read this file:
#   grade_core_period, grade_dfe_period              clk_core and clk_dfe
#   grade_core_uncertainty, grade_dfe_uncertainty    their setup uncertainty, 3% of the period rounded up
# Everything else is the same for every grade from the peak grade on: the port budgets are in ps, the test ports
# and the reset ports' input delays are half a core cycle, and the reset bound is one period of its domain.
# The upper and top grades were released with the same text in files of their own, which stay as they are.

# CLOCKS

# clk_core and clk_dfe come from one generator with rising edges aligned at the ports. They are synchronous 1:2
# and every path between them is timed both ways.
create_clock -name clk_core -period $grade_core_period -waveform [list 0 [expr {$grade_core_period / 2}]] \
    [get_ports clk_core]
create_clock -name clk_dfe -period $grade_dfe_period -waveform [list 0 $grade_core_period] [get_ports clk_dfe]

set_clock_uncertainty -setup $grade_core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $grade_dfe_uncertainty [get_clocks clk_dfe]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_dfe}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Functional mode: the root muxes pass clk_core and clk_dfe, the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# scan_en holds every regional gate open and selects the scan data of each flop. Sign-off holds it at 0. The
# layout flow may leave it free (SCAN_EN_FREE=1), so that the shift paths between neighbouring flops are timed
# at clk_core and get hold repair, which no other analysis of the flow gives them.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# STREAM INTERFACE (clk_dfe)

set dfe_outside [at_mean_arrival clk_dfe]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$dfe_outside -max 650 $stream_inputs
set_input_delay {*}$dfe_outside -min 40 $stream_inputs
set_output_delay {*}$dfe_outside -max 650 [get_ports s_axis_tready]
set_output_delay {*}$dfe_outside -min 0 [get_ports s_axis_tready]

# RADIO TIMER (clk_core)

set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports tx_on]
set_input_delay {*}$core_outside -min 0 [get_ports tx_on]

# EDGE WORD (clk_core)

set edge_outputs [get_ports {edge_code[*] edge_suppress[*]}]
set_output_delay {*}$core_outside -max 370 $edge_outputs
set_output_delay {*}$core_outside -min 0 $edge_outputs

# TEST PORTS (clk_core)

# Half a core cycle.
set half_core_cycle [expr {$grade_core_period / 2}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $half_core_cycle $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $half_core_cycle [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# RESETS

# rst_core_n and rst_dfe_n are asynchronous, each synchronized by two flops in its own domain. They get the
# budget of the other ports, so that every input is clocked, but the bound below replaces the setup check.
set_input_delay {*}$core_outside -max $half_core_cycle [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$dfe_outside -max $half_core_cycle [get_ports rst_dfe_n]
set_input_delay {*}$dfe_outside -min 0 [get_ports rst_dfe_n]

# The bound of an asynchronous reset port ends one period after the domain's mean clock arrival, the same
# arrival that the port's input delay counts from. The corners loaded for the current mode are asked of the
# timer, and the bound is taken at each; the earliest mean arrival gives the tighter bound, which is kept. With
# one corner, as in sign-off, that corner's mean is taken, and before the tree the mean is 0. Synthesis has no
# modes or corners to ask for and reads one library corner. Some timers give objects, others names.
proc object_name {object} {
    expr {[catch {get_name $object} name] ? $object : $name}
}
proc loaded_corners {} {
    if {[info commands ::sta::cmd_mode] eq ""} {
        return [list {}]
    }
    lmap scene [get_scenes -modes [object_name [::sta::cmd_mode]]] {object_name $scene}
}
proc reset_bound {clock period} {
    set corners [loaded_corners]
    set arrivals [lmap corner $corners {
        mean_clock_arrival $clock {*}[expr {[llength $corners] > 1 ? [list $corner] : {}}]
    }]
    expr {$period + [tcl::mathfunc::min {*}$arrivals]}
}

# Neither reset has a fixed phase to its clock. The bound keeps each port's paths, to the first synchronizer
# stage and through the glitch-free test bypass, within one period of its domain. Hold is not checked because the
# second stage absorbs a late or early change. -ignore_clock_latency takes the capture edge at the clock's
# source, so a bound of one period would charge the tree's latency to the port path a second time.
set_max_delay [reset_bound clk_core $grade_core_period] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay [reset_bound clk_dfe $grade_dfe_period] -ignore_clock_latency -from [get_ports rst_dfe_n]
set_false_path -hold -from [get_ports rst_dfe_n]
