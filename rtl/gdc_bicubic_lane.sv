// Bicubic filter lane
module gdc_bicubic_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wake,
  output logic         busy,
  input  logic         window_valid,
  input  logic [159:0] window,
  input  logic [5:0]   phase_h,
  input  logic [5:0]   phase_v,
  output logic         lane_valid,
  output logic [9:0]   lane_sample
);

  // Root clock gate
  logic gate_enable;
  logic gated_clk;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c7_valid;

  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | window_valid | c4_valid | c5_valid | c6_valid | c7_valid;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Valid pipeline
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      c4_valid <= window_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
      lane_valid <= c7_valid;
    end
  end

  assign busy = c4_valid | c5_valid | c6_valid | c7_valid | lane_valid;

  // C4: horizontal coefficients and tap differences
  // Each row is filtered as 256*S1 + c(1)*(S2-S1) - c(-1)*(S1-S0) - c(2)*(S1-S3), which
  // equals the four-tap sum because c(0) = 256 - c(-1) - c(1) - c(2). The centre tap
  // then needs no multiplier, and every coefficient left is non-negative.
  logic [4:0] h_weight_m1;
  logic [8:0] h_weight_p1;
  logic [4:0] h_weight_p2;

  gdc_phase_rom u_rom_h (
    .phase    (phase_h),
    .weight_m1(h_weight_m1),
    .weight_p1(h_weight_p1),
    .weight_p2(h_weight_p2)
  );

  logic [9:0]         c4_center [4];
  logic signed [10:0] c4_delta_m1 [4];
  logic signed [10:0] c4_delta_p1 [4];
  logic signed [10:0] c4_delta_p2 [4];
  logic [4:0]         c4_weight_m1;
  logic [8:0]         c4_weight_p1;
  logic [4:0]         c4_weight_p2;
  logic [5:0]         c4_phase_v;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [10:0] tap0;
    logic signed [10:0] tap1;
    logic signed [10:0] tap2;
    logic signed [10:0] tap3;

    assign tap0 = {1'b0, window[10*(4*r)   +: 10]};
    assign tap1 = {1'b0, window[10*(4*r+1) +: 10]};
    assign tap2 = {1'b0, window[10*(4*r+2) +: 10]};
    assign tap3 = {1'b0, window[10*(4*r+3) +: 10]};

    always_ff @(posedge gated_clk) begin
      if (window_valid) begin
        c4_center[r] <= window[10*(4*r+1) +: 10];
        c4_delta_m1[r] <= tap1 - tap0;
        c4_delta_p1[r] <= tap2 - tap1;
        c4_delta_p2[r] <= tap1 - tap3;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (window_valid) begin
      c4_weight_m1 <= h_weight_m1;
      c4_weight_p1 <= h_weight_p1;
      c4_weight_p2 <= h_weight_p2;
      c4_phase_v <= phase_v;
    end
  end

  // C5: horizontal products
  logic [9:0]         c5_center [4];
  logic signed [18:0] c5_near [4];
  logic signed [16:0] c5_outer [4];
  logic [5:0]         c5_phase_v;

  for (genvar r = 0; r < 4; r++) begin : g_product
    always_ff @(posedge gated_clk) begin
      if (c4_valid) begin
        c5_center[r] <= c4_center[r];
        c5_near[r] <= $signed({1'b0, c4_weight_p1}) * c4_delta_p1[r];
        c5_outer[r] <= $signed({1'b0, c4_weight_m1}) * c4_delta_m1[r] + $signed({1'b0, c4_weight_p2}) * c4_delta_p2[r];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (c4_valid) begin
      c5_phase_v <= c4_phase_v;
    end
  end

  // C6: row sums, vertical differences and coefficients
  // Every row sum carries the output rounding constant 2**15, scaled down by 256. It
  // cancels in the differences and stays in the centre row.
  logic signed [19:0] row_sum [4];

  for (genvar r = 0; r < 4; r++) begin : g_sum
    assign row_sum[r] = $signed({2'b00, c5_center[r], 8'h80}) + 20'(c5_near[r]) + 20'(c5_outer[r]);
  end

  logic [4:0] v_weight_m1;
  logic [8:0] v_weight_p1;
  logic [4:0] v_weight_p2;

  gdc_phase_rom u_rom_v (
    .phase    (c5_phase_v),
    .weight_m1(v_weight_m1),
    .weight_p1(v_weight_p1),
    .weight_p2(v_weight_p2)
  );

  logic signed [19:0] c6_center;
  logic signed [19:0] c6_delta_m1;
  logic signed [19:0] c6_delta_p1;
  logic signed [19:0] c6_delta_p2;
  logic [4:0]         c6_weight_m1;
  logic [8:0]         c6_weight_p1;
  logic [4:0]         c6_weight_p2;

  always_ff @(posedge gated_clk) begin
    if (c5_valid) begin
      c6_center <= row_sum[1];
      c6_delta_m1 <= row_sum[1] - row_sum[0];
      c6_delta_p1 <= row_sum[2] - row_sum[1];
      c6_delta_p2 <= row_sum[1] - row_sum[3];
      c6_weight_m1 <= v_weight_m1;
      c6_weight_p1 <= v_weight_p1;
      c6_weight_p2 <= v_weight_p2;
    end
  end

  // C7: vertical products
  logic signed [27:0] c7_near;
  logic signed [24:0] c7_outer;
  logic signed [19:0] c7_center;

  always_ff @(posedge gated_clk) begin
    if (c6_valid) begin
      c7_near <= $signed({1'b0, c6_weight_p1}) * c6_delta_p1;
      c7_outer <= $signed({1'b0, c6_weight_m1}) * c6_delta_m1 + $signed({1'b0, c6_weight_p2}) * c6_delta_p2;
      c7_center <= c6_center;
    end
  end

  // C8: vertical sum, round and clamp
  logic signed [27:0] total;

  assign total = $signed({c7_center, 8'h00}) + c7_near + 28'(c7_outer);

  always_ff @(posedge gated_clk) begin
    if (c7_valid) begin
      if (total[27]) begin
        lane_sample <= 10'd0;
      end else if (total[26]) begin
        lane_sample <= 10'd1023;
      end else begin
        lane_sample <= total[25:16];
      end
    end
  end

  // Check the wake contract
  always @(posedge clk) begin
    if (rst_n && window_valid) begin
      assert (gate_enable) else $error("gdc_bicubic_lane: window_valid while the root clock gate is closed");
    end
  end

endmodule
