// Mythen-GDC top level
module mythen_gdc #(
  parameter int LANES = 2
) (
  // clocks, resets and test
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 scan_en,

  // packets in
  input  logic                 pkt_valid,
  output logic                 pkt_ready,
  input  logic [63:0]          pkt_data,
  input  logic                 pkt_last,

  // pixels out
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [10*LANES-1:0]  pix_data,
  output logic [LANES-1:0]     pix_keep,
  output logic                 pix_last,

  // status
  output logic                 status_busy,
  output logic                 status_error,

  // AXI4 read address
  output logic [3:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,

  // AXI4 read data
  input  logic [3:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready
);

endmodule
