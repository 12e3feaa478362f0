source [file dirname [info script]]/common.tcl

load_stage 2_2_scan_stitch

# TIE CELLS
# Synthesis feeds the constant bits of all four lanes' threshold registers from
# one tie cell, over 3 mm of wire that sign-off's extraction put at 0.93 ns of
# slew. Each load gets a tie cell of its own beside it.
foreach port {LO HI} {
    repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/$port]
}

# PORT BUFFERS
# Every data port gets a buffer of its own next to the pin. The buffers are
# kept from later repairs, which would otherwise size them away or take them
# out of the wide-bus paths.
buffer_ports -inputs -buffer_cell $PORT_BUFFER_INPUT
buffer_ports -outputs -buffer_cell $PORT_BUFFER_OUTPUT

# LEGALIZE BEFORE REPAIR
# Global placement leaves cells apart that legalization and annealing bring
# together. Repair on the annealed placement, so that it buffers no nets that
# the anneal shortens.
detailed_placement
improve_placement

# SCAN ENABLE TREE
# Each planned scan enable buffer takes the smallest size whose loads see
# under SCAN_ENABLE_SLEW on the annealed placement, and is then kept from
# repair, which otherwise sizes the planned tree down and builds its own
# beside it. The tree is sized from the root down, since a buffer's slew
# depends on the one above it.
estimate_parasitics -placement
proc load_slew {inst} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set sized 0
for {set level 3} {$level >= 0} {incr level -1} {
    foreach inst [get_cells -quiet scan_en_buffer_${level}_*] {
        foreach master $SCAN_BUFFER_SIZES {
            replace_cell $inst $master
            if {[load_slew $inst] <= $SCAN_ENABLE_SLEW} {
                break
            }
        }
        incr sized
    }
}
set_dont_touch [get_cells scan_en_buffer_*]
puts "scan enable buffers sized and kept: $sized"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
connect_supplies

# buffer_ports leaves test_mode out and repair_design buffers it, so the port
# buffers are marked after the repair.
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
}

# LEGALIZE
# Legalization moves some new buffers far from where repair put them, so the
# limits are repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
check_placement
check_supplies

# RESET FANOUT
# Each repair pass puts another layer of buffers ahead of the asynchronous
# resets against crosstalk, which stacked 35 buffers in a chain 23 deep for
# 8 loads. The reset nets keep what this stage's repair built.
proc reset_cone {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend ::reset_cells [$inst getName]
            lappend nets {*}[reset_cone [[$inst getFirstOutput] getNet]]
        }
    }
    return $nets
}
set reset_cells {}
set reset_nets {}
foreach inst [[block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
    }
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set net ""
            break
        }
        set cell [$driver getInst]
        if {[$cell isDoNotTouch]} {
            set net ""
            break
        }
        if {![regexp {__(clk)?(buf|inv)_} [[$cell getMaster] getName]]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$net ne ""} {
        lappend reset_nets $net
    }
}
set names {}
foreach net [lsort -unique $reset_nets] {
    foreach member [reset_cone $net] {
        lappend names [$member getName]
    }
}
set names [lsort -unique $names]
set reset_cells [lsort -unique $reset_cells]
set_dont_touch [get_nets $names]
if {[llength $reset_cells] > 0} {
    set_dont_touch [get_cells $reset_cells]
}
puts "reset nets kept: [llength $names], buffers and inverters kept: [llength $reset_cells]"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end
report_path_groups $results/3_1_place_detail_paths.rpt
utilization_report

save_stage 3_1_place_detail
