// Root clock gate reset probe
`timescale 1ns / 1ps

package gdc_reset_gate_pkg;
  int probes = 0;
  int checked_edges = 0;
  int failures = 0;
endpackage

module gdc_reset_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic gate_enable
);
  import gdc_reset_gate_pkg::*;

  int low_edges = 0;

  initial probes++;

  // Check the gate from the second edge that samples the reset low until the first edge
  // after it rises, because only the first edge may find the gate closed.
  always @(posedge clk) begin
    if (low_edges > 0) begin
      checked_edges++;
      if (gate_enable !== 1'b1) begin
        failures++;
        if (failures <= 10) begin
          $display("gdc_reset_gate_probe: FAIL %m: root gate enable %b at %0t, edge %0d of the reset",
                   gate_enable, $time, low_edges + 1);
        end
      end
    end
    low_edges <= (rst_n === 1'b0) ? low_edges + 1 : 0;
  end
endmodule

// Report the verdict at the end of the run
module gdc_reset_gate_report;
  import gdc_reset_gate_pkg::*;

  final begin
    if (probes == 0 || checked_edges == 0 || failures != 0) begin
      $display("gdc_reset_gate_probe: FAIL: %0d root gates, %0d checks in reset, %0d found the gate closed",
               probes, checked_edges, failures);
    end else begin
      $display("gdc_reset_gate_probe: PASS: %0d root gates, %0d checks in reset, the gate open at every one",
               probes, checked_edges);
    end
  end
endmodule

bind gdc_tile_cache gdc_reset_gate_probe u_reset_gate_probe (.clk(clk), .rst_n(rst_n), .gate_enable(gate_enable));
bind gdc_bicubic_lane gdc_reset_gate_probe u_reset_gate_probe (.clk(clk), .rst_n(rst_n), .gate_enable(gate_enable));
bind gdc_beat_delay gdc_reset_gate_probe u_reset_gate_probe (.clk(clk), .rst_n(rst_n), .gate_enable(gate_enable));
bind gdc_pixel_out gdc_reset_gate_probe u_reset_gate_probe (.clk(clk), .rst_n(rst_n), .gate_enable(gate_enable));
bind gdc_warp_tb gdc_reset_gate_report u_reset_gate_report ();
