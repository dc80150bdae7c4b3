# usage: PINS_ODB=build/rawson_dma/final.odb PINS_OUT=pins.csv openroad -no_init -exit scripts/pin_table.tcl

source scripts/load_timing.tcl

proc fail {message} {
  puts "pin_table: FAIL, $message"
  exit 1
}

if {![info exists env(PINS_ODB)] || ![file readable $env(PINS_ODB)]} {
  fail "no readable database in PINS_ODB"
}
if {![info exists env(PINS_OUT)]} {
  fail "no output file in PINS_OUT"
}
suppress_message STA 1010
load_timing $env(PINS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# the clock of a port's input or output delay in the functional mode
proc port_clock {port direction} {
  foreach clock [all_clocks] {
    if {[get_full_name $port] in [get_full_name [get_property $clock sources]]} {
      return [get_name $clock]
    }
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set property startpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set property endpoint_clock
  }
  if {[llength $ends] == 0} {
    return none
  }
  return [get_name [get_property [lindex $ends 0] $property]]
}

set sides {west north east south top}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    set clock none
  } else {
    set clock [port_clock [get_ports $name] $direction]
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side {}
      if {$supply} {
        set side top
        set along $x
      }
      foreach {edge bound coordinate} [list west xMin $y east xMax $y south yMin $x north yMax $x] {
        if {$side eq "" && [$box $bound] == [$die $bound]} {
          set side $edge
          set along $coordinate
        }
      }
      if {$side eq ""} {
        fail "$name has a shape off the die edge"
      }
      lappend rows [list [lsearch $sides $side] $along $name $direction $clock $side \
        [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
  if {$shapes == 0} {
    fail "$name has no pin shape"
  }
}

# by side, then along it from south or west
set channel [open $env(PINS_OUT) w]
puts $channel "pin,direction,clock,side,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
  lassign $row index along name direction clock side layer x y
  puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name $direction $clock $side $layer $x $y]
}
close $channel
puts "pin_table: [llength $rows] pin shapes of [llength [$block getBTerms]] ports in $env(PINS_OUT)"
