include = "signoff/mythen_gdc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/mythen_gdc.v"
def = "build/flow/final/mythen_gdc.def"
gds = "build/flow/final/mythen_gdc.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[power]
mode = "func"
from_ns = "warp_start_ns"
to_ns = "warp_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in after the floorplan and stitched after the first global placement"
