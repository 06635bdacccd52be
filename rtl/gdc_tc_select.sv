// Tile cache window select
module gdc_tc_select (
  input  logic [7:0][63:0]  bank_data,
  input  logic [2:0]        rotation,
  input  logic [2:0][1:0]   row_select,
  input  logic [2:0]        sample,
  input  logic [2:0][1:0]   column_select,
  input  logic [3:0]        row_zero,
  output logic [159:0]      window
);

  // undo the bank rotation, so that word 2d+c is word c of slot q0+d
  logic [7:0][59:0] word;

  for (genvar i = 0; i < 8; i++) begin : g_word
    assign word[i] = bank_data[3'(rotation + 3'(i))][59:0];
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [1:0]        slot_delta;
    logic [119:0]      pair;
    logic [11:0][9:0]  sample_pair;
    logic [3:0][9:0]   run;

    if (r == 0) begin : g_first
      assign slot_delta = 2'd0;
    end else begin : g_other
      assign slot_delta = row_select[r-1];
    end

    assign pair = {word[{slot_delta, 1'b1}], word[{slot_delta, 1'b0}]};
    assign sample_pair = pair;

    // take four samples from the first tap, then repeat the clamped taps
    for (genvar t = 0; t < 4; t++) begin : g_run
      assign run[t] = sample_pair[4'(sample) + 4'(t)];
    end

    assign window[10*(4*r) +: 10] = row_zero[r] ? 10'd0 : run[0];
    for (genvar t = 1; t < 4; t++) begin : g_tap
      assign window[10*(4*r+t) +: 10] = row_zero[r] ? 10'd0 : run[column_select[t-1]];
    end
  end

endmodule
