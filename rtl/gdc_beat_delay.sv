// Beat flag delay line
module gdc_beat_delay #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wake,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             gated_clk;
  logic             gate_enable;
  logic [DEPTH-1:0] stage_valid;
  logic [WIDTH-1:0] stage_data [DEPTH];

  // Open the root gate
  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | in_valid | (|stage_valid);
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Shift every cycle, as the lanes do
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_data[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      stage_data[i] <= stage_data[i-1];
    end
  end

  assign out_valid = stage_valid[DEPTH-1];
  assign out_data = stage_data[DEPTH-1];

endmodule
