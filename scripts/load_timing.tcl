# Loads a database for the project's own timing checks: the slow corner, SLVT views when the
# database holds SLVT cells, and the functional constraints with propagated clocks once clk_core
# reaches its sinks through a tree. Sets ::clock_tree_built and ::direct_clock_pins.
foreach {name value} {DESIGN rawson_dma BUILD build/rawson_dma PLATFORM build/platform/asap7 THREADS 3} {
  if {![info exists env($name)]} {
    set env($name) $value
  }
}
source flow/settings/common.tcl

# a script that cannot run without these variables fails
proc require_env {script names} {
  global env
  foreach name $names {
    if {![info exists env($name)]} {
      puts "$script: FAIL, $name is not set"
      exit 1
    }
  }
}

proc load_timing {odb} {
  global flavours platform
  read_db $odb
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      lappend flavours SL
      break
    }
  }
  suppress_message STA 1212
  read_libraries

  # a clock port that still drives flip-flops or gates directly has no tree
  set direct 0
  set port [$block findBTerm clk_core]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
  }
  set ::direct_clock_pins $direct
  set ::clock_tree_built [expr {$direct == 0}]
  source $platform/setRC.tcl
  source flow/settings/cts.tcl

  # A routed database is timed on its extraction, when one is named; else the wires are
  # estimated from placement, with clock wires on the tree's layer.
  if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    if {![file readable $::env(TIMING_SPEF)]} {
      puts "load_timing: FAIL, $::env(TIMING_SPEF) is not readable"
      exit 1
    }
    read_spef $::env(TIMING_SPEF)
    puts "load_timing: parasitics from $::env(TIMING_SPEF)"
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "load_timing: parasitics estimated from placement"
  }

  # after the parasitics, since the port budgets take their reference registers from them
  read_constraints constraints/func.sdc
}

# flip-flop and macro clock pins of a clock, by name; clock gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
          && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}
