# Signals on M2 to M7 (M1 holds the cell pins and rails), M8 and M9 are power only. The global
# router gives the clock range to the clock nets that reach no register clock pin (the trunk and
# the tree levels) and routes the leaf nets like signals. M6 and M7 have about 60% of the
# resistance per um of M4 and M5.
set signal_layers M2-M7
set clock_layers M6-M7

# Global-route capacity held back for pin access and vias: more on the lower layers, where the
# cell pins and the M1/M2 rails are. The placer does not see it, since it is set after placement.
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 50

# Repairs on global-route parasitics keep 10% below each capacitance limit: in r16 one pin
# came out at 23.05 fF against 23.04 once extracted at TT.
set cap_margin 10

# The router's first iterations take 20 to 27 minutes each at this size, and after the
# violations are down to a handful each further one takes about 2.7 minutes and rarely clears
# the last. The stage stops after ten and leaves what remains to the ECO stage's routing.
set detail_route_iterations 10

# Filler cells, largest first, of every flavour, since RVT and SLVT cells need neighbours of
# their own flavour (DPL-0050 with LVT fillers alone). Decaps are left out, so that the grid
# sees no extra load. The ECO stage places them, after its repairs.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO repairs on the routed database: hold to 5 ps with at most 1% of the cells as buffers,
# then setup by threshold swap and sizing. The setup margin covers the difference between the
# global-route estimates of the changed nets and their extraction once routed. Where the new
# cells find no room, neighbours move up to 20 um along the row and 4 um across rows.
set eco_hold_margin 5
set eco_setup_margin 5
set eco_buffer_percent 1
set eco_sequence vt_swap,sizeup
set eco_passes 10
set eco_displacement {20 4}
