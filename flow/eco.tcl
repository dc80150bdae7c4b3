source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl
source flow/eco_repair.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/12_hold.odb
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach corner $corners {
  read_spef -corner $corner $build/11_detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: thresholds before, [flavour_counts]"

# setup by threshold swap, in place
set swapped [swap_for_setup $eco_setup_margin $eco_hold_margin $eco_passes]
puts "eco: [dict size $swapped] cells moved to SLVT, [flavour_counts]"
report_worst_slack -max
report_worst_slack -min
report_tns

# Sizing, and buffers on the test controls' nets, change wires: only their nets are routed again,
# with the hold stage's buffers.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
mark_for_routing [unwired_nets]
set before [cell_states]
repair_electrical -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_sequence -repair_tns 100 \
  -max_passes $eco_passes
set unrouted [legalize_changes $before]
global_route -end_incremental

# The router's own check covers the whole block, swapped cells and their untouched wires
# included: the incremental route's last iteration where there is one, otherwise check_drc. Both
# load the router's full database (38 GB at this size), so never beside another route.
if {$unrouted == 0} {
  drt::check_drc -output_file $build/reports/12_eco.drc.rpt
  set report [open $build/reports/12_eco.drc.rpt]
  puts "eco: [regexp -all -line {^violation type} [read $report]] routing violations"
  close $report
}

# Pins of untouched nets can lose their access points to the new cells (DRT-1231). Their
# wires are removed as well and the changes routed again.
set blocked {}
if {$unrouted > 0} {
  set blocked [route_changes $build/reports/12_eco.drc.rpt]
}
if {[dict size $blocked] > 0} {
  puts "eco: [dict size $blocked] nets without pin access, routed again"
  global_route -start_incremental
  clear_wires $blocked
  mark_for_routing $blocked
  global_route -end_incremental
  set blocked [route_changes $build/reports/12_eco.drc.rpt]
  if {[dict size $blocked] > 0} {
    error "eco: [dict size $blocked] nets still without pin access"
  }
}

# jumpers for antenna breaks on the new wires, as in the detailed-route stage
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/12_eco.antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  if {[dict size [route_changes $build/reports/12_eco.drc.rpt]] > 0} {
    error "eco: nets without pin access after antenna repair"
  }
  incr antenna_rounds
}

filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage 12_eco

# slack on a fresh extraction of the repaired routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/12_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
