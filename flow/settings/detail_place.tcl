# Without a fanout limit repair_design fixed the 28,000 loads of scan_en and of each domain
# reset by slew alone, as chains 53 buffers deep.
set max_fanout 24

# setup repair of the worst 30% of the violating endpoints, six passes: 25 s on 77,000 cells,
# and it took clk_core from -140 to -56 ps on the same database
set repair_tns_percent 30
set repair_passes 6

# The stock move list leaves out the threshold swap. A critical cell goes to its SLVT twin
# first, which needs no space and no new wire. After legalization, a second repair of every
# endpoint with the swap alone takes what legalization lost.
set repair_sequence unbuffer,vt_swap,sizeup,swap,buffer,clone,split
set swap_sequence vt_swap

set detail_pad 0
set max_displacement {50 20}

# timing report
set worst_path_count 20

# tie cells beside their loads, um away
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
set tie_separation 1.0
