// Single-port 256x64 SRAM wrapper
module gdc_sram_sp256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic write_enable;

  // Hold the macro idle during scan shift so that shifted patterns never access it.
  assign chip_enable = enable & ~scan_en;
  assign write_enable = write & chip_enable;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
