source [file dirname [info script]]/common.tcl

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# VIEWS
foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
}
read_db $results/$design.odb

# CONSTRAINTS
# The copy of the SDC has no set_driving_cell lines, since the model would
# otherwise count the outside driver into every arc of its ports.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
if {$::env(HANDOFF_EXTRACT)} {
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
    write_spef $out/${design}_$corner.spef
}
read_spef $out/${design}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib

# ABSTRACT
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
