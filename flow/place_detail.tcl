source [file dirname [info script]]/common.tcl

load_stage 2_2_scan_stitch

# REPAIR
estimate_parasitics -placement
repair_design
connect_supplies

# LEGALIZE
detailed_placement
improve_placement
check_placement
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_path_groups $results/3_1_place_detail_paths.rpt
utilization_report

save_stage 3_1_place_detail
