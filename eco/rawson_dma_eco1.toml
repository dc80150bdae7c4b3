include = ["signoff/rawson_dma.limits.toml", "signoff/rawson_dma.common.toml"]
name = "rawson_dma_eco1"
design = "build/eco1/$sources/design.json"

[vars]
sources = "src"

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[frozen]
start = "build/rawson_dma/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_reorder.u_banks.rd_block*", "wire13967"]
reason = "the per-bank rd_block registers replace the one-bit register, and the buffer that carried its output to the segmenter goes, since the patch's read gate lies beside the segmenter"

# the ECO's own targets: the line rate of the misaligned run at every seed of the sweep, and the
# other line-rate figures unchanged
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
