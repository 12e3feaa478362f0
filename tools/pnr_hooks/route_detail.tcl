# Markers that the detailed route leaves are mended in place, without a new route.
puts "router markers left: [finish_route]"

# The last slew and capacitance misses are mended on the routed design, on wires extracted with
# sign-off's slow-corner rules, which read up to 0.1 ns more slew on weak drivers than the flow's
# estimates. The fill goes out for it and back in after, since a larger cell needs room.
set spare [concat $::DECAP_CELLS $::FILL_CELLS]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $spare} {
        odb::dbInst_destroy $inst
    }
}
# Hold is repaired here too where the configuration sets a routed hold margin; the extraction is the
# slow corner's, against which the fast corner's hold read 10 ps above sign-off's on the 85 MHz grade.
if {$::ROUTED_HOLD_MARGIN eq ""} {
    set hold_options -skip_hold
} else {
    set hold_options [list -hold_margin $::ROUTED_HOLD_MARGIN]
}
repair_routed_timing -extract_args [list -ext_model_file $::SIGNOFF_RC_SLOW] {*}$hold_options \
    -design_args [list -slew_margin 5 -cap_margin 5]
filler_placement $spare
connect_supplies
puts "router markers left after the repair: [finish_route]"
