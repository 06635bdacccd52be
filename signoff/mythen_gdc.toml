include = "signoff/mythen_gdc.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mythen_gdc.v"
def = "$flow/final/mythen_gdc.def"
gds = "$flow/final/mythen_gdc.gds"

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
# The bumps of the 50 um checkerboard whose centres lie inside the L, each fed at five
# points along each M9 strap of its own net that its 16 um pad covers, as the floorplan
# lists them.
sources.VDD = [
  ["M9", 18.75, 17.0], ["M9", 18.75, 21.0], ["M9", 18.75, 25.0], ["M9", 18.75, 29.0], ["M9", 18.75, 33.0],
  ["M9", 23.75, 17.0], ["M9", 23.75, 21.0], ["M9", 23.75, 25.0], ["M9", 23.75, 29.0], ["M9", 23.75, 33.0],
  ["M9", 28.75, 17.0], ["M9", 28.75, 21.0], ["M9", 28.75, 25.0], ["M9", 28.75, 29.0], ["M9", 28.75, 33.0],
  ["M9", 18.75, 117.0], ["M9", 18.75, 121.0], ["M9", 18.75, 125.0], ["M9", 18.75, 129.0], ["M9", 18.75, 133.0],
  ["M9", 23.75, 117.0], ["M9", 23.75, 121.0], ["M9", 23.75, 125.0], ["M9", 23.75, 129.0], ["M9", 23.75, 133.0],
  ["M9", 28.75, 117.0], ["M9", 28.75, 121.0], ["M9", 28.75, 125.0], ["M9", 28.75, 129.0], ["M9", 28.75, 133.0],
  ["M9", 68.75, 67.0], ["M9", 68.75, 71.0], ["M9", 68.75, 75.0], ["M9", 68.75, 79.0], ["M9", 68.75, 83.0],
  ["M9", 73.75, 67.0], ["M9", 73.75, 71.0], ["M9", 73.75, 75.0], ["M9", 73.75, 79.0], ["M9", 73.75, 83.0],
  ["M9", 78.75, 67.0], ["M9", 78.75, 71.0], ["M9", 78.75, 75.0], ["M9", 78.75, 79.0], ["M9", 78.75, 83.0],
  ["M9", 118.75, 17.0], ["M9", 118.75, 21.0], ["M9", 118.75, 25.0], ["M9", 118.75, 29.0], ["M9", 118.75, 33.0],
  ["M9", 123.75, 17.0], ["M9", 123.75, 21.0], ["M9", 123.75, 25.0], ["M9", 123.75, 29.0], ["M9", 123.75, 33.0],
  ["M9", 128.75, 17.0], ["M9", 128.75, 21.0], ["M9", 128.75, 25.0], ["M9", 128.75, 29.0], ["M9", 128.75, 33.0],
  ["M9", 118.75, 117.0], ["M9", 118.75, 121.0], ["M9", 118.75, 125.0], ["M9", 118.75, 129.0], ["M9", 118.75, 133.0],
  ["M9", 123.75, 117.0], ["M9", 123.75, 121.0], ["M9", 123.75, 125.0], ["M9", 123.75, 129.0], ["M9", 123.75, 133.0],
  ["M9", 168.75, 67.0], ["M9", 168.75, 71.0], ["M9", 168.75, 75.0], ["M9", 173.75, 67.0], ["M9", 173.75, 71.0],
  ["M9", 173.75, 75.0], ["M9", 178.75, 67.0], ["M9", 178.75, 71.0], ["M9", 178.75, 75.0], ["M9", 218.75, 17.0],
  ["M9", 218.75, 21.0], ["M9", 218.75, 25.0], ["M9", 218.75, 29.0], ["M9", 218.75, 33.0], ["M9", 223.75, 17.0],
  ["M9", 223.75, 21.0], ["M9", 223.75, 25.0], ["M9", 223.75, 29.0], ["M9", 223.75, 33.0], ["M9", 228.75, 17.0],
  ["M9", 228.75, 21.0], ["M9", 228.75, 25.0], ["M9", 228.75, 29.0], ["M9", 228.75, 33.0],
]
sources.VSS = [
  ["M9", 21.25, 67.0], ["M9", 21.25, 71.0], ["M9", 21.25, 75.0], ["M9", 21.25, 79.0], ["M9", 21.25, 83.0],
  ["M9", 26.25, 67.0], ["M9", 26.25, 71.0], ["M9", 26.25, 75.0], ["M9", 26.25, 79.0], ["M9", 26.25, 83.0],
  ["M9", 31.25, 67.0], ["M9", 31.25, 71.0], ["M9", 31.25, 75.0], ["M9", 31.25, 79.0], ["M9", 31.25, 83.0],
  ["M9", 71.25, 17.0], ["M9", 71.25, 21.0], ["M9", 71.25, 25.0], ["M9", 71.25, 29.0], ["M9", 71.25, 33.0],
  ["M9", 76.25, 17.0], ["M9", 76.25, 21.0], ["M9", 76.25, 25.0], ["M9", 76.25, 29.0], ["M9", 76.25, 33.0],
  ["M9", 81.25, 17.0], ["M9", 81.25, 21.0], ["M9", 81.25, 25.0], ["M9", 81.25, 29.0], ["M9", 81.25, 33.0],
  ["M9", 71.25, 117.0], ["M9", 71.25, 121.0], ["M9", 71.25, 125.0], ["M9", 71.25, 129.0], ["M9", 71.25, 133.0],
  ["M9", 76.25, 117.0], ["M9", 76.25, 121.0], ["M9", 76.25, 125.0], ["M9", 76.25, 129.0], ["M9", 76.25, 133.0],
  ["M9", 81.25, 117.0], ["M9", 81.25, 121.0], ["M9", 81.25, 125.0], ["M9", 81.25, 129.0], ["M9", 81.25, 133.0],
  ["M9", 121.25, 67.0], ["M9", 121.25, 71.0], ["M9", 121.25, 75.0], ["M9", 121.25, 79.0], ["M9", 121.25, 83.0],
  ["M9", 126.25, 67.0], ["M9", 126.25, 71.0], ["M9", 126.25, 75.0], ["M9", 126.25, 79.0], ["M9", 126.25, 83.0],
  ["M9", 131.25, 67.0], ["M9", 131.25, 71.0], ["M9", 131.25, 75.0], ["M9", 171.25, 17.0], ["M9", 171.25, 21.0],
  ["M9", 171.25, 25.0], ["M9", 171.25, 29.0], ["M9", 171.25, 33.0], ["M9", 176.25, 17.0], ["M9", 176.25, 21.0],
  ["M9", 176.25, 25.0], ["M9", 176.25, 29.0], ["M9", 176.25, 33.0], ["M9", 181.25, 17.0], ["M9", 181.25, 21.0],
  ["M9", 181.25, 25.0], ["M9", 181.25, 29.0], ["M9", 181.25, 33.0], ["M9", 221.25, 67.0], ["M9", 221.25, 71.0],
  ["M9", 221.25, 75.0], ["M9", 226.25, 67.0], ["M9", 226.25, 71.0], ["M9", 226.25, 75.0], ["M9", 231.25, 67.0],
  ["M9", 231.25, 71.0], ["M9", 231.25, 75.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[4]",
  "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "one ID, 16-byte INCR beats from 16-byte aligned addresses, at most 16 beats a burst"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rlast", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "one ID returns in order and the refill counts beats itself; a 64-bit word carries six 10-bit samples in bits 59:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_refill.core_request_q", "u_refill.data_read_gray_q", "u_refill.data_write_gray_q", "u_refill.fabric_ack_q",
  "u_refill.fabric_event_q", "u_refill.fabric_hold_q", "u_refill.request_read_gray_q", "u_refill.request_write_gray_q"]
reason = "Gray pointers of the two refill FIFOs and the reset handshake, each through a two-flop gdc_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_refill.u_sync_fabric_state.stage1"]
reason = "the AXI port's reset reaches the core side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_refill.data_entry"]
to = ["u_refill.fill_data_q", "u_refill.fill_error_q"]
reason = "read-data FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_refill.request_entry"]
to = ["u_refill.araddr_q", "u_refill.arlen_q"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"
