source [file dirname [info script]]/common.tcl

# The ECO finishes its own routed stage the same way.
set routed_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_2_route"}]
load_stage $routed_stage corners

# CHECKS
connect_supplies
foreach {master sites} $PLACE_PADDING {
    set_placement_padding -masters $master -left 0 -right 0
}
check_placement
check_supplies
set antenna_count [check_antennas -report_file $results/6_1_antennas.rpt]
puts "antenna violations: $antenna_count"
drt::check_drc -output_file $results/6_1_drc.rpt
set drc_count 0
set report [open $results/6_1_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr drc_count
    }
}
close $report
puts "router violations: $drc_count"

# Each signal port but the clock must meet exactly one buffer.
set unbuffered {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![regexp {__(clk)?buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
    }
}
puts "ports without a buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"
utilization_report

# FINAL FILES
# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $results/$::env(DESIGN_NAME).odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS $DECAP_CELLS] $results/$::env(DESIGN_NAME).v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$::env(DESIGN_NAME).spef
read_spef $results/$::env(DESIGN_NAME).spef
report_corners
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end
report_path_groups $results/6_1_final_paths.rpt

# A miss on extracted wires stops the flow here, before sign-off.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "extracted worst slack: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
if {$antenna_count > 0 || $drc_count > 0 || [llength $unbuffered] > 0 || $worst_setup < 0 || $worst_hold < 0} {
    error "$antenna_count antenna and $drc_count routing violations, [llength $unbuffered] ports without a buffer,\
        worst setup $worst_setup ns and hold $worst_hold ns"
}
