source flow/settings/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/cts.tcl
source flow/report.tcl

set corners {SS FF}
load_stage $build/7_placed.odb
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# The macro clock pins come off the clock nets, so the builder does not put the macros on a
# tree of their own ahead of the flip-flops, and go back on the nearest leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# A clock gate drives its flip-flops directly, with no tree below it: gates with more loads, or
# with loads spread wider than the span, are copied, each copy taking one group of nearby loads
# found by halving the group along its longer side, and every gate is moved to the middle of its
# group. The gate's clock pin then arrives only its own delay ahead of its flip-flops, which is
# what the enable paths need.
proc split_loads {loads limit span} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($width, $height) <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

proc centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set gate_span [expr {$gate_span_um * [$block getDbUnitsPerMicron]}]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_loads $loads $gate_loads $gate_span]
  lassign [centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_copy$gate_copies"
    incr gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $gate_copies clock gate copies"
global_connect

# Every gate is the strong SLVT cell, since it drives its flip-flops with no buffer between.
# The copies load the enable and test-enable nets, which repair_design buffers after the tree,
# where it no longer mistakes the gated clock nets for long data wires.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
  }
}
set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement

# Only the root nets get a tree. The builder counts the gates' clock pins as macro sinks and
# gives them a tree of their own, balanced against the free flip-flops at the sink pins, so the
# gate clusters are set here too: its default, four gates within 94 um, gave 356 leaf buffers
# and leaf wires of up to 80 um.
repair_clock_inverters
clock_tree_synthesis -clk_nets $root_nets -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter -repair_clock_nets

# The builder delays the free flip-flops' tree until it meets the gated flip-flops, counting each
# gate's own delay, and the flip-flop buffers below then add one more buffer to that tree. The
# delay buffer that drives each register tree's top buffer is taken out to give it back.
set top_delay_buffers {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
      lappend top_delay_buffers $inst
      break
    }
  }
}
foreach inst $top_delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $top_delay_buffers] delay buffers taken out"

# leaf nets of the tree below a clock net: nets, reached through buffers only, that clock a
# flip-flop or a gate
proc tree_leaves {net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc nearest_leaf {x y leaves} {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [[driver_inst $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A buffer of the leaf's type, fed from the leaf net, that drives the given pins.
proc leaf_buffer {leaf name pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[driver_inst $leaf] getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $leaf
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The free flip-flops of a leaf move behind buffers of the leaf's type, so that they are clocked
# one cell after the leaf net, as the gated flip-flops are behind their gate. The builder
# balances the leaf nets at the gate and flip-flop clock pins, which left the free flip-flops a
# gate delay (30 to 80 ps at SS) ahead of the gated ones. Its clusters can also reach far past
# their diameter (in r19 one spanned 108 um and gave 109.5 ps of clock slew at TT), so each
# leaf's flip-flops are split into groups as the gates' loads are, and every group's buffer
# stands at the middle of the group and is fed from the nearest leaf net of the flip-flops' own
# tree. The builder gives the free flip-flops a tree of their own and the gates another, balanced
# at the sink pins, so a gate tree's leaf net arrives a gate delay ahead of a flip-flop tree's:
# in r25, where a group could be fed from any leaf of its clock, u_scheduler.b[16] was clocked
# from a gate tree's leaf 79 ps ahead of u_scheduler.a[23] on the flip-flop tree, and the path
# between them missed setup by 38.9 ps once extracted.
proc flop_loads {leaf} {
  set flops {}
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    }
  }
  return $flops
}

set leaves {}
foreach root $root_nets {
  set root_leaves [tree_leaves $root]
  set flop_leaves {}
  foreach leaf $root_leaves {
    if {[llength [flop_loads $leaf]] > 0} {
      lappend flop_leaves $leaf
    }
  }
  foreach leaf $root_leaves {
    dict set leaf_root [$leaf getName] $flop_leaves
  }
  lappend leaves {*}$root_leaves
}
set flop_span [expr {$flop_span_um * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
foreach leaf $leaves {
  set flops [flop_loads $leaf]
  if {[llength $flops] == 0} {
    continue
  }
  set leaf_driver [driver_inst $leaf]
  if {$leaf_driver eq {} || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "cts: leaf [$leaf getName] is not driven by a tree buffer"
  }
  foreach group [split_loads $flops $cluster_size $flop_span] {
    lassign [centre $group] x y
    set source [lindex [nearest_leaf $x $y [dict get $leaf_root [$leaf getName]]] 0]
    leaf_buffer $source "clkbuf_flops_$leaf_buffers" $group $x $y
    incr leaf_buffers
  }
}
puts "cts: $leaf_buffers flip-flop buffers behind the leaves"

# Each macro gets a buffer of the leaf type beside its clock pin, fed from the nearest leaf net,
# so that the pin is clocked one cell after the leaf like the flip-flops. The long wire from the
# leaf then lies on the leaf net, and the pin sees a short one. The macro inputs' hold is left to
# hold repair, since the write paths into the macros have no setup to give to an earlier macro
# clock.
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set candidates {}
  foreach leaf [tree_leaves $net_name] {
    if {$leaf in $leaves} {
      lappend candidates $leaf
    }
  }
  if {[llength $candidates] == 0} {
    error "cts: no leaf below $net_name for [[$iterm getInst] getName]"
  }
  lassign [nearest_leaf $x $y $candidates] best best_distance
  set name "clkbuf_macro_$macro_buffers"
  incr macro_buffers
  leaf_buffer $best $name [list $iterm] $x $y
  puts [format "cts: %s/%s on %s from %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name \
    [$best getName] [microns $best_distance]]
}
global_connect
set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement -max_displacement $max_displacement

# propagated clocks from here on
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -clocks clk_core -digits 1
report_stage 8_clock_tree $worst_path_count
check_supplies
save_stage 8_clock_tree
