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
