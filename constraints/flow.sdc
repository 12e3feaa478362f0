set sdc_mode flow
set clock_period 12.5
set constraints [file dirname [info script]]
source $constraints/clock.tcl

# scan_en and test_mode stay free here, so that synthesis and layout time and repair the functional,
# capture and shift paths in one pass. rst_n is timed as synchronous data, which also covers its
# hold in the test modes.
source $constraints/ports.tcl
source $constraints/sram.tcl
