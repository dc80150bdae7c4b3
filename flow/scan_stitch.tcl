source flow/settings/common.tcl

load_stage $build/5_global.odb

set block [ord::get_db_block]
set chains_by_clock {clk_core {0 1 2 3 4 5 6 7} clk_ilk {8} clk_cfg {9}}
set band_height 10.0
set scan_out_gate AND2x2_ASAP7_75t_L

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
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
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

set report [open $build/reports/scan_chains.txt w]
set listing [open $build/scan_chains.txt w]
dict for {clock members} $flops {
  set chains [dict get $chains_by_clock $clock]

  # runs of followers form units placed at their head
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
  }
  set ordered_count 0
  foreach unit $units {
    incr ordered_count [llength [lindex $unit 2]]
  }
  if {$ordered_count != [llength $members]} {
    error "scan_stitch: $clock has [llength $members] flops but [expr {$ordered_count}] in runs"
  }

  # West-to-east strips of equal length. Each strip runs north in bands along its west half and
  # back south along its east half, so that both ends of its chain lie near the south pins.
  set units [lsort -real -index 0 $units]
  set per_chain [expr {double($ordered_count) / [llength $chains]}]
  set strip 0
  set filled 0
  set strips {}
  foreach unit $units {
    if {$filled >= ($strip + 1) * $per_chain && $strip < [llength $chains] - 1} {
      incr strip
    }
    dict lappend strips $strip $unit
    incr filled [llength [lindex $unit 2]]
  }

  foreach strip [lsort -integer [dict keys $strips]] {
    set chain [lindex $chains $strip]
    set members [dict get $strips $strip]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
      set banded {}
      foreach unit $part {
        set band [expr {int([lindex $unit 1] / $band_height)}]
        set key [expr {$band % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
        lappend banded [list [expr {$direction * $band}] $key [lindex $unit 2]]
      }
      foreach unit [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
        lappend order {*}[lindex $unit 2]
      }
    }

    # scan_in, SI to QN along the chain, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    # scan_out is the chain's end ANDed with scan_en, so that it is 0, not the last flop's
    # state, in functional mode; some chains end on data registers with no reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set driver [driver_of $tied]
      if {[llength [$tied getITerms]] == 1 && $driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }

    puts $report [format "chain %d %s length %d first %s last %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $listing "chain $chain $clock [llength $order]"
    foreach inst $order {
      puts $listing "  [$inst getName]"
    }
  }
}
close $report
close $listing

# every scan flop's SI is driven from the chain, never from its own output
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
      error "scan_stitch: [$inst getName] is not on a chain"
    }
  }
}

save_stage 6_stitch
