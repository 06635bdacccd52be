// Two-port macro port gate check
`timescale 1ns/1ps

module gdc_macro_port_check (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  longint read_edges = 0;
  longint write_edges = 0;

  // Sample the enables on the clock edge, as the macro model does, so that the check sees
  // what the macro sees. Judge no edge until the core reset has acted, because latches and
  // flops start from random values or all ones in gate-level runs.
  always_ff @(posedge rclk) begin
    if (mythen_gdc_tb.core_rst_n === 1'b1) begin
      read_edges <= read_edges + 1;
      if (ren_in !== 1'b1) begin
        $error("port check: %m rclk rose with ren_in %b at %0.3f ns", ren_in, $realtime);
      end
    end
  end

  // Check the write port alike
  always_ff @(posedge wclk) begin
    if (mythen_gdc_tb.core_rst_n === 1'b1) begin
      write_edges <= write_edges + 1;
      if (wen_in !== 1'b1) begin
        $error("port check: %m wclk rose with wen_in %b at %0.3f ns", wen_in, $realtime);
      end
    end
  end

  // Report the edges checked
  final begin
    $display("port check: %m rclk %0d edges, wclk %0d edges", read_edges, write_edges);
  end

endmodule

// Bind to every two-port macro
bind fakeregfile_64x64 gdc_macro_port_check port_check (
  .rclk  (rclk),
  .wclk  (wclk),
  .ren_in(ren_in),
  .wen_in(wen_in)
);
