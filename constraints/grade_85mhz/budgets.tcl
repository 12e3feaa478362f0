# PORT BUDGETS OF THE 85 MHZ GRADE
# The grade's limits give the wide buses 4.7 ns and the flags 5.3 ns outside the block, about 40% and
# 45% of the 11.765 ns period as revision A's 5.0 and 5.6 ns are of 12.5 ns. The new values replace
# revision A's maximum delays and keep its minimum of 0. Shift keeps a quarter of its own period.
if {$sdc_mode ne "shift"} {
    set bus_budget 4.7
    set flag_budget 5.3
    set_input_delay {*}$outside -max $bus_budget $bus_inputs
    set_output_delay {*}$outside -max $bus_budget $bus_outputs
    set_output_delay {*}$outside -max $flag_budget [get_ports flag_*]
}
