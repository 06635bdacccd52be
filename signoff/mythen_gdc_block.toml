# Mythen-GDC sign-off settings that release 2.0 and the release 2.1 ECO share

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
# The bumps of the 50 um checkerboard whose centres lie inside the core, each fed at five
# points along each M9 strap of its own net that its 16 um pad covers. The lists are
# written from the floorplan's bumps.toml by scripts/outline.py sources --write, and the
# floorplan check fails when they differ from it.
sources.VDD = [
  ["M9", 11.75, 3.5], ["M9", 11.75, 7.5], ["M9", 11.75, 11.5], ["M9", 11.75, 15.5], ["M9", 11.75, 19.5],
  ["M9", 16.75, 3.5], ["M9", 16.75, 7.5], ["M9", 16.75, 11.5], ["M9", 16.75, 15.5], ["M9", 16.75, 19.5],
  ["M9", 21.75, 3.5], ["M9", 21.75, 7.5], ["M9", 21.75, 11.5], ["M9", 21.75, 15.5], ["M9", 21.75, 19.5],
  ["M9", 11.75, 103.5], ["M9", 11.75, 107.5], ["M9", 11.75, 111.5], ["M9", 11.75, 115.5], ["M9", 11.75, 119.5],
  ["M9", 16.75, 103.5], ["M9", 16.75, 107.5], ["M9", 16.75, 111.5], ["M9", 16.75, 115.5], ["M9", 16.75, 119.5],
  ["M9", 21.75, 103.5], ["M9", 21.75, 107.5], ["M9", 21.75, 111.5], ["M9", 21.75, 115.5], ["M9", 21.75, 119.5],
  ["M9", 61.75, 53.5], ["M9", 61.75, 57.5], ["M9", 61.75, 61.5], ["M9", 61.75, 65.5], ["M9", 61.75, 69.5],
  ["M9", 66.75, 53.5], ["M9", 66.75, 57.5], ["M9", 66.75, 61.5], ["M9", 66.75, 65.5], ["M9", 66.75, 69.5],
  ["M9", 71.75, 53.5], ["M9", 71.75, 57.5], ["M9", 71.75, 61.5], ["M9", 71.75, 65.5], ["M9", 71.75, 69.5],
  ["M9", 61.75, 153.5], ["M9", 61.75, 157.5], ["M9", 61.75, 161.5], ["M9", 61.75, 165.5], ["M9", 61.75, 169.5],
  ["M9", 66.75, 153.5], ["M9", 66.75, 157.5], ["M9", 66.75, 161.5], ["M9", 66.75, 165.5], ["M9", 66.75, 169.5],
  ["M9", 71.75, 153.5], ["M9", 71.75, 157.5], ["M9", 71.75, 161.5], ["M9", 71.75, 165.5], ["M9", 71.75, 169.5],
  ["M9", 111.75, 3.5], ["M9", 111.75, 7.5], ["M9", 111.75, 11.5], ["M9", 111.75, 15.5], ["M9", 111.75, 19.5],
  ["M9", 116.75, 3.5], ["M9", 116.75, 7.5], ["M9", 116.75, 11.5], ["M9", 116.75, 15.5], ["M9", 116.75, 19.5],
  ["M9", 121.75, 3.5], ["M9", 121.75, 7.5], ["M9", 121.75, 11.5], ["M9", 121.75, 15.5], ["M9", 121.75, 19.5],
  ["M9", 111.75, 103.5], ["M9", 111.75, 107.5], ["M9", 111.75, 111.5], ["M9", 111.75, 115.5], ["M9", 111.75, 119.5],
  ["M9", 116.75, 103.5], ["M9", 116.75, 107.5], ["M9", 116.75, 111.5], ["M9", 116.75, 115.5], ["M9", 116.75, 119.5],
  ["M9", 121.75, 103.5], ["M9", 121.75, 107.5], ["M9", 121.75, 111.5], ["M9", 121.75, 115.5], ["M9", 121.75, 119.5],
  ["M9", 161.75, 53.5], ["M9", 161.75, 57.5], ["M9", 161.75, 61.5], ["M9", 161.75, 65.5], ["M9", 161.75, 69.5],
  ["M9", 166.75, 53.5], ["M9", 166.75, 57.5], ["M9", 166.75, 61.5], ["M9", 166.75, 65.5], ["M9", 166.75, 69.5],
  ["M9", 171.75, 53.5], ["M9", 171.75, 57.5], ["M9", 171.75, 61.5], ["M9", 171.75, 65.5], ["M9", 171.75, 69.5],
  ["M9", 211.75, 3.5], ["M9", 211.75, 7.5], ["M9", 211.75, 11.5], ["M9", 211.75, 15.5], ["M9", 211.75, 19.5],
  ["M9", 216.75, 3.5], ["M9", 216.75, 7.5], ["M9", 216.75, 11.5], ["M9", 216.75, 15.5], ["M9", 216.75, 19.5],
  ["M9", 221.75, 3.5], ["M9", 221.75, 7.5], ["M9", 221.75, 11.5], ["M9", 221.75, 15.5], ["M9", 221.75, 19.5],
  ["M9", 261.75, 53.5], ["M9", 261.75, 57.5], ["M9", 261.75, 61.5], ["M9", 261.75, 65.5], ["M9", 261.75, 69.5],
  ["M9", 266.75, 53.5], ["M9", 266.75, 57.5], ["M9", 266.75, 61.5], ["M9", 266.75, 65.5], ["M9", 266.75, 69.5],
  ["M9", 271.75, 53.5], ["M9", 271.75, 57.5], ["M9", 271.75, 61.5], ["M9", 271.75, 65.5], ["M9", 271.75, 69.5],
]
sources.VSS = [
  ["M9", 14.25, 53.5], ["M9", 14.25, 57.5], ["M9", 14.25, 61.5], ["M9", 14.25, 65.5], ["M9", 14.25, 69.5],
  ["M9", 19.25, 53.5], ["M9", 19.25, 57.5], ["M9", 19.25, 61.5], ["M9", 19.25, 65.5], ["M9", 19.25, 69.5],
  ["M9", 24.25, 53.5], ["M9", 24.25, 57.5], ["M9", 24.25, 61.5], ["M9", 24.25, 65.5], ["M9", 24.25, 69.5],
  ["M9", 14.25, 153.5], ["M9", 14.25, 157.5], ["M9", 14.25, 161.5], ["M9", 14.25, 165.5], ["M9", 14.25, 169.5],
  ["M9", 19.25, 153.5], ["M9", 19.25, 157.5], ["M9", 19.25, 161.5], ["M9", 19.25, 165.5], ["M9", 19.25, 169.5],
  ["M9", 24.25, 153.5], ["M9", 24.25, 157.5], ["M9", 24.25, 161.5], ["M9", 24.25, 165.5], ["M9", 24.25, 169.5],
  ["M9", 64.25, 3.5], ["M9", 64.25, 7.5], ["M9", 64.25, 11.5], ["M9", 64.25, 15.5], ["M9", 64.25, 19.5],
  ["M9", 69.25, 3.5], ["M9", 69.25, 7.5], ["M9", 69.25, 11.5], ["M9", 69.25, 15.5], ["M9", 69.25, 19.5],
  ["M9", 74.25, 3.5], ["M9", 74.25, 7.5], ["M9", 74.25, 11.5], ["M9", 74.25, 15.5], ["M9", 74.25, 19.5],
  ["M9", 64.25, 103.5], ["M9", 64.25, 107.5], ["M9", 64.25, 111.5], ["M9", 64.25, 115.5], ["M9", 64.25, 119.5],
  ["M9", 69.25, 103.5], ["M9", 69.25, 107.5], ["M9", 69.25, 111.5], ["M9", 69.25, 115.5], ["M9", 69.25, 119.5],
  ["M9", 74.25, 103.5], ["M9", 74.25, 107.5], ["M9", 74.25, 111.5], ["M9", 74.25, 115.5], ["M9", 74.25, 119.5],
  ["M9", 114.25, 53.5], ["M9", 114.25, 57.5], ["M9", 114.25, 61.5], ["M9", 114.25, 65.5], ["M9", 114.25, 69.5],
  ["M9", 119.25, 53.5], ["M9", 119.25, 57.5], ["M9", 119.25, 61.5], ["M9", 119.25, 65.5], ["M9", 119.25, 69.5],
  ["M9", 124.25, 53.5], ["M9", 124.25, 57.5], ["M9", 124.25, 61.5], ["M9", 124.25, 65.5], ["M9", 124.25, 69.5],
  ["M9", 114.25, 153.5], ["M9", 114.25, 157.5], ["M9", 114.25, 161.5], ["M9", 114.25, 165.5], ["M9", 114.25, 169.5],
  ["M9", 119.25, 153.5], ["M9", 119.25, 157.5], ["M9", 119.25, 161.5], ["M9", 119.25, 165.5], ["M9", 119.25, 169.5],
  ["M9", 124.25, 153.5], ["M9", 124.25, 157.5], ["M9", 124.25, 161.5], ["M9", 124.25, 165.5], ["M9", 124.25, 169.5],
  ["M9", 164.25, 3.5], ["M9", 164.25, 7.5], ["M9", 164.25, 11.5], ["M9", 164.25, 15.5], ["M9", 164.25, 19.5],
  ["M9", 169.25, 3.5], ["M9", 169.25, 7.5], ["M9", 169.25, 11.5], ["M9", 169.25, 15.5], ["M9", 169.25, 19.5],
  ["M9", 174.25, 3.5], ["M9", 174.25, 7.5], ["M9", 174.25, 11.5], ["M9", 174.25, 15.5], ["M9", 174.25, 19.5],
  ["M9", 214.25, 53.5], ["M9", 214.25, 57.5], ["M9", 214.25, 61.5], ["M9", 214.25, 65.5], ["M9", 214.25, 69.5],
  ["M9", 219.25, 53.5], ["M9", 219.25, 57.5], ["M9", 219.25, 61.5], ["M9", 219.25, 65.5], ["M9", 219.25, 69.5],
  ["M9", 224.25, 53.5], ["M9", 224.25, 57.5], ["M9", 224.25, 61.5], ["M9", 224.25, 65.5], ["M9", 224.25, 69.5],
  ["M9", 264.25, 3.5], ["M9", 264.25, 7.5], ["M9", 264.25, 11.5], ["M9", 264.25, 15.5], ["M9", 264.25, 19.5],
  ["M9", 269.25, 3.5], ["M9", 269.25, 7.5], ["M9", 269.25, 11.5], ["M9", 269.25, 15.5], ["M9", 269.25, 19.5],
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
