source $::env(POWER_SETTINGS)

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# NETLIST
# Physical cells are left out as the flow leaves them out of its own netlists.
set physical [concat [list $TAP_CELL] $FILL_CELLS $DECAP_CELLS]
if {$::env(POWER_NETLIST_OUT) ne ""} {
    write_verilog -remove_cells $physical $::env(POWER_NETLIST_OUT)
    puts "NETLIST $::env(POWER_NETLIST_OUT)"
    exit
}

# INSTANCES
set logical 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $physical [[$inst getMaster] getName]] < 0} {
        incr logical
    }
}
puts "INSTANCES $logical"

# CONSTRAINTS
set clock_tree_built [expr {[[ord::get_db_block] findInst ${CLOCK_PREFIX}_trunk_0] ne "NULL"}]
read_sdc $::env(POWER_SDC)
puts "CLOCKS [expr {$clock_tree_built ? "propagated" : "ideal"}]"

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
    # The timer estimates nothing from a guide file, so a global route stage is estimated from placement too.
    estimate_parasitics -placement
    puts "PARASITICS placement"
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

# POWER
puts "SRAM_INSTANCES [llength [get_cells -quiet -filter "ref_name == $::env(POWER_SRAM)" *]]"
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"
