# usage: COMPARE_VIEWS=build/rawson_dma/views COMPARE_CORNER=SS openroad -no_init -exit scripts/compare_views.tcl

foreach {name value} {DESIGN rawson_dma BUILD build/rawson_dma PLATFORM build/platform/asap7 THREADS 3} {
  if {![info exists env($name)]} {
    set env($name) $value
  }
}
source flow/settings/common.tcl
source flow/view_constraints.tcl

set views $env(COMPARE_VIEWS)
set corner $env(COMPARE_CORNER)
set liberty $views/${design}_$corner.lib
foreach file [list $views/$design.odb $views/$design.spef $liberty] {
  if {![file readable $file]} {
    puts "compare_views: FAIL, $file is missing"
    exit 1
  }
}
set corners [list $corner]
set ::clock_tree_built 1
suppress_message STA 1212
suppress_message STA 1010
read_libraries
read_db $views/$design.odb
read_spef $views/$design.spef
read_view_constraints func
# scan_en is released as the view step does (flow/timing_view.tcl), so that the flat timing has
# the paths behind the view's scan_en and scan_out arcs. The view has a constraint arc of scan_en
# for each clock whose registers it reaches; the clocks are asynchronous to one another, so the
# flat timing gets an input delay on each of them.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_input_delay -clock clk_ilk 0 -add_delay [get_ports scan_en]
set_input_delay -clock clk_cfg 0 -add_delay [get_ports scan_en]

# with COMPARE_DERATE=0 the flat timing drops the on-chip variation derates of the SDC
if {[info exists env(COMPARE_DERATE)] && !$env(COMPARE_DERATE)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
  puts "compare_views: flat timing without derates"
}

# the view must read as a library of its own
read_liberty $liberty
set cell [get_lib_cells ${design}_$corner/$design]
set supplies [get_lib_pins -quiet ${design}_$corner/$design/V*]
puts "compare_views: $liberty reads, [llength [get_lib_pins -of_objects $cell]] pins, supplies among them: [llength $supplies]"

foreach clock {clk_core clk_ilk clk_cfg} {
  puts [format "compare_views: %s mean register arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}

set ports {
  rc_data[0] rc_data[255] rc_valid rc_last rc_ready
  rq_data[0] rq_data[100] rq_valid rq_ready
  db_data[0] db_data[31] db_valid db_ready
  ilk_data[0] ilk_data[255] ilk_sop ilk_valid ilk_ready ilk_xon[0] ilk_xon[47]
  reg_req reg_addr[2] reg_wdata[0] reg_ack reg_rdata[0]
  rst_core_n scan_en scan_in[0] scan_in[8] scan_in[9] scan_out[0] scan_out[8] scan_out[9]
}
set load 5.0

# the timing groups of one Liberty pin: {related type rise fall}, tables read at the load
set channel [open $liberty r]
set text [read $channel]
close $channel

proc table_value {body load} {
  set indices {}
  regexp {index_1\("([^"]*)"\)} $body -> indices
  regexp {values\("([^"]*)"\)} $body -> values
  set indices [split [string map {" " ""} $indices] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $indices] == 0} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $indices] - 1 && [lindex $indices $index] < $load} {incr index} {}
  set x0 [lindex $indices $index-1]
  set x1 [lindex $indices $index]
  set y0 [lindex $values $index-1]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc liberty_arcs {text pin load} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set group [string range $text $start $end]
  set arcs {}
  foreach timing [lrange [split [string map {"timing() \{" \x01} $group] \x01] 1 end] {
    regexp {related_pin : "([^"]+)"} $timing -> related
    regexp {timing_type : (\S+);} $timing -> type
    set values {}
    foreach name {rise_constraint fall_constraint cell_rise cell_fall} {
      if {[regexp "$name\\(\[^)\]*\\) \{(\[^\}\]*)\}" $timing -> body]} {
        lappend values [table_value $body $load]
      }
    }
    lappend arcs [list $related $type [tcl::mathfunc::max {*}$values]]
  }
  return $arcs
}

