# LEGALIZE
# The groups follow the registers' legal places, since global placement leaves
# some registers over the macros.
detailed_placement

# REGISTERS
set dbu [[block] getDbUnitsPerMicron]
set register_file $results/spare_registers.txt
set file [open $register_file w]
foreach inst [[block] getInsts] {
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
}
close $file
set row_file $results/spare_rows.txt
set file [open $row_file w]
foreach row [[block] getRows] {
    set box [$row getBBox]
    puts $file [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
close $file

# PLAN
set plan_file $results/spare_groups.txt
puts [exec python3 $flow_dir/spare_plan.py --settings $flow_dir/settings.tcl \
    --registers $register_file --rows $row_file --out $plan_file]

# GROUPS
# Each group's gate inputs hang on its own tie cell, and its outputs stay open.
# Gates, tie cells and tie nets are kept from every repair, and the diodes
# stay unconnected until a change needs them.
set db [ord::get_db]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set region_groups {}
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend region_groups [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set index 0
set spare_count 0
set file [open $plan_file]
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind x y
    set contents [expr {$kind eq "control" ? $SPARE_CONTROL_GROUP : $SPARE_DATA_GROUP}]
    set group ${SPARE_PREFIX}_$index
    set left [expr {round($x * $dbu)}]
    set cursor $left
    set bottom [expr {round($y * $dbu)}]

    set tie [odb::dbInst_create [block] [$db findMaster $SPARE_TIE] ${group}_tie]
    set tie_net [odb::dbNet_create [block] ${group}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set cells [list $tie]
    foreach {master_name count} $contents {
        set master [$db findMaster $master_name]
        regsub {^sky130_fd_sc_hd__} $master_name {} short
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create [block] $master ${group}_${short}_$copy]
            if {$master_name ne $SPARE_DIODE} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
            }
            lappend cells $inst
        }
    }

    # A group in a placement region joins it, or legalization pushes it out.
    foreach region $region_groups {
        lassign $region group x0 y0 x1 y1
        if {$x0 <= $left && $left <= $x1 && $y0 <= $bottom && $bottom <= $y1} {
            foreach inst $cells {
                $group addInst $inst
            }
        }
    }
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width - $left > $SPARE_ROW_WIDTH * $dbu} {
            set cursor $left
            incr bottom $row_height
        }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr cursor $width
        incr spare_count
    }
    $tie_net setDoNotTouch 1
    incr index
}
close $file
connect_supplies

# The spares stay where this legalization puts them.
detailed_placement
foreach inst [[block] getInsts] {
    if {[string match ${SPARE_PREFIX}_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
puts "spare cells: $spare_count in $index groups"
