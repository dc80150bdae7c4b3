source flow/settings/common.tcl
source flow/report.tcl

set corners {SS FF}
set ::clock_tree_built 1
# The database is written before extraction, which drops the router's patches in memory. The
# hand-off views are written from it by the views target. One extraction serves both corners,
# since the rules have one typical model.
load_stage $build/12_eco.odb {
  write_db $build/final.odb.partial
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
}
check_supplies
report_clock_skew -digits 1
report_stage 13_final 20
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas -report_file $build/reports/13_final.antenna.rpt
file rename -force $build/final.odb.partial $build/final.odb
