include = ["signoff/rawson_dma.limits.toml", "signoff/rawson_dma.common.toml"]
design = "design.json"

[files]
synth = "build/rawson_dma/1_synth.v"
odb = "build/rawson_dma/final.odb"
gds = "build/rawson_dma/final.gds"

