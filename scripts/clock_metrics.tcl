# usage: CLOCK_ODB=build/rawson_dma/final.odb openroad -no_init -exit scripts/clock_metrics.tcl

source scripts/load_timing.tcl

set failures 0
proc verdict {figure passed} {
  global failures
  if {$passed} {
    puts "clock_metrics: $figure, PASS"
  } else {
    puts "clock_metrics: $figure, FAIL"
    incr failures
  }
}

if {![info exists env(CLOCK_ODB)] || ![file readable $env(CLOCK_ODB)]} {
  puts "clock_metrics: FAIL, no readable database in CLOCK_ODB"
  exit 1
}

load_timing $env(CLOCK_ODB)
set block [ord::get_db_block]
set direct $::direct_clock_pins
if {!$::clock_tree_built} {
  puts "clock_metrics: clk_core drives $direct clock pins directly, so the clocks stay ideal"
}

# every standard cell needs its timing view
set missing {}
set standard 0
set slvt 0
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr standard
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![dict exists $checked $name]} {
    dict set checked $name 1
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing $name
    }
  }
}
if {[llength $missing] > 0} {
  verdict "timing views missing for [join $missing {, }]" 0
}

set sinks [clock_sinks clk_core]

# insertion and skew from the late arrival of the rising edge
set latest ""
set earliest ""
set unknown 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unknown
    continue
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
}
set count [dict size $sinks]
if {$count == 0} {
  verdict "clk_core insertion not measurable, no flip-flop or macro clock pins on clk_core" 0
  verdict "clk_core skew not measurable" 0
} elseif {![get_property [get_clocks clk_core] is_propagated]} {
  verdict "clk_core insertion not measurable, the clock is ideal" 0
  verdict "clk_core skew not measurable" 0
} elseif {$latest eq "" || $unknown > 0 || [lindex $latest 0] <= 0} {
  verdict "clk_core insertion not measurable, $unknown of $count clock pins without an arrival" 0
  verdict "clk_core skew not measurable" 0
} else {
  lassign $latest insertion latest_pin
  lassign $earliest first first_pin
  verdict [format "clk_core insertion %.1f ps (limit 350) at %s over %d pins" $insertion $latest_pin $count] \
    [expr {$insertion <= 350.0}]
  verdict [format "clk_core skew %.1f ps (limit 80), earliest %.1f ps at %s" [expr {$insertion - $first}] $first $first_pin] \
    [expr {$insertion - $first <= 80.0}]
}

# threshold voltage mix
if {$standard == 0} {
  verdict "SLVT share not measurable, no standard cells" 0
} else {
  set share [expr {100.0 * $slvt / $standard}]
  verdict [format "SLVT share %.1f%% (limit 35%%), %d of %d standard cells" $share $slvt $standard] [expr {$share <= 35.0}]
}

exit [expr {$failures > 0}]
