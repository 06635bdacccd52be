// Two-port 64x64 SRAM wrapper
module gdc_sram_2p64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_strobe;
  logic write_strobe;
  logic read_clk;
  logic write_clk;

  // Hold both ports idle during scan shift
  assign read_strobe = read_enable & ~scan_en;
  assign write_strobe = write_enable & ~scan_en;

  // Clock each port only in the cycles in which it is enabled. The macro keeps its read
  // data on an edge with the read enable low and writes nothing with the write enable low,
  // so no edge that a gate removes changes a read or the memory. In shift the gates pass
  // every edge and the strobes above hold both ports idle.
  gdc_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  gdc_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_strobe),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (write_strobe),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
