// Vertex table macros on the ungated clock
module power_macro_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  wire i0;
  wire i1;
  wire gclk;
  DFFHQNx1_ASAP7_75t_R u_stage_0 (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n0), .Y(i0));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.CLK(clk), .D(i0), .QN(n1));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n1), .Y(i1));
  BUFx2_ASAP7_75t_R u_out (.A(i1), .Y(q));
  fakeram_256x64 \u_vertex_table.g_table[0].u_table.u_macro  (.clk(clk), .ce_in(i0), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(64'h0), .rd_out());
  fakeram_256x64 \u_vertex_table.g_table[1].u_table.u_macro  (.clk(clk), .ce_in(i1), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(64'h0), .rd_out());
  ICGx1_ASAP7_75t_R u_bank_gate (.CLK(clk), .ENA(i0), .SE(1'b0), .GCLK(gclk));
  fakeram_256x64 \u_tile_cache.g_bank[0].u_bank.u_macro  (.clk(gclk), .ce_in(i0), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(64'h0), .rd_out());
endmodule
