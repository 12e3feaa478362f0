source [file dirname [info script]]/eco_common.tcl

read_corners
read_db $::env(ECO_START)
setup_timing
source $results/floorplan_numbers.tcl

# PINS OF REVISION B
# Only the out_* ports move. Every other pin must already sit where the revision B order puts it.
set top [expr {[[[block] getDieArea] yMax] / 1000.0}]
set moved {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {[string match out_* $name]} {
        lappend moved $name
        set from($name) $x
        continue
    }
    if {[info exists NORTH_PIN($name)] && abs($NORTH_PIN($name) - $x) > 0.001} {
        error "$name would move from $x to $NORTH_PIN($name)"
    }
}
foreach name $moved {
    place_pin -pin_name $name -layer $PIN_LAYER_NORTH \
        -location [list $NORTH_PIN($name) [expr {$top - $PIN_DEPTH / 2}]] -pin_size [list 0.28 $PIN_DEPTH]
}
check_pins
set shift 0.0
foreach name $moved {
    set shift [expr {max($shift, $NORTH_PIN($name) - $from($name))}]
}
puts [format "pins moved: %d out_* ports, by up to %.1f um" [llength $moved] $shift]

# PATHS AT THE NEW BUDGETS
# The wires of revision A are estimated from placement here, so that the
# paths before and after the change are read the same way.
estimate_parasitics -placement
report_port_paths $results/eco_1_pins_paths.rpt

save_stage eco_1_pins
