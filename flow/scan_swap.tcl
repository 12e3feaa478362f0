source [file dirname [info script]]/common.tcl

load_stage 1_1_floorplan

set db [ord::get_db]
set prefix sky130_fd_sc_hd__
array set scan_base $SCAN_MAP

# SWAP FLOPS
# The scan cell replaces the flop under the same name, so that equivalence
# and the constraints still find the register. SCD and SCE stay open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp "^${prefix}(\\w+?)_(\\d+)\$" [$master getName] -> base drive]} {
        continue
    }
    if {![info exists scan_base($base)]} {
        continue
    }
    set scan_master NULL
    foreach candidate [list $drive 1 2] {
        set scan_master [$db findMaster $prefix$scan_base($base)_$candidate]
        if {$scan_master ne "NULL"} {
            break
        }
    }
    if {$scan_master eq "NULL"} {
        error "no scan cell for [$master getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create [block] $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped swapped"

utilization_report
save_stage 1_2_scan_swap
