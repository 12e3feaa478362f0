source [file dirname [info script]]/common.tcl

load_stage 5_1_global_route corners
read_guides $results/5_1_global_route.guide

# DETAILED ROUTE
lassign [split $SIGNAL_LAYERS -] bottom top
detailed_route -output_drc $results/5_2_route_drc.rpt -droute_end_iter $DETAIL_ROUTE_ITERATIONS \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/route_detail.tcl
}

save_stage 5_2_route
