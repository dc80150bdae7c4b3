# usage: HOLD_ODB=build/rawson_dma/9_clock_repair.odb HOLD_OUT=build/rawson_dma/correlation/hold \
#          openroad -no_init -exit scripts/hold_buffers.tcl

source scripts/load_timing.tcl
source flow/settings/cts.tcl

require_env hold_buffers {HOLD_ODB HOLD_OUT}
set out $env(HOLD_OUT)
file mkdir $out

# timing as clock repair saw it: both corners, placement parasitics, clock wires on M5
set corners {SS FF}
set ::clock_tree_built 1
load_stage $env(HOLD_ODB)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  set register_pins {SI scan_in D data SE scan_enable}
  if {[$master isSequential] && [dict exists $register_pins $pin]} {
    return [dict get $register_pins $pin]
  }
  return logic
}

# Each run of hold buffers hangs from one driver. The loads behind it, reached through hold
# buffers only, are listed with the number of buffers in front of each.
set trees [open $out/trees.tsv w]
puts $trees "root\tdriver\tbuffers\tload\tkind\tdepth"
set endpoints {}
set roots 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  incr roots
  if {$driver eq "NULL"} {
    set driver_name "port:[[lindex [[$input getNet] getBTerms] 0] getName]"
  } else {
    set driver_name [pin_name $driver]
  }
  set buffers 0
  set loads {}
  set pending [list [list $inst 1]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] buffer depth
    set pending [lrange $pending 1 end]
    incr buffers
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend pending [list [$iterm getInst] [expr {$depth + 1}]]
      } else {
        lappend loads [list [pin_name $iterm] [load_kind $iterm] $depth]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list "port:[$bterm getName]" port $depth]
    }
  }
  foreach load $loads {
    lassign $load name kind depth
    puts $trees "[$inst getName]\t$driver_name\t$buffers\t$name\t$kind\t$depth"
    dict set endpoints $name $kind
  }
}
close $trees
puts "hold_buffers: $roots runs, [dict size $endpoints] loads"

# every scan hop, buffered or not: launching and capturing flop with the driver of each clock pin
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list [$net getName] - -]
  }
  return [list [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
}

set hops [open $out/scan_hops.tsv w]
puts $hops "capture\tlaunch\tbuffers\tcapture_net\tcapture_driver\tcapture_master\tlaunch_net\tlaunch_driver\tlaunch_master"
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set buffers 0
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    incr buffers
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set launch [$driver getInst]
  puts $hops [join [list [$inst getName] [$launch getName] $buffers {*}[clock_driver $inst] {*}[clock_driver $launch]] \t]
}
close $hops

# the worst hold path into every load, at whichever corner is worse
set report_options {-format full_clock_expanded -digits 3 -fields {capacitance slew fanout input_pins net}}
file delete $out/paths.rpt
dict for {name kind} $endpoints {
  if {$kind eq "port"} {
    set target [list -to [get_ports [string range $name 5 end]]]
  } elseif {$kind eq "logic"} {
    set target [list -through [get_pins $name]]
  } else {
    set target [list -to [get_pins $name]]
  }
  report_checks -path_delay min {*}$target {*}$report_options >> $out/paths.rpt
}
puts "hold_buffers: paths written to $out"
