source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_flag_wires.tcl

# The routed database of the revision, as released, is the start.
read_corners
read_db $::env(ECO_START)
setup_timing
set dbu [[block] getDbUnitsPerMicron]

foreach {layer adjustment} $LAYER_ADJUST {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# QUERIES
proc find_cell {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
    return [regexp {__(s?e?df|dl)} [[$inst getMaster] getName]]
}

# Input pins of the gates in a register's next-state cone that read NET
proc cone_pins_on {register net depth} {
    set found {}
    set frontier [list [$register findITerm D]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach pin $frontier {
            set driver [driver_cell [$pin getNet]]
            if {$driver eq "" || [is_register $driver] || [lsearch -exact $seen $driver] >= 0} {
                continue
            }
            lappend seen $driver
            foreach input [input_pins $driver] {
                if {[$input getNet] eq $net} {
                    lappend found $input
                } else {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The output register's load mux of bit BIT and its input pin that selects the skid or the band placer's bit
proc data_select {bit} {
    set register [find_cell "u_output_skid.out_data\\\[$bit\\\]\$_DFFE_PP_"]
    set skid_net [[[find_cell "u_output_skid.skid_data\\\[$bit\\\]\$_DFFE_PP_"] findITerm Q] getNet]
    set gate [driver_cell [[$register findITerm D] getNet]]
    set found {}
    foreach input [input_pins $gate] {
        set driver [driver_cell [$input getNet]]
        if {$driver eq "" || [is_register $driver]} {
            continue
        }
        foreach pin [input_pins $driver] {
            if {[$pin getNet] eq $skid_net} {
                lappend found $input
            }
        }
    }
    if {[llength $found] != 1} {
        error "bit $bit: [llength $found] data selects at [$gate getName], not one"
    }
    return [list $register $gate [lindex $found 0]]
}

# SIGNALS OF THE CHANGE
set flag [find_cell {flag_error$_DFF_PP0_}]
set flag_net [[$flag findITerm Q] getNet]
set hold_pins [cone_pins_on $flag $flag_net 6]
if {[llength $hold_pins] != 1} {
    error "flag_error's next state reads its output at [llength $hold_pins] pins, not one"
}
set hold_pin [lindex $hold_pins 0]

# Bit 12's load mux is an AND-OR whose other input in the data term is the load enable.
lassign [data_select 12] bit12 bit12_gate bit12_pin
if {![regexp {__a22o_} [[$bit12_gate getMaster] getName]]} {
    error "bit 12's load mux [$bit12_gate getName] is [[$bit12_gate getMaster] getName], not an AND-OR"
}
set select12_net [$bit12_pin getNet]
set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$bit12_pin getMTerm] getName]]
set load_net [[$bit12_gate findITerm $partner] getNet]
lassign [data_select 89] bit89 bit89_gate bit89_pin
set status_net [$bit89_pin getNet]
puts "flag_error hold pin [pin_name $hold_pin]; bit 12 data [pin_name $bit12_pin] on [$select12_net getName];\
    status select [$status_net getName]; load [$load_net getName]"

# SPARES
# Each new gate takes the nearest free spare of its kind to a point, and
# is then no longer free.
set used_spares {}
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc take_spare {kind point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![regexp "^${::SPARE_PREFIX}_\\d+_${kind}_\\d+\$" $name] || [lsearch -exact $::used_spares $name] >= 0} {
            continue
        }
        lassign [cell_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    lappend ::used_spares [$best getName]
    puts [format "spare %s for %s at (%.1f, %.1f), %.1f um from (%.1f, %.1f)" [$best getName] $kind \
        {*}[cell_center $best] $best_distance $x $y]
    # Kept cells and nets refuse new connections, so the keep is lifted while the change is made.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie_net [$iterm getNet]
            $tie_net setDoNotTouch 0
            lappend ::tie_nets $tie_net
            lappend ::touched_nets $tie_net
            $iterm disconnect
        }
    }
    return $best
}

set touched_nets {}
set tie_nets {}
proc new_net {stem} {
    set net [odb::dbNet_create [block] eco_flag_${stem}]
    $net setSigType SIGNAL
    lappend ::touched_nets $net
    return $net
}

proc join_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# A net longer than ECO_FLAG_SPAN gets spare buffers along its way.
set ECO_FLAG_SPAN 400.0             ;# um of wire a buf_4 drives, about 0.4 ns of slew at ss
# With LEAD a buffer beside the driver takes the whole wire, for a weak driver.
proc buffered {net from to stem {lead 0}} {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set segments [expr {max(1, int(ceil($length / $::ECO_FLAG_SPAN)))}]
    for {set k [expr {$lead ? 0 : 1}]} {$k < $segments} {incr k} {
        set fraction [expr {double($k) / $segments}]
        set point [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        set buffer [take_spare buf_4 $point]
        join_pin [$buffer findITerm A] $net
        set net [new_net ${stem}_$k]
        join_pin [$buffer findITerm X] $net
    }
    return $net
}

# GATES
set skid_point [cell_center $bit12]
set flag_point [cell_center [$hold_pin getInst]]
lappend touched_nets $flag_net $status_net $select12_net

# Bit 12 of a status word takes flag_error at the output register's load.
set report_mux [take_spare mux2_2 $skid_point]
set flag_far [buffered $flag_net [cell_center $flag] $skid_point flag]
join_pin [$report_mux findITerm A0] $select12_net
join_pin [$report_mux findITerm A1] $flag_far
join_pin [$report_mux findITerm S] $status_net
set bit12_net [new_net bit12]
join_pin [$report_mux findITerm X] $bit12_net
join_pin $bit12_pin $bit12_net

# flag_error clears where a status word loads, unless a case sets it then. Its
# next state was ~rst & (errors | flag_error). The flag's own term leaves the
# old gates (its pin goes to a tie cell), whose last gate then gives
# ~rst & errors, and spares add ~rst & flag_error & ~report after it, so that
# the late report term meets four small gates. The weak gates ahead of the
# old last gate keep their short wires.
set last_gate [driver_cell [[$flag findITerm D] getNet]]
if {![regexp {__nor2_} [[$last_gate getMaster] getName]]} {
    error "flag_error's last gate [$last_gate getName] is [[$last_gate getMaster] getName], not a NOR"
}
set errors_net [[$flag findITerm D] getNet]
set reset_pin ""
foreach input [input_pins $last_gate] {
    set driver [driver_cell [$input getNet]]
    if {$driver ne "" && [regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
        set reset_pin $input
    }
}
if {$reset_pin eq ""} {
    error "no reset input at flag_error's last gate [$last_gate getName]"
}
set reset_net [$reset_pin getNet]
puts "flag_error: reset on [$reset_net getName], last gate [$last_gate getName]"

# The report term is load & status, where the output register loads on
# (out_ready | ~out_valid) & word and word = skid_valid | in_fire. out_ready
# is late (revision B gives it 6.5 ns of input delay), so the spares take it
# from its repeated net, ahead of the load's gates, into one gate:
# report_n = ~((out_ready | ~out_valid) & word & status), an o21ai whose
# other inputs are registered state.
proc traces_to_port {net port} {
    for {set step 0} {$step < 8} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [driver_cell $net]
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[lindex [input_pins $driver] 0] getNet]
    }
    return 0
}
proc cone_gates {net depth} {
    set gates {}
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach n $frontier {
            set driver [driver_cell $n]
            if {$driver eq "" || [is_register $driver] || [lsearch -exact $gates $driver] >= 0} {
                continue
            }
            lappend gates $driver
            foreach input [input_pins $driver] {
                lappend next [$input getNet]
            }
        }
        set frontier $next
    }
    return $gates
}
set valid_net [[[find_cell {u_output_skid.out_valid$_DFFE_PP0P_}] findITerm Q] getNet]

