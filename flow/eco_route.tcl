source [file dirname [info script]]/eco_common.tcl

load_stage eco_2_buffers corners
read_guides $results/eco_2_buffers.guide

# DETAILED ROUTE
# The router keeps the wires of revision A and routes the nets whose wires the
# ECO took out.
lassign [split $SIGNAL_LAYERS -] bottom top
detailed_route -output_drc $results/eco_3_route_drc.rpt -droute_end_iter $DETAIL_ROUTE_ITERATIONS \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/route_detail.tcl
}

# ANTENNAS
set antenna_count [check_antennas -report_file $results/eco_3_antennas.rpt]
puts "antenna violations after the ECO route: $antenna_count"

save_stage eco_3_route
