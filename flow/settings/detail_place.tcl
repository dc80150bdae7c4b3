# Without a fanout limit repair_design fixed the 28,000 loads of scan_en and of each domain
# reset by slew alone, as chains 53 buffers deep.
set max_fanout 24

set detail_pad 0
set max_displacement {50 20}

# timing report
set worst_path_count 20
