# LVT first, so the tree is LVT; BUFx12f drives the trunk from the south-west root
set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# clock wires are estimated on M5 (19 ohm/um), not the platform's 51 ohm/um average
set clock_wire_layer M5
set cluster_size 20
set cluster_diameter 40

# Macro inputs need about 50 ps of hold at every corner; the margin covers the difference
# between placement estimates and extracted wires.
set hold_margin 5
set hold_buffer_percent 30

# loads of one clock gate; more are split among copies of the gate
set gate_loads 16
set gate_master ICGx3_ASAP7_75t_L
set root_nets {clk_core clk_ilk clk_cfg}
