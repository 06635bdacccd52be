// Shift register with no clock gate
module power_ungated (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire i0;
  wire i1;
  wire i2;
  DFFHQNx1_ASAP7_75t_R u_stage_0 (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n0), .Y(i0));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.CLK(clk), .D(i0), .QN(n1));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n1), .Y(i1));
  DFFHQNx1_ASAP7_75t_R u_stage_2 (.CLK(clk), .D(i1), .QN(n2));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n2), .Y(i2));
  DFFHQNx1_ASAP7_75t_R u_stage_3 (.CLK(clk), .D(i2), .QN(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(q));
endmodule