# Nets of the repeater chain from NET to PORT, the port's own net last
proc chain_to_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list $net]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            set rest [chain_to_port [output_net $inst] $port]
            if {[llength $rest] > 0} {
                return [concat [list $net] $rest]
            }
        }
    }
    return {}
}
set free_gate ""
foreach gate [cone_gates $load_net 6] {
    if {![regexp {__nand2b_} [[$gate getMaster] getName]]} {
        continue
    }
    if {[[$gate findITerm B] getNet] eq $valid_net && [traces_to_port [[$gate findITerm A_N] getNet] out_ready]} {
        set free_gate $gate
    }
}
if {$free_gate eq ""} {
    error "no gate (out_ready | ~out_valid) in the cone of the load [$load_net getName]"
}
set ready_net [[$free_gate findITerm A_N] getNet]
set free_net [output_net $free_gate]
set word_net ""
foreach gate [cone_gates $load_net 6] {
    if {![regexp {__nand2_} [[$gate getMaster] getName]]} {
        continue
    }
    foreach {a b} {A B B A} {
        if {[[$gate findITerm $a] getNet] eq $free_net} {
            set word_net [[$gate findITerm $b] getNet]
        }
    }
}
if {$word_net eq ""} {
    error "no gate (out_ready | ~out_valid) & word in the cone of the load [$load_net getName]"
}
puts "report term: out_ready [$ready_net getName] at [$free_gate getName], out_valid [$valid_net getName],\
    word [$word_net getName], status [$status_net getName]"