proc liberty_figure {arcs type {related {}}} {
  foreach arc $arcs {
    if {[lindex $arc 1] eq $type && ($related eq {} || [lindex $arc 0] eq $related)} {
      return [lindex $arc 2]
    }
  }
  return {}
}

# the clocks that an input's constraint arcs of one type relate to, in the view's order
proc liberty_related {arcs type} {
  set related {}
  foreach arc $arcs {
    if {[lindex $arc 1] eq $type && [lindex $arc 0] ni $related} {
      lappend related [lindex $arc 0]
    }
  }
  return $related
}

# flat figures of the worst path, in the Liberty's sense, and whether it touches an SRAM
proc through_macro {path_end} {
  global macro_masters
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [$pin instance] ref_name] in $macro_masters} {
      return 1
    }
  }
  return 0
}

proc flat_figure {port kind {clock {}}} {
  if {$kind in {setup hold} && $clock ne {}} {
    # an input that reaches several clocks' registers (scan_en) has one arc per clock in the view
    # the worst path into a register or clock gate: the paths to output ports end on their own
    # output delays and belong to the view's combinational arcs
    set ends {}
    foreach path_end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
      -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 200 -endpoint_path_count 1] {
      if {![get_property [get_property $path_end endpoint] is_port]} {
        set ends [list $path_end]
        break
      }
    }
  } elseif {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
      -group_path_count 1]
  } elseif {[string match scan_out* $port]} {
    # from the chain's last flip-flop, which the view's clock-to-output arc describes; the path
    # from scan_en through the chain's AND gate is the view's separate scan_en arc
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $port] \
      -path_delay [expr {$kind eq "delay_max" ? "max" : "min"}] -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay [expr {$kind eq "delay_max" ? "max" : "min"}] \
      -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]
  set last [get_property [lindex $points end] arrival]
  set first [get_property [lindex $points 0] arrival]
  set clock_delay [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  switch $kind {
    setup {
      set value [expr {$last - $first - $clock_delay + $margin}]
    }
    hold {
      set value [expr {$clock_delay + $margin - ($last - $first)}]
    }
    default {
      set value $last
    }
  }
  return [list $value [through_macro $path_end] [get_full_name [get_property $path_end endpoint]]]
}

puts [format "%-14s %-10s %10s %10s %8s  %s" port figure liberty flat diff "worst flat path end"]
foreach port $ports {
  set arcs [liberty_arcs $text $port $load]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set kinds {setup setup_rising hold hold_rising}
  } else {
    set kinds {delay_max rising_edge delay_min rising_edge}
  }
  foreach {kind type} $kinds {
    set related [liberty_related $arcs $type]
    if {[llength $related] < 2} {
      set related [list {}]
    }
    foreach clock $related {
      set model [liberty_figure $arcs $type $clock]
      set flat [flat_figure $port $kind $clock]
      set label [expr {$clock eq {} ? $kind : "$kind/$clock"}]
      if {$model eq "" || $flat eq ""} {
        puts [format "%-14s %-10s %10s %10s" $port $label [expr {$model eq "" ? "none" : $model}] \
          [expr {$flat eq "" ? "none" : [lindex $flat 0]}]]
        continue
      }
      lassign $flat value macro endpoint
      puts [format "%-14s %-10s %10.1f %10.1f %8.1f  %s%s" $port $label $model $value [expr {$model - $value}] \
        $endpoint [expr {$macro ? " (SRAM, estimate)" : ""}]]
    }
  }
}

# every port, for paths through an SRAM
set through 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS clk_core clk_ilk clk_cfg}} {
    continue
  }
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] > 0 && [through_macro [lindex $ends 0]]} {
      puts "compare_views: $name $delay passes an SRAM"
      incr through
    }
  }
}
puts "compare_views: $through worst port paths pass an SRAM"
