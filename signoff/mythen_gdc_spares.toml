# Release 2.4: the flow's layout with spare cells for metal-only fixes added on its routed database
include = ["signoff/mythen_gdc.limits.toml", "signoff/mythen_gdc_block.toml"]
name = "mythen_gdc-spares"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
spares = "build/spares"

[files]
synth = "$flow/synth/mythen_gdc.v"
def = "$spares/final/mythen_gdc.def"
gds = "$spares/final/mythen_gdc.gds"

[frozen]
start = "$flow/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and the tie nets are added on the routed layout before fill and carry one name prefix; nothing else may be added, removed, resized, moved or reconnected"

[[goal]]
figure = "power_mw"
max = 70.0

# spares and ties added, nothing of the routed layout removed, resized or moved, and no net
# routed again but the 82 tie nets, one a cluster
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 82
