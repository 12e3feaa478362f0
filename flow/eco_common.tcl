source [file dirname [info script]]/common.tcl

# ECO SETTINGS
set ECO_REPEATER         sky130_fd_sc_hd__buf_8
set ECO_REPEATER_SPACING 700.0      ;# um of wire a repeater drives, about 0.4 ns of slew at ss

# Worst path through each wide-bus port and the worst ones in full, for the ECO
proc report_port_paths {report} {
    set file [open $report w]
    foreach direction {input output} {
        set ports [get_ports -filter "direction == $direction" {in_* out_*}]
        foreach corner {slow fast} {
            set delay [expr {$corner eq "slow" ? "max" : "min"}]
            set worst {}
            foreach port $ports {
                set option [expr {$direction eq "input" ? "-from" : "-to"}]
                set path [find_timing_paths $option $port -path_delay $delay -corner $corner]
                if {$path eq ""} {
                    error "no path through [get_full_name $port]"
                }
                lappend worst [list [get_full_name $port] [get_property $path slack]]
            }
            set worst [lsort -real -index 1 $worst]
            puts $file "PORTS $direction $corner $delay"
            foreach item $worst {
                puts $file [format "%-16s %8.3f" {*}$item]
            }
            puts [format "%s ports, %s corner, %s: worst %s %.3f ns" $direction $corner $delay {*}[lindex $worst 0]]
        }
    }
    close $file
    report_checks -path_delay max -corner slow -to [get_ports -filter "direction == output" out_*] \
        -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
    report_checks -path_delay max -corner slow -from [get_ports -filter "direction == input" {out_* in_*}] \
        -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
}

# Cells of the clock network from the clk port to the register and SRAM pins,
# with master, place, orientation and the count of pins on the net each drives
proc clock_tree_cells {} {
    set cells [dict create]
    set nets [list [[[block] findBTerm clk] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|dlygate)} $master] || [dict exists $cells [$inst getName]]} {
                continue
            }
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                    set output [$pin getNet]
                }
            }
            lassign [$inst getLocation] x y
            set loads [expr {$output eq "" ? 0 : [llength [$output getITerms]] - 1}]
            dict set cells [$inst getName] [list $master $x $y [$inst getOrient] $loads]
            if {$output ne ""} {
                lappend nets $output
            }
        }
    }
    return $cells
}
