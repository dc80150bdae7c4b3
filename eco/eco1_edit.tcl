# Netlist edit of ECO 1 on the loaded routed database, sourced by eco/eco1_route.tcl between the
# start and the end of the incremental global route. The one-bit rd_block register becomes four
# per-bank registers, the segmenter's read gate takes the per-bank test, and the logic between
# them is the patch netlist that the frozen synthesis script mapped from eco/eco1_patch.sv.
# Sets eco_cells (new instances), eco_removed (names) and eco_nets (nets whose pins changed).

set block [ord::get_db_block]
set db [ord::get_db]

# registers by name, without Yosys's cell suffix and the escapes
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco1: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# the old register and the names of the new ones in the patched netlist
set old [register u_reorder.u_banks.rd_block]
set old_name [$old getName]
set new_names [lsort -unique [regexp -all -inline {u_reorder\.u_banks\.rd_block\[[0-3]\]\$_[A-Z0-9_]+_} \
  [read [set channel [open $eco/synth/1_synth.v]]][close $channel]]]
if {[llength $new_names] != 4} {
  error "eco1: [llength $new_names] rd_block registers in the patched netlist, not 4"
}
set old_clock [pin_net $old CLK]
set old_enable [pin_net $old SE]
set old_scan_in [pin_net $old SI]
set old_next [pin_net $old D]
set old_output [pin_net $old QN]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set eco_nets [list $old_clock $old_enable $old_scan_in $old_next]

# ports of the patch netlist on nets of the database; the registered fill event's input is
# pop, held low in reset
set ports [dict create full_next $old_next]
dict set ports pop [pin_net [register u_reorder.u_banks.fill_valid] D]
dict set ports head_kept_n [pin_net [register u_reorder.u_banks.head_kept] QN]
for {set slot 0} {$slot < 6} {incr slot} {
  dict set ports head_n\[$slot\] [pin_net [register u_reorder.u_banks.head\[$slot\]] QN]
  dict set ports fill_n\[$slot\] [pin_net [register u_reorder.u_banks.g_slot\[$slot\].fill] QN]
  for {set bank 0} {$bank < 4} {incr bank} {
    set meta [register u_reorder.u_banks.g_slot\[$slot\].meta\[[expr {24 + $bank}]\]]
    dict set ports slot${slot}_banks_n\[$bank\] [pin_net $meta QN]
  }
}
foreach bit {0 1} {
  dict set ports line0_n\[$bit\] [pin_net [register u_segmenter.read_line0\[$bit\]] QN]
  dict set ports line1_n\[$bit\] [pin_net [register u_segmenter.read_line1\[$bit\]] QN]
}
dict set ports two_n [pin_net [register u_segmenter.read_two] QN]
for {set bank 0} {$bank < 4} {incr bank} {
  dict set ports block_n\[$bank\] [new_net eco1_rd_block_n_$bank]
  dict set ports block_next\[$bank\] [new_net eco1_rd_block_next_$bank]
}
dict set ports read_open [new_net eco1_read_open]
foreach net [dict values $ports] {
  lappend eco_nets $net
}

# new registers, on the old one's clock leaf and scan enable, in its place in the chain
set eco_cells {}
set scan_in $old_scan_in
for {set bank 0} {$bank < 4} {incr bank} {
  set name [string map {[ \\[ ] \\]} [lindex $new_names $bank]]
  set flop [odb::dbInst_create $block $flop_master $name]
  connect $flop CLK $old_clock
  connect $flop SE $old_enable
  connect $flop SI $scan_in
  connect $flop D [dict get $ports block_next\[$bank\]]
  connect $flop QN [dict get $ports block_n\[$bank\]]
  set scan_in [dict get $ports block_n\[$bank\]]
  lappend eco_cells $flop
}

