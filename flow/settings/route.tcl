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
# came out at 23.05 fF against 23.04 once extracted at TT. Slew keeps 40% below its limit. The
# 12 pins that r42's extraction found over 0.32 ns at SS (worst 0.374 ns, six of them on one
# net of an AO21x1 with seven loads) read 0.228 to 0.267 ns on a global route of the same
# database, up to 1.58 times less, and 20% had left them alone.
set cap_margin 10
set slew_margin 40

# Signal wire capacitance for the global-route estimate, in fF/um, scaled from the platform's by
# the ratio of extracted to estimated capacitance on the nets of r19's worst clk_core paths
# (runs/r20_estimate_correlation.rst). The platform's resistance stays, since on those nets over
# 20 um the extracted resistance to the sinks came within 4% of the estimate.
set route_layer_rc {
  M2 4.62311E-02 0.175
  M3 3.63251E-02 0.162
  M4 2.03083E-02 0.205
  M5 1.93005E-02 0.204
  M6 1.18619E-02 0.196
  M7 1.25311E-02 0.196
}

# Setup repair on global-route parasitics stops 30 ps above zero. With the capacitance above,
# the estimate of r19's worst 300 paths still read their slack up to 31 ps kind once extracted
# (12 ps at the tenth worst), from the resistance of long nets near their drivers.
set route_setup_margin 30

# The router stops at the first iteration that leaves no violation. Its first iterations take
# most of the stage's 38 minutes at 14 threads; once the violations are down to a few dozen,
# an iteration takes under a minute. r28 cleared its last 13 in its eighth iteration, a
# stubborn-tiles one (1 min 52 s), which the router starts when the count stops falling; r29
# stopped at ten with one left, after its count had fallen at every iteration, so no such
# iteration had come. r44 still had 6 from its 14th to its 18th iteration, 2 after the stubborn
# tiles of its 19th and the same after its 20th, the last; those late iterations took 6 s to
# 3 min 24 s each. Forty give room for more stubborn-tiles iterations; what remains stands in the
# stage's report.
set detail_route_iterations 40

# Filler cells, largest first, of every flavour, since RVT and SLVT cells need neighbours of
# their own flavour (DPL-0050 with LVT fillers alone). Decaps are left out, so that the grid
# sees no extra load. The ECO stage places them, after its swaps.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database, by threshold swaps alone, which keep every wire. Swaps for setup
# stop 5 ps above zero and are taken back where they leave hold under 3 ps. The hold stage, at FF
# alone, moves a cell to a slower threshold only where its own setup slack at FF is at least
# 450 ps, since it cannot see the slow corner, and a cell that it slows down is one or two gates
# of a path with that much to spare. Repairs that change wires (sizing, buffers) come before
# detailed routing, because the router's database of the routed block takes 38 to 43 GB, and an
# incremental route of 366 nets on r19 was stopped there by the kernel.
set eco_setup_margin 5
set eco_hold_margin 3
set eco_hold_setup_guard 450
set eco_passes 6

# Useful skew at global route (flow/useful_skew.tcl): endpoints within 10 ps, since the routed
# wires took 4.4 ps more from the worst of them in r28 (-3.6 ps at global route, -7.95 ps
# routed); the capturing flip-flop's own launch must keep 10 ps after the delay; one LVT BUFx2,
# whose delay behind a leaf net read 18 to 24 ps on r28's routed database.
set skew_select_margin 10
set skew_keep_margin 10
set skew_delay_estimate 20
set skew_buffer BUFx2_ASAP7_75t_L
