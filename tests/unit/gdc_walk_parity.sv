// Pixel walk lane parity properties
module gdc_walk_parity_properties (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] pixel,
  input logic [6:0] segment_last
);
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Hold lane 0 to even pixels, so that bit 0 of a segment's last pixel never decides
  // whether lane 0 stays in the segment. The second property is the one that matters,
  // but only the first is inductive.
  always @* begin
    if (reset_seen) begin
      assert (pixel[0] == 1'b0);
      assert ((pixel <= {1'b0, segment_last}) == (pixel <= {1'b0, segment_last | 7'd1}));
    end
  end
endmodule

bind gdc_cg_walk gdc_walk_parity_properties u_parity (
  .clk         (clk),
  .rst_n       (rst_n),
  .pixel       (g_lane[0].pixel),
  .segment_last(queue_last[g_lane[0].same_slot])
);
