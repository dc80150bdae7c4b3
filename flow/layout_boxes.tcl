# usage: BOXES_ODB=FILE BOXES_OUT=FILE openroad -no_init -exit flow/layout_boxes.tcl

read_db $env(BOXES_ODB)
set block [ord::get_db_block]
set out [open $env(BOXES_OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set kind cells
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pins [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
