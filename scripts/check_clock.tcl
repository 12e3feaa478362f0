foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CLOCK-PATH SLEW LIMIT
# The timer keeps no readable copy of a clock-path limit, so the command is
# wrapped while the constraints are read and the tightest value is kept.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {![string match -* $word]} {
                if {$::clock_slew_limit eq "" || $word < $::clock_slew_limit} {
                    set ::clock_slew_limit $word
                }
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
}
read_spef $::env(CHECK_SPEF)
report_worst_slack -max > /dev/null

# CLOCK NETWORK
# Cells that pass the clock on are followed from the clock port. Every other
# pin that the clock reaches is a sink, SRAM clock pins included. A buffer
# with no net on its output (a load that antenna repair hangs on a clock
# net) ends its branch, and its input is checked for slew like any tree pin.
set passing {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s|sdlclkp|dlclkp)_[0-9]+$}
set tree_pins {}
set sinks {}
set nets [get_nets clk]
set seen [dict create]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend tree_pins $pin
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp $passing $cell]} {
                lappend sinks $pin
                continue
            }
            if {[string match *clkp_* $cell] && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend tree_pins $output
                set net [get_nets -quiet -of_objects $output]
                if {$net eq "" || $net eq "NULL"} {
                    puts "UNLOADED [get_full_name $output]"
                    continue
                }
                lappend next $net
            }
        }
    }
    set nets $next
}

# INSERTION AND SKEW
set latest ""
set earliest ""
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        puts "UNTIMED [get_full_name $pin]"
        continue
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
}
puts [format "SINKS %d" [llength $sinks]]
puts [format "LATEST %.3f %s" {*}$latest]
puts [format "EARLIEST %.3f %s" {*}$earliest]

# SLEW
set worst ""
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
}
set worst_sink ""
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$worst_sink eq "" || $slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew [get_full_name $pin]]
    }
}
puts [format "TREE_PINS %d" [llength $tree_pins]]
puts [format "SLEW %.3f %s" {*}$worst]
puts [format "SINK_SLEW %.3f %s" {*}$worst_sink]
puts "SLEW_LIMIT $clock_slew_limit"
