# Without a fanout limit repair_design fixed the 28,000 loads of scan_en and of each domain
# reset by slew alone, as chains 53 buffers deep.
set max_fanout 24
# The limit alone left trees of BUFx2 at 150 to 300 ps of slew a level, so repair_design also
# works to a slew of 120 ps, which makes it pick larger buffers.
set max_transition_ps 120

# setup repair of the worst tenth of the violating endpoints, bounded in passes
set repair_tns_percent 10
set repair_passes 4

set detail_pad 0
set max_displacement {50 20}

# timing report
set worst_path_count 20
