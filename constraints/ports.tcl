# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# BUDGETS
set test_budget [expr {0.25 * $clock_period}]
if {$sdc_mode eq "shift"} {
    set bus_budget $test_budget
    set flag_budget $test_budget
} else {
    set bus_budget 5.0
    set flag_budget 5.6
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WIDE BUSES
set bus_inputs [get_ports -filter "direction == input" {in_* out_*}]
set bus_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$outside -max $bus_budget $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max $bus_budget $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# FLAGS
set_output_delay {*}$outside -max $flag_budget [get_ports flag_*]
set_output_delay {*}$outside -min 0.0 [get_ports flag_*]

# TEST AND RESET
set test_inputs [get_ports {scan_in* scan_en test_mode rst_n}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
