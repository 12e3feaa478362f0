# SETTINGS
foreach word $argv {
    lassign [split $word =] name value
    set option($name) $value
}
set top $option(top)
set out $option(out)
set threads $option(threads)
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $option(cell_lib)
read_liberty $option(sram_lib)
set_dont_use [split $option(dont_use) ","]
read_lef $option(tech_lef)
read_lef $option(cell_lef)
read_lef $option(sram_lef)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The units keep their borders only for the report by unit; logic is optimised across them and the
# netlist is written flat.
set_keep_hierarchy -across [split $option(units) ","]
read_rtl -top $top -parameter LANES=$option(lanes) {*}[split $option(rtl) ","]
read_sdc -read_dir /opt/signoff $option(sdc)

# CLOCK GATING
# Enabled registers get the kit's scan clock gate. Its test enable is tied low here; the layout
# flow joins it to scan_en with the scan flops, so that shift reaches every register. Registers
# behind the RTL's own gates get none, since a second gate there would add its delay to the
# latest branches of the clock tree.
if {$option(clock_gate) ne ""} {
    set_clock_gating -cells $option(clock_gate) -not_behind_gates {*}[split $option(clock_gated) ","]
}

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 40 -group_path_count 40 -digits 3 > $out/paths.rpt
report_wns -digits 3 > $out/wns.rpt
report_tns -digits 3 > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# PLANNED PATHS
set lane0 {gen_lane*0*.u_lane}
set context_to_address [get_pins -hierarchical $lane0/u_statistics.u_macro/addr1*]
set statistics_read [get_pins -hierarchical $lane0/u_statistics.u_macro/dout1*]
set window [get_cells -hierarchical $lane0/u_code_unpacker.ptr*]
set bank_read [get_pins -hierarchical u_tile_buffer/gen_bank*.u_bank.u_macro/dout1*]
report_checks -to $context_to_address -digits 3 > $out/path_context_to_address.rpt
report_checks -through $statistics_read -digits 3 > $out/path_statistics_read.rpt
report_checks -from $window -to $window -digits 3 > $out/path_unpacker_loop.rpt
report_checks -through $bank_read -digits 3 > $out/path_bank_read.rpt

# NETLIST
write_netlist -flat -paths $out/$top.v
