source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/11_detail_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/11_detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
set_routing_layers -signal $signal_layers -clock $clock_layers

# the last setup and hold misses are repaired in place and only the touched nets routed again
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0 -max_buffer_percent 2
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $detail_route_iterations \
  -output_drc $build/reports/12_eco.drc.rpt -verbose 1
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage 12_eco
