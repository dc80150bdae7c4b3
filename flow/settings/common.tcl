set design $env(DESIGN)
set build $env(BUILD)
set platform $env(PLATFORM)
set_thread_count $env(THREADS)

# 0 leaves out the timing work of placement (timing-driven global placement, setup repair and
# the threshold swap), which only CI does
set place_timing 1
if {[info exists env(PLACE_TIMING)]} {
  set place_timing $env(PLACE_TIMING)
}

# The slow corner alone until the clock tree, then slow and fast for hold. The SRAM views
# are typical only, so both corners read the same macro Liberty.
set flavours {L R SL}
set corners {SS}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
# Repairs use LVT like synthesis, with SLVT for the threshold swap of setup repair; RVT buffers
# from repair_design were what the first timing repair swapped back.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

proc read_libraries {} {
  global platform flavours corners macro_masters
  set corner_flag {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_flag [list -corner $corner]
    }
    foreach flavour $flavours {
      # the release of each group that the platform names (RVT FF has two SIMPLE files)
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty {*}$corner_flag $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release.lib.gz
      }
      read_liberty {*}$corner_flag $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty {*}$corner_flag $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_views {} {
  global platform flavours macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# A constraint that matches nothing is an error, not the timer's warning: each pattern of
# every object query in the SDC must find something.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      set patterns [lindex $args end]
      if {[string index $patterns 0] ne "-"} {
        foreach pattern $patterns {
          if {[llength [::loose_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
            error "constraints: QUERY $pattern matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# unconstrained endpoints, unclocked registers, loops and missing port delays stop the flow
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "constraints: check_setup is not clean"
  }
}

# every cell and macro on both supplies
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins not connected"
  }
}

# The functional mode holds the test controls at 0, and repair_design leaves a constant's net
# alone. They switch when the tester changes mode, so their nets are repaired with the case
# analysis lifted for the call.
proc repair_electrical {args} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}

# A stage starts from the database of the stage before. The port budgets count from the
# register nearest the mean clock arrival, which the SDC chooses when it is read, from the
# parasitics loaded then. Sign-off reads its extraction first; read before it, the SDC chose a
# register whose extracted arrival lay about 11 ps from the mean, and in r25 the ECO's hold stage
# read scan_in[0] into its chain at +1.3 ps at FF where sign-off read -9.9. A stage that times
# with parasitics of its own gives their commands as parasitics, run before the SDC.
proc load_stage {odb {parasitics {}}} {
  global platform dont_use
  suppress_message STA 1212
  read_libraries
  read_db $odb
  source $platform/setRC.tcl
  if {$parasitics ne {}} {
    uplevel 1 $parasitics
  }
  read_constraints constraints/func.sdc
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.partial
  file rename -force $build/$name.odb.partial $build/$name.odb
}

# block instances by name, exactly one for each pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
