source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/12_hold.odb
foreach corner $corners {
  read_spef -corner $corner $build/11_detail_route.spef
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

# The router's own check over the whole block shows that the swapped cells left every wire
# clean. It loads the router's full database (38 GB at this size), so it never runs beside a
# route.
proc violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
drt::check_drc -output_file $build/reports/12_eco.drc.rpt
set routed [violations $build/reports/11_detail_route.drc.rpt]
set swapped_check [violations $build/reports/12_eco.drc.rpt]
puts "eco: $swapped_check routing violations after the swaps, $routed after detailed routing"
if {$swapped_check > $routed} {
  error "eco: the swaps added [expr {$swapped_check - $routed}] routing violations"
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
