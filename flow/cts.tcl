source [file dirname [info script]]/common.tcl

load_stage 3_1_place_detail corners

set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set clock_master [[ord::get_db] findMaster $CLOCK_BUFFER]

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

proc macro_box {role} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set name [$inst getName]
        if {($role eq "L[lindex [regexp -inline {gen_lane\\?\[(\d+)} $name] 1]") ||
            ($role eq "B[lindex [regexp -inline {gen_bank\\?\[(\d+)} $name] 1]")} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no macro for $role"
}

# A point inside a macro, or too close to one, moves to the nearest side outside it.
proc clear_of_macros {x y} {
    set margin [micron $::TAP_CLEARANCE]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            set inside [lmap move $moves {
                lassign $move distance mx my
                if {$mx < [$::core xMin] || $mx > [$::core xMax] || $my < [$::core yMin] || $my > [$::core yMax]} {
                    continue
                }
                set move
            }]
            lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
        }
    }
    return [list $x $y]
}

proc add_clock_buffer {name x y {master ""}} {
    if {$master eq ""} {
        set master $::clock_master
    }
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient R0
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets are named apart from their drivers, since a parasitics file cannot tell a
# net's inner node from a pin of a cell of the same name.
proc add_net {name} {
    return [odb::dbNet_create [block] $name]
}

# Cells in a chain along a path of points, one at the start of each equal
# piece, so that each drives its piece of wire. The list gives one master a piece.
proc buffer_path {prefix points masters input} {
    set length 0.0
    set segments {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend segments [list $from $to $step]
        set length [expr {$length + $step}]
    }
    set count [llength $masters]
    set net $input
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {$length * $index / $count}]
        lassign [lindex $points 0] x y
        set walked 0.0
        foreach segment $segments {
            lassign $segment from to step
            if {$walked + $step > $target} {
                set share [expr {$step > 0 ? ($target - $walked) / $step : 0}]
                set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
                set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
                break
            }
            set walked [expr {$walked + $step}]
        }
        set buffer [add_clock_buffer ${prefix}_$index $x $y [lindex $masters $index]]
        [$buffer findITerm A] connect $net
        set net [add_net ${prefix}_${index}_output]
        [$buffer getFirstOutput] connect $net
        lappend ::trunk_nets $net
        lappend ::trunk_cells $buffer
    }
    return $net
}

proc center_of {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# CLOCK GATES AND SINKS
set clock_net [[block] findNet clk]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match $RTL_GATES [$inst getName]]} {
        lappend gates $inst
    } else {
        lappend sinks $iterm
    }
}
puts "clock gates: [llength $gates], sinks on clk: [llength $sinks]"

# TAPS
# Lane taps sit where the lane's gated registers are, inside the strip between the
# lane SRAM and the bank column. Cluster and band taps sit halfway between the
# centre and the middle of each bank column.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [macro_box B0] b0_x0 b0_y0 b0_x1 b0_y1
lassign [macro_box B1] b1_x0 b1_y0 b1_x1 b1_y1
lassign [macro_box B2] b2_x0 b2_y0 b2_x1 b2_y1
set band_y [expr {($b0_y1 + [$core yMax]) / 2}]
set channel_y [expr {($b2_y1 + $b0_y0) / 2}]
set west_x [expr {(($b0_x0 + $b0_x1) / 2 + $center_x) / 2}]
set east_x [expr {2 * $center_x - $west_x}]

set taps [dict create]
dict set taps cluster_west [list $west_x $channel_y]
dict set taps cluster_east [list $east_x $channel_y]
dict set taps band_west [list $west_x $band_y]
dict set taps band_east [list $east_x $band_y]
set gate_tap [dict create]
foreach gate $gates {
    set name [$gate getName]
    if {![regexp {gen_lane\\?\[(\d+)} $name -> lane]} {
        dict set gate_tap $name cluster_west
        continue
    }
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
            lappend gated $iterm
        }
    }
    lassign [center_of $gated] x y
    lassign [macro_box L$lane] l_x0 l_y0 l_x1 l_y1
    set margin [micron $TAP_CLEARANCE]
    if {$l_x1 < $center_x} {
        set x [expr {min(max($x, $l_x1 + $margin), $b0_x0 - $margin)}]
    } else {
        set x [expr {max(min($x, $l_x0 - $margin), $b1_x1 + $margin)}]
    }
    dict set taps lane_$lane [clear_of_macros $x $y]
    dict set gate_tap $name lane_$lane
}

