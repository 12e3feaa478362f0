foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
write_sdc -digits 4 $::env(CHECK_OUT)
puts "PORTS [llength [get_ports {in_* out_*}]]"
