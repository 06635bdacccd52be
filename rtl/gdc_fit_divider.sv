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
  logic [1:0]  mode_held;
  logic        saturated;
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
      mode_held <= mode;
      sign <= negative;
      saturated <= (first_partial >= 35'(divisor));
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

  // Saturate, then round towards minus infinity for a negative numerator
  always_comb begin
    magnitude = saturated ? 31'h7fff_ffff : shifter;
    if (mode_held == MODE_8) begin
      magnitude = saturated ? 31'h0000_00ff : {23'd0, shifter[7:0]};
    end else if (mode_held == MODE_24) begin
      magnitude = saturated ? 31'h00ff_ffff : {7'd0, shifter[23:0]};
    end
    inexact = saturated | (|partial);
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
