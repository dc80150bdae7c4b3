# the data part of a path, from its launching register clock pin or input port
proc data_pins {path} {
  set pins [lreverse [$path pins]]
  set start 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set start $index
    }
  }
  return [lrange $pins $start end]
}

proc logic_depth {pins} {
  set depth -1
  foreach pin $pins {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {![get_property [lindex $pins 0] is_register_clock]} {
    incr depth
  }
  return $depth
}

proc endpoint_clock {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc report_stage {stage path_count} {
  global build
  set metrics [open $build/reports/$stage.metrics w]
  set block [ord::get_db_block]

  # size
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $metrics "stage $stage"
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics [format "utilization_pct %.1f" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]

  # setup by clock
  set worst {}
  set total {}
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set clock [endpoint_clock $path_end]
    set slack [$path_end slack]
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    puts $metrics [format "setup_wns_%s %.1f" $clock [sta::time_sta_ui [dict get $worst $clock]]]
    puts $metrics [format "setup_tns_%s %.1f" $clock [sta::time_sta_ui [dict get $total $clock]]]
  }

  # worst paths, one for each endpoint
  set paths [open $build/reports/$stage.paths w]
  puts $paths [format "%-9s %-9s %6s  %-60s %s" slack clock depth startpoint endpoint]
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    set pins [data_pins [$path_end path]]
    puts $paths [format "%-9.1f %-9s %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] [endpoint_clock $path_end] \
      [logic_depth $pins] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
  close $paths

  # the worst path between each pair of units, for the RTL authors
  set units [open $build/reports/$stage.units w]
  puts $units [format "%-9s %-9s %6s %6s  %-60s %s" slack clock depth count startpoint endpoint]
  set pairs {}
  foreach path_end $ends {
    if {[$path_end slack] >= 0} {
      break
    }
    set pins [data_pins [$path_end path]]
    set pair "[lindex [split [get_full_name [lindex $pins 0]] .] 0] [lindex [split [get_full_name [lindex $pins end]] .] 0]"
    if {[dict exists $pairs $pair]} {
      dict set pairs $pair count [expr {[dict get $pairs $pair count] + 1}]
      continue
    }
    dict set pairs $pair count 1
    dict set pairs $pair line [list [sta::time_sta_ui [$path_end slack]] [endpoint_clock $path_end] \
      [logic_depth $pins] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
  dict for {pair entry} $pairs {
    lassign [dict get $entry line] slack clock depth start end
    puts $units [format "%-9.1f %-9s %6d %6d  %-60s %s" $slack $clock $depth [dict get $entry count] $start $end]
  }
  close $units

  # path ends are gone once the hold search runs
  puts $metrics [format "hold_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $metrics
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/$stage.checks
}
