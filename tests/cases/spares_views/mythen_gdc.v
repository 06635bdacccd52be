// Two spare clusters, one functional flop whose clock is tied and one spare flop whose clock is open
module mythen_gdc (clk, scan_en, scan_in, d, scan_out, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output scan_out;
  output q;
  wire n0;
  wire tie_low;
  wire spare_c00_tie_lo;
  wire spare_c01_tie_lo;

  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(n0));
  BUFx2_ASAP7_75t_R u_out (.A(n0), .Y(scan_out));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(tie_low), .D(n0), .SE(scan_en), .SI(n0), .QN(q));

  TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_tie_lo));
  INVx2_ASAP7_75t_R spare_c00_inv_0 (.A(spare_c00_tie_lo));
  NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(spare_c00_tie_lo), .B(spare_c00_tie_lo));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(spare_c00_tie_lo), .D(spare_c00_tie_lo), .SE(spare_c00_tie_lo), .SI(spare_c00_tie_lo));
  ICGx1_ASAP7_75t_R spare_c00_icg_0 (.CLK(spare_c00_tie_lo), .ENA(spare_c00_tie_lo), .SE(spare_c00_tie_lo));

  TIELOx1_ASAP7_75t_R spare_c01_tie (.L(spare_c01_tie_lo));
  NOR2x1_ASAP7_75t_R spare_c01_nor2_0 (.A(spare_c01_tie_lo), .B(spare_c01_tie_lo));
  SDFHx1_ASAP7_75t_R spare_c01_sdfh_0 (.CLK(spare_c01_tie_lo), .D(spare_c01_tie_lo), .SE(spare_c01_tie_lo), .SI(spare_c01_tie_lo));
  SDFHx1_ASAP7_75t_R spare_c01_sdfh_1 (.CLK(), .D(spare_c01_tie_lo), .SE(spare_c01_tie_lo), .SI(spare_c01_tie_lo));
endmodule
