# 85 MHZ GRADE, FUNCTIONAL MODE
# Revision A's functional constraints at the grade's period and port budgets.
set sdc_mode func
set clock_period 11.765
set constraints [file join [file dirname [info script]] ..]
source $constraints/clock.tcl

# Functional mode holds the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
source $constraints/sram.tcl
source [file join [file dirname [info script]] budgets.tcl]

# RESET
# rst_n is asynchronous in this mode and reaches only the reset synchronizer's clear pins, so it gets
# a bound of one period in place of recovery and no removal check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# The same asynchronous reset input has no hold requirement against clk.
set_false_path -hold -from [get_ports rst_n]
