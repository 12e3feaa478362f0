source [file dirname [info script]]/common.tcl

set stage $::env(PIN_STAGE)
read_libraries
read_db $::env(BASE_RESULTS_DIR)/$stage.odb
setup_timing
source $results/floorplan_numbers.tcl

# NORTH PINS OF REVISION B
place_north_pins
check_pins

save_stage $stage