# RTL GATE COPIES
# A lane's gated registers spread over about 1 mm by 0.5 mm, and the rotator's
# read side over 1 mm along the bank columns, which costs the tree below the
# gate one or two levels. The gate is copied once for each cluster of those
# registers, and each copy stands at its cluster's centre. Every copy shares
# the enable and test enable of the original.
proc group_by_center {points iterms centers} {
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat [llength $centers] {}]
        set sums [lrepeat [llength $centers] {0.0 0.0 0}]
        foreach point $points iterm $iterms {
            lassign $point x y
            set best 0
            set best_distance ""
            set index 0
            foreach center $centers {
                set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [concat [lindex $groups $best] [list $iterm]]
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set centers [lmap sum $sums center $centers {
            lassign $sum sx sy n
            expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $center}
        }]
    }
    return [list $centers $groups]
}

# Clusters start evenly along the longer side. A cluster with under a quarter
# of the mean count is dissolved into its neighbours, since a few far sinks
# would otherwise get a copy of their own at the end of a long wire.
proc split_sinks {iterms count} {
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -index $axis $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centers [lindex $order [expr {int((double($index) + 0.5) * [llength $order] / $count)}]]
    }
    set floor [expr {[llength $iterms] / $count / 4}]
    while 1 {
        lassign [group_by_center $points $iterms $centers] centers groups
        set kept [lmap center $centers group $groups {
            if {[llength $group] < $floor} {
                continue
            }
            set center
        }]
        if {[llength $kept] == [llength $centers]} {
            break
        }
        set centers $kept
    }
    return [lmap group $groups center $centers {list $center $group}]
}

set gate_place [dict create]
foreach gate $gates {
    set name [$gate getName]
    if {[regexp {gen_lane\\?\[(\d+)} $name -> lane]} {
        set group lane_$lane
        set copies $GATE_COPIES
    } else {
        set group [lindex [split [string map {\\ {}} $name] .] 0]
        set copies $OTHER_GATE_COPIES
    }
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend gated $iterm
        }
    }
    set index 0
    foreach cluster [split_sinks $gated $copies] {
        lassign $cluster center members
        if {[llength $members] == 0} {
            continue
        }
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create [block] [$gate getMaster] ${CLOCK_PREFIX}_gate_${group}_$index]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [add_net ${CLOCK_PREFIX}_gate_${group}_${index}_output]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            lappend gates $copy
            dict set gate_tap [$copy getName] [dict get $gate_tap $name]
        }
        dict set gate_place [$copy getName] [clear_of_macros {*}[lmap value $center {expr {round($value)}}]]
        puts [format "gate copy %-45s %4d sinks at %8.1f %8.1f" [$copy getName] [llength $members] \
            [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}]]
        incr index
    }
}

# TRUNK
# Inverters repeat the trunk from the pin to the centre of the core, along the
# channel between the west lane SRAMs and through the rotator channel. At ss a
# clock inverter drives its piece of wire in well under half the time of a clock
# buffer, whose first stage adds about 0.25 ns.
set clock_inverter [[ord::get_db] findMaster $CLOCK_INVERTER]
if {($TRUNK_INVERTERS + $BRANCH_INVERTERS) % 2} {
    error "the trunk and a branch must hold an even number of inverters"
}
set trunk_nets [list $clock_net]
set trunk_cells {}
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set center_net [buffer_path ${CLOCK_PREFIX}_trunk [list [list $pin_x $trunk_y] [list $center_x $trunk_y]] \
    [lrepeat $TRUNK_INVERTERS $clock_inverter] $clock_net]

# BRANCHES
# Every branch starts with a clock buffer at the centre, which keeps the load on
# the last trunk inverter small, and goes on with the same number of inverters.
# Lane and cluster branches run along the trunk's row and then north or south.
# Band branches climb the gap between the bank columns first. The west lanes
# leave the trunk after its second inverter instead of doubling back from the
# centre, with the fewest inverters that keep the count even.
set branch_masters [concat [lrepeat $BRANCH_BUFFERS $clock_master] [lrepeat $BRANCH_INVERTERS $clock_inverter]]
set branch_nets [dict create]
set west_cell [lindex $trunk_cells [expr {$WEST_BRANCH_AFTER - 1}]]
set west_net [lindex $trunk_nets $WEST_BRANCH_AFTER]
set split_x [expr {[lindex [$west_cell getLocation] 0] + [[$west_cell getMaster] getWidth] / 2}]
set west_masters [concat [list $clock_master] \
    [lrepeat [expr {($TRUNK_INVERTERS + $BRANCH_INVERTERS - $WEST_BRANCH_AFTER) % 2}] $clock_inverter]]
