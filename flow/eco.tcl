source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/12_hold.odb {
  foreach corner $corners {
    read_spef -corner $corner $build/11_detail_route.spef
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: thresholds before, [flavour_counts]"

set swapped [swap_for_setup $eco_setup_margin $eco_hold_margin $eco_passes]
puts "eco: [dict size $swapped] cells moved to SLVT, [flavour_counts]"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold that the hold stage left. That stage loads FF alone, so it slows a cell only where its
# setup slack at FF is 450 ps or more, and a path whose cells have less can keep its miss. Both
# corners are loaded here, so a cell of a missing path moves to the next slower threshold where
# its own outputs keep the setup guard below at the slow corner.
# Each round takes the worst path of every missing endpoint, so the inputs of a wide select
# (a reorder bank's write data from 64 slots) take a round each.
set eco_hold_setup_guard_ss 20
set eco_hold_rounds 40
set slowed {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set moved [swap_for_hold $eco_hold_margin $eco_hold_setup_guard_ss]
  if {[dict size $moved] == 0} {
    break
  }
  set slowed [dict merge $slowed $moved]
}
puts "eco: [dict size $slowed] cells moved to a slower threshold for hold with both corners loaded,\
  [expr {$round - 1}] rounds"

filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage 12_eco

# The router's own check over the whole block, against the same check before the hold stage's
# swaps: a swap that keeps outline and pins must leave every wire as clean as it was. It loads the
# router's full database (38 GB at this size), so it never runs beside a route.
set before [read_violations $build/reports/12_hold.drc.rpt]
set after [routing_violations $build/reports/12_eco.drc.rpt]
set added 0
foreach violation $after {
  if {$violation ni $before} {
    incr added
  }
}
puts "eco: [llength $after] routing violations after the swaps, [llength $before] before, $added new"
if {$added > 0} {
  error "eco: the swaps added $added routing violations"
}

# slack on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/12_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
