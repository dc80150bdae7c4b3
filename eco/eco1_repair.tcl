source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl
set eco $env(ECO_BUILD)

set corners {SS FF}
set ::clock_tree_built 1
load_stage $eco/13_eco1_route.odb {
  foreach corner $corners {
    read_spef -corner $corner $eco/13_eco1_route.spef
  }
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
report_tns

# the ECO's cells, from the route stage's list
set eco_cells {}
set channel [open $eco/reports/eco1_cells.txt]
foreach line [split [read $channel] \n] {
  if {[lindex [split $line " "] 0] eq "added"} {
    set inst [$block findInst [lindex [split $line " "] 1]]
    if {$inst eq "NULL"} {
      error "eco1: [lindex [split $line " "] 1] is not in the database"
    }
    lappend eco_cells $inst
  }
}
close $channel

# paths through the ECO's cells, before the swaps
proc eco_paths {kind} {
  global eco_cells
  set pins {}
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  report_checks -through $pins -path_delay $kind -group_path_count 5 -format end
  report_checks -through $pins -path_delay $kind -fields {fanout cap slew} -digits 1
}
eco_paths max
eco_paths min

# The frozen ECO's threshold swaps, on the ECO's own cells: every other cell is FIRM for the
# swaps, which pass fixed cells over, and PLACED again after them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set swapped [swap_for_hold $eco_hold_margin $eco_hold_setup_guard]
puts "eco1: [dict size $swapped] cells moved to a slower threshold for hold"
set swapped [swap_for_setup $eco_setup_margin $eco_hold_margin $eco_passes]
puts "eco1: [dict size $swapped] cells moved to SLVT for setup"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
eco_paths max
eco_paths min
report_worst_slack -max
report_worst_slack -min
report_tns
check_supplies
write_db $eco/14_eco1_repair.odb.partial
file rename -force $eco/14_eco1_repair.odb.partial $eco/14_eco1_repair.odb
