source [file dirname [info script]]/common.tcl

load_stage 4_1_cts corners

# GLOBAL ROUTE
foreach {layer adjustment} $LAYER_ADJUST {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_1_congestion.rpt
estimate_parasitics -global_routing
puts "BEFORE REPAIR"
report_corners

# REPAIR ON GLOBAL ROUTES
# Hold repair puts small buffers on long nets into the SRAMs' data pins, which
# broke the slew limit at sign-off, so slew is repaired again after each pass.
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_setup
repair_hold
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_hold
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt

# ANTENNAS
# The SRAM view carries a gate area on each input, so nets into the macros are
# repaired as well. The margin keeps the ratios clear of the limit after the
# detailed route moves wires.
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
check_placement

# DECAPS AND FILL
# Decaps and fill go in before the detailed route, since cells added later can
# break the spacing to routed wires.
filler_placement [concat $DECAP_CELLS $FILL_CELLS]
connect_supplies

# Fill may abut the padded tie cells, which is legal, so the padding is cleared for the check.
foreach {master sites} $PLACE_PADDING {
    set_placement_padding -masters $master -left 0 -right 0
}
check_placement
check_supplies

# REPORTS
estimate_parasitics -global_routing
puts "AFTER REPAIR"
report_corners
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end
report_path_groups $results/5_1_global_route_paths.rpt
utilization_report

write_guides $results/5_1_global_route.guide
save_stage 5_1_global_route
