# TIMING BY PATH CLASS
# Reads one stage's database with one mode's constraints and reports, for each class of path that the
# specification's timing budget names, the worst setup slack at the slow corner, its total negative
# slack over endpoints and the number of failing endpoints, then the same for every path group, and
# the worst hold slack at the fast corner.
#   CLASS_STAGE       the stage's database under RESULTS_DIR
#   SDC_FILE          the mode's constraints
#   CLASS_PARASITICS  placement, global_routing (from the stage's guides) or a SPEF file
#   CLASS_OUT         the report, one line a class
source [file dirname [info script]]/common.tcl

set stage $::env(CLASS_STAGE)
load_stage $stage corners
set parasitics $::env(CLASS_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    read_guides $results/$stage.guide
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
}

# CLASSES
# Each is a set of report_checks options; a path may fall in more than one.
set classes {
    P1_context_to_addr1   {-to gen_lane*.u_statistics.u_macro/addr1*}
    P2_statistics_read    {-through gen_lane*.u_statistics.u_macro/dout1*}
    P3_lane               {-from gen_lane*.p3_*}
    P4_lane               {-from gen_lane*.p4_*}
    tile_writer           {-from u_tile_writer.*}
    rotator_bank_read     {-through u_tile_buffer*.u_macro/dout1*}
    bus_inputs            {-from {in_* out_*}}
    bus_outputs           {-to {in_* out_*}}
    flags                 {-to flag_*}
}

proc class_objects {option pattern} {
    if {[string first / $pattern] >= 0} {
        return [get_pins -quiet $pattern]
    }
    set ports {}
    foreach port [get_ports -quiet $pattern] {
        set direction [get_property $port direction]
        if {($option eq "-from" && $direction eq "input") || ($option eq "-to" && $direction eq "output")} {
            lappend ports $port
        }
    }
    if {[llength $ports] > 0} {
        return $ports
    }
    return [get_cells -quiet $pattern]
}

# Worst slack, total negative slack and failing endpoints over one path per endpoint
proc class_figures {delay corner arguments} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$arguments]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [list - - 0 0]
    }
    return [list [format %.3f [expr {$worst * 1e9}]] [format %.3f [expr {$total * 1e9}]] $failing [llength $ends]]
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "%-22s %-8s %9s %10s %8s %9s" class check wns_ns tns_ns failing endpoints]
foreach {name options} $classes {
    set arguments {}
    foreach {option pattern} $options {
        set objects [class_objects $option $pattern]
        if {[llength $objects] == 0} {
            close $out
            error "class $name: nothing matches $option $pattern"
        }
        lappend arguments $option $objects
    }
    puts $out [format "%-22s %-8s %9s %10s %8s %9s" $name setup {*}[class_figures max slow $arguments]]
}
# Groups whose names hold a space (path delay, gated clock) cannot be named to the report, so the
# clock's and the asynchronous checks' groups are listed.
foreach group {clk asynchronous} {
    puts $out [format "%-22s %-8s %9s %10s %8s %9s" "group:$group" setup {*}[class_figures max slow [list -path_group $group]]]
}
puts $out [format "%-22s %-8s %9s %10s %8s %9s" all setup {*}[class_figures max slow {}]]
puts $out [format "%-22s %-8s %9s %10s %8s %9s" all hold {*}[class_figures min fast {}]]
close $out
