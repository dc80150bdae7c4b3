# LVT first, so the tree is LVT. Only the two largest buffers are offered: with BUFx8 and
# BUFx4f as well, each level of the six-deep gate tree took about 40 ps, and on the r15
# placement the largest two and larger clusters took 35 ps off the insertion (509 to 474 ps).
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# clock wires are estimated on M5 (19 ohm/um), not the platform's 51 ohm/um average
set clock_wire_layer M5
set cluster_size 30
set cluster_diameter 60

# Macro inputs need about 50 ps of hold at every corner; the margin covers the difference
# between placement estimates and extracted wires.
set hold_margin 5
set hold_buffer_percent 30

# loads of one clock gate; more are split among copies of the gate
set gate_loads 16
set gate_master ICGx3_ASAP7_75t_L
set root_nets {clk_core clk_ilk clk_cfg}
