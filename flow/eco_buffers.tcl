source [file dirname [info script]]/eco_common.tcl

load_stage eco_1_pins corners

# Incremental global routing follows every change from here on.
foreach {layer adjustment} $LAYER_ADJUST {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CLOCK TREE BEFORE
set clock_before [clock_tree_cells]

# ROWS AND FILL
# New and moved cells go only into runs of fill and decap cells, so that no
# other cell moves and only the fill under them is taken out.
set dbu [[block] getDbUnitsPerMicron]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
foreach row [[block] getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![info exists row_orient($y)]} {
        continue
    }
    set filler [string match FILLER_* [$inst getName]]
    lappend row_cells($y) [list [$box xMin] [$box xMax] [$inst getName] $filler]
}
foreach y [array names row_cells] {
    set row_cells($y) [lsort -integer -index 0 $row_cells($y)]
}

set fill_removed {}
set eco_cells {}

# Takes the free span nearest (x, y) that fill alone covers, takes out that
# fill and places the cell there.
proc claim_slot {inst x y} {
    global row_cells row_orient row_height fill_removed dbu
    set width [[$inst getMaster] getWidth]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best {}
    foreach row_bottom [array names row_cells] {
        set dy [expr {abs($row_bottom - $y)}]
        if {$dy > 40 * $row_height} {
            continue
        }
        set cells $row_cells($row_bottom)
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] start end name filler
            if {!$filler} {
                continue
            }
            # a run of fill from cell i onward
            set covered $start
            set j $i
            while {$j < $count && $covered - $start < $width} {
                lassign [lindex $cells $j] cell_start cell_end cell_name cell_filler
                if {!$cell_filler || $cell_start != $covered} {
                    break
                }
                set covered $cell_end
                incr j
            }
            if {$covered - $start < $width} {
                continue
            }
            set cost [expr {abs($start - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_bottom $start $i $j]
            }
        }
    }
    if {$best eq ""} {
        error "no span of fill for [$inst getName] near [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    lassign $best cost row_bottom start first last
    set taken [lrange $row_cells($row_bottom) $first [expr {$last - 1}]]
    foreach cell $taken {
        set filler [[block] findInst [lindex $cell 2]]
        lappend fill_removed [list [lindex $cell 2] [[$filler getMaster] getName]]
        odb::dbInst_destroy $filler
    }
    set row_cells($row_bottom) [lreplace $row_cells($row_bottom) $first [expr {$last - 1}] \
        [list $start [expr {$start + $width}] [$inst getName] 0]]
    $inst setOrient $row_orient($row_bottom)
    $inst setLocation $start $row_bottom
    $inst setPlacementStatus PLACED
}

# REPEATER CHAINS
# Each out_* port buffer moves under its new pin, and a chain of repeaters
# runs from the buffer's old place along the north band.
proc new_repeater {name x y} {
    set master [[ord::get_db] findMaster $::ECO_REPEATER]
    set inst [odb::dbInst_create [block] $master $name]
    claim_slot $inst $x $y
    lappend ::eco_cells $name
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc point_along {from to fraction} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set distance [expr {$fraction * $length}]
    if {$distance <= $across} {
        return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
    }
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]]
}

