# times in ps, capacitance in fF

# clocks, every one at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ilk -period 10000 [get_ports clk_ilk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every flop takes its scan input, resets and clock gates under test control
# scan_en changes only while the test clocks are stopped, between the last shift and the capture
# pulse, so it is held in each mode. A bound across the three domains at the test period would
# exceed the 0.8 ns cap on every set_max_delay.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# the reset pins stay released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_ilk_n rst_cfg_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they get twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# ports of clk_core, chains 0 to 7 among them
set core_arrival [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n rc_data[*] rc_last rc_valid rq_ready db_data[*] db_valid scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {rc_ready rq_data[*] rq_last rq_valid db_ready scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# ports of clk_ilk, chain 8
set ilk_arrival [at_mean_arrival clk_ilk]
set ilk_inputs [get_ports {rst_ilk_n ilk_ready ilk_xon[*] scan_in[8]}]
set ilk_outputs [get_ports {ilk_data[*] ilk_channel[*] ilk_sop ilk_eop ilk_err ilk_bytes[*] ilk_valid scan_out[8]}]
set_input_delay {*}$ilk_arrival -max 4000 $ilk_inputs
set_input_delay {*}$ilk_arrival -min 0 $ilk_inputs
set_output_delay {*}$ilk_arrival -max 4000 $ilk_outputs
set_output_delay {*}$ilk_arrival -min 0 $ilk_outputs

# ports of clk_cfg, chain 9
set cfg_arrival [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {rst_cfg_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[9]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[9]}]
set_input_delay {*}$cfg_arrival -max 4000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 4000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# clock crossings
# The clocks stay asynchronous in shift mode. No chain crosses a clock, and the functional
# crossings keep the same 800 ps bound as in functional mode.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_ilk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_ilk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold check between asynchronous clocks, whose receivers are synchronizers or held data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ilk]
set_false_path -hold -from [get_clocks clk_ilk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
