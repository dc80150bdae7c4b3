# outline
set utilization 0.52
if {[info exists env(UTILIZATION)]} {
  set utilization $env(UTILIZATION)
}
set aspect_ratio 1.5
set core_margin 2.16

# Core of the outline frozen at the RTL freeze of release 1.1 (52% of that netlist's placed
# area). Later netlists keep it, so that the outline, pins, macros and grid stay where the
# chip's floorplan has them; the sizing from the netlist is still reported beside it.
set frozen_core_um {285.336 190.080}
set site asap7sc7p5t

# area added to the synthesized cells before sizing
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_sinks_per_buffer 10

# macro keep-out, also the row cut around each macro
set macro_halo 2.0

# reorder field: channel inside a quarter, gaps between quarters and rows
set bank_channel 12.0
set quarter_gap 4.0
set row_gap 4.0

# ring context and descriptor cache, north-west
set ring_channel 10.0
set cache_gap 4.0

# output FIFO column, east
set fifo_gap 4.0
set fifo_edge_margin 6.0

# pins
set pin_corner_span 10.0
set tap_distance 25
