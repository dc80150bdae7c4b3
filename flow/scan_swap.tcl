source flow/settings/common.tcl

load_stage $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flip-flop with a scan twin becomes it
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size flavour]} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched SI takes the flop's own QN, so that no scan input is an
  # unconstrained endpoint during placement.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
global_connect

# only the asynchronous reset synchronizers and clock gates stay without scan
set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
foreach entry $kept {
  puts $report "kept $entry"
  if {![regexp {DFFASRHQN|ICG} [lindex $entry 1]]} {
    close $report
    error "scan_swap: [lindex $entry 0] ([lindex $entry 1]) has no scan twin"
  }
}
close $report
puts "scan_swap: $swapped flip-flops swapped, [llength $kept] kept"

check_supplies
save_stage 4_scan