set ready_point [cell_center $free_gate]

# Where out_valid has repeaters to its port (revision B), the first repeater's
# net takes the inverter, since the flop's own net is at its slew limit.
set valid_chain [chain_to_port $valid_net out_valid]
if {[llength $valid_chain] == 0} {
    error "out_valid's register does not reach its port through buffers"
}
set valid_tap [expr {[llength $valid_chain] > 2 ? [lindex $valid_chain 1] : $valid_net}]
puts "out_valid taken from [$valid_tap getName]"
lappend touched_nets $ready_net $valid_tap $word_net

set valid_gate [take_spare inv_2 $ready_point]
join_pin [$valid_gate findITerm A] $valid_tap
set valid_n [new_net valid_n]
join_pin [$valid_gate findITerm Y] $valid_n
set status_gate [take_spare nand2_2 $ready_point]
join_pin [$status_gate findITerm A] $word_net
join_pin [$status_gate findITerm B] $status_net
set status_load_n [new_net status_word_n]
join_pin [$status_gate findITerm Y] $status_load_n
set status_inv [take_spare inv_2 $ready_point]
join_pin [$status_inv findITerm A] $status_load_n
set status_load [new_net status_word]
join_pin [$status_inv findITerm Y] $status_load
set report_gate [take_spare o21ai_2 $ready_point]
join_pin [$report_gate findITerm A1] $ready_net
join_pin [$report_gate findITerm A2] $valid_n
join_pin [$report_gate findITerm B1] $status_load
set report_net [new_net report_n]
join_pin [$report_gate findITerm Y] $report_net
set report_near [buffered $report_net [cell_center $report_gate] $flag_point report 1]
set keep_gate [take_spare nand2_2 $flag_point]
join_pin [$keep_gate findITerm A] $flag_net
join_pin [$keep_gate findITerm B] $report_near
set keep_n [new_net keep_n]
join_pin [$keep_gate findITerm Y] $keep_n
set hold_gate [take_spare nor2_2 $flag_point]
join_pin [$hold_gate findITerm A] $reset_net
join_pin [$hold_gate findITerm B] $keep_n
set hold_net [new_net hold]
join_pin [$hold_gate findITerm Y] $hold_net
set merge_gate [take_spare nor2_2 [cell_center $flag]]
join_pin [$merge_gate findITerm A] $errors_net
join_pin [$merge_gate findITerm B] $hold_net
set merge_n [new_net next_n]
join_pin [$merge_gate findITerm Y] $merge_n
set next_gate [take_spare inv_2 [cell_center $flag]]
join_pin [$next_gate findITerm A] $merge_n
set next_net [new_net next]
join_pin [$next_gate findITerm Y] $next_net
join_pin [$flag findITerm D] $next_net

# The flag's old term takes logic 0 from the tie cell of the group that gave the last inverter.
regexp "^(${SPARE_PREFIX}_\\d+)_" [$next_gate getName] -> group
set group_tie [[block] findNet ${group}_tie_lo]
$group_tie setDoNotTouch 0
lappend tie_nets $group_tie
join_pin $hold_pin $group_tie

# The used spares and the tie nets are kept again.
foreach name $used_spares {
    [[block] findInst $name] setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# ROUTES
# Only the touched nets lose their wires; cells, places and fill stay.
set touched_nets [lsort -unique $touched_nets]
set file [open $results/eco_flag_nets.txt w]
foreach net $touched_nets {
    puts $file [format "%s %.1f %s" [$net getName] [wire_length $net] [join [concat [wire_layers $net] -] ,]]
}
close $file
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/eco_flag_1_congestion.rpt
write_guides $results/eco_flag_1_map.guide
puts "spares used: [llength $used_spares] ([lsort $used_spares])"
puts "nets rerouted: [llength $touched_nets]"
set file [open $results/eco_flag_spares.txt w]
foreach name [lsort $used_spares] {
    set inst [[block] findInst $name]
    puts $file [format "%-28s %-30s %9.1f %9.1f" $name [[$inst getMaster] getName] {*}[cell_center $inst]]
}
puts $file "tie [$group_tie getName] [pin_name $hold_pin]"
close $file

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay max -through [$flag findITerm D] -fields {fanout cap slew} -digits 3
report_checks -path_delay max -through [$bit12 findITerm D] -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -violators

save_stage eco_flag_1_map
