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
improve_placement
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
check_placement
check_supplies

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
