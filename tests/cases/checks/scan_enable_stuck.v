// Scan chain with one flop whose scan enable is tied low
module scan_enable_stuck (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire q0;
  wire q1;
  wire q2;
  wire tie_low;
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(d), .SE(tie_low), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R u_out (.A(q2), .Y(scan_out[0]));
endmodule
