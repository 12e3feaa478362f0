set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# VIEWS AND TIMING

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# The SRAM has a typical view only, so the same file serves both corners.
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_libraries
}

proc setup_timing {} {
    if {[clock_tree_exists]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::SIGNAL_LAYERS -clock $::CLOCK_LAYERS
    set_dont_use $::DONT_USE
    foreach {master sites} $::PLACE_PADDING {
        set_placement_padding -masters $master -left $sites -right $sites
    }
}

proc load_stage {name {corners single}} {
    if {$corners eq "corners"} {
        read_corners
    } else {
        read_libraries
    }
    read_db $::results/$name.odb
    setup_timing
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

# The trunk buffers carry this prefix, so a stage knows that the tree is built.
proc clock_tree_exists {} {
    return [expr {[[ord::get_db_block] findInst ${::CLOCK_PREFIX}_trunk_0] ne "NULL"}]
}

# SUPPLIES

proc connect_supplies {} {
    add_global_connection -net $::POWER_NET -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $::GROUND_NET -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
    puts "supply pins: all connected"
}

# PINS

proc place_north_pins {} {
    set die [[block] getDieArea]
    set top [expr {[$die yMax] / 1000.0}]
    set depth $::PIN_DEPTH
    foreach name [array names ::NORTH_PIN] {
        place_pin -pin_name $name -layer $::PIN_LAYER_NORTH \
            -location [list $::NORTH_PIN($name) [expr {$top - $depth / 2}]] -pin_size [list 0.28 $depth]
    }
}

proc place_west_pins {} {
    set depth $::PIN_DEPTH
    foreach name [array names ::WEST_PIN] {
        place_pin -pin_name $name -layer $::PIN_LAYER_WEST \
            -location [list [expr {$depth / 2}] $::WEST_PIN($name)] -pin_size [list $depth 0.30]
    }
}

proc check_pins {} {
    set loose {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose] > 0} {
        error "ports without a pin: [lrange $loose 0 9]"
    }
}

# CHECKS

# An endpoint without a required time is a missing constraint, so the stage fails.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set text [string trim [read [set file [open $report]]]]
    close $file
    if {$text ne ""} {
        puts $text
        error "unconstrained endpoints, see $report"
    }
    puts "endpoints: all constrained"
}

proc utilization_report {} {
    set core [[block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
        if {[$master getType] eq "BLOCK"} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    puts [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
        $count $cells $taps $macros $core_area]
    puts [format "utilization %.1f %%" [expr {100 * ($cells + $taps + $macros) / $core_area}]]
}

# SETUP REPAIR
# The tool's own hook, where there is one, decides which cells setup repair may change.
proc repair_setup {} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/repair_setup.tcl]} {
        source $::env(PNR_HOOKS)/repair_setup.tcl
    } else {
        repair_timing -setup -setup_margin $::SETUP_MARGIN
    }
}

# HOLD REPAIR
# The tool's own hook, where there is one, decides how ends that already meet the margin are treated.
proc repair_hold {} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/repair_hold.tcl]} {
        source $::env(PNR_HOOKS)/repair_hold.tcl
    } else {
        repair_timing -hold -hold_margin $::HOLD_MARGIN
    }
}

proc report_corners {} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        puts "CORNER $corner"
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
    }
}

proc report_path_groups {report} {
    close [open $report w]
    foreach {title options} $::REPORT_PATHS {
        set arguments {}
        foreach {option pattern} $options {
            if {[string first / $pattern] >= 0} {
                set objects [get_pins -quiet $pattern]
            } else {
                set objects [get_cells -quiet $pattern]
            }
            if {[llength $objects] == 0} {
                set arguments {}
                break
            }
            lappend arguments $option $objects
        }
        set file [open $report a]
        puts $file "\nPATH $title"
        close $file
        if {[llength $arguments] == 0} {
            puts "$title: no pin or cell matches"
            set file [open $report a]
            puts $file "no pin or cell matches $options"
            close $file
            continue
        }
        report_checks -path_delay max -fields {fanout cap slew} -digits 3 {*}$arguments >> $report
        report_checks -path_delay max -format end {*}$arguments
    }
}

# CLOCK BALANCE
# A root is a tap buffer or one of the RTL's clock gates and their copies. Its
# sinks lie below it through tree cells and synthesis's gates; delay buffers
# go in front of it.
proc clock_sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__clk(buf|inv)_|__sdlclkp_} [[$inst getMaster] getName]]} {
            lappend found {*}[clock_sinks_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc clock_latest {root} {
    set latest 0.0
    foreach name [clock_sinks_below [[$root getFirstOutput] getNet]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

proc clock_root_input {root} {
    return [$root findITerm [expr {[string match *sdlclkp* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}

proc add_clock_delay {root} {
    set master [[ord::get_db] findMaster $::DELAY_BUFFER]
    set index 0
    while {[[block] findInst ${::CLOCK_PREFIX}_delay_$index] ne "NULL"} {
        incr index
    }
    set name ${::CLOCK_PREFIX}_delay_$index
    set iterm [clock_root_input $root]
    set net [$iterm getNet]
    set cell [odb::dbInst_create [block] $master $name]
    lassign [$root getLocation] x y
    $cell setLocation $x [expr {$y - [$master getHeight]}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    $iterm disconnect
    set output [odb::dbNet_create [block] ${name}_output]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    $iterm connect $output
    return $cell
}
