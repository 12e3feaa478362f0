source [file dirname [info script]]/common.tcl

load_stage 1_2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# CORE GRID
# Signals route up to met4, so met4 straps are kept sparse. The met5 straps
# carry the current east and west and become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $STRAP4_WIDTH -pitch $STRAP4_PITCH \
    -offset [expr {$STRAP4_PITCH / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer met5 -width $STRAP5_WIDTH -pitch $STRAP5_PITCH \
    -offset [expr {$STRAP5_PITCH / 4}] -snap_to_grid
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAMs' vccd1 and vssd1 rings stand on met4; the met5 straps that cross
# each macro are tied to them.
define_pdn_grid -name sram -macro -default -halo $MACRO_HALO -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
check_supplies
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

save_stage 1_3_pdn
