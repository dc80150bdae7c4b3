name,figure,value
rawson_dma,bench_ilk_line_rate_pct,100
rawson_dma,bench_misaligned_line_rate_pct,100
rawson_dma,bench_rc_accept_pct,100
rawson_dma,bench_single_line_rate_pct,100
rawson_dma,cell_area_um2,13710.5
rawson_dma,core_area_um2,54195.6
rawson_dma,die_area_um2,56267.1
rawson_dma,excepted_endpoints,38472
rawson_dma,exceptions,25
rawson_dma,hold_slack_ns,-0.007631
rawson_dma,max_delays_ns,0.8
rawson_dma,period_ns,1
rawson_dma,power_mw,191.333
rawson_dma,setup_slack_ns,-0.127513
rawson_dma,synth_cells,77972
rawson_dma,timed_endpoints,91601
rawson_dma,wire_length_um,949853