dict for {tap point} $taps {
    lassign $point x y
    set start_x $center_x
    set masters $branch_masters
    set input $center_net
    if {[string match band_* $tap]} {
        set path [list [list $center_x $trunk_y] [list $center_x $y] [list $x $y]]
    } elseif {[string match lane_* $tap] && $x < $center_x} {
        set start_x $split_x
        set masters $west_masters
        set input $west_net
        set path [list [list $split_x $trunk_y] [list $x $trunk_y] [list $x $y]]
    } else {
        set path [list [list $center_x $trunk_y] [list $x $trunk_y] [list $x $y]]
    }
    dict set branch_nets $tap [buffer_path ${CLOCK_PREFIX}_branch_$tap $path $masters $input]
    puts [format "tap %-13s at %8.1f %8.1f, branch %6.0f um" $tap [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {(abs($x - $start_x) + abs($y - $trunk_y)) / $dbu}]]
}

# Each tap buffer drives the free sinks near it. The gates hang on their tap's
# branch net, so a gate counts as one level. Each gate stands at the centre of
# the registers and macros that it clocks.
set tap_nets [dict create]
dict for {tap point} $taps {
    set buffer [add_clock_buffer ${CLOCK_PREFIX}_tap_$tap {*}$point]
    [$buffer findITerm A] connect [dict get $branch_nets $tap]
    set net [add_net ${CLOCK_PREFIX}_tap_${tap}_output]
    [$buffer findITerm X] connect $net
    dict set tap_nets $tap $net
    lappend trunk_cells $buffer
}
foreach gate $gates {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect [dict get $branch_nets [dict get $gate_tap [$gate getName]]]
    if {[dict exists $gate_place [$gate getName]]} {
        lassign [dict get $gate_place [$gate getName]] x y
    } else {
        set gated {}
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend gated $load
            }
        }
        lassign [clear_of_macros {*}[lmap value [center_of $gated] {expr {round($value)}}]] x y
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
}

# SINKS TO THE NEAREST TAP
array set count {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 0
    dict for {tap point} $taps {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $best]
    incr count($best)
}
foreach tap [lsort [array names count]] {
    puts [format "tap %-13s %5d free sinks" $tap $count($tap)]
}

# TAP COPIES
# The free sinks of a tap are split the same way, each cluster with a clock
# buffer of its own at its centre on the tap's branch net. Behind synthesis's
# gates a register arrives a gate delay late, so the trees below the shared
# taps are kept shallow by more copies.
foreach tap [dict keys $taps] {
    set copies [expr {[string match lane_* $tap] ? $TAP_COPIES : $SHARED_TAP_COPIES}]
    if {$copies < 2} {
        continue
    }
    set net [dict get $tap_nets $tap]
    set members {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend members $iterm
        }
    }
    set index 0
    foreach cluster [split_sinks $members $copies] {
        lassign $cluster center group
        if {[llength $group] == 0} {
            continue
        }
        if {$index > 0} {
            set point [clear_of_macros {*}[lmap value $center {expr {round($value)}}]]
            set buffer [add_clock_buffer ${CLOCK_PREFIX}_tap_${tap}_$index {*}$point]
            [$buffer findITerm A] connect [dict get $branch_nets $tap]
            set copy_net [add_net ${CLOCK_PREFIX}_tap_${tap}_${index}_output]
            [$buffer findITerm X] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            dict set taps ${tap}_$index $point
            dict set tap_nets ${tap}_$index $copy_net
            lappend trunk_cells $buffer
        }
        puts [format "tap copy %-13s %2d: %4d sinks at %8.1f %8.1f" $tap $index [llength $group] \
            [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}]]
        incr index
    }
}

