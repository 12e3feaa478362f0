source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_flag_wires.tcl

# The nets of the change: routed length and layers before and after, and the worst setup and hold through each.
read_corners
read_db $results/$::env(DESIGN_NAME).odb
setup_timing
read_spef $results/$::env(DESIGN_NAME).spef
set lines {}
set file [open $results/eco_flag_nets.txt]
while {[gets $file line] >= 0} {
    if {$line ne ""} {
        lappend lines $line
    }
}
close $file
set out [open $results/eco_flag_report.txt w]
puts $out [format "%-22s %9s %9s  %-24s %-24s %8s %8s" net "before um" "after um" "layers before" "layers after" setup hold]
foreach line $lines {
    lassign $line name length_before layers_before
    set layers_before [lrange [split $layers_before ,] 0 end-1]
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the changed database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq ""} {
        error "net $name has no driver"
    }
    # A tie cell's output has no timed path.
    set setup [get_property $driver slack_max]
    set hold [get_property $driver slack_min]
    set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.3f $setup] : "none"}]
    set hold [expr {[string is double -strict $hold] && abs($hold) < 1e6 ? [format %.3f $hold] : "none"}]
    puts $out [format "%-22s %9.1f %9.1f  %-24s %-24s %8s %8s" $name $length_before [wire_length $net] \
        [join $layers_before ,] [join [wire_layers $net] ,] $setup $hold]
}
close $out
puts [exec cat $results/eco_flag_report.txt]
