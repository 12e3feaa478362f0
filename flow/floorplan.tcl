source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $results/floorplan_numbers.tcl

# OUTLINE
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $SITE
make_tracks
setup_timing

# MACROS
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {gen_lane\\?\[(\d+)} $name -> index]} {
        set role L$index
    } elseif {[regexp {gen_bank\\?\[(\d+)} $name -> index]} {
        set role B$index
    } else {
        error "no place planned for macro $name"
    }
    lassign $MACRO_PLACE($role) x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-3s %-50s %9.3f %9.3f %s" $role $name $x $y $orient]
}

# A macro must lie in the core, on the manufacturing grid, apart from the others.
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# BLOCKAGES
# The east third of the north band stays nearly empty in revision A, so that
# revision B has room next to its output pins.
if {$SOFT_BLOCK_EAST} {
    lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
    lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
    set east [expr {$die_x0 + 2 * ($die_x1 - $die_x0) / 3.0}]
    create_blockage -region [list $east [expr {$core_y1 - $NORTH_BAND}] $core_x1 $core_y1] -soft
}

# REGIONS
# The tile writer is held under the lower banks, which leaves the bank
# channel's two horizontal layers to the rotator's read buses. Members join
# before global placement, once the scan swap has replaced the flops.
set dbu [[block] getDbUnitsPerMicron]
foreach name [lsort [array names REGION]] {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $REGION($name) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
}

# CHANNELS
foreach box $CHANNEL_BLOCKAGES {
    create_blockage -region $box -soft
}

# TAPS
tapcell -tapcell_master $TAP_CELL -distance $TAP_DISTANCE \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# PINS
place_north_pins
place_west_pins
check_pins

utilization_report
save_stage 1_1_floorplan