# GATE TAPS
# A register behind one of synthesis's gates arrives a gate delay after the
# gate. The gates of each tap are split into clusters, and each cluster gets a
# tap buffer of its own at its centre on the same branch, so that the trees to
# the gates stay shallow. The balancing below then delays the free registers.
set gate_taps {}
foreach tap [dict keys $tap_nets] {
    set members {}
    foreach iterm [[dict get $tap_nets $tap] getITerms] {
        if {![$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend members $iterm
        }
    }
    if {[llength $members] == 0} {
        continue
    }
    set branch [[[[block] findInst ${CLOCK_PREFIX}_tap_$tap] findITerm A] getNet]
    set index 0
    foreach cluster [split_sinks $members [expr {min($GATE_TAP_COPIES, [llength $members])}]] {
        lassign $cluster center group
        if {[llength $group] == 0} {
            continue
        }
        set name ${tap}_gates_$index
        set point [clear_of_macros {*}[lmap value $center {expr {round($value)}}]]
        set buffer [add_clock_buffer ${CLOCK_PREFIX}_tap_$name {*}$point]
        [$buffer findITerm A] connect $branch
        set net [add_net ${CLOCK_PREFIX}_tap_${name}_output]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend gate_taps $name
        lappend trunk_cells $buffer
        puts [format "gate tap %-17s %4d gates at %8.1f %8.1f" $name [llength $group] \
            [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
        incr index
    }
}
foreach name $gate_taps {
    dict set tap_nets $name [[[[block] findInst ${CLOCK_PREFIX}_tap_$name] getFirstOutput] getNet]
    dict set taps $name {}
}

# LEGALIZE THE HAND-PLACED CELLS
foreach inst [concat $trunk_cells $gates] {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [concat $trunk_cells $gates] {
    $inst setPlacementStatus FIRM
}

# TRUNK RULE
create_ndr -name clock_trunk -width [list $TRUNK_RULE_LAYERS *2] -spacing [list $TRUNK_RULE_LAYERS *2]
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setSigType CLOCK
}
foreach net [dict values $tap_nets] {
    $net setSigType CLOCK
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 1 end] {$net getName}]]

# TREES BELOW THE TAPS
# Synthesis's gates are sinks of the gate taps. Their registers spread along the
# word they hold, so each gate's net gets a tree of its own; driven directly, the
# wider ones broke the clock slew limit.
set leaf_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach gate $gates {
    lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach inst [[block] getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match $RTL_GATES [$inst getName]] &&
        ![string match ${CLOCK_PREFIX}_gate_* [$inst getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $CTS_BUFFERS -root_buf $CLOCK_BUFFER \
    -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW -apply_ndr none
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/cts_tree.tcl
}

# DELAY ON EARLY GATES
# Behind each of synthesis's gates lies a tree of its own, and these differ by
# up to 0.4 ns below one tap. A gate whose registers come early against the
# latest below the same tap gets clock buffers in front of it, rounded down.
proc gates_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            lappend found $inst
        } elseif {[regexp {__clk(buf|inv)_} $master]} {
            lappend found {*}[gates_below [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

estimate_parasitics -placement
set gate_delays {}
foreach tap [dict keys $taps] {
    set below [gates_below [[[[block] findInst ${CLOCK_PREFIX}_tap_$tap] getFirstOutput] getNet]]
    if {[llength $below] < 2} {
        continue
    }
    set latest [dict create]
    foreach gate $below {
        dict set latest $gate [clock_latest $gate]
    }
    set top [tcl::mathfunc::max {*}[dict values $latest]]
    set added 0
    foreach gate $below {
        for {set index 0} {$index < int(($top - [dict get $latest $gate]) / $DELAY_STEP)} {incr index} {
            lappend gate_delays [add_clock_delay $gate]
            incr added
        }
    }
    puts [format "tap %-20s %3d gates, latest %.3f ns, %d delay buffers" $tap [llength $below] $top $added]
}
detailed_placement

# DELAY ON EARLY TAPS
# The trees below the taps differ in depth and span, so the taps that come out
# early get clock buffers in front of them until every tap's latest sink is
# within a step of the latest of all, as first measured. A count is rounded
# down, so that no tap ends later than the latest one. The target is taken
# CLOCK_TARGET_TRIM below the latest root; the settings say what the routed
# layouts measured of it.
set roots [concat [lmap tap [dict keys $taps] {[block] findInst ${CLOCK_PREFIX}_tap_$tap}] $gates]
set delay_cells {}
unset_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
unset_dont_touch [get_nets [lmap net [lrange $trunk_nets 1 end] {$net getName}]]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latest [dict create]
    foreach root $roots {
        dict set latest $root [clock_latest $root]
    }
    if {$round == 0} {
        set target [expr {[tcl::mathfunc::max {*}[dict values $latest]] - $CLOCK_TARGET_TRIM}]
    }
    set added 0
    foreach root $roots {
        set delays [expr {int(($target - [dict get $latest $root]) / $DELAY_STEP)}]
        puts [format "round %d: %-45s latest %.3f ns, %d delay buffers" $round [$root getName] \
            [dict get $latest $root] $delays]
        for {set index 0} {$index < $delays} {incr index} {
            lappend delay_cells [add_clock_delay $root]
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    detailed_placement
}
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $gate_delays $delay_cells] {$inst getName}]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 1 end] {$net getName}]]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the port registers, so the
# constraints are read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR AT BOTH CORNERS
# Setup waits for the global routes. Repaired here on placement estimates, it
# sized 10,000 cells and rebuffered 4,600 nets for 3 failing endpoints.
repair_design
repair_hold
detailed_placement
check_placement
connect_supplies
check_supplies

# REPORTS
estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 10 -format end
report_path_groups $results/4_1_cts_paths.rpt
utilization_report

save_stage 4_1_cts
