source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/cts.tcl
source flow/report.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/8_scan_order.odb {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set_max_fanout $max_fanout [current_design]
repair_electrical
repair_timing -setup -sequence $repair_sequence -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
repair_timing -setup -sequence $swap_sequence
report_clock_skew -digits 1
report_stage 9_clock_repair $worst_path_count
report_worst_slack -max
report_worst_slack -min
report_tns
check_constraints
check_supplies
save_stage 9_clock_repair
