# Release 2.3: spare cells for metal-only fixes, an ECO on the routed layout of release 2.2
include = ["signoff/mythen_gdc.limits.toml", "signoff/mythen_gdc_block.toml"]
name = "mythen_gdc-spares"
design = "$ports/design.json"
patience = 4

[vars]
ports = "build/ports"
spares = "build/spares"

[files]
synth = "$ports/synth/mythen_gdc.v"
def = "$spares/final/mythen_gdc.def"
gds = "$spares/final/mythen_gdc.gds"

[frozen]
start = "$ports/layout/3_repair.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and the tie nets are added on the routed layout of release 2.2 and carry one name prefix; nothing else may be added, removed, resized, moved or reconnected"

# the same bar as release 2.2, with the spares' leakage on top
[[goal]]
figure = "power_mw"
max = 70.0

# at most 2 ps lost against release 2.2 (run r62: +36.091 ps setup at SS, +6.046 ps hold at FF)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.034091

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004046

# spares and ties added, nothing of release 2.2 removed, resized or moved, and no net routed
# again but the 82 tie nets, one a cluster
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
