set sdc_mode capture
set clock_period 12.5
set constraints [file dirname [info script]]
source $constraints/clock.tcl

# Capture runs in test mode, where rst_n drives the reset directly and is timed as data.
set_case_analysis 1 [get_ports test_mode]
# Capture cycles load functional data, not the scan inputs.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
source $constraints/sram.tcl
