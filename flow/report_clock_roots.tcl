# CLOCK ROOTS, ESTIMATED AND ROUTED
# Reads the routed database at the slow corner and gives, for each root of the tree's balance (each
# tap buffer, and each of the RTL's clock gates and their copies), the latest arrival at the sinks
# below it, first on placement estimates, as the tree step balanced them, then on the given SPEF;
# and the delay of each delay cell in front of a root, both ways. The tree step's balance target
# and its delay step (CLOCK_TARGET_TRIM, DELAY_STEP) rest on this comparison.
#   CLOCK_ROOTS_SPEF  the routed parasitics at the slow corner
#   CLOCK_ROOTS_OUT   the report
source [file dirname [info script]]/common.tcl

read_libraries
read_db $results/$::env(DESIGN_NAME).odb
setup_timing

set roots {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {([string match ${CLOCK_PREFIX}_tap_* $name] || [string match ${CLOCK_PREFIX}_gate_* $name]
         || [string match $RTL_GATES $name]) && [$inst getFirstOutput] ne "NULL"} {
        lappend roots $inst
    }
}
set delay_cells {}
foreach inst [[block] getInsts] {
    if {[string match ${CLOCK_PREFIX}_delay_* [$inst getName]]} {
        lappend delay_cells [$inst getName]
    }
}
if {[llength $roots] == 0 || [llength $delay_cells] == 0} {
    error "no clock roots or delay cells found"
}

proc measure {} {
    set latest [dict create]
    foreach root $::roots {
        dict set latest [$root getName] [clock_latest $root]
    }
    set delays {}
    foreach name $::delay_cells {
        set in [get_property [get_pins $name/A] arrival_max_rise]
        set out [get_property [get_pins $name/X] arrival_max_rise]
        if {![string is double -strict $in] || ![string is double -strict $out]} {
            error "delay cell $name has no arrival"
        }
        lappend delays [expr {$out - $in}]
    }
    return [list $latest [lsort -real $delays]]
}

estimate_parasitics -placement
lassign [measure] estimated estimated_delays
read_spef $::env(CLOCK_ROOTS_SPEF)
lassign [measure] routed routed_delays

set out [open $::env(CLOCK_ROOTS_OUT) w]
puts $out [format "%-45s %10s %10s %10s" root estimate_ns routed_ns difference]
set differences {}
foreach name [lsort [dict keys $estimated]] {
    set difference [expr {[dict get $routed $name] - [dict get $estimated $name]}]
    lappend differences $difference
    puts $out [format "%-45s %10.3f %10.3f %+10.3f" $name [dict get $estimated $name] [dict get $routed $name] $difference]
}
proc latest_root {latest} {
    set best ""
    dict for {name value} $latest {
        if {$best eq "" || $value > [dict get $latest $best]} {
            set best $name
        }
    }
    return $best
}
proc spread {latest} {
    set values [dict values $latest]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set count [llength $differences]
set sorted [lsort -real $differences]
puts $out ""
puts $out [format "roots %d; routed less estimate: min %+.3f, mean %+.3f, max %+.3f ns" $count \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$differences] / $count}] [lindex $sorted end]]
foreach {label latest} [list estimate $estimated routed $routed] {
    set name [latest_root $latest]
    puts $out [format "latest root on the %s: %s, %.3f ns estimated, %.3f ns routed; spread of the roots' latest %.3f ns" \
        $label $name [dict get $estimated $name] [dict get $routed $name] [spread $latest]]
}
foreach {label delays} [list estimate $estimated_delays routed $routed_delays] {
    set n [llength $delays]
    puts $out [format "delay cells, %s: %d, min %.3f, median %.3f, mean %.3f, max %.3f ns" $label $n \
        [lindex $delays 0] [lindex $delays [expr {$n / 2}]] [expr {[tcl::mathop::+ {*}$delays] / $n}] [lindex $delays end]]
}
close $out
