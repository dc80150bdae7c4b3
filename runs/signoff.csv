name,figure,value
rawson_dma,bench_ilk_line_rate_pct,100
rawson_dma,bench_misaligned_line_rate_pct,100
rawson_dma,bench_misaligned_seed10_line_rate_pct,100
rawson_dma,bench_misaligned_seed1_line_rate_pct,100
rawson_dma,bench_misaligned_seed2_line_rate_pct,100
rawson_dma,bench_misaligned_seed3_line_rate_pct,100
rawson_dma,bench_misaligned_seed4_line_rate_pct,100
rawson_dma,bench_misaligned_seed5_line_rate_pct,100
rawson_dma,bench_misaligned_seed6_line_rate_pct,100
rawson_dma,bench_misaligned_seed7_line_rate_pct,100
rawson_dma,bench_misaligned_seed8_line_rate_pct,100
rawson_dma,bench_misaligned_seed9_line_rate_pct,100
rawson_dma,bench_rc_accept_pct,100
rawson_dma,bench_reserve_heads_first_beat_ns,4112
rawson_dma,bench_short2_line_rate_pct,100
rawson_dma,bench_short_line_rate_pct,100
rawson_dma,bench_single_line_rate_pct,100
rawson_dma,bench_xoff_first_beat_cycles,271
rawson_dma,bench_xoff_line_rate_pct,100
rawson_dma,bench_xoff_pinned_first_beat_cycles,296
rawson_dma,bench_xon_after_xoff_0_first_beat_ns,4103
rawson_dma,bench_xon_after_xoff_140_first_beat_ns,4114
rawson_dma,bench_xon_line_rate_pct,100
rawson_dma,bench_xon_many_line_rate_pct,100
rawson_dma,bench_xon_reserve_line_rate_pct,100
rawson_dma,bench_xon_seed2_line_rate_pct,100
rawson_dma,cell_area_um2,14649.5
rawson_dma,core_area_um2,54236.7
rawson_dma,die_area_um2,56309.1
rawson_dma,excepted_endpoints,746
rawson_dma,exceptions,23
rawson_dma,hold_slack_ns,-0.00421
rawson_dma,max_delays_ns,0.8
rawson_dma,period_ns,1
rawson_dma,power_mw,196.714
rawson_dma,setup_slack_ns,0.009585
rawson_dma,synth_cells,84917
rawson_dma,timed_endpoints,79065
rawson_dma,wire_length_um,1.03907e+06
rawson_dma_eco1,bench_ilk_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed10_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed1_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed2_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed3_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed4_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed5_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed6_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed7_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed8_line_rate_pct,100
rawson_dma_eco1,bench_misaligned_seed9_line_rate_pct,100
rawson_dma_eco1,bench_rc_accept_pct,100
rawson_dma_eco1,bench_single_line_rate_pct,100
rawson_dma_eco1,cell_area_um2,13332.2
rawson_dma_eco1,core_area_um2,54236.7
rawson_dma_eco1,die_area_um2,56309.1
rawson_dma_eco1,excepted_endpoints,746
rawson_dma_eco1,exceptions,23
rawson_dma_eco1,hold_slack_ns,0.00118
rawson_dma_eco1,max_delays_ns,0.8
rawson_dma_eco1,period_ns,1
rawson_dma_eco1,power_mw,192.692
rawson_dma_eco1,setup_slack_ns,0.002826
rawson_dma_eco1,synth_cells,78777
rawson_dma_eco1,timed_endpoints,75397
rawson_dma_eco1,wire_length_um,934996
