// Netlist with one flop of four behind a working clock gate
module clock_gating_low (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  wire clk_inverted;
  wire always_on;
  wire tie_high;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated), .Y(gated_buffered));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gated_buffered), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_direct (.CLK(clk), .D(d), .QN(q[1]));
  INVx1_ASAP7_75t_R u_clock_inverter (.A(clk), .Y(clk_inverted));
  DFFHQNx1_ASAP7_75t_R u_inverted (.CLK(clk_inverted), .D(d), .QN(q[2]));
  TIEHIx1_ASAP7_75t_R u_tie (.H(tie_high));
  ICGx1_ASAP7_75t_R u_gate_on (.CLK(clk), .ENA(tie_high), .SE(scan_en), .GCLK(always_on));
  DFFHQNx1_ASAP7_75t_R u_behind_tied_gate (.CLK(always_on), .D(d), .QN(q[3]));
endmodule
