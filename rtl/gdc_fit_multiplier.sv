// Fit engine multiplier
module gdc_fit_multiplier (
  input  logic               clk,
  input  logic               enable_partial,
  input  logic               enable_product,
  input  logic               combine,
  input  logic signed [31:0] operand_a,
  input  logic signed [16:0] factor,
  output logic signed [63:0] product
);

  logic signed [32:0] partial_high;
  logic signed [33:0] partial_low;
  logic signed [63:0] partial_sum;

  // Multiply the two halves of the first operand
  always_ff @(posedge clk) begin
    if (enable_partial) begin
      partial_high <= $signed(operand_a[31:16]) * factor;
      partial_low <= $signed({1'b0, operand_a[15:0]}) * factor;
    end
  end

  // Add the low half of a wide product to its high half
  assign partial_sum = (64'(partial_high) <<< 16) + 64'(partial_low);

  always_ff @(posedge clk) begin
    if (enable_product) begin
      if (combine) begin
        product <= (partial_sum <<< 16) + product;
      end else begin
        product <= partial_sum;
      end
    end
  end

endmodule
