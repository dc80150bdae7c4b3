source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl

# Hold at the fast corner alone, as sign-off times it (see the route-hold stage).
set corners {FF}
set ::clock_tree_built 1
load_stage $build/11_detail_route.odb {read_spef $build/11_detail_route.spef}
report_worst_slack -min
report_tns -min

# the router's check before any swap, for the ECO stage to compare against
set routed [routing_violations $build/reports/12_hold.drc.rpt]
puts "eco: [llength $routed] routing violations on the routed database as loaded"

set swapped [swap_for_hold $eco_hold_margin $eco_hold_setup_guard]
puts "eco: [dict size $swapped] cells moved to a slower threshold for hold"
report_worst_slack -min
report_tns -min
save_stage 12_hold
