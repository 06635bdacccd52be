// Two spare clusters beside a full chain, one spare flop clocked by the functional clock
module spare_clock_live (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  output q;
  wire gclk;
  wire q0;
  wire q1;
  wire q2;
  wire spare_c00_tie_lo;
  wire spare_c01_tie_lo;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(gclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(gclk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R u_out (.A(q2), .Y(scan_out[0]));
  INVx2_ASAP7_75t_R u_inv (.A(d), .Y(q));

  TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_tie_lo));
  INVx2_ASAP7_75t_R spare_c00_inv_0 (.A(spare_c00_tie_lo));
  NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(spare_c00_tie_lo), .B(spare_c00_tie_lo));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(spare_c00_tie_lo), .D(spare_c00_tie_lo), .SE(spare_c00_tie_lo), .SI(spare_c00_tie_lo));
  ICGx1_ASAP7_75t_R spare_c00_icg_0 (.CLK(spare_c00_tie_lo), .ENA(spare_c00_tie_lo), .SE(spare_c00_tie_lo));

  TIELOx1_ASAP7_75t_R spare_c01_tie (.L(spare_c01_tie_lo));
  INVx2_ASAP7_75t_R spare_c01_inv_0 (.A(spare_c01_tie_lo));
  NOR2x1_ASAP7_75t_R spare_c01_nor2_0 (.A(spare_c01_tie_lo), .B(spare_c01_tie_lo));
  SDFHx1_ASAP7_75t_R spare_c01_sdfh_0 (.CLK(clk), .D(spare_c01_tie_lo), .SE(spare_c01_tie_lo), .SI(spare_c01_tie_lo));
endmodule
