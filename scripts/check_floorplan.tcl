# usage: CHECK_ODB=build/rawson_dma/7_placed.odb openroad -no_init -exit scripts/check_floorplan.tcl

source flow/settings/floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL, $message"
  incr failures
}

if {![info exists env(CHECK_ODB)] || ![file readable $env(CHECK_ODB)]} {
  puts "check_floorplan: FAIL, no readable database in CHECK_ODB"
  exit 1
}
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline and utilization
set width [expr {double([$core dx]) / $unit}]
set height [expr {double([$core dy]) / $unit}]
if {abs($width / $height - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fail [format "core is %.1f x %.1f um, not %.1f:1" $width $height $aspect_ratio]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set measured [expr {$used / (double([$core dx]) * [$core dy])}]
if {$measured < $utilization - 0.02 || $measured > 0.70} {
  fail [format "utilization %.1f%% outside %.0f%% to 70%%" [expr {100 * $measured}] [expr {100 * $utilization - 2}]]
}

# macros: places, orientations and keep-outs
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] macros"
    return NULL
  }
  return [lindex $found 0]
}
proc expect_orientation {pattern orientation} {
  set inst [macro $pattern]
  if {$inst ne "NULL" && [$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  }
  return $inst
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
    set inst [expect_orientation *u_reorder_s${quarter}_b${bank}* $orientation]
    if {$inst ne "NULL" && $bank >= 2 && [[$inst getBBox] yMin] != [$core yMin]} {
      fail "[$inst getName] is not on the south edge"
    }
  }
}
for {set word 0} {$word < 4} {incr word} {
  set inst [expect_orientation *u_out_fifo_w$word* R0]
  if {$inst ne "NULL" && [$core xMax] - [[$inst getBBox] xMax] > 10 * $unit} {
    fail "[$inst getName] is not at the east edge"
  }
}
foreach pattern {*u_ring_ctx* *u_desc_cache_lo* *u_desc_cache_hi*} orientation {MY R0 MY} {
  set inst [expect_orientation $pattern $orientation]
  if {$inst ne "NULL" && [$core yMax] - [[$inst getBBox] yMax] > $unit} {
    fail "[$inst getName] is not on the north edge"
  }
}
set halo [expr {round($macro_halo * $unit) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $macros {
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      fail "[$inst getName] lies in a macro keep-out"
      break
    }
  }
}

# pins: edge and layer by interface
set sides {
  rc_ west rq_ west ilk_ east clk_ilk east rst_ilk_n east db_ north reg_ north clk_cfg north
  rst_cfg_n north scan_ south clk_core south rst_core_n south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {prefix expected} $sides {
    if {[string match $prefix* $name]} {
      set side $expected
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
      : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$found ne $side} {
      fail "$name is on the $found edge, not $side"
    }
    set allowed [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
    if {[$layer getName] ni $allowed} {
      fail "$name is on [$layer getName], not [join $allowed { or }]"
    }
  }
}

# scan chains: ten, each from scan_in to scan_out on one clock
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
# the scan flip-flop and the port that a net reaches, through repair buffers and inverters and
# the stitch's scan_en gate before scan_out
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $master] || [string match scan_out_gate_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ilk clk_cfg}
set on_chain 0
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends {}
  while {$net ne "NULL" && $length <= 100000} {
    lassign [scan_loads $net] flops ends
    if {[llength $flops] != 1} {
      break
    }
    set inst [lindex $flops 0]
    incr length
    if {[clock_of $inst] ne [lindex $chain_clocks $chain]} {
      fail "chain $chain reaches [$inst getName] on [clock_of $inst]"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0 || "scan_out\[$chain\]" ni $ends} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  fail "$on_chain of $scan_flops scan flip-flops are on the chains"
}

puts [format "check_floorplan: utilization %.1f%%, %d scan flip-flops on ten chains" [expr {100 * $measured}] $on_chain]
if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: PASS"
