source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
set eco $env(ECO_BUILD)

set corners {SS FF}
set ::clock_tree_built 1
load_stage $build/final.odb
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers go for the edit and come back in the final stage, as in the frozen flow; the
# frozen check finds them in their old places by name.
remove_fillers
global_route -start_incremental
source eco/eco1_edit.tcl

# Only the new cells move: every other cell is LOCKED for the legalization and PLACED again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst [$inst getLocation]
  }
}
detailed_placement
foreach {inst location} $held {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    error "eco1: [$inst getName] moved in the legalization"
  }
}
check_placement -verbose
global_connect

# The first incremental route of r36 stopped in its third iteration with DRT-1231 (no access
# point) on the scan enable pin of an unchanged flip-flop that a new cell abuts, whose net kept
# its wires. The nets of every cell within a site row and 2 um of a new cell are routed again
# with the changed ones, so that their pins get access points.
set neighbours {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  set margin_x [expr {2 * [$block getDbUnitsPerMicron]}]
  set margin_y [expr {[$box getDY] / 2}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin_x || [$other_box xMin] > [$box xMax] + $margin_x
        || [$other_box yMax] < [$box yMin] - $margin_y || [$other_box yMin] > [$box yMax] + $margin_y} {
      continue
    }
    if {[[$other getMaster] isBlock] || $other in $eco_cells} {
      continue
    }
    dict set neighbours [$other getName] $other
  }
}
foreach other [dict values $neighbours] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend eco_nets $net
    }
  }
}
puts "eco1: [dict size $neighbours] cells beside the new ones"

# nets whose pins changed lose their wires and are routed again, the new ones with them
set rerouted {}
foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $eco/reports/eco1_route.congestion.rpt

# Slack of the edit on global-route parasitics, before the detailed route. Hold is not
# repaired here: on this estimate 2,272 endpoints of the unchanged design miss hold (worst
# -21 ps in r36), which sign-off's extraction passes, so the repair stage judges the edit's own
# paths on the extracted routes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

set channel [open $eco/reports/eco1_nets.txt w]
puts $channel [join [lsort -unique [lmap net $eco_nets {$net getName}]] \n]
close $channel
set channel [open $eco/reports/eco1_cells.txt w]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach name $eco_removed {
  puts $channel "removed $name"
}
close $channel
puts "eco1: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength [lsort -unique $eco_nets]] nets routed"
write_db $eco/13_eco1_placed.odb

detailed_route -output_drc $eco/reports/13_eco1_route.drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
if {[check_antennas -report_file $eco/reports/13_eco1_route.antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $eco/reports/13_eco1_route.drc.rpt -droute_end_iter $detail_route_iterations \
    -verbose 1
  check_antennas -report_file $eco/reports/13_eco1_route.antenna.rpt
}
global_connect
check_placement -verbose
check_supplies
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set build $eco
report_stage 13_eco1_route 20
write_db $eco/13_eco1_route.odb.partial

# Extraction comes after the database is written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/13_eco1_route.spef
file rename -force $eco/13_eco1_route.odb.partial $eco/13_eco1_route.odb
