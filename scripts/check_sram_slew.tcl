foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set_cmd_units -time ns
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
report_worst_slack -max > /dev/null

# SRAM INPUT PINS
# The pins are taken from the master's Liberty view, so that clock pins,
# which the LEF does not mark, can be left out.
set master $::env(CHECK_SRAM)
set lib_cell [get_lib_cells -quiet */$master]
if {[llength $lib_cell] != 1} {
    puts "ERROR no single Liberty cell $master"
    exit 1
}
set port_names {}
foreach port [get_lib_pins -of_objects $lib_cell] {
    set name [get_property $port name]
    if {[get_property $port direction] ne "input" || [get_property $port is_clock]} {
        continue
    }
    if {[llength [get_lib_pins -quiet $master/$name\[*\]]] > 0} {
        continue
    }
    lappend port_names $name
}
puts "MASTER $master [llength $port_names] [join $port_names]"

set instances [get_cells -hierarchical -filter "ref_name == $master"]
foreach instance $instances {
    puts "INSTANCE [get_full_name $instance]"
}

# SLEW
# A pin whose driver is not a single cell output, or whose driver has no
# extracted wires, is reported apart and fails the check, since its slew
# would not be the routed one.
set scene [sta::cmd_scene]
set count 0
foreach instance $instances {
    set name [get_full_name $instance]
    foreach port $port_names {
        set pin [get_pins -quiet $name/$port]
        if {[llength $pin] != 1} {
            puts "NO_PIN $name/$port"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            puts "NO_NET [get_full_name $pin]"
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $ports] != 0} {
            puts "DRIVERS [expr {[llength $drivers] + [llength $ports]}] [get_full_name $pin]"
            continue
        }
        set annotated [sta::parasitics_annotated $drivers $scene]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts [format "SLEW %.4f %.4f %.4f %d %s %s" [expr {max($rise, $fall)}] $rise $fall $annotated \
            [get_full_name $pin] [get_full_name $drivers]]
        incr count
    }
}
puts "PINS $count"
