// Coordinate generator window address
module gdc_cg_window (
  input  logic                    clk,
  input  logic                    advance,

  input  logic [3:0]              log2,
  input  logic [12:0]             source_width,
  input  logic [12:0]             source_height,
  input  logic [63:0][9:0]        slot_base,

  input  logic signed [47:0]      position_x,
  input  logic signed [47:0]      position_y,
  input  logic                    keep,
  input  logic [12:0]             line,

  output logic [7:0][7:0]         bank_address,
  output logic [7:0]              bank_use,
  output logic [5:0]              slot,
  output logic [3:0]              slot_need,
  output logic [2:0]              rotation,
  output logic [2:0][1:0]         row_select,
  output logic [2:0]              sample,
  output logic [2:0][1:0]         column_select,
  output logic [3:0]              row_zero,
  output logic [5:0]              phase_h,
  output logic [5:0]              phase_v,
  output logic                    lane_keep,
  output logic                    clamped
);

  // round to 1/64 sample
  logic [4:0]         round_shift;
  logic signed [48:0] round_half;
  logic signed [37:0] point_x;
  logic signed [37:0] point_y;
  logic               keep1;
  logic [12:0]        line1;

  assign round_shift = {log2, 1'b0} + 5'd2;
  assign round_half = 49'sd1 <<< ({log2, 1'b0} + 5'd1);

  always_ff @(posedge clk) begin
    if (advance) begin
      point_x <= 38'((49'(position_x) + round_half) >>> round_shift);
      point_y <= 38'((49'(position_y) + round_half) >>> round_shift);
      keep1 <= keep;
      line1 <= line;
    end
  end

  // clamp tap rows to the source, then to the release line and 60 rows
  logic signed [14:0] column;
  logic signed [14:0] row;
  logic [13:0]        line_top;
  logic [12:0]        tap_row      [4];
  logic [12:0]        tap_column   [4];
  logic [3:0]         line_clamped;

  // Saturate first so that the tap arithmetic is 15 bits wide. The limits lie beyond every
  // clamp, so no tap changes.
  function automatic logic signed [14:0] saturate(input logic signed [31:0] value);
    if (value < -32'sd4) begin
      return -15'sd4;
    end else if (value > 32'sd8196) begin
      return 15'sd8196;
    end else begin
      return value[14:0];
    end
  endfunction

  function automatic logic [12:0] clamp_to(input logic signed [14:0] value, input logic [12:0] size);
    if (value < 0) begin
      return 13'd0;
    end else if (value >= $signed({2'b00, size})) begin
      return size - 13'd1;
    end else begin
      return value[12:0];
    end
  endfunction

  assign column = saturate(point_x[37:6]);
  assign row = saturate(point_y[37:6]);
  assign line_top = {1'b0, line1} + 14'd59;

  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic [12:0] source_row;

    assign source_row = clamp_to(row + 15'(t) - 15'sd1, source_height);
    assign tap_row[t] = (source_row < line1) ? line1
                        : ({1'b0, source_row} > line_top) ? line_top[12:0] : source_row;
    assign line_clamped[t] = tap_row[t] != source_row;
    assign tap_column[t] = clamp_to(column + 15'(t) - 15'sd1, source_width);
  end

  logic [5:0]      row0;
  logic [2:0][1:0] row_delta2;
  logic [12:0]     column0;
  logic [3:0][1:0] column_delta2;
  logic [5:0]      phase_h2;
  logic [5:0]      phase_v2;
  logic            keep2;
  logic            clamped2;

  always_ff @(posedge clk) begin
    if (advance) begin
      row0 <= tap_row[0][5:0];
      column0 <= tap_column[0];
      for (int t = 1; t < 4; t++) begin
        row_delta2[t-1] <= 2'(tap_row[t] - tap_row[0]);
      end
      for (int t = 0; t < 4; t++) begin
        column_delta2[t] <= 2'(tap_column[t] - tap_column[0]);
      end
      phase_h2 <= point_x[5:0];
      phase_v2 <= point_y[5:0];
      keep2 <= keep1;
      clamped2 <= keep1 && (|line_clamped);
    end
  end

  // divide the first tap column by 6
  logic [10:0]     word0;
  logic [2:0]      sample0;
  logic [10:0]     word0_3;
  logic            second_word3;
  logic [2:0]      sample3;
  logic [2:0][1:0] column_select3;
  logic [9:0]      base3 [4];
  logic [5:0]      slot3;
  logic [2:0][1:0] row_delta3;
  logic [5:0]      phase_h3;
  logic [5:0]      phase_v3;
  logic            keep3;
  logic            clamped3;

  assign word0 = 11'(({13'd0, column0} * 26'd10923) >> 16);
  assign sample0 = 3'(column0 - 13'(word0 * 11'd6));
  // read four slot bases from two groups of four
  logic [7:0][9:0] group_base;
  logic [3:0]      group;

  assign group = row0[5:2];
  for (genvar e = 0; e < 4; e++) begin : g_group
    assign group_base[e] = slot_base[{group, 2'(e)}];
    assign group_base[4+e] = slot_base[{4'(group + 4'd1), 2'(e)}];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word0_3 <= word0;
      sample3 <= sample0;
      column_select3 <= column_delta2[3:1];
      second_word3 <= {1'b0, sample0} + {2'd0, column_delta2[3]} >= 4'd6;
      base3[0] <= group_base[{1'b0, row0[1:0]}];
      for (int r = 1; r < 4; r++) begin
        base3[r] <= group_base[3'({1'b0, row0[1:0]} + {1'b0, row_delta2[r-1]})];
      end
      slot3 <= row0;
      row_delta3 <= row_delta2;
      phase_h3 <= phase_h2;
      phase_v3 <= phase_v2;
      keep3 <= keep2;
      clamped3 <= clamped2;
    end
  end

  // check the span and form the bank addresses
  logic [3:0]      zero4;
  logic [7:0][7:0] address4;
  logic [7:0]      use4;
  logic [3:0]      need4;
  logic [1:0]      delta4 [4];

  assign delta4[0] = 2'd0;
  for (genvar r = 1; r < 4; r++) begin : g_delta
    assign delta4[r] = row_delta3[r-1];
  end

  // compute the span check and addresses of every row and word
  logic [3:0][10:0]      base_word;
  logic [10:0]           last_word;
  logic [3:0][5:0]       row_slot;
  logic [3:0][1:0][2:0]  word_bank;
  logic [3:0][1:0][7:0]  word_address;

  assign last_word = word0_3 + {10'd0, second_word3};

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign base_word[r] = {base3[r], 1'b0};
    assign row_slot[r] = slot3 + {4'd0, delta4[r]};
    assign zero4[r] = word0_3 < base_word[r] || last_word > base_word[r] + 11'd31;
    for (genvar c = 0; c < 2; c++) begin : g_word
      logic [10:0] word;
      logic [10:0] word_offset;

      assign word = word0_3 + 11'(c);
      assign word_offset = word - base_word[r];
      assign word_bank[r][c] = 3'({row_slot[r], 1'b0} + 7'(word[2:0]));
      assign word_address[r][c] = {row_slot[r], word_offset[4:3]};
    end
  end

  // gather them by bank
  always_comb begin
    use4 = '0;
    address4 = '0;
    need4 = '0;
    for (int r = 0; r < 4; r++) begin
      if (keep3 && !zero4[r]) begin
        need4[delta4[r]] = 1'b1;
        for (int c = 0; c < 2; c++) begin
          if (c == 0 || second_word3) begin
            use4[word_bank[r][c]] = 1'b1;
            address4[word_bank[r][c]] = word_address[r][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      bank_address <= address4;
      bank_use <= use4;
      slot <= slot3;
      slot_need <= need4;
      rotation <= 3'({slot3, 1'b0} + 7'(word0_3[2:0]));
      row_select <= row_delta3;
      sample <= sample3;
      column_select <= column_select3;
      row_zero <= keep3 ? zero4 : 4'hf;
      phase_h <= phase_h3;
      phase_v <= phase_v3;
      lane_keep <= keep3;
      clamped <= clamped3 || (keep3 && (|zero4));
    end
  end

endmodule
