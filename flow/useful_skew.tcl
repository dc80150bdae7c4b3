# Useful skew for the endpoints that setup repair and the threshold swaps leave under a margin.
# The capturing flip-flop's clock pin is moved behind one buffer of its own leaf net, which
# delays its capture edge by the buffer's delay. A flip-flop is taken only where the paths that
# it launches keep a margin after that delay, so a loop of flip-flops that launch and capture
# the failing paths is not made worse at its other end. A data input whose hold would fall
# under the hold margin stops the move only where its own setup slack leaves no room for the
# later hold repair's delay (a scan input, with hundreds of ps of setup slack, does not). All
# such flip-flops of one leaf net share one buffer.
#
# On r28's routed database (-7.95 ps at SS on u_scheduler.a[17], launched by a[23]) the
# capturing flip-flops' leaves arrive 6 to 15 ps before the launching ones, and a BUFx2 behind a
# leaf net gave 18 to 24 ps of delay. Ten flip-flops behind four buffers, chosen within 10 ps
# with a delay estimate of 20 ps, took that database to +10.23 ps with hold unchanged (+2.35
# ps); the new nets were timed without wire there (runs/r28_closing_run.rst).
#
# The setup checks that this moves are between registers of one clock, timed with propagated
# clocks like any other; no constraint or exception changes.

# room that a data input needs in setup for hold buffers in front of it
set skew_hold_room 100

# The specification bounds clk_core insertion at 350 ps, on the extracted routed database. At
# global route the estimate reads these flip-flops' clocks 41.6 to 51.8 ps later than r28's
# extraction did (u_scheduler.b[30] 369.2 against 327.6 ps, a[25] 364.5 against 312.7), and in
# r29 the buffer added 18.5 to 23.3 ps once extracted (b[30] to 350.9 ps, past the limit). In
# r42 the gap was smaller: a[7]'s leaf read 365.4 ps on a global route of the stage's database,
# and its clock 360.5 ps behind the buffer once extracted, a gap of 28.2 ps with r29's delay. A
# flip-flop is left out where its arrival here, less the smallest gap, plus the largest delay,
# passes 348 ps.
set skew_insertion_limit 348
set skew_estimate_gap 28.2
set skew_bound_delay 23.3

proc skew_blocked_by_hold {inst hold_margin delay_estimate} {
  global skew_hold_room
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
    if {[get_property $pin is_clock]} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "INF" && $hold < $hold_margin + $delay_estimate
        && ($setup eq "INF" || $setup < $skew_hold_room)} {
      return [format "%s hold %.1f ps, setup %.1f ps" [$mterm getName] $hold $setup]
    }
  }
  return ""
}

proc skew_candidates {select_margin keep_margin hold_margin delay_estimate} {
  global skew_insertion_limit skew_estimate_gap skew_bound_delay
  # the path ends belong to the timer's search and are gone after the next query, so their
  # figures are taken first
  set ends {}
  foreach path_end [worst_ends max $select_margin 100000] {
    set inst [capture_cell $path_end]
    if {$inst ne "NULL"} {
      lappend ends $inst [sta::time_sta_ui [$path_end slack]]
    }
  }
  set groups {}
  foreach {inst slack} $ends {
    # flip-flops alone: a clock gate behind the buffer would delay every register of its branch
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set arrival [get_property [sta::find_pin $name/CLK] arrival_max_rise]
    set routed [expr {$arrival - $skew_estimate_gap + $skew_bound_delay}]
    if {$routed > $skew_insertion_limit} {
      puts [format "skew: %s at %.1f ps left, its clock at %.1f ps here, %.1f ps routed with the buffer" \
        $name $slack $arrival $routed]
      continue
    }
    set launch [output_slack $inst max]
    if {$launch < $keep_margin + $delay_estimate} {
      puts [format "skew: %s at %.1f ps left, its launch at %.1f ps" $name $slack $launch]
      continue
    }
    set blocked [skew_blocked_by_hold $inst $hold_margin $delay_estimate]
    if {$blocked ne ""} {
      puts [format "skew: %s at %.1f ps left, %s" $name $slack $blocked]
      continue
    }
    puts [format "skew: %s at %.1f ps, its launch at %.1f ps, its clock at %.1f ps here" $name $slack $launch \
      $arrival]
    dict lappend groups [[$clock_iterm getNet] getName] "$name/CLK"
  }
  return $groups
}

proc skew_for_setup {select_margin keep_margin hold_margin delay_estimate buffer_master} {
  set groups [skew_candidates $select_margin $keep_margin $hold_margin $delay_estimate]
  set count 0
  dict for {net pins} $groups {
    set pins [lsort -unique $pins]
    set loads [lmap pin $pins {sta::find_pin $pin}]
    insert_buffer -buffer_cell $buffer_master -load_pins $loads -buffer_name skew_buf_$count \
      -net_name skew_net_$count
    puts "skew: [llength $pins] flip-flops of $net behind skew_buf_$count"
    incr count
  }
  full_update
  return $count
}
