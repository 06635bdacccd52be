// Scan chain beside a macro whose enable ignores scan_en
module scan_macro_enabled (clk, scan_en, scan_in, scan_out, ram_enable);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input ram_enable;
  wire q0;
  wire tie_low;
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(q0), .QN(scan_out[0]));
  fakeram_256x64 u_ram (.clk(clk), .ce_in(ram_enable), .we_in(tie_low));
endmodule
