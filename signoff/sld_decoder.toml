include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sld_decoder/synth.v"
odb = "build/sld_decoder/final.odb"
gds = "build/sld_decoder/final.gds"
