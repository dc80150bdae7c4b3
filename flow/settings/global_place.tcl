set place_density 0.60
set place_pad 1

# Routability mode ended at once at 52% (congestion 0.85 against 1.01) and its snapshot skipped
# the one timing reweighting, so it is off.

# Timing-driven placement only weights nets. Its kept repairs rebuffered 127,000 pins in over
# half an hour, and repair_design does the same work once after placement.
set keep_resize_below_overflow 0.0
# one net reweighting, half way; each one rebuffers the whole netlist virtually (17 minutes)
set timing_reweight_overflow {40}
