set database $env(SCAN_DB)
set output $env(SCAN_DIR)

if {![file readable $database]} {
  puts "scan_shift: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_shift: $database holds no block"
  exit 1
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the stitch ANDs each chain's end with scan_en before scan_out, possibly through buffers
proc gated_by_scan_en {inst through} {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || $pin eq $through || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          return 1
        }
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return 0
}

# Next element of a chain after a net: a scan input or a scan_out port, through buffers and
# inverters that repair or the clock tree may have put on the scan net, and the scan_en gate.
proc next_on_chain {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set deeper {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[string match AND2* $master] && [gated_by_scan_en $inst $iterm]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend deeper [list [$pin getNet] $inverted]
            }
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend deeper [list [$pin getNet] $flip]
            }
          }
        }
      }
    }
    set frontier $deeper
  }
  return $found
}

# chains from each scan_in port, as stitched in the database
set listing [open $output/chains.txt w]
set traced 0
set chain_flops {}
for {set chain 0} {$chain < 10} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts $listing "chain $chain broken at scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
  set status ""
  while {$status eq ""} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      set status "broken at $from ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object inverted
    incr inverters $inverted
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set status "broken at $object"
      } else {
        set status ok
      }
      break
    }
    if {[llength $flops] > 100000} {
      set status "broken by a loop"
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set status "broken at [$object getName] (QN open)"
    }
  }
  if {$status ne "ok"} {
    puts $listing "chain $chain $status"
    continue
  }
  puts $listing "chain $chain length [llength $flops] inverters $inverters"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
  incr traced [llength $flops]
  dict set chain_flops $chain $flops
}

set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr total
  }
}
puts $listing "scan flops $total on chains $traced"
close $listing

# A cut for the failing run: the middle flop of the chain loses its scan input, which then
# floats in the simulation.
if {[info exists env(SCAN_CUT)] && $env(SCAN_CUT) ne ""} {
  set flops [dict get $chain_flops $env(SCAN_CUT)]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  [$victim findITerm SI] disconnect
  puts "scan_shift: cut the scan input of [$victim getName] in chain $env(SCAN_CUT)"
}

write_verilog $output/netlist.v
