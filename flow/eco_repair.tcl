# Outline and pin shapes are compared, not the master, so that a threshold swap leaves the
# cell locked in place.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [[$mterm getBBox] ll] [[$mterm getBBox] ur]
  }
  return $shapes
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set states [$inst getName] [list [footprint $master] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc clear_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The router's log is kept, so that the nets of pins it finds no access to can be named.
proc route_changes {drc_report} {
  global detail_route_iterations
  set failed [catch {
    tee -variable routing [list detailed_route -droute_end_iter $detail_route_iterations \
      -output_drc $drc_report -verbose 1]
  } message]
  if {!$failed} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $routing]
    puts "eco: [lindex $counts end] routing violations left"
    return {}
  }
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $routing \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s'"(),]+} $line] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
      set net [$block findNet $word]
      if {$net ne "NULL"} {
        dict set nets $word $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    error $message
  }
  return $nets
}

set block [ord::get_db_block]
set before [cell_states]

# global router as in the route stages
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# On a routed design repair_timing keeps the extracted parasitics of the nets it leaves alone
# and estimates the ones it changes from global routes of its own. The incremental router is
# started first, so that it routes the changed nets globally afterwards. Setup repair is held to
# the threshold swap and sizing, because its buffer moves rebuild a net from its global route,
# which stopped the repair on the block with RSZ-0074, and buffer removal crashed there (signal
# 11 in UnbufferMove).
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_sequence -repair_tns 100 \
  -max_passes $eco_passes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent

# legalize the new and resized cells only
set repaired [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set crowded [catch {detailed_placement}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where the new cells find no gap among locked neighbours (DPL-0036), the neighbours are
# allowed to move a little. The wires of every cell that moves are removed below.
if {$crowded} {
  puts "eco: no room among the locked cells, neighbours move too"
  detailed_placement -max_displacement $eco_displacement
}

# The repairs have already removed the wires of every net on a cell they changed, a threshold
# swap included. Those of cells that legalization moved are removed here.
set after [cell_states]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed [$block findInst $name]
  }
}
set touched [signal_nets $changed]
clear_wires $touched
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets on them,\
  $unrouted nets without wires"
global_route -end_incremental

# Pins of untouched nets can lose their access points to the new cells (DRT-1231). Their
# wires are removed as well and the changes routed again.
set blocked [route_changes $build/reports/12_eco.drc.rpt]
if {[dict size $blocked] > 0} {
  puts "eco: [dict size $blocked] nets without pin access, routed again"
  global_route -start_incremental
  clear_wires $blocked
  global_route -end_incremental
  set blocked [route_changes $build/reports/12_eco.drc.rpt]
  if {[dict size $blocked] > 0} {
    error "eco: [dict size $blocked] nets still without pin access"
  }
}

# jumpers for antenna breaks on the new wires, as in the detailed-route stage
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/12_eco.antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  if {[dict size [route_changes $build/reports/12_eco.drc.rpt]] > 0} {
    error "eco: nets without pin access after antenna repair"
  }
  incr antenna_rounds
}

filler_placement $fillers
global_connect
check_placement -verbose