# The old register's loads: the next scan input follows the last new register, and the logic
# takes the open read. A buffer that the old output drove is removed and its loads take the
# open read, since the patch lies beside them and the buffer would carry the signal back.
set eco_removed [list $old_name]
set buffers {}
foreach iterm [$old_output getITerms] {
  if {[$iterm getInst] eq $old} {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  if {$pin eq "SI"} {
    connect $inst SI $scan_in
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers $inst
  } else {
    connect $inst $pin [dict get $ports read_open]
  }
}
foreach buffer $buffers {
  set output [pin_net $buffer Y]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect $inst $pin [dict get $ports read_open]
    }
  }
  lappend eco_removed [$buffer getName]
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# patch netlist, each cell and internal net under a new name
set channel [open $eco/patch/1_synth.v]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set statements [lmap statement [split $text ";"] {string trim $statement}]
set aliases {}
set cell_count 0
foreach statement $statements {
  if {$statement eq "" || [regexp {^(module|endmodule|input|output|wire)\M} $statement]} {
    continue
  }
  if {[regexp {^endmodule} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master_name cell connections]} {
    error "eco1: patch netlist statement not understood: $statement"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: patch cell $master_name is not in the library"
  }
  set inst [odb::dbInst_create $block $master eco1_[string trim $cell _\\]]
  lappend eco_cells $inst
  incr cell_count
  foreach {-> pin signal} [regexp -all -inline {\.(\w+)\(([^()]+)\)} $connections] {
    set signal [string trim $signal]
    while {[dict exists $aliases $signal]} {
      set signal [dict get $aliases $signal]
    }
    if {[dict exists $ports $signal]} {
      set net [dict get $ports $signal]
    } else {
      set net_name eco1_[string trim $signal _\\]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [new_net $net_name]
        lappend eco_nets $net
      }
    }
    connect $inst $pin $net
  }
}
foreach {left right} $aliases {
  if {[dict exists $ports $left] && ![dict exists $ports $right]} {
    error "eco1: patch output $left is an alias of $right, not handled"
  }
}
puts "eco1: $cell_count patch cells, 4 registers"

# The old register goes, with its output net, once nothing reads it.
set old_location [$old getLocation]
foreach iterm [$old getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $old
if {[llength [$old_output getITerms]] != 0} {
  error "eco1: the old rd_block output still has loads"
}
odb::dbNet_destroy $old_output
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "eco1: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# every net of the edit has exactly one driver
foreach net [lsort -unique $eco_nets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco1: net [$net getName] has $drivers drivers"
  }
}

# the stitch's chain listing with the new registers in the old one's place
set channel [open $build/scan_chains.txt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set listing {}
set chain_start -1
set found 0
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set chain_start [llength $listing]
  } elseif {[string trim $line] eq $old_name} {
    foreach inst [lrange $eco_cells 0 3] {
      lappend listing "  [$inst getName]"
    }
    lassign [lindex $listing $chain_start] word number clock length
    lset listing $chain_start "$word $number $clock [expr {$length + 3}]"
    incr found
    continue
  }
  lappend listing $line
}
if {$found != 1} {
  error "eco1: $old_name is listed $found times in the scan chains"
}
set channel [open $eco/scan_chains.txt w]
puts $channel [join $listing \n]
close $channel

# The read gate lies on the segmenter's path to the banks' enables, and r37's first route read
# -165 ps there through x1 cells spread over 45 um. Its cells, the fan-in of read_open within
# the patch, take the next drive strength, and they are placed by the nets of the segmenter
# alone: the mask registers' outputs are early, so their wires may be long.
set read_cone {}
set frontier [list [dict get $ports read_open]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && $inst in [lrange $eco_cells 4 end] && ![dict exists $read_cone $inst]} {
      dict set read_cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
}
foreach inst [dict keys $read_cone] {
  set name [[$inst getMaster] getName]
  if {[regsub {x1_ASAP7} $name x2_ASAP7 stronger] && [$db findMaster $stronger] ne "NULL"} {
    $inst swapMaster [$db findMaster $stronger]
  }
}
set mask_nets {}
for {set bank 0} {$bank < 4} {incr bank} {
  dict set mask_nets [dict get $ports block_n\[$bank\]] 1
}
puts "eco1: [dict size $read_cone] cells in the read gate"

# starting places: registers where the old one was, each patch cell at the mean of the cells
# it connects to, in rounds so that cells between new ones settle
foreach inst $eco_cells {
  $inst setLocation {*}$old_location
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst [lrange $eco_cells 4 end] {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $mask_nets $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
