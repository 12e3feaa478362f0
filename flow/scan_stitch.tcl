source [file dirname [info script]]/common.tcl

load_stage 2_1_place_global

set core [[block] getCoreArea]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
    set bterm [[block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {master name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Index of cell (x, y) along a Hilbert curve over an n by n grid, n a power of two.
proc hilbert {n x y} {
    set index 0
    for {set step [expr {$n / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Split items {object x y} into groups of at most limit, halving the longer side.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# SCAN FLOPS
set flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend flops [concat [list $inst] [center $inst]]
    }
}
set count [llength $flops]
puts "scan flops: $count"

# CLOCK GATES OF SYNTHESIS
# Synthesis ties their test enable low. It joins the scan enable tree here, as the
# RTL's gates have it, so that shift clocks every register behind them.
set tied_gates {}
foreach inst [[block] getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [[$inst getMaster] findMTerm SCD] ne "NULL" || [$sce getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$sce getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            $sce disconnect
            lappend tied_gates [concat [list $inst] [center $inst]]
            break
        }
    }
}
puts "clock gates joined to scan enable: [llength $tied_gates]"

# CHAINS BY LOCATION
# The flops are taken in the order of a Hilbert curve over the die, so that
# neighbours in a chain are neighbours on the die, and the curve is cut into
# chains of equal length. The chain whose ports lie lowest on the west edge
# takes the segment whose flops lie lowest on average.
set die [[block] getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set steps 1024
set ordered [lsort -integer -index 3 [lmap flop $flops {
    lassign $flop inst x y
    list $inst $x $y [hilbert $steps [expr {$x * $steps / $side}] [expr {$y * $steps / $side}]]
}]]
set segments {}
for {set segment 0} {$segment < $SCAN_CHAINS} {incr segment} {
    set members [lrange $ordered [expr {$segment * $count / $SCAN_CHAINS}] \
        [expr {($segment + 1) * $count / $SCAN_CHAINS - 1}]]
    set height [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
    lappend segments [list [lmap item $members {lindex $item 0}] $height]
}
set segments [lsort -integer -index 1 $segments]

set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    lappend chains [list $chain [expr {([port_y scan_in\[$chain\]] + [port_y scan_out\[$chain\]]) / 2.0}]]
}
set chains [lsort -real -index 1 $chains]

set order [dict create]
foreach chain $chains segment $segments {
    set cells [lindex $segment 0]

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $cells] - 1}]
    while {[string match $SCAN_NOT_LAST [[lindex $cells $end] getName]]} {
        set cells [linsert [lreplace $cells $end $end] 0 [lindex $cells $end]]
    }
    dict set order [lindex $chain 0] $cells
}

# STITCH
set report [open $results/scan_chains.txt w]
set buffer_x [expr {[$core xMin] + 1000}]
foreach chain [lsort -integer [dict keys $order]] {
    set cells [dict get $order $chain]

    set input [[[block] findBTerm scan_in\[$chain\]] getNet]
    set buffer [add_buffer $SCAN_PORT_BUFFER scan_in_buffer_$chain $buffer_x [port_y scan_in\[$chain\]]]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create [block] scan_chain_${chain}_in]
    [$buffer findITerm X] connect $net

    foreach cell $cells {
        [$cell findITerm SCD] connect $net
        set net [output_net $cell]
        puts $report "$chain [$cell getName]"
    }

    # The RTL ties scan_out low: its drivers give way to the chain.
    set port [[block] findBTerm scan_out\[$chain\]]
    set output [$port getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [add_buffer $SCAN_PORT_BUFFER scan_out_buffer_$chain $buffer_x [port_y scan_out\[$chain\]]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "chain $chain: [llength $cells] flops, [[lindex $cells 0] getName] to [[lindex $cells end] getName]"
}
close $report

# TIE CELLS
foreach inst [[block] getInsts] {
    if {![string match *conb* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# SCAN ENABLE TREE
set items [lmap flop [concat $flops $tied_gates] {
    list [[lindex $flop 0] findITerm SCE] [lindex $flop 1] [lindex $flop 2]
}]
set level 0
set limit $SCAN_LEAF_FANOUT
set master $SCAN_LEAF_BUFFER
while {[llength $items] > 1} {
    set groups [split_groups $items $limit]
    set items {}
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set buffer [add_buffer $master scan_en_buffer_${level}_$index $x $y]
        set net [odb::dbNet_create [block] scan_en_net_${level}_$index]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend items [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    incr level
    set limit $SCAN_TREE_FANOUT
    set master $SCAN_TREE_BUFFER
}
[lindex $items 0 0] connect [[[block] findBTerm $SCAN_ENABLE] getNet]

# CHECKS
connect_supplies
check_supplies
check_constrained $results/2_2_unconstrained.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns
utilization_report

save_stage 2_2_scan_stitch
write_verilog -remove_cells [list $TAP_CELL] $results/2_2_scan_stitch.v
