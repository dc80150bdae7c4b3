source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/10_hold.odb {estimate_parasitics -placement}

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/10_hold.guide
detailed_route -output_drc $build/reports/11_detail_route.drc.rpt -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 8 -verbose 1

# ASAP7 has no diode cell, so antenna breaks are repaired with layer jumpers
if {[check_antennas -report_file $build/reports/11_detail_route.antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/11_detail_route.drc.rpt -droute_end_iter $detail_route_iterations \
    -verbose 1
  check_antennas -report_file $build/reports/11_detail_route.antenna.rpt
}

global_connect
check_placement -verbose

set_propagated_clock [all_clocks]
report_stage 11_detail_route 20
check_supplies
save_stage 11_detail_route

# Extraction comes after the database is written, since it drops the router's patches from the
# design in memory. The ECO stage reads this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_detail_route.spef
