# Routed length and layers of a net's wire
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
