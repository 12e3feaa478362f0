# 85 MHZ GRADE, CAPTURE MODE
# Revision A's capture constraints at the grade's period and port budgets.
set sdc_mode capture
set clock_period 11.765
set constraints [file join [file dirname [info script]] ..]
source $constraints/clock.tcl

# Capture runs in test mode, where rst_n drives the reset directly and is timed as data.
set_case_analysis 1 [get_ports test_mode]
# Capture cycles load functional data, not the scan inputs.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
source $constraints/sram.tcl
source [file join [file dirname [info script]] budgets.tcl]
