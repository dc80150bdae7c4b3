# usage: UTILIZATION_ODB=build/rawson_dma/7_placed.odb openroad -no_init -exit scripts/utilization.tcl

if {![info exists env(UTILIZATION_ODB)] || ![file readable $env(UTILIZATION_ODB)]} {
  puts "utilization: FAIL, no readable database in UTILIZATION_ODB"
  exit 1
}
read_db $env(UTILIZATION_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL, $env(UTILIZATION_ODB) holds no block"
  exit 1
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc area {box} {
  global unit
  return [expr {[$box dx] / $unit * [$box dy] / $unit}]
}

# areas by kind of instance
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  } else {
    set physical_area [expr {$physical_area + $size}]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]
if {$cells == 0 || $core_area <= 0} {
  puts "utilization: FAIL, no standard cells or no core area in $env(UTILIZATION_ODB)"
  exit 1
}

# Standard cells are measured against the core less the macros. The second figure counts
# macros and tap cells as placed area, the way the outline was sized.
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization: die %.3f x %.3f um" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] $core_area]
puts [format "utilization: %d standard cells %.1f um2, %d macros %.1f um2, tap and other physical cells %.1f um2" \
  $cells $cell_area $macros $macro_area $physical_area]
puts [format "utilization: standard cells %.1f%% of the core area outside macros" [expr {100 * $cell_area / $free_area}]]
puts [format "utilization: all instances %.1f%% of the core area" \
  [expr {100 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
