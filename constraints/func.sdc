# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ilk
create_clock -name clk_ilk -period 1241.2 [get_ports clk_ilk]
set_clock_uncertainty -setup 37.2 [get_clocks clk_ilk]
set_clock_uncertainty -hold 8 [get_clocks clk_ilk]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode selects the test resets, scan_en the scan inputs and the clock gates' test enables.
# Both are 0 whenever the block works and change only while the clocks are stopped, so both are
# held here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# pcie completion stream, clk_core
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 550 [get_ports {rc_data[*] rc_last rc_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rc_data[*] rc_last rc_valid}]
set_output_delay {*}$core_arrival -max 550 [get_ports rc_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports rc_ready]

# pcie request stream, clk_core
set_output_delay {*}$core_arrival -max 600 [get_ports {rq_data[*] rq_last rq_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {rq_data[*] rq_last rq_valid}]
set_input_delay {*}$core_arrival -max 600 [get_ports rq_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports rq_ready]

# doorbell, clk_core
set_input_delay {*}$core_arrival -max 450 [get_ports {db_data[*] db_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {db_data[*] db_valid}]
set_output_delay {*}$core_arrival -max 450 [get_ports db_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports db_ready]

# interlaken burst stream and flow control, clk_ilk
set ilk_arrival [at_mean_arrival clk_ilk]
set ilk_outputs [get_ports {ilk_data[*] ilk_channel[*] ilk_sop ilk_eop ilk_err ilk_bytes[*] ilk_valid}]
set_output_delay {*}$ilk_arrival -max 621.2 $ilk_outputs
set_output_delay {*}$ilk_arrival -min 0 $ilk_outputs
set_input_delay {*}$ilk_arrival -max 621.2 [get_ports {ilk_ready ilk_xon[*]}]
set_input_delay {*}$ilk_arrival -min 0 [get_ports {ilk_ready ilk_xon[*]}]

# register port, clk_cfg
set cfg_arrival [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_arrival -max 6000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_arrival -max 6000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains, each on its own clock
for {set chain 0} {$chain < 8} {incr chain} {
  set_input_delay {*}$core_arrival -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_arrival -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ilk_arrival -max 620 [get_ports {scan_in[8]}]
set_input_delay {*}$ilk_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ilk_arrival -max 620 [get_ports {scan_out[8]}]
set_output_delay {*}$ilk_arrival -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$cfg_arrival -max 5000 [get_ports {scan_in[9]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg_arrival -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[9]}]

# clock crossings
# The output FIFO's Gray pointers, its flush flags, the reset views and the sampled XON vector
# cross between clk_core and clk_ilk through two-flop synchronizers, and the FIFO sideband as
# qualified data. The 800 ps bound stays below the source period less launch skew, so
# successive Gray codes arrive in order.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_ilk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_ilk] -to [get_clocks clk_core]
# hold between the two is meaningless, the receiving flops are synchronizers or held data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ilk]
set_false_path -hold -from [get_clocks clk_ilk] -to [get_clocks clk_core]

# The register handshake is four-phase with request, address and data held stable until the
# synchronized acknowledge, so only a bound on skew between the bits is needed.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# hold is not checked across the handshake, whose receivers are synchronizers or held data
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# asynchronous resets
# Each reset asserts asynchronously and is released through a synchronizer in every domain that
# uses it. The port gets 100 ps on its own clock, so that its path to the ready and valid outputs
# that it forces low stays timed, and the crossing bound covers its paths into registers.
set_input_delay {*}$core_arrival -max 100 [get_ports rst_core_n]
set_input_delay {*}$ilk_arrival -max 100 [get_ports rst_ilk_n]
set_input_delay {*}$cfg_arrival -max 100 [get_ports rst_cfg_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$ilk_arrival -min 0 [get_ports rst_ilk_n]
set_input_delay {*}$cfg_arrival -min 0 [get_ports rst_cfg_n]
set resets [get_ports {rst_core_n rst_ilk_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 800 -from $resets -to [all_registers]
# no hold check from an asynchronous reset into a register
set_false_path -hold -from $resets -to [all_registers]
