source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
set eco $env(ECO_BUILD)

set corners {SS FF}
set ::clock_tree_built 1
load_stage $eco/14_eco1_repair.odb
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The database is written before extraction, which drops the router's patches in memory.
write_db $eco/final.odb.partial

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/final.spef
}
report_clock_skew -digits 1
set build $eco
report_stage 15_eco1_final 20
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas -report_file $eco/reports/15_eco1_final.antenna.rpt
file rename -force $eco/final.odb.partial $eco/final.odb
