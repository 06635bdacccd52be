include = ["signoff/mythen_gdc.limits.toml", "signoff/mythen_gdc_block.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mythen_gdc.v"
def = "$flow/final/mythen_gdc.def"
gds = "$flow/final/mythen_gdc.gds"
