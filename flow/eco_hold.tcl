source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/report.tcl
source flow/eco_swap.tcl
source flow/eco_repair.tcl

# Hold is repaired at the fast corner alone, as sign-off times it. With both corners loaded the
# port budgets' reference register is chosen for both, and scan_in's hold read 7 ps better than at
# FF alone (r19).
set corners {FF}
set ::clock_tree_built 1
load_stage $build/11_detail_route.odb
read_spef $build/11_detail_route.spef
report_worst_slack -min
report_tns -min

set before [cell_states]
set swapped [swap_for_hold $eco_hold_margin $eco_hold_setup_guard]
puts "eco: [dict size $swapped] cells moved to a slower threshold for hold"

# what the swaps leave gets delay buffers, whose nets the ECO stage routes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
legalize_changes $before
report_worst_slack -min
report_tns -min
global_connect
check_supplies
save_stage 12_hold
