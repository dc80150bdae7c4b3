source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/report.tcl

load_stage $build/6_stitch.odb

# Synthesis maps every constant to one tie cell, whose net crossed the die (19.8 ns of slew at
# the reset synchronizers in r16), so each constant pin gets a tie cell of its own beside it.
# This comes before the parasitics are estimated, which it would leave stale (EST-0104).
repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie_low]
repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie_high]
estimate_parasitics -placement

# A buffer at every switching port, next to its pin. buffer_ports passes over ports that case
# analysis holds, and with scan_en held at 0 that took in the scan outputs, whose gates AND the
# chains' ends with scan_en: in r25 the ten scan_out ports met their gates with no buffer, which
# sign-off's port check failed. The test controls switch on silicon, so their case analysis is
# lifted for the call, as for repair_design.
set controls [get_ports {scan_en scan_mode}]
unset_case_analysis $controls
buffer_ports -inputs -outputs
set_case_analysis 0 $controls
set_max_fanout $max_fanout [current_design]
repair_electrical
if {$place_timing} {
  repair_timing -setup -sequence $repair_sequence -repair_tns $repair_tns_percent -max_passes $repair_passes
}
global_connect

set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# the swap keeps every footprint, so it follows legalization
estimate_parasitics -placement
if {$place_timing} {
  repair_timing -setup -sequence $swap_sequence
}
report_stage 7_placed $worst_path_count
report_worst_slack -max
report_tns
check_constraints
check_supplies
save_stage 7_placed
