// Fit engine serial divider
module gdc_fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [63:0] numerator,
  input  logic        negative,
  input  logic [33:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] quotient,
  output logic [30:0] magnitude,
  output logic        inexact,
  output logic        sign,
  output logic [3:0]  remainder
);

  localparam logic [1:0] MODE_8 = 2'd0;
  localparam logic [1:0] MODE_24 = 2'd1;

  logic [34:0] partial;
  logic [30:0] shifter;
  logic [33:0] divisor_held;
  logic [4:0]  steps;
  logic [35:0] trial;
  logic [35:0] difference;
  logic        subtract;
  logic [34:0] first_partial;
  logic [30:0] first_shifter;
  logic [4:0]  first_steps;

  // Split the numerator into the part above the quotient and the bits below
  always_comb begin
    case (mode)
      MODE_8: begin
        first_partial = numerator[42:8];
        first_shifter = {numerator[7:0], 23'd0};
        first_steps = 5'd8;
      end
      MODE_24: begin
        first_partial = numerator[58:24];
        first_shifter = {numerator[23:0], 7'd0};
        first_steps = 5'd24;
      end
      default: begin
        first_partial = 35'(numerator[63:31]);
        first_shifter = numerator[30:0];
        first_steps = 5'd31;
      end
    endcase
  end

  // Compare and subtract one quotient bit per cycle
  assign trial = {partial, shifter[30]};
  assign difference = trial - 36'(divisor_held);
  assign subtract = ~difference[35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & (steps == 5'd1);
      if (start) begin
        busy <= 1'b1;
      end else if (busy && steps == 5'd1) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      partial <= first_partial;
      shifter <= first_shifter;
      steps <= first_steps;
      divisor_held <= divisor;
      sign <= negative;
    end else if (busy) begin
      if (subtract) begin
        partial <= difference[34:0];
      end else begin
        partial <= trial[34:0];
      end
      shifter <= {shifter[29:0], subtract};
      steps <= steps - 5'd1;
    end
  end

  // Round towards minus infinity for a negative numerator. No quotient of the fit can
  // exceed its bits, except the reciprocal of a power of two, whose steps all subtract
  // and leave the saturated quotient with a nonzero remainder, as the arithmetic asks.
  assign magnitude = shifter;
  assign inexact = |partial;

  always_comb begin
    if (!sign) begin
      quotient = {1'b0, magnitude};
    end else if (inexact) begin
      quotient = ~{1'b0, magnitude};
    end else begin
      quotient = -{1'b0, magnitude};
    end
  end

  assign remainder = partial[3:0];

endmodule
