source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/report.tcl

load_stage $build/6_stitch.odb
estimate_parasitics -placement

set_max_fanout $max_fanout [current_design]
repair_design
global_connect

set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 7_placed $worst_path_count
report_worst_slack -max
report_tns
check_constraints
check_supplies
save_stage 7_placed
