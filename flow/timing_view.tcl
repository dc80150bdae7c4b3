source flow/settings/common.tcl
source flow/view_constraints.tcl

# One corner a session: with several loaded, the fast view took the slow corner's
# clock-to-output and hid hold misses at the level above.
set views $env(VIEWS)
set mode $env(VIEW_MODE)
set corners [list $env(VIEW_CORNER)]
set ::clock_tree_built 1
suppress_message STA 1212
read_libraries
read_db $views/$design.odb
read_spef $views/$design.spef
read_view_constraints $mode

# Liberty from the functional mode alone. scan_en, held in both modes' constraints, is released
# and timed on clk_core as the tester drives it, so that the views carry its arcs and scan_out's.
# In shift mode the held scan_en stops the clock at every gate in OpenSTA, so most registers
# would have no arcs.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 0 [get_ports scan_en]
}
if {$mode eq "func"} {
  set library ${design}_$env(VIEW_CORNER)
  write_timing_model -library_name $library $views/$library.lib.model

  # The supply ports come out as signal inputs. They become pg_pin groups on the corner's voltage,
  # so that the chip's tools see the same supply pins as in the LEF.
  set channel [open $views/$library.lib.model r]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text line voltage]} {
    error "views: no nominal voltage in $library"
  }
  set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"] $text]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\}"
    set group "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    if {[regsub $pattern $text $group text] != 1} {
      error "views: $supply is not a single plain input pin in $library"
    }
  }
  set channel [open $views/$library.lib w]
  puts -nonewline $channel $text
  close $channel
  file delete $views/$library.lib.model
}

# the mode's constraints as read on this database, once for both corners
if {$env(VIEW_CORNER) eq "SS"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  set channel [open $views/${design}_$mode.sdc r]
  set text [read $channel]
  close $channel
  foreach port {clk_core clk_ilk clk_cfg} {
    if {[regexp "set_driving_cell\[^\n\]*get_ports \{$port\}" $text]} {
      error "views: $port keeps a driving cell in ${design}_$mode.sdc"
    }
  }
}
