include = ["signoff/rawson_dma.limits.toml", "signoff/rawson_dma.common.toml"]
design = "design.json"

[files]
synth = "build/rawson_dma/1_synth.v"
odb = "build/rawson_dma/final.odb"
gds = "build/rawson_dma/final.gds"


# line rate of the single-channel run and of the misaligned run at every seed of its sweep
[[goal]]
figure = "bench_single_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed1_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed2_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed3_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed4_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed5_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed6_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed7_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed8_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed9_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_misaligned_seed10_line_rate_pct"
min = 100.0

# line rate of the flow-control run, of back-to-back short packets, behind XOFF channels that
# hold every slot but one, and of the added xon round that missed it in the line-rate sweep
[[goal]]
figure = "bench_xon_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_short_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_short2_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_xoff_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_xon_seed2_line_rate_pct"
min = 100.0
