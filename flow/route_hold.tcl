source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/report.tcl

# Hold at the fast corner alone, as sign-off times it. With both corners loaded the port
# budgets' reference register is chosen for both, and the global-route stage read the hold of
# scan_in into the first flip-flop of a chain 7 ps better than sign-off did at FF (r19).
set corners {FF}
set ::clock_tree_built 1
load_stage $build/10_global_route.odb {
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -global_routing
}
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/reports/10_hold.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
check_supplies
write_guides $build/10_hold.guide
save_stage 10_hold
