source flow/settings/common.tcl
source flow/settings/floorplan.tcl

suppress_message STA 1212
read_libraries
read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# synthesized area and the scan, hold and tree allowances
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
set macros 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"
          && ![string match *clk* [[$iterm getMTerm] getName]]} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size flavour]} {
    set scan_area [expr {$scan_area + [master_area SDF${edge}x${size}_ASAP7_75t_$flavour] - $area}]
    incr flops
  }
}
set hold_area [expr {$hold_buffers_per_input * $macro_inputs * [master_area $hold_buffer]}]
set tree_area [expr {ceil(double($flops + $macros) / $tree_sinks_per_buffer) * [master_area $tree_buffer]}]
set placed_area [expr {$cell_area + $scan_area + $hold_area + $tree_area + $macro_area}]

# 1.5:1 core on the row and site grid
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set core_area [expr {$placed_area / $utilization}]
set sized_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width / 4) * $site_width * 4}]
set sized_height [expr {ceil($core_area / $sized_width / $row_height / 2) * $row_height * 2}]
lassign $frozen_core_um core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set west $core_margin
set south $core_margin
set east [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]

# macro sizes from their masters
proc macro_size {pattern} {
  set master [[find_macro $pattern] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size *u_reorder_s0_b0*] bank_width bank_height
lassign [macro_size *u_ring_ctx*] ring_width ring_height
lassign [macro_size *u_desc_cache_lo*] cache_width cache_height
lassign [macro_size *u_out_fifo_w0*] fifo_width fifo_height

# Macro pins sit on the M4 tracks only at a multiple of the M4 pitch, so y is rounded down
# to it here rather than up by place_macro, which could push a macro out of the core.
set macro_track [microns [[[$db getTech] findLayer M4] getPitchY]]
proc put_macro {pattern x y orientation} {
  global macro_track
  set y [expr {floor($y / $macro_track + 1e-6) * $macro_track}]
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# output FIFO column on the east edge, pins facing the segmenter
set fifo_count 4
set fifo_column_height [expr {$fifo_count * $fifo_height + ($fifo_count - 1) * $fifo_gap}]
set fifo_x [expr {$east - $fifo_edge_margin - $fifo_width}]
set fifo_y [expr {$south + ($core_height - $fifo_column_height) / 2}]
for {set word 0} {$word < $fifo_count} {incr word} {
  put_macro *u_out_fifo_w$word* $fifo_x [expr {$fifo_y + $word * ($fifo_height + $fifo_gap)}] R0
}

# reorder field on the south edge: four quarters west to east, each two pairs of banks
# facing a shared channel, even banks mirrored on the left
set quarter_width [expr {2 * $bank_width + $bank_channel}]
set field_width [expr {4 * $quarter_width + 3 * $quarter_gap}]
set field_height [expr {2 * $bank_height + $row_gap}]
set spare_width [expr {$fifo_x - $west - $field_width}]
if {$spare_width < 40} {
  error "floorplan: the reorder field ($field_width um) leaves $spare_width um beside it"
}
set field_x [expr {$west + $spare_width / 2}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set x [expr {$field_x + $quarter * ($quarter_width + $quarter_gap)}]
  set upper [expr {$south + $bank_height + $row_gap}]
  put_macro *u_reorder_s${quarter}_b0* $x $upper MY
  put_macro *u_reorder_s${quarter}_b1* [expr {$x + $bank_width + $bank_channel}] $upper R0
  put_macro *u_reorder_s${quarter}_b2* $x $south MY
  put_macro *u_reorder_s${quarter}_b3* [expr {$x + $bank_width + $bank_channel}] $south R0
}

# ring context and descriptor cache in the north-west corner, the ring and the low half
# sharing one channel
set ring_y [expr {$north - $ring_height}]
set cache_y [expr {$north - $cache_height}]
set cache_lo_x [expr {$west + $ring_width + $ring_channel}]
set cache_hi_x [expr {$cache_lo_x + $cache_width + $cache_gap}]
set cluster_east [expr {$cache_hi_x + $cache_width}]
put_macro *u_ring_ctx* $west $ring_y MY
put_macro *u_desc_cache_lo* $cache_lo_x $cache_y R0
put_macro *u_desc_cache_hi* $cache_hi_x $cache_y MY
if {$ring_y - $south - $field_height < 20} {
  error "floorplan: [expr {$ring_y - $south - $field_height}] um between the field and the north-west macros"
}

# every macro inside the core, on the manufacturing grid and clear of the others
set core_box [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
if {[llength $placed_macros] != 23} {
  error "floorplan: [llength $placed_macros] macros placed, 23 expected"
}

# taps and the row cut around macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        regexp {\[([0-9]+)\]$} $name -> bit
        if {![info exists bit]} {
          set bit 0
        }
        lappend bits [list $bit $name]
        unset bit
      }
    }
    if {[llength $bits] == 0} {
      error "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set assigned {}
proc pin_side {patterns region} {
  global assigned
  set names [port_list $patterns]
  lappend assigned {*}$names
  set_io_pin_constraint -pin_names $names -region $region
}

set corner_span $pin_corner_span
set edge_margin 2
pin_side {clk_core rst_core_n} "bottom:$edge_margin-$corner_span"
pin_side {scan_en scan_mode scan_in scan_out} "bottom:[expr {$corner_span + $edge_margin}]-[expr {$field_x - $edge_margin}]"
# The ready and valid outputs are forced low straight from rst_core_n, which enters at the
# south-west corner, so the handshake pins of both streams sit at the south end of the edge.
set handshake_top [expr {$south + $edge_margin + $corner_span}]
set west_middle [expr {($handshake_top + $ring_y) / 2}]
pin_side {rc_valid rc_last rc_ready rq_valid rq_last rq_ready} "left:[expr {$south + $edge_margin}]-$handshake_top"
pin_side {rc_data} "left:$handshake_top-$west_middle"
pin_side {rq_data} "left:$west_middle-[expr {$ring_y - $edge_margin}]"
pin_side {clk_ilk rst_ilk_n} "right:$edge_margin-$corner_span"
pin_side {ilk_ready ilk_valid ilk_sop ilk_eop ilk_err ilk_channel ilk_bytes ilk_data} \
  "right:[expr {$corner_span + $edge_margin}]-[expr {$north - ($core_height / 3)}]"
pin_side {ilk_xon} "right:[expr {$north - ($core_height / 3)}]-[expr {$north - $edge_margin}]"
pin_side {db_valid db_ready db_data} "top:[expr {$cluster_east + $edge_margin}]-[expr {$cluster_east + $core_width / 4}]"
pin_side {clk_cfg rst_cfg_n reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata} \
  "top:[expr {$cluster_east + $core_width / 4}]-[expr {$east - $edge_margin}]"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $assigned} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without an edge: $unplaced"
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# sizing record for the floorplan document
set report [open $build/reports/floorplan.txt w]
puts $report [format "cells_um2 %.1f" $cell_area]
puts $report [format "flops %d" $flops]
puts $report [format "scan_um2 %.1f" $scan_area]
puts $report [format "macro_inputs %d" $macro_inputs]
puts $report [format "hold_um2 %.1f" $hold_area]
puts $report [format "tree_um2 %.1f" $tree_area]
puts $report [format "macros_um2 %.1f" $macro_area]
puts $report [format "placed_um2 %.1f" $placed_area]
puts $report [format "sized_core_um %.3f x %.3f" $sized_width $sized_height]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "field_um %.2f x %.2f at %.2f %.2f" $field_width $field_height $field_x $south]
puts $report [format "fifo_column_um %.2f x %.2f at %.2f %.2f" $fifo_width $fifo_column_height $fifo_x $fifo_y]
puts $report [format "north_west_um %.2f x %.2f" [expr {$cluster_east - $west}] $ring_height]
foreach side {left right top bottom} length [list $core_height $core_height $core_width $core_width] {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      switch $side {
        left { if {[$box xMin] == 0} { incr count } }
        bottom { if {[$box yMin] == 0} { incr count } }
        right { if {[$box xMax] == [[$block getDieArea] xMax]} { incr count } }
        top { if {[$box yMax] == [[$block getDieArea] yMax]} { incr count } }
      }
    }
  }
  puts $report [format "pins_%s %d over %.1f um" $side $count $length]
}
close $report
report_design_area

save_stage 2_floorplan