set top_row [lindex [lsort -integer [array names row_cells]] end]
set pin_row_y [expr {($top_row + $row_height / 2.0) / $dbu}]
set touched_nets {}
set moved_cells {}
set index 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
    set port [$bterm getName]
    if {![string match out_* $port]} {
        continue
    }
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] != 1} {
        error "$port has [llength $iterms] pins on its net, not one port buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $pin_row_y]
    set old [inst_center $buffer]
    lassign $old old_x old_y
    set old [list $old_x [expr {$old_y - ($index % 10) * 8.0}]]
    set length [expr {abs([lindex $pin 0] - $old_x) + abs([lindex $pin 1] - $old_y)}]
    set segments [expr {max(1, int(ceil($length / $ECO_REPEATER_SPACING)))}]
    set stem [string map {[ _ ] {}} $port]

    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    set output [$buffer findITerm X]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set logic_net [$input getNet]
        set chain_start $logic_net
        $input disconnect
    } else {
        set logic_net [$output getNet]
        $output disconnect
    }
    lappend touched_nets $port_net $logic_net

    # repeaters from the logic side toward the pin
    # An output's first repeater sits at the buffer's old place, after the
    # logic's weak driver. An input's last one sits by the pin, after the
    # small port buffer.
    set first [expr {[$bterm getIoType] eq "OUTPUT" ? 0 : 1}]
    set repeaters {}
    for {set k 0} {$k < $segments} {incr k} {
        lassign [point_along $old $pin [expr {double($k + $first) / $segments}]] x y
        set repeater [new_repeater eco_${stem}_repeater$k $x $y]
        lappend repeaters $repeater
    }
    set nets {}
    for {set k 0} {$k < $segments} {incr k} {
        set net [odb::dbNet_create [block] eco_${stem}_net$k]
        $net setSigType SIGNAL
        lappend nets $net
        lappend touched_nets $net
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        # logic -> repeater 0 -> ... -> repeater n-1 -> port buffer
        for {set k 0} {$k < $segments} {incr k} {
            set repeater [lindex $repeaters $k]
            [$repeater findITerm A] connect [expr {$k == 0 ? $logic_net : [lindex $nets [expr {$k - 1}]]}]
            [$repeater findITerm X] connect [lindex $nets $k]
        }
        $input connect [lindex $nets end]
    } else {
        # port buffer -> repeater n-1 -> ... -> repeater 0 -> logic
        $output connect [lindex $nets end]
        for {set k 0} {$k < $segments} {incr k} {
            set repeater [lindex $repeaters $k]
            [$repeater findITerm X] connect [expr {$k == 0 ? $logic_net : [lindex $nets [expr {$k - 1}]]}]
            [$repeater findITerm A] connect [lindex $nets $k]
        }
    }

    # port buffer under its pin
    $buffer setPlacementStatus PLACED
    set freed [$buffer getBBox]
    claim_slot $buffer {*}$pin
    $buffer setDoNotTouch 1
    lappend moved_cells [$buffer getName]
    incr index
}

# FILL AND LEGALITY
filler_placement -prefix ECO_FILLER_ [concat $DECAP_CELLS $FILL_CELLS]
connect_supplies
foreach {master sites} $PLACE_PADDING {
    set_placement_padding -masters $master -left 0 -right 0
}
check_placement
check_supplies

# GLOBAL ROUTE OF THE TOUCHED NETS
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/eco_2_congestion.rpt

# PATHS AFTER THE CHANGE
# Read from placement, as before the change, and then from the global routes
estimate_parasitics -placement
report_port_paths $results/eco_2_buffers_paths.rpt
estimate_parasitics -global_routing
report_port_paths $results/eco_2_buffers_routed_paths.rpt
report_check_types -max_slew -max_capacitance -violators

# CLOCK TREE AFTER
# Every cell of the clock network must keep its master, place, orientation
# and load count.
set clock_after [clock_tree_cells]
set file [open $results/eco_clock_tree.rpt w]
puts $file [format "%-48s %-28s %10s %10s %-6s %5s  %s" instance master x y orient loads "after the ECO"]
set changed 0
dict for {name before} $clock_before {
    set after [expr {[dict exists $clock_after $name] ? [dict get $clock_after $name] : "missing"}]
    set same [expr {$after eq $before}]
    if {!$same} {
        incr changed
    }
    puts $file [format "%-48s %-28s %10d %10d %-6s %5d  %s" $name {*}$before [expr {$same ? "same" : $after}]]
}
foreach name [dict keys $clock_after] {
    if {![dict exists $clock_before $name]} {
        puts $file "$name added: [dict get $clock_after $name]"
        incr changed
    }
}
close $file
puts "clock tree: [dict size $clock_before] cells before, [dict size $clock_after] after, $changed changed"
if {$changed > 0} {
    error "the ECO changed $changed cells of the clock tree"
}

# CHANGES
set fill_added 0
foreach inst [[block] getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        incr fill_added
    }
}
set file [open $results/eco_changes.rpt w]
puts $file "cells added: [llength $eco_cells] repeaters ($ECO_REPEATER)"
puts $file "cells moved: [llength $moved_cells] port buffers"
puts $file "cells resized: 0"
puts $file "fill taken out: [llength $fill_removed]"
puts $file "fill put back: $fill_added"
puts $file "nets rerouted: [llength $touched_nets]"
foreach name $moved_cells {
    puts $file "moved $name"
}
foreach name $eco_cells {
    puts $file "added $name"
}
foreach item $fill_removed {
    puts $file "fill out [lindex $item 0] [lindex $item 1]"
}
close $file
puts "cells added [llength $eco_cells], moved [llength $moved_cells], fill taken out [llength $fill_removed], put back $fill_added, nets rerouted [llength $touched_nets]"

write_guides $results/eco_2_buffers.guide
save_stage eco_2_buffers
