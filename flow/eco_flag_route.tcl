source [file dirname [info script]]/common.tcl

load_stage eco_flag_1_map corners
read_guides $results/eco_flag_1_map.guide

# DETAILED ROUTE
# The router keeps the released wires and routes the nets whose wires the change took out.
lassign [split $SIGNAL_LAYERS -] bottom top
detailed_route -output_drc $results/eco_flag_2_route_drc.rpt -droute_end_iter $DETAIL_ROUTE_ITERATIONS \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ANTENNAS
set antenna_count [check_antennas -report_file $results/eco_flag_2_antennas.rpt]
puts "antenna violations after the change's route: $antenna_count"

save_stage eco_flag_2_route
