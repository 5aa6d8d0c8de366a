# Port timing of pec in one mode and corner, either flat (netlist and SPEF) or through its Liberty model, so that
# the two can be compared. Both sides get the same constraints and write the same table.

set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set out $::env(MODEL_OUT)

# LIBRARIES AND DESIGN

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}

if {$side eq "flat"} {
    read_verilog $::env(MODEL_NETLIST)
    link_design pec
    read_spef $::env(MODEL_SPEF)
} else {
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(MODEL_WRAPPER)
    link_design pec_model_top
}

# CONSTRAINTS

# The mode's SDC without driving cells and port budgets. Liberty arcs are taken against the clock at the block's
# port, so both sides time every port from or to that clock with no external delay.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set clocks {clk_core clk_dfe scan_clk}
if {$mode eq "func"} {
    set port_clock {
        s_axis_tdata[*] clk_dfe s_axis_tvalid clk_dfe s_axis_tuser clk_dfe tx_on clk_core
        edge_code[*] clk_core edge_suppress[*] clk_core s_axis_tready clk_dfe
    }
} else {
    set port_clock {
        s_axis_tdata[*] scan_clk s_axis_tvalid scan_clk s_axis_tuser scan_clk tx_on scan_clk
        edge_code[*] scan_clk edge_suppress[*] scan_clk s_axis_tready scan_clk
    }
}

# Same slews at every input and the SDC's load at every output.
set_input_transition $::env(MODEL_CLOCK_SLEW) [get_ports $clocks]
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        set_input_transition $::env(MODEL_DATA_SLEW) $port
    }
}

foreach {pattern clock} $port_clock {
    set ports [get_ports $pattern]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}

# PORT TIMING

# Inputs: setup = arrival - capture clock latency + setup time, hold = capture clock latency - arrival + hold
# time, the worst over every register that the port reaches. Outputs: latest and earliest arrival after the
# launching clock edge at the port. These are the quantities that write_timing_model puts in its arcs.
proc port_rows {port} {
    set rows {}
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach transition {rise fall} {
        foreach delay {max min} {
            if {$input} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -${transition}_to $port -path_delay $delay \
                    -group_path_count 10 -endpoint_path_count 1]
            }
            set worst {}
            foreach end $ends {
                if {![$end is_check] && ![$end is_output_delay]} {
                    continue
                }
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set clock [get_name [$end target_clk]]
                if {$input && $delay eq "max"} {
                    set kind setup
                    set value [expr {$arrival - $latency + $margin}]
                } elseif {$input} {
                    set kind hold
                    set value [expr {$latency - $arrival + $margin}]
                } else {
                    set kind [expr {$delay eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
                    set value $arrival
                }
                set better [expr {$kind eq "clock_to_output_min" ? "min" : "max"}]
                if {![dict exists $worst $clock]} {
                    dict set worst $clock [list $kind $value]
                } else {
                    lassign [dict get $worst $clock] - old
                    dict set worst $clock [list $kind [tcl::mathfunc::$better $old $value]]
                }
            }
            if {![dict size $worst]} {
                set kind [expr {$input ? ($delay eq "max" ? "setup" : "hold") :
                    ($delay eq "max" ? "clock_to_output_max" : "clock_to_output_min")}]
                lappend rows [list $name $kind $transition - none]
            }
            dict for {clock entry} $worst {
                lassign $entry kind value
                lappend rows [list $name $kind $transition $clock [format %.2f $value]]
            }
        }
    }
    return $rows
}

set handle [open $out w]
puts $handle "port,kind,transition,clock,ps"
set count 0
foreach {pattern clock} $port_clock {
    foreach port [get_ports $pattern] {
        foreach row [port_rows $port] {
            puts $handle [join $row ,]
            incr count
        }
    }
}
close $handle
puts "model_ports: $side $mode, $count rows in $out"
