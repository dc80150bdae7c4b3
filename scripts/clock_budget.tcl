# usage: CLOCK_ODB=build/rawson_dma/9_clock_repair.odb [CLOCK_CORNER=TT] [CLOCK_GUIDES=FILE] \
#   openroad -no_init -exit scripts/clock_budget.tcl
# Splits the clk_core insertion of every sink into segments, with placement parasitics as
# scripts/clock_metrics.tcl measures it (at SS unless CLOCK_CORNER names another corner, and on
# global routes when CLOCK_GUIDES gives the guides of the database), and gives the slew at the
# clock pins. A report only, with no verdict.

source scripts/load_timing.tcl
if {[info exists env(CLOCK_CORNER)]} {
  set corners [list $env(CLOCK_CORNER)]
}

if {![info exists env(CLOCK_ODB)] || ![file readable $env(CLOCK_ODB)]} {
  puts "clock_budget: no readable database in CLOCK_ODB"
  exit 1
}
load_timing $env(CLOCK_ODB)
if {[info exists env(CLOCK_GUIDES)]} {
  read_guides $env(CLOCK_GUIDES)
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
if {!$::clock_tree_built} {
  puts "clock_budget: clk_core has no tree"
  exit 1
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_input {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} {
      return $pin
    }
  }
  return {}
}

# cells from the port down to a sink, each as its clock input and output pin
set drivers {}
proc stages {sink} {
  global drivers
  set stages {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {![dict exists $drivers $key]} {
      dict set drivers $key [list [get_pins -quiet -of_objects $net -filter "direction==output"] \
        [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]]
    }
    lassign [dict get $drivers $key] output loads
    if {$output eq ""} {
      break
    }
    set input [clock_input [get_cells -of_objects $output]]
    set stages [linsert $stages 0 [list $input $output $loads]]
    set pin $input
  }
  return $stages
}

set sinks [clock_sinks clk_core]

# Segments of each sink's insertion: the pin (the port's driver and wire up to the first cell),
# the trunk (up to the output of the root, the first cell whose net branches), the tree (down to
# the leaf buffer's input), the gate level (the leaf buffer and its wire up to the clock pin of
# the last cell: a clock gate, flip-flop buffer or macro buffer) and the leaves (that cell and
# its wire to the sink).
set columns {pin trunk tree gate_level leaves total}
set rows {}
dict for {name pin} $sinks {
  set stages [stages $pin]
  set root_out {}
  set depth 0
  foreach stage $stages {
    lassign $stage input output loads
    if {$root_out eq "" && $loads > 1} {
      set root_out [arrival $output]
    } elseif {$root_out ne ""} {
      incr depth
    }
  }
  set first_in [arrival [lindex $stages 0 0]]
  set leaf_in [arrival [lindex $stages end-1 0]]
  lassign [lindex $stages end] input output
  set cell [get_name [get_property [get_cells -of_objects $output] liberty_cell]]
  if {[string match fake* [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]]} {
    set kind macro
  } elseif {[string match ICG* $cell]} {
    set kind gated
  } else {
    set kind free
  }
  set total [arrival $pin]
  set last_in [arrival $input]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $kind $name [expr {$depth - 2}] $first_in [expr {$root_out - $first_in}] \
    [expr {$leaf_in - $root_out}] [expr {$last_in - $leaf_in}] [expr {$total - $last_in}] $total $slew]
}

puts [format "%-6s %6s %-7s %7s %7s %7s %10s %7s %7s" kind sinks figure {*}$columns]
foreach kind {gated free macro all} {
  set chosen [expr {$kind eq "all" ? $rows : [lsearch -all -inline -index 0 $rows $kind]}]
  set count [llength $chosen]
  if {$count == 0} {
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 8 $chosen] 0]
  foreach figure {latest max mean} {
    set line [format "%-6s %6d %-7s" $kind $count $figure]
    foreach column {3 4 5 6 7 8} width {7 7 7 10 7 7} {
      set values [lmap row $chosen {lindex $row $column}]
      switch $figure {
        latest {set value [lindex $latest $column]}
        max {set value [tcl::mathfunc::max {*}$values]}
        mean {set value [expr {[tcl::mathop::+ {*}$values] / $count}]}
      }
      append line [format " %*.1f" $width $value]
    }
    puts $line
  }
  puts [format "%-6s %6d latest at %s, %d tree buffers between the root and the leaf buffer" $kind $count \
    [lindex $latest 1] [lindex $latest 2]]
}
set first [lindex [lsort -real -index 8 $rows] 0]
puts [format "earliest %.1f ps at %s" [lindex $first 8] [lindex $first 1]]

# clock pin slew, against the 60 ps that sign-off allows at TT
set steep [lsort -real -decreasing -index 9 $rows]
set over 0
foreach row $steep {
  if {[lindex $row 9] > 60.0} {
    incr over
  }
}
puts [format "slew %.1f ps at %s, %d of %d clock pins over 60 ps" [lindex $steep 0 9] [lindex $steep 0 1] $over [llength $rows]]
