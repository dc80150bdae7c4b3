source flow/settings/common.tcl

set views $env(VIEWS)
read_db $views/$design.odb
set block [ord::get_db_block]

# netlists and DEF
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v
write_def $views/$design.def

# LEF abstract
# The chip grid may land on the M8 straps as well as on the M9 supply pins, so each M8 strap
# becomes a pin shape of its net. This is done in memory only and the database is not saved.
set strap_layers {M8 M9}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "views: $name has no M8 strap"
  }
  $bpin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef.full

# The bloated abstract blocks every occupied layer over the whole die. M8 and M9 hold only
# the supply straps, which are pins now, so their blockages are dropped and the chip grid
# can run between the straps.
set channel [open $views/$design.lef.full r]
set text [read $channel]
close $channel
set kept {}
set skip 0
set in_obstruction 0
set dropped {}
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $strap_layers}]
    if {$skip} {
      lappend dropped $layer
    }
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {[lsort $dropped] ne $strap_layers} {
  error "views: expected blockages on $strap_layers in the abstract, found them on [lsort $dropped]"
}
set channel [open $views/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $views/$design.lef.full
