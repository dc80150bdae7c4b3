# The tree and the gates are SLVT: the gate tree is six buffers deep, and the faster cells took
# 45 ps off the insertion for about 2,600 SLVT cells. Only the two largest buffers are offered:
# with BUFx8 and BUFx4f as well, each level of the gate tree took about 40 ps.
set root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# clock wires are estimated on M5 (19 ohm/um), not the platform's 51 ohm/um average
set clock_wire_layer M5
set cluster_size 30
set cluster_diameter 60

# widest spread (um) of the free flip-flops behind one flip-flop buffer
set flop_span_um 30

# The builder takes the clock gates for macros and clusters them apart from the flip-flops.
# A gate's clock pin is 2.1 fF: 20 gates within 40 um put up to 58 fF and 74 ps of slew at SS
# on a leaf, and 10 within 30 um take one more tree level but 14 ps off the latest gated
# flip-flop and 11 ps off the skew on the clock-repair estimate.
set gate_cluster_size 10
set gate_cluster_diameter 30

# Macro inputs need about 50 ps of hold at every corner; the margin covers the difference
# between placement estimates and extracted wires.
set hold_margin 5
set hold_buffer_percent 30

# loads of one clock gate and their widest spread (um); more are split among copies of the gate
set gate_loads 16
set gate_span_um 20
set gate_master ICGx3_ASAP7_75t_SL
set root_nets {clk_core clk_ilk clk_cfg}
