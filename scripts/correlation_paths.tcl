# usage: CORRELATION_ODB=build/rawson_dma/11_detail_route.odb CORRELATION_SPEF=build/rawson_dma/11_detail_route.spef \
#          CORRELATION_OUT=build/rawson_dma/correlation/extracted openroad -no_init -exit scripts/correlation_paths.tcl
#        CORRELATION_ODB=build/rawson_dma/10_global_route.odb CORRELATION_PATHS=build/rawson_dma/correlation/extracted/paths.txt \
#          CORRELATION_OUT=build/rawson_dma/correlation/estimate openroad -no_init -exit scripts/correlation_paths.tcl

source scripts/load_timing.tcl
source flow/settings/route.tcl

require_env correlation {CORRELATION_ODB CORRELATION_OUT}
set out $env(CORRELATION_OUT)
file mkdir $out
set count [expr {[info exists env(CORRELATION_COUNT)] ? $env(CORRELATION_COUNT) : 300}]

# slow corner alone, as the flow's global-route report and sign-off's setup
set corners {SS}
set ::clock_tree_built 1
load_stage $env(CORRELATION_ODB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# layer RC to try in place of the platform's, for the estimate
if {[info exists env(CORRELATION_RC)]} {
  source $env(CORRELATION_RC)
  puts "correlation: layer RC from $env(CORRELATION_RC)"
}

# Extracted parasitics when a SPEF is given, else the estimate from the guides that the global
# route stored in the database. read_guides must not run first: after it the estimate falls
# back to placement (GRT-0008).
if {[info exists env(CORRELATION_SPEF)]} {
  read_spef $env(CORRELATION_SPEF)
  set source extracted
} else {
  estimate_parasitics -global_routing -spef_file $out/parasitics.spef
  set source estimate
}
puts "correlation: $source parasitics on [file tail $env(CORRELATION_ODB)]"

# pins and edges of a path as the timer reports them, from the launching clock pin on
proc path_pins {end_pin} {
  global out
  set report $out/path.tmp
  report_checks -path_delay max -to [get_pins $end_pin] -format full -digits 3 > $report
  set channel [open $report]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {\s([\^v])\s(\S+)\s\(} $line -> edge pin]} {
      lappend pins [list $pin [expr {$edge eq "^" ? "rise" : "fall"}]]
    }
  }
  close $channel
  file delete $report
  return $pins
}

# Paths to compare: the worst clk_core setup paths, one for each register or macro endpoint,
# or the list that the other session wrote, so that both time exactly the same pins and edges.
if {[info exists env(CORRELATION_PATHS)]} {
  set channel [open $env(CORRELATION_PATHS)]
  set paths [split [string trim [read $channel]] \n]
  close $channel
} else {
  # path ends are gone once another search runs, so the endpoints are named first
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -path_group clk_core -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_check]} {
      lappend ends [get_full_name [$path_end pin]]
    }
  }
  set paths {}
  foreach end $ends {
    lappend paths [path_pins $end]
  }
  set channel [open $out/paths.txt w]
  foreach path $paths {
    puts $channel $path
  }
  close $channel
}
puts "correlation: [llength $paths] paths"

# clock nets from a register's or macro's clock pin back to the port, through buffers and gates
proc clock_nets {pin_name} {
  set found {}
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return {}
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return $found
}

# each path again by its own pins and edges
set report_options {-format full_clock_expanded -digits 3 -fields {capacitance slew fanout input_pins net}}
file delete $out/paths.rpt
set nets {}
set clocks {}
foreach path $paths {
  lassign [lindex $path 0] first edge
  set arguments [list -${edge}_from [get_pins $first]]
  foreach entry [lrange $path 1 end-1] {
    lassign $entry pin edge
    lappend arguments -${edge}_through [get_pins $pin]
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  lassign [lindex $path end] last edge
  lappend arguments -${edge}_to [get_pins $last]
  foreach clock_pin [list $first $last] {
    foreach net [clock_nets $clock_pin] {
      dict set clocks $net 1
    }
  }
  report_checks -path_delay max {*}$arguments {*}$report_options >> $out/paths.rpt
}

# wire length by layer and via count of every net on the paths
set route_flag [expr {$source eq "extracted" ? "-detailed_route" : "-global_route"}]
report_wire_length -net [dict keys $nets] $route_flag -verbose -file $out/wires.csv
report_wire_length -net [dict keys $clocks] $route_flag -verbose -file $out/clock_wires.csv
puts "correlation: [dict size $nets] data nets and [dict size $clocks] clock nets written to $out"
