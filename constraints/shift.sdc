set sdc_mode shift
set clock_period 40.0
set constraints [file dirname [info script]]
source $constraints/clock.tcl

# Shift runs in test mode, with scan_en left to switch between shift and capture.
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports.tcl
source $constraints/sram.tcl
