source [file dirname [info script]]/common.tcl

load_stage 3_1_place_detail

# GLOBAL ROUTE
foreach {layer adjustment} $LAYER_ADJUST {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A trial before the tree leaves the clock nets out.
global_route -allow_congestion -skip_large_fanout_nets $UNBUILT_CLOCK_FANOUT \
    -congestion_report_file $results/3_2_congestion.rpt

# OVERFLOW BY THIRD OF THE DIE
set die [[block] getDieArea]
set core [[block] getCoreArea]
set third [expr {[$die dx] / 3.0}]
set band [expr {[$core yMax] - $NORTH_BAND * [[block] getDbUnitsPerMicron]}]
array set overflow {west 0 middle 0 east 0 band_west 0 band_middle 0 band_east 0}
set report [open $results/3_2_congestion.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
    }
    set part [lindex {west middle east} [expr {min(2, int($x0 * 1000 / $third))}]]
    incr overflow($part)
    if {$y1 * 1000 > $band} {
        incr overflow(band_$part)
    }
}
close $report
set summary [open $results/overflow.rpt w]
foreach part {west middle east} {
    puts $summary [format "%-7s third: %5d overflowing gcells, %5d of them in the north band" \
        $part $overflow($part) $overflow(band_$part)]
}
close $summary

save_stage 3_2_global_route
