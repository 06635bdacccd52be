// Fit engine saturating shifter
module gdc_fit_shifter (
  input  logic signed [44:0] value,
  input  logic signed [6:0]  amount,
  output logic signed [31:0] result
);

  logic signed [74:0] extended;
  logic signed [74:0] shifted;
  logic        [5:0]  distance;
  logic               fits;

  // Shift left by up to 30 and right by up to 20 as one right shift
  assign extended = {value, 30'd0};
  assign distance = 6'(7'sd30 - amount);
  assign shifted = extended >>> distance;

  // Clamp to 32 bits
  assign fits = (shifted[74:31] == {44{shifted[31]}});
  always_comb begin
    if (fits) begin
      result = shifted[31:0];
    end else if (shifted[74]) begin
      result = 32'sh8000_0000;
    end else begin
      result = 32'sh7fff_ffff;
    end
  end

endmodule
