# Outline and pin shapes are compared, not the master, so that a threshold swap leaves the
# cell locked in place.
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

proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# New and resized cells are legalized among locked neighbours. Where they find no gap
# (DPL-0036), the neighbours may move a little. The wires of every net on a new, resized or
# moved cell are removed, and the count of nets left to route is returned.
proc legalize_changes {before} {
  global eco_displacement
  set block [ord::get_db_block]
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
  if {$crowded} {
    puts "eco: no room among the locked cells, neighbours move too"
    detailed_placement -max_displacement $eco_displacement
  }

  set after [cell_states]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed [$block findInst $name]
    }
  }
  set touched [signal_nets $changed]
  clear_wires $touched
  set unrouted [dict size [unwired_nets]]
  puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets on them,\
    $unrouted nets without wires"
  return $unrouted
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

# A net left without wires by an earlier session is marked for the incremental router by
# reconnecting one of its pins.
proc mark_for_routing {nets} {
  dict for {name net} $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
