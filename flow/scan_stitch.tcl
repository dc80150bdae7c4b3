source flow/settings/common.tcl
source flow/scan_chains.tcl

load_stage $build/5_global.odb

set block [ord::get_db_block]
set scan_out_gate AND2x2_ASAP7_75t_L
set flops [scan_flops $block]

set report [open $build/reports/scan_chains.txt w]
set listing [open $build/scan_chains.txt w]
dict for {clock members} $flops {
  set chains [dict get $chains_by_clock $clock]
  set groups {}
  foreach unit [scan_units $clock $members] {
    lappend groups [unit_group [list $unit]]
  }
  foreach chain $chains order [chain_orders $groups [llength $chains]] {
    # scan_in, SI to QN along the chain, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    # scan_out is the chain's end ANDed with scan_en, so that it is 0, not the last flop's
    # state, in functional mode; some chains end on data registers with no reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set driver [driver_of $tied]
      if {[llength [$tied getITerms]] == 1 && $driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }

    list_chain $listing $report $chain $clock $order
  }
}
close $report
close $listing

check_chains $block
save_stage 6_stitch
