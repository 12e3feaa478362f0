# HIGHEST CLOCK FROM THE WORST SETUP PATHS
# Reads the routed database with the functional constraints and one corner's SPEF, and estimates the
# shortest period from the worst setup path of each kind. A path from an SRAM's read data starts at
# the falling edge, half a period in, so its slack moves by half of a change in period and it bounds
# the period at T - 2 x slack; a path from a register or an input bounds it at T - slack. Clock
# latency, uncertainty, setup times and the layout stay as they are.
#   FMAX_SPEF  the routed parasitics at the slow corner
#   FMAX_OUT   the report
source [file dirname [info script]]/common.tcl

read_libraries
read_db $results/$::env(DESIGN_NAME).odb
setup_timing
read_spef $::env(FMAX_SPEF)

set period [get_property [get_clocks clk] period]
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set registers {}
foreach cell [get_cells *] {
    if {[regexp {__s?df} [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
if {[llength $srams] == 0 || [llength $registers] == 0} {
    error "no SRAMs or registers found"
}

set out [open $::env(FMAX_OUT) w]
puts $out [format "%-24s %9s %10s %8s  %s" launch slack_ns period_ns mhz endpoint]
set bound 0.0
foreach {kind from scale} [list "SRAM read, half cycle" $srams 2.0 "registers" $registers 1.0 "inputs" [all_inputs] 1.0] {
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -from $from] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "no path from $kind"
    }
    set slack [expr {[$worst slack] * 1e9}]
    set shortest [expr {$period - $scale * $slack}]
    set bound [expr {max($bound, $shortest)}]
    puts $out [format "%-24s %9.3f %10.3f %8.1f  %s" $kind $slack $shortest [expr {1000.0 / $shortest}] [get_full_name [$worst pin]]]
}
puts $out [format "highest clock %.1f MHz (%.3f ns) at a period of %.3f ns" [expr {1000.0 / $bound}] $bound $period]
close $out
