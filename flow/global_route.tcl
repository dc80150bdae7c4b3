source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl
source flow/useful_skew.tcl

# the nets that a repair changed are routed again, its cells legalized, and the estimate renewed
proc route_changed_nets {report} {
  global build max_displacement
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $build/reports/10_global_route.congestion_$report.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
}

set corners {SS FF}
set ::clock_tree_built 1
# The first route and its estimate go in before the SDC, whose port budgets take their
# reference registers from the parasitics loaded when it is read. The router finds the clock
# nets, which take the clock layers, through the clocks of the SDC, so the SDC is read once
# ahead of the route as well; load_stage reads it again after the estimate.
load_stage $build/9_clock_repair.odb {
  read_constraints constraints/func.sdc
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The root net of clk_ilk's register tree runs from its driver west of the output FIFO's
  # macros to two leaf buffers east of them. Over the macro u_out_fifo_w3 the router finds one
  # free horizontal track in a row of gcells, and the tree builder's double-spaced rule needs two:
  # in r42 the route ran 49 extra iterations on that net's overflow, then took the rule off by
  # itself (GRT-0273) and cleared in four more; the route took 50 min. The rule is taken off here.
  # clk_cfg's root net did the same in r47 (ten extra iterations before the router took the rule
  # off, 48 min); with its rule taken off first, the same database routed in 3 min 39 s.
  foreach root {clknet_0_clk_ilk_regs clknet_0_clk_cfg} {
    set root_net [[ord::get_db_block] findNet $root]
    if {$root_net eq "NULL"} {
      error "global route: no net $root"
    }
    $root_net setNonDefaultRule NULL
  }
  puts "global route: [clock format [clock seconds] -format %T] pin access"
  pin_access
  puts "global route: [clock format [clock seconds] -format %T] first route"
  global_route -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $build/reports/10_global_route.congestion.rpt
  estimate_parasitics -global_routing
}

# repairs on global-route parasitics, then the changed nets are routed again
repair_electrical -cap_margin $cap_margin -slew_margin $slew_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/reports/10_global_route.congestion_design.rpt

estimate_parasitics -global_routing
puts "global route: [clock format [clock seconds] -format %T] setup repair; the worst paths ahead of it:"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
repair_timing -setup -setup_margin $route_setup_margin -sequence $repair_sequence -repair_tns $repair_tns_percent \
  -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/reports/10_global_route.congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -sequence $swap_sequence

# repair_timing leaves the capturing flip-flops at their threshold; the ECO's swap, which takes
# them too, took r26's worst endpoints here from -9.95 to -2.58 ps with hold unchanged.
set swapped [swap_for_setup $eco_setup_margin $eco_hold_margin $eco_passes]
puts "global route: [dict size $swapped] cells moved to SLVT"

# The setup and hold repairs above come after the electrical repair and undo part of it: in r26
# this stage ended with 45 slew violations at SS on its own estimate (worst 0.421 ns on seven
# nets of x1 drivers and BUFx2 over 66 to 162 um), which sign-off then finds on the routed wires.
# A second electrical repair on the same estimate took r26's database to none (107 buffers on 53
# nets, setup and hold unchanged), and its nets are routed like the others.
# r42 still ended with 8 violations on the estimate after it, so the repair runs again on the
# rerouted nets while any is left, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  repair_electrical -cap_margin $cap_margin -slew_margin $slew_margin
  route_changed_nets slew
  set slew_left [sta::max_slew_violation_count]
  puts "global route: electrical repair $round leaves $slew_left slew violations"
  if {$slew_left == 0} {
    break
  }
}

# The electrical repair's buffers cost setup: in r44 the stage's setup stood at -0.7 ps after the
# swaps above and at -18.6 ps after two electrical rounds (u_scheduler.a[16], whose path took three
# wire buffers of 86 ps), and the final extraction read -32.5 ps there. Setup is repaired once
# more on the estimate of the last round, then swapped, and what is still under the margin gets
# useful skew: a[16]'s capture clock was 58 ps ahead of its launch in r44's extraction, at
# 274.4 ps, well inside the insertion bound (flow/useful_skew.tcl). The repair's and the skew's
# buffers are routed like the others, and the electrical repair runs again if they leave a slew
# violation.
puts "global route: [clock format [clock seconds] -format %T] setup repair after the electrical repair"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
repair_timing -setup -setup_margin $route_setup_margin -sequence $repair_sequence -repair_tns $repair_tns_percent \
  -max_passes $repair_passes
set swapped [swap_for_setup $eco_setup_margin $eco_hold_margin $eco_passes]
puts "global route: [dict size $swapped] cells moved to SLVT after the electrical repair"
# What the swaps leave under the margin is mostly clock skew inside the scheduler's slot loop,
# whose capturing leaves arrive before the launching ones; useful skew on the capturing
# flip-flops.
set skewed [skew_for_setup $skew_select_margin $skew_keep_margin $hold_margin $skew_delay_estimate \
  $skew_buffer]
puts "global route: $skewed useful-skew buffers"
route_changed_nets skew
set slew_left [sta::max_slew_violation_count]
puts "global route: the setup repair and the skew leave $slew_left slew violations"
if {$slew_left > 0} {
  repair_electrical -cap_margin $cap_margin -slew_margin $slew_margin
  route_changed_nets slew
}
report_check_types -max_slew -max_capacitance -violators
puts "global route: [sta::max_slew_violation_count] slew violations at the end of the stage"
report_clock_skew -digits 1
report_stage 10_global_route $worst_path_count
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas -report_file $build/reports/10_global_route.antenna.rpt
check_constraints
check_supplies
write_guides $build/10_global_route.guide
save_stage 10_global_route
