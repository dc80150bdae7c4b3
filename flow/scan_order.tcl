source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/scan_chains.tcl

set ::clock_tree_built 1
load_stage $build/8_clock_tree.odb
set block [ord::get_db_block]

proc pin_distance {from to} {
  set first [$from getBBox]
  set second [$to getBBox]
  return [microns [expr {abs([$first xCenter] - [$second xCenter]) + abs([$first yCenter] - [$second yCenter])}]]
}

# the scan input that a net reaches, directly or through buffers
proc scan_successor {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# flops of a chain as stitched, from the net that feeds its first scan input
proc traced_chain {net} {
  set flops {}
  while {[set iterm [scan_successor $net]] ne "NULL" && [llength $flops] <= 100000} {
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  return $flops
}

# Clock nets and their changes along a chain, and the length of its hops from the scan_in
# buffer through every flop, measured between pins.
proc chain_figures {head order} {
  set previous [driver_of $head]
  set length 0.0
  set nets {}
  set changes 0
  set last_net {}
  foreach inst $order {
    set si [$inst findITerm SI]
    if {$previous ne "NULL"} {
      set length [expr {$length + [pin_distance $previous $si]}]
    }
    set previous [$inst findITerm QN]
    set net [[$inst findITerm CLK] getNet]
    dict set nets $net 1
    if {$last_net ne {} && $net ne $last_net} {
      incr changes
    }
    set last_net $net
  }
  return [list [dict size $nets] $changes $length]
}

# chains as stitched after placement
set heads {}
set stitched {}
for {set chain 0} {$chain < 10} {incr chain} {
  set iterm [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$iterm eq "NULL"} {
    error "scan_order: scan_in\[$chain\] reaches no scan input"
  }
  dict set heads $chain [$iterm getNet]
  dict set stitched $chain [traced_chain [$iterm getNet]]
}

# Each clock's flops are grouped by the net on their clock pins, the gate copy or leaf buffer
# that drives them, so that a chain takes each group's flops in a row. A synchronizer's run is
# placed with the group of its first stage.
set flops [scan_flops $block]

# Free flops are clocked later than gated ones, from a tree of their own, so a scan path from a
# gated flop to a free one needed two or three hold buffers. Each strip takes its free groups
# first, north and back south, and then its gated groups.
proc gated_group {group} {
  set inst [lindex $group 2 0 2 0]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

set orders {}
dict for {clock members} $flops {
  set groups {}
  foreach unit [scan_units $clock $members] {
    dict lappend groups [[[lindex $unit 2 0] findITerm CLK] getNet] $unit
  }
  set unit_groups {}
  dict for {net units} $groups {
    lappend unit_groups [unit_group $units]
  }
  set chains [dict get $chains_by_clock $clock]
  foreach chain $chains order [chain_orders $unit_groups [llength $chains] gated_group] {
    dict set orders $chain [list $clock $order]
  }
}

# the old scan inputs come off, and with them the buffers that only the scan path used
set spare {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ni [dict values $heads]} {
      lappend spare [driver_of [$iterm getNet]]
    }
    $iterm disconnect
  }
}
for {set chain 0} {$chain < 10} {incr chain} {
  set input [[$block findInst scan_out_gate_$chain] findITerm A]
  lappend spare [driver_of [$input getNet]]
  $input disconnect
}
set removed 0
while {[llength $spare] > 0} {
  set spare [lassign $spare driver]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set net [$driver getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  lappend spare [driver_of $input]
}
puts "scan_order: $removed buffers removed from the old scan paths"

# scan_in, SI to QN along each chain, the last QN to the scan_en gate beside it
set report [open $build/reports/scan_order.txt w]
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 10} {incr chain} {
  lassign [dict get $orders $chain] clock order
  set net [dict get $heads $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  $gate setLocation {*}[[lindex $order end] getLocation]

  list_chain $listing $report $chain $clock $order
  lassign [chain_figures [dict get $heads $chain] [dict get $stitched $chain]] old_nets old_changes old_length
  lassign [chain_figures [dict get $heads $chain] $order] nets changes length
  puts $report [format "chain %d clock nets %d to %d, changes %d to %d, hops %.1f to %.1f um" $chain \
    $old_nets $nets $old_changes $changes $old_length $length]
}
close $report
close $listing
check_chains $block

set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement
check_placement -verbose
save_stage 8_scan_order
