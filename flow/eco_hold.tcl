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

# capturing flip-flops
# A slower flip-flop needs less hold time, and swap_for_hold leaves the capturing one alone. In
# r29 a scan input between two gated branches kept -0.61 ps at FF after the path's swaps, and
# its capturing flip-flop as RVT read +0.15 ps with setup unchanged. The flip-flop moves one
# threshold at a time while its endpoint misses, and only where its own data inputs and outputs
# keep the setup guard at FF.
# A clock gate is left alone where it captures an enable: its clock to GCLK delay is the clock of
# every flip-flop behind it, so a slower gate delays their clock, which the guard on its outputs
# cannot see, and the clk_core insertion limit does not allow: an RVT ICGx3 takes about 25 ps
# longer than the SLVT one at SS on 12 fF.
set slower {SL L L R}
set captures {}
set gates_left 0
foreach path_end [worst_ends min $eco_hold_margin 100000] {
  set inst [capture_cell $path_end]
  if {$inst eq "NULL"} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates_left
    puts "eco: clock gate [$inst getName] left at its threshold, [get_full_name [$path_end pin]]\
      [format %.2f [get_property [sta::find_pin [get_full_name [$path_end pin]]] slack_min]] ps"
    continue
  }
  lappend captures [get_full_name [$path_end pin]] $inst
}
puts "eco: $gates_left clock gates among the capturing cells left at their threshold"
set taken 0
foreach {endpoint inst} $captures {
  while {[get_property [sta::find_pin $endpoint] slack_min] < $eco_hold_margin} {
    set master [$inst getMaster]
    if {![dict exists $slower [flavour_of $master]]} {
      break
    }
    set other [twin $master [dict get $slower [flavour_of $master]]]
    if {$other eq "NULL"} {
      break
    }
    set before [get_property [sta::find_pin $endpoint] slack_min]
    swap_to $inst $other
    if {[output_slack $inst max] < $eco_hold_setup_guard || [input_slack $inst max] < $eco_hold_setup_guard
        || [get_property [sta::find_pin $endpoint] slack_min] <= $before} {
      swap_to $inst $master
      break
    }
    incr taken
  }
}
full_update
puts "eco: $taken capturing flip-flops moved to a slower threshold for hold"
report_worst_slack -min
report_tns -min
save_stage 12_hold
