# Release 2.1: the vertex table's macro clock gates, an ECO on the routed layout of release 2.0
include = ["signoff/mythen_gdc.limits.toml", "signoff/mythen_gdc_block.toml"]
name = "mythen_gdc-eco"
design = "$eco/design.json"
patience = 4

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/mythen_gdc.v"
def = "$eco/final/mythen_gdc.def"
gds = "$eco/final/mythen_gdc.gds"

[frozen]
start = "$flow/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_7_1__f_core_clk", "clkbuf_leaf_15_core_clk", "clkbuf_7_7__f_core_clk", "clkbuf_leaf_24_core_clk"]
reason = "the two-buffer chains that clocked each vertex table macro alone are removed, and the macro's own clock gate takes their place"

# the two vertex table macros clocked only in the cycles in which they are accessed
[[goal]]
figure = "power_mw"
max = 80.0
