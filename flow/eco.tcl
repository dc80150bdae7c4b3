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
