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
except = ["u_reorder.u_banks.rd_block*"]
reason = "the per-bank rd_block registers replace the one-bit register"
