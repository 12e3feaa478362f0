# CLOCK GATE ENABLES
# Reads the routed database with one mode's constraints and the hand-off's parasitics of the slow
# and fast corners, and reports the worst setup slack at ss and hold slack at ff into the enable
# (GATE) and test enable (SCE) pins of every clock gate, the RTL's and synthesis's.
#   GATES_SPEF_SLOW, GATES_SPEF_FAST  the routed parasitics of the two corners
#   GATES_OUT                         the report
source [file dirname [info script]]/common.tcl

load_stage $::env(DESIGN_NAME) corners
read_spef -corner slow $::env(GATES_SPEF_SLOW)
read_spef -corner fast $::env(GATES_SPEF_FAST)

set enables {}
set count 0
foreach inst [[block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        incr count
        foreach pin {GATE SCE} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend enables [$inst getName]/$pin
            }
        }
    }
}
if {$count == 0} {
    error "no clock gates found"
}
set out [open $::env(GATES_OUT) w]
puts $out "clock gates $count, enable pins [llength $enables], mode constraints $::env(SDC_FILE)"
foreach {check corner} {max slow min fast} {
    set worst ""
    foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -to [get_pins $enables]] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        puts $out [format "%-5s at %-4s no timed path" [expr {$check eq "max" ? "setup" : "hold"}] $corner]
    } else {
        puts $out [format "%-5s at %-4s %+.3f ns at %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
            [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
    }
}
close $out
