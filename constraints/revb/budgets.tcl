# WIDE BUSES, REVISION B
# The top level's revised floorplan gives both wide buses 6.5 ns outside the block. The new values
# replace the maximum delays of revision A and keep its minimum of 0.
if {$sdc_mode ne "shift"} {
    set bus_budget 6.5
    set_input_delay {*}$outside -max $bus_budget $bus_inputs
    set_output_delay {*}$outside -max $bus_budget $bus_outputs
}
