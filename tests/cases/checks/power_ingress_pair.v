// Ingress buffer pair on the ungated clock
module power_ingress_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  wire i0;
  wire i1;
  wire read_clk;
  wire write_clk;
  DFFHQNx1_ASAP7_75t_R u_stage_0 (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n0), .Y(i0));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.CLK(clk), .D(i0), .QN(n1));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n1), .Y(i1));
  BUFx2_ASAP7_75t_R u_out (.A(i1), .Y(q));
  fakeregfile_64x64 \u_ingress.g_buffer[0].u_buffer.u_macro  (.rclk(clk), .wclk(clk), .ren_in(i0),
    .raddr_in(6'h00), .rdata_out(), .wen_in(i1), .waddr_in(6'h00), .wdata_in(64'h0), .wmask_in(64'h0));
  fakeregfile_64x64 \u_ingress.g_buffer[1].u_buffer.u_macro  (.rclk(clk), .wclk(clk), .ren_in(i1),
    .raddr_in(6'h00), .rdata_out(), .wen_in(i0), .waddr_in(6'h00), .wdata_in(64'h0), .wmask_in(64'h0));
  ICGx1_ASAP7_75t_R u_read_gate (.CLK(clk), .ENA(i0), .SE(1'b0), .GCLK(read_clk));
  ICGx1_ASAP7_75t_R u_write_gate (.CLK(clk), .ENA(i1), .SE(1'b0), .GCLK(write_clk));
  fakeregfile_64x64 \u_fit.u_equations.u_macro  (.rclk(read_clk), .wclk(write_clk), .ren_in(i0),
    .raddr_in(6'h00), .rdata_out(), .wen_in(i1), .waddr_in(6'h00), .wdata_in(64'h0), .wmask_in(64'h0));
endmodule
