# ASAP7's R, L and SL cells of one function share outline and pin shapes, so a threshold swap
# on the routed database keeps every wire. Each swap is checked against that before it is made.

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [[$mterm getBBox] ll] [[$mterm getBBox] ur]
  }
  return $shapes
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

proc twin {master flavour} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$flavour twin_name] || $twin_name eq $name} {
    return NULL
  }
  set other [[ord::get_db] findMaster $twin_name]
  if {$other eq "NULL" || [footprint $other] ne [footprint $master]} {
    return NULL
  }
  return $other
}

proc swap_to {inst master} {
  replace_cell [$inst getName] [$master getName]
}

# After many swaps the incremental update leaves stale endpoint slacks (the worst read -455 ps
# where the paths gave -54 ps), so timing is updated in full after each round.
proc full_update {} {
  sta::find_timing -full_update
}

# standard cells that drive the data part of a path, launching flip-flop included
proc path_cells {path_end} {
  set cells {}
  foreach pin [data_pins [$path_end path]] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    dict set cells [$inst getName] $inst
  }
  return [dict values $cells]
}

proc worst_ends {kind margin count} {
  return [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
}

proc output_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_$kind]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# worst slack at a cell's data inputs (clock pins left out): a capture flip-flop's own hold check
proc input_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_$kind]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# the capturing flip-flop of a path, when it is a standard cell that the ECO may swap
proc capture_cell {path_end} {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    return NULL
  }
  return $inst
}

# Setup: every cell on a path within the margin becomes SLVT, a pass at a time, the capturing
# flip-flop included, since an SLVT SDFHx1 needs 4 to 5 ps less setup time at SS than the LVT
# one. A swap that leaves a hold miss below the hold margin on its own output, or at a
# flip-flop's own data inputs, is taken back.
proc swap_for_setup {setup_margin hold_margin passes} {
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [worst_ends max $setup_margin 100000]
    set candidates {}
    foreach path_end $ends {
      set capture [capture_cell $path_end]
      set cells [path_cells $path_end]
      if {$capture ne "NULL"} {
        lappend cells $capture
      }
      foreach inst $cells {
        set master [$inst getMaster]
        if {[flavour_of $master] ne "SL" && [twin $master SL] ne "NULL"} {
          dict set candidates [$inst getName] [list $inst $master]
        }
      }
    }
    puts "eco: setup pass $pass, [llength $ends] endpoints within $setup_margin ps,\
      [dict size $candidates] cells to swap"
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name entry} $candidates {
      lassign $entry inst master
      swap_to $inst [twin $master SL]
    }
    full_update
    set undone 0
    dict for {name entry} $candidates {
      lassign $entry inst master
      if {[output_slack $inst min] < $hold_margin || [input_slack $inst min] < $hold_margin} {
        swap_to $inst $master
        incr undone
      } else {
        dict set swapped $name [$master getName]
      }
    }
    puts "eco: $undone swaps taken back for hold"
    full_update
  }
  return $swapped
}

# Hold: cells on a missing path move to the next slower threshold (SL to L, L to R), one at a
# time from the endpoint back, while the path misses and the cell keeps its setup margin.
proc swap_for_hold {hold_margin setup_margin} {
  set slower {SL L L R}
  set swapped {}

  # Paths are listed before any swap, since a swap invalidates the timer's path objects.
  set misses {}
  foreach path_end [worst_ends min $hold_margin 100000] {
    lappend misses [get_full_name [$path_end pin]] [path_cells $path_end]
  }
  puts "eco: [expr {[llength $misses] / 2}] hold endpoints within $hold_margin ps"
  foreach {endpoint cells} $misses {
    foreach inst [lreverse $cells] {
      while {[get_property [sta::find_pin $endpoint] slack_min] < $hold_margin} {
        set master [$inst getMaster]
        if {![dict exists $slower [flavour_of $master]]} {
          break
        }
        set other [twin $master [dict get $slower [flavour_of $master]]]
        if {$other eq "NULL"} {
          break
        }
        swap_to $inst $other
        if {[output_slack $inst max] < $setup_margin} {
          swap_to $inst $master
          break
        }
        dict set swapped [$inst getName] [$other getName]
      }
    }
  }
  full_update
  return $swapped
}

proc flavour_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of [$inst getMaster]]
    if {$flavour ne "" && ![string match FILLER* [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# The router's check over the whole block, as a set of violations (type, nets, box and layer).
# The ECO's check is against the routed database as loaded, since the router's own count at the
# end of detailed routing is taken before the database is written and read again.
proc routing_violations {report} {
  drt::check_drc -output_file $report
  return [read_violations $report]
}

proc read_violations {report} {
  set channel [open $report]
  set found {}
  set entry ""
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      set entry [string trim $line]
    } elseif {$entry ne ""} {
      append entry " " [string trim $line]
      if {[string match "*bbox*" $line]} {
        dict set found $entry 1
        set entry ""
      }
    }
  }
  close $channel
  return [dict keys $found]
}
