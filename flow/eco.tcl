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
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# cells before the repairs, by name: master and location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repairs on the routed database stop with RSZ-0074: they estimate the nets they change from
# global routes, which a database read from disk lacks, and routing it globally again did not
# give them. Until that is solved the stage repairs nothing and the misses of the extracted
# database go to the sign-off as they are.
set eco_repair 0
if {$eco_repair} {
  # The repairs estimate the nets they change from global routes, which a database read from
  # disk lacks (RSZ-0074), so the router's global routes are built again first.
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations

  # the last setup and hold misses are repaired in place and only the touched nets routed again
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0 -max_buffer_percent 2

  # Cells that the repairs left alone are locked while the new and resized ones are legalized,
  # so that no routed cell moves for them.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or changed cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new, resized or moved cell are removed, so that the router
  # connects its pins afresh rather than keeping wires to where they were.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets removed"
  global_route -end_incremental
  detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $build/reports/12_eco.drc.rpt -verbose 1
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage 12_eco
