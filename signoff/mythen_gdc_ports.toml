# Release 2.2: the two-port macros' port gates, an ECO on the routed layout of release 2.1
include = ["signoff/mythen_gdc.limits.toml", "signoff/mythen_gdc_block.toml"]
name = "mythen_gdc-ports"
design = "$ports/design.json"
patience = 4

[vars]
eco = "build/eco"
ports = "build/ports"

[files]
synth = "$ports/synth/mythen_gdc.v"
def = "$ports/final/mythen_gdc.def"
gds = "$ports/final/mythen_gdc.gds"

[frozen]
start = "$eco/layout/3_repair.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_110_u_fit__01276_", "clkbuf_leaf_111_u_fit__01276_", "clkbuf_4_1__f_u_fit__01276_",
  "clkbuf_leaf_20_u_ingress__0373_", "clkbuf_leaf_21_u_ingress__0373_", "clkbuf_leaf_22_u_ingress__0373_",
  "clkbuf_leaf_45_u_ingress__0373_", "clkbuf_4_0__f_u_ingress__0373_"]
reason = "the clock buffers that clocked only a two-port macro, and the ingress buffer above them that clocked nothing once the gates took their clock above it, are removed; each macro clock pin's own gate takes their place"

# the three two-port macros clocked only in the cycles in which each port is enabled
[[goal]]
figure = "power_mw"
max = 70.0
