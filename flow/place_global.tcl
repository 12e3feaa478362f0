source [file dirname [info script]]/common.tcl

load_stage 1_3_pdn

# REGIONS
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
        continue
    }
    if {[regexp {^gen_lane\\?\[(\d+)} $name -> lane]} {
        set group [[block] findGroup lane_$lane]
    } elseif {[string match u_tile_writer.* $name]} {
        set group [[block] findGroup tile_writer]
    } else {
        continue
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}
foreach group [[block] getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
}

# GLOBAL PLACEMENT
# Timing mode weights the nets by trial repairs. Their buffers are not kept,
# since the repairs after the tree took most of them out again.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY -random_seed $PLACE_SEED

# SPARE CELLS
source $flow_dir/spares.tcl

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 2_1_place_global
