# 85 MHZ GRADE, LAYOUT
# Revision A's layout constraints at the grade's period and port budgets.
set sdc_mode flow
set clock_period 11.765
set constraints [file join [file dirname [info script]] ..]
source $constraints/clock.tcl

# scan_en and test_mode stay free here, as in revision A's layout constraints.
source $constraints/ports.tcl
source $constraints/sram.tcl
source [file join [file dirname [info script]] budgets.tcl]
