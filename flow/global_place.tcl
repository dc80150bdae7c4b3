source flow/settings/common.tcl
source flow/settings/global_place.tcl

load_stage $build/4_scan.odb
estimate_parasitics -placement

set_placement_padding -global -left $place_pad -right $place_pad
if {$place_timing} {
  global_placement -timing_driven -density $place_density \
    -keep_resize_below_overflow $keep_resize_below_overflow \
    -timing_driven_net_reweight_overflow $timing_reweight_overflow
} else {
  global_placement -density $place_density
}
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_constraints
check_supplies
save_stage 5_global
