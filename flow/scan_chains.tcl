set chains_by_clock {clk_core {0 1 2 3 4 5 6 7} clk_ilk {8} clk_cfg {9}}
set band_height 10.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan flip-flops by clock port
proc scan_flops {block} {
  global chains_by_clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $clock]} {
      error "scan_chains: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
  }
  return $flops
}

# A flop whose only load is the D pin of another flop of its clock, directly or through one
# inverter, is followed by that flop in its chain. So a synchronizer's first stage is always
# followed by its second and never ends a chain.
proc follower {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[string match INV* [[$next getMaster] getName]]} {
    set net [[$next findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set next [$load getInst]
  }
  if {[string match SDF* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
    return $next
  }
  return NULL
}

# runs of followers, each a unit {x y flops} placed at its head
proc scan_units {clock members} {
  set followers {}
  set is_follower {}
  foreach inst $members {
    set next [follower $inst]
    if {$next ne "NULL" && [clock_root [$next findITerm CLK]] eq $clock && ![dict exists $is_follower $next]} {
      dict set followers $inst $next
      dict set is_follower $next 1
    }
  }
  set units {}
  set count 0
  foreach inst $members {
    if {[dict exists $is_follower $inst]} {
      continue
    }
    set run [list $inst]
    set seen [dict create $inst 1]
    while {[dict exists $followers [lindex $run end]]} {
      set next [dict get $followers [lindex $run end]]
      if {[dict exists $seen $next]} {
        break
      }
      dict set seen $next 1
      lappend run $next
    }
    lassign [[lindex $run 0] getLocation] x y
    lappend units [list [microns $x] [microns $y] $run]
    incr count [llength $run]
  }
  if {$count != [llength $members]} {
    error "scan_chains: $clock has [llength $members] flops but $count in runs"
  }
  return $units
}

# a group {x y units} of units that stay together, placed at their mean
proc unit_group {units} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $units {
    set sum_x [expr {$sum_x + [lindex $unit 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 1]}]
  }
  return [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}] $units]
}

# items {x y payload} in band order: north or south band by band, alternately east and west
proc banded_order {items direction} {
  global band_height
  set banded {}
  foreach item $items {
    set band [expr {int([lindex $item 1] / $band_height)}]
    set key [expr {$band % 2 ? -[lindex $item 0] : [lindex $item 0]}]
    lappend banded [list [expr {$direction * $band}] $key [lindex $item 2]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# units in turn from a point, each the nearest to the end of the run before
proc nearest_runs {units from} {
  lassign $from x y
  set runs {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $units]} {incr index} {
      lassign [lindex $units $index] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set run [lindex $units $best 2]
    set units [lreplace $units $best $best]
    lappend runs $run
    lassign [[lindex $run end] getLocation] x y
    set x [microns $x]
    set y [microns $y]
  }
  return $runs
}

# Flop order of each chain of a clock, from groups of units. The groups are cut into west-to-east
# strips of equal length, a group that straddles two strips being split between its units. Each
# strip runs north in bands along its west half and back south along its east half, so that both
# ends of its chain lie near the south pins. Within a group the chain goes on to the nearest unit
# each time, since bands inside the groups made the scan wire 30% longer. A strip can be walked
# in passes, one round trip each, taking the groups for which the command pass_of returns the
# lowest number first.
proc chain_orders {groups chain_count {pass_of {}}} {
  set total 0
  foreach group $groups {
    foreach unit [lindex $group 2] {
      incr total [llength [lindex $unit 2]]
    }
  }
  set per_chain [expr {double($total) / $chain_count}]
  set strip 0
  set filled 0
  set strips {}
  foreach group [lsort -real -index 0 $groups] {
    set part {}
    foreach unit [lsort -real -index 0 [lindex $group 2]] {
      if {$filled >= ($strip + 1) * $per_chain && $strip < $chain_count - 1} {
        if {[llength $part] > 0} {
          dict lappend strips $strip [unit_group $part]
          set part {}
        }
        incr strip
      }
      lappend part $unit
      incr filled [llength [lindex $unit 2]]
    }
    dict lappend strips $strip [unit_group $part]
  }

  set orders {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set passes {}
    foreach member [dict get $strips $strip] {
      dict lappend passes [expr {$pass_of eq {} ? 0 : [{*}$pass_of $member]}] $member
    }
    set order {}
    foreach pass [lsort -integer [dict keys $passes]] {
      set members [dict get $passes $pass]
      set half [expr {[llength $members] / 2}]
      foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
        foreach units [banded_order $part $direction] {
          if {[llength $order] == 0} {
            set from [list [lindex $units 0 0] 0.0]
          } else {
            lassign [[lindex $order end] getLocation] x y
            set from [list [microns $x] [microns $y]]
          }
          foreach run [nearest_runs $units $from] {
            lappend order {*}$run
          }
        }
      }
    }
    lappend orders $order
  }
  return $orders
}

proc list_chain {listing report chain clock order} {
  puts $report [format "chain %d %s length %d first %s last %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $listing "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}

# every scan flop's SI is driven from the chain, never from its own output
proc check_chains {block} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
        error "scan_chains: [$inst getName] is not on a chain"
      }
    }
  }
}
