# usage: REORDER_ODB=build/rawson_dma/7_placed.odb openroad -no_init -exit scripts/reorder_read.tcl

source scripts/load_timing.tcl

proc fail {message} {
  puts "reorder_read: FAIL, $message"
  exit 1
}

if {![info exists env(REORDER_ODB)] || ![file readable $env(REORDER_ODB)]} {
  fail "no readable database in REORDER_ODB"
}
load_timing $env(REORDER_ODB)
set block [ord::get_db_block]
puts "reorder_read: clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# the sixteen banks and the two read data registers
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_reorder_s[0-3]_b[0-3]\.} [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 16} {
  fail "[llength $banks] reorder banks found, not 16"
}
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_reorder\.u_banks\.rd_data[01]\\?\[.*/D$} [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] != 512} {
  fail "[llength $endpoints] read data register inputs found, not 512"
}

# worst path from each bank's clock pin
set worst ""
foreach bank [lsort $banks] {
  set clock_pin [get_pins $bank/clk]
  set ends [find_timing_paths -from $clock_pin -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no timed path from $bank/clk to the read data registers"
  }
  set path_end [lindex $ends 0]
  set slack [$path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no slack from $bank/clk"
  }
  puts [format "reorder_read: %-60s %8.1f ps to %s" $bank [sta::time_sta_ui $slack] \
    [get_full_name [[$path_end path] pin]]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $clock_pin]
  }
}

lassign $worst slack clock_pin
report_checks -from $clock_pin -to $endpoints -path_delay max -fields {fanout cap slew} -digits 1
if {$slack < 0} {
  puts [format "reorder_read: worst slack %.1f ps, FAIL" [sta::time_sta_ui $slack]]
  exit 1
}
puts [format "reorder_read: worst slack %.1f ps, PASS" [sta::time_sta_ui $slack]]
