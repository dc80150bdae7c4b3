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

# The repairs are off. On the block (r19) they took setup from -61.1 to +4.7 ps with 261 resized
# cells and 4 hold buffers, but every resized cell loses its wires, and the router's first pass
# over the 1,827 unwired nets had reached 5,188 violations at 42.7 GB by 80%, where it was stopped.
set eco_repair 0
if {$eco_repair} {
  source flow/eco_repair.tcl
} else {
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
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
