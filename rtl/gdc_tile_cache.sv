// Tile cache
module gdc_tile_cache #(
  parameter int LANES = 2,
  parameter int OUT_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          wake,
  output logic                          busy,
  output logic                          error,

  // source row allocation from the coordinate generator
  input  logic                          alloc_valid,
  output logic                          alloc_ready,
  input  logic [5:0]                    alloc_slot,
  input  logic [39:0]                   alloc_address,
  input  logic [1:0]                    alloc_rotation,
  input  logic                          ring_clear,

  // beats from the coordinate generator
  input  logic                          request_valid,
  output logic                          request_ready,
  input  logic                          request_last,
  input  logic [LANES-1:0][7:0][7:0]    request_address,
  input  logic [LANES-1:0][7:0]         request_use,
  input  logic [LANES-1:0][5:0]         request_slot,
  input  logic [LANES-1:0][3:0]         request_need,
  input  logic [LANES-1:0][2:0]         request_rotation,
  input  logic [LANES-1:0][2:0][1:0]    request_row_select,
  input  logic [LANES-1:0][2:0]         request_sample,
  input  logic [LANES-1:0][2:0][1:0]    request_column_select,
  input  logic [LANES-1:0][3:0]         request_zero,
  input  logic [LANES-1:0][5:0]         request_phase_h,
  input  logic [LANES-1:0][5:0]         request_phase_v,
  input  logic [LANES-1:0]              request_keep,
  output logic                          row_done,
  output logic                          cache_idle,
  output logic [63:0]                   row_pending,

  // refill
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [39:0]                   fetch_address,
  output logic [3:0]                    fetch_length_m1,
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [127:0]                  fill_data,
  input  logic                          fill_error,
  input  logic                          refill_down,

  // lanes and pixel output
  output logic [LANES-1:0]              window_valid,
  output logic [160*LANES-1:0]          window,
  output logic [6*LANES-1:0]            phase_h,
  output logic [6*LANES-1:0]            phase_v,
  output logic [LANES-1:0]              beat_keep,
  output logic [LANES-1:0]              beat_last,
  input  logic                          credit,
  input  logic                          abort,
  output logic                          abort_owed_one,
  output logic                          abort_owed_more
);

  // root clock gate
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || wake || busy;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  logic flush;

  assign flush = ring_clear || abort;

  // hold three beats with their bank addresses (C0)
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][LANES-1:0][7:0][7:0]  queue_address;
  logic [ENTRIES-1:0][LANES-1:0][7:0]       queue_use;
  logic [ENTRIES-1:0][LANES-1:0][5:0]       queue_slot;
  logic [ENTRIES-1:0][LANES-1:0][3:0]       queue_need;
  logic [ENTRIES-1:0][LANES-1:0][2:0]       queue_rotation;
  logic [ENTRIES-1:0][LANES-1:0][2:0][1:0]  queue_row_select;
  logic [ENTRIES-1:0][LANES-1:0][2:0]       queue_sample;
  logic [ENTRIES-1:0][LANES-1:0][2:0][1:0]  queue_column_select;
  logic [ENTRIES-1:0][LANES-1:0][3:0]       queue_zero;
  logic [ENTRIES-1:0][LANES-1:0][5:0]       queue_phase_h;
  logic [ENTRIES-1:0][LANES-1:0][5:0]       queue_phase_v;
  logic [ENTRIES-1:0][LANES-1:0]            queue_keep;
  logic [ENTRIES-1:0]                       queue_last;
  logic [ENTRIES-1:0][LANES-1:0]            queue_miss;
  logic [1:0]                               queue_write;
  logic [1:0]                               queue_read;
  logic [1:0]                               queue_count;
  logic                                     push;
  logic                                     pop;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // accept only while the root gate is open
  assign request_ready = gate_enable && queue_count != 2'(ENTRIES);
  assign push = request_valid && request_ready;

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push && queue_write == 2'(e)) begin
        queue_address[e] <= request_address;
        queue_use[e] <= request_use;
        queue_slot[e] <= request_slot;
        queue_need[e] <= request_need;
        queue_rotation[e] <= request_rotation;
        queue_row_select[e] <= request_row_select;
        queue_sample[e] <= request_sample;
        queue_column_select[e] <= request_column_select;
        queue_zero[e] <= request_zero;
        queue_phase_h[e] <= request_phase_h;
        queue_phase_v[e] <= request_phase_v;
        queue_keep[e] <= request_keep;
        queue_last[e] <= request_last;
      end
    end
  end

  // Form both counts ahead of the C1 result, which then only selects one.
  logic [1:0] count_kept;
  logic [1:0] count_popped;

  assign count_kept = queue_count + {1'b0, push};
  assign count_popped = count_kept - 2'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= next_entry(queue_write);
      end
      if (pop) begin
        queue_read <= next_entry(queue_read);
      end
      queue_count <= pop ? count_popped : count_kept;
    end
  end

  // look up row misses a cycle ahead, per lane
  logic [63:0] row_valid;

  function automatic logic rows_missing(input logic [5:0] slot,
                                        input logic [3:0] need,
                                        input logic [63:0] valid);
    logic missing;
    missing = 1'b0;
    for (int d = 0; d < 4; d++) begin
      if (need[d] && !valid[6'(slot + 6'(d))]) begin
        missing = 1'b1;
      end
    end
    return missing;
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (push && queue_write == 2'(e)) begin
          queue_miss[e][l] <= rows_missing(request_slot[l], request_need[l], row_valid);
        end else begin
          queue_miss[e][l] <= rows_missing(queue_slot[e][l], queue_need[e][l], row_valid);
        end
      end
    end
  end

  // Each lane reads the head beat or the one behind it (lane_ahead). Its entry is also
  // kept one-hot in three equal copies, one for each half of the banks and one for the
  // miss flags and C2 fields, so that the entry multiplexer in front of the compare is a
  // single AND-OR gate driven from a lightly loaded flop.
  logic [LANES-1:0]                   lane_ahead;
  logic [LANES-1:0][1:0][ENTRIES-1:0] compare_pick;
  logic [LANES-1:0][ENTRIES-1:0]      field_pick;
  logic [LANES-1:0]                   entry_miss;
  logic [5:0]              credits;
  logic                    forced;
  logic                    head_valid;
  logic                    second_valid;
  logic                    head_started;
  logic                    credit_left;
  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0]        ready;
  logic                    head_blocked;
  logic [LANES-1:0]        may_read;
  logic [LANES-1:0]        conflict;
  logic [LANES-1:0]        go;
  logic                    beat_done;
  logic                    beat_start;
  logic [LANES-1:0][7:0][7:0] entry_address;
  logic [LANES-1:0][7:0]   entry_use;
  logic [LANES-1:0][LANES-1:0] precedes;

  assign head_valid = queue_count != 2'd0;
  assign second_valid = queue_count[1];
  assign head_started = |lane_ahead;
  assign credit_left = credits != 6'd0;

  // choose each lane's entry
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      entry_address[l] = '0;
      entry_use[l] = '0;
      entry_miss[l] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int b = 0; b < 8; b++) begin
          entry_address[l][b] = entry_address[l][b] | (queue_address[e][l][b] & {8{compare_pick[l][b / 4][e]}});
          entry_use[l][b] = entry_use[l][b] | (queue_use[e][l][b] & compare_pick[l][b / 4][e]);
        end
        entry_miss[l] = entry_miss[l] | (queue_miss[e][l] & field_pick[l][e]);
      end
      entry_valid[l] = lane_ahead[l] ? second_valid : head_valid;
      ready[l] = entry_valid[l] && !entry_miss[l] && !forced
                 && (credit_left || (!lane_ahead[l] && head_started));
    end
  end

  // A lane on the second beat may read only while every lane of the head beat can. It
  // then never runs two beats ahead, and never holds banks that the fill of a row
  // missing in the head beat needs.
  assign head_blocked = |(~lane_ahead & ~ready);
  assign may_read = ready & ~(lane_ahead & {LANES{head_blocked}});

  // order the lanes: the older beat first, then the lower lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        precedes[m][l] = m != l && (lane_ahead[m] < lane_ahead[l] || (lane_ahead[m] == lane_ahead[l] && m < l));
      end
    end
  end

  // issue the lanes that go (C1)
  // A lane on the second beat also waits while two lanes of the head beat conflict.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      conflict[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        for (int b = 0; b < 8; b++) begin
          if (precedes[m][l] && may_read[m] && entry_use[m][b] && entry_use[l][b] && entry_address[m][b] != entry_address[l][b]) begin
            conflict[l] = 1'b1;
          end
        end
        for (int n = 0; n < LANES; n++) begin
          for (int b = 0; b < 8; b++) begin
            if (lane_ahead[l] && !lane_ahead[m] && !lane_ahead[n] && m < n && may_read[m]
                && entry_use[m][b] && entry_use[n][b] && entry_address[m][b] != entry_address[n][b]) begin
              conflict[l] = 1'b1;
            end
          end
        end
      end
    end
  end

  assign go = may_read & ~conflict;

  always_comb begin
    beat_done = head_valid;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_ahead[l] && !go[l]) begin
        beat_done = 1'b0;
      end
    end
  end

  assign beat_start = |(go & ~({LANES{head_started}} & ~lane_ahead));
  assign pop = beat_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      lane_ahead <= '0;
      for (int l = 0; l < LANES; l++) begin
        compare_pick[l] <= {2{ENTRIES'(1)}};
        field_pick[l] <= ENTRIES'(1);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_ahead[l] <= beat_done ? lane_ahead[l] && go[l] : lane_ahead[l] || go[l];
        if (go[l]) begin
          compare_pick[l][0] <= {compare_pick[l][0][ENTRIES-2:0], compare_pick[l][0][ENTRIES-1]};
          compare_pick[l][1] <= {compare_pick[l][1][ENTRIES-2:0], compare_pick[l][1][ENTRIES-1]};
          field_pick[l] <= {field_pick[l][ENTRIES-2:0], field_pick[l][ENTRIES-1]};
        end
      end
    end
  end

  // mark the banks that the lanes may read
  logic [7:0]      lane_block;
  logic [7:0][7:0] lane_address;
  logic [7:0]      lane_read;

  always_comb begin
    lane_block = '0;
    lane_address = '0;
    lane_read = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < LANES; l++) begin
        logic first;
        first = may_read[l] && entry_use[l][b];
        for (int m = 0; m < LANES; m++) begin
          if (precedes[m][l] && may_read[m] && entry_use[m][b]) begin
            first = 1'b0;
          end
        end
        if (first) begin
          lane_address[b] = entry_address[l][b];
        end
        if (may_read[l] && entry_use[l][b]) begin
          lane_block[b] = 1'b1;
        end
        if (go[l] && entry_use[l][b]) begin
          lane_read[b] = 1'b1;
        end
      end
    end
  end

  // stage fills and request rows
  logic [7:0]       write_enable;
  logic [7:0][7:0]  write_address;
  logic [7:0][63:0] write_data;
  logic             fill_idle;

  logic alloc_open;

  assign alloc_ready = alloc_open && gate_enable;

  gdc_tc_fill u_fill (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .clear          (flush),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_open),
    .alloc_slot     (alloc_slot),
    .alloc_address  (alloc_address),
    .alloc_rotation (alloc_rotation),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_address  (fetch_address),
    .fetch_length_m1(fetch_length_m1),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .bank_block     (lane_block),
    .forced         (forced),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .row_valid      (row_valid),
    .row_pending    (row_pending),
    .error          (error),
    .idle           (fill_idle)
  );

  // register the bank ports (C2)
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0][63:0] bank_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= lane_read | write_enable;
      bank_write <= write_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (lane_block[b] || write_enable[b]) begin
        bank_address[b] <= lane_block[b] ? lane_address[b] : write_address[b];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    gdc_sram_sp256x64 u_bank (
      .clk       (gated_clk),
      .scan_en   (scan_en),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data(write_data[b]),
      .read_data (bank_data[b])
    );
  end

  // carry the select fields with each read
  logic [LANES-1:0]            read2;
  logic [LANES-1:0][7:0]       use2;
  logic [LANES-1:0][2:0]       rotation2;
  logic [LANES-1:0][2:0][1:0]  row_select2;
  logic [LANES-1:0][2:0]       sample2;
  logic [LANES-1:0][2:0][1:0]  column_select2;
  logic [LANES-1:0][3:0]       zero2;
  logic [LANES-1:0][5:0]       phase_h2;
  logic [LANES-1:0][5:0]       phase_v2;
  logic [LANES-1:0]            keep2;
  logic [LANES-1:0]            last2;
  logic [LANES-1:0]            read3;
  logic [LANES-1:0][2:0]       rotation3;
  logic [LANES-1:0][2:0][1:0]  row_select3;
  logic [LANES-1:0][2:0]       sample3;
  logic [LANES-1:0][2:0][1:0]  column_select3;
  logic [LANES-1:0][3:0]       zero3;
  logic [LANES-1:0][5:0]       phase_h3;
  logic [LANES-1:0][5:0]       phase_v3;
  logic [LANES-1:0]            keep3;
  logic [LANES-1:0]            last3;

  // take the head beat's last flag by comparing every entry, since the pointer has four codes
  logic head_last;

  always_comb begin
    head_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (queue_read == 2'(e)) begin
        head_last = queue_last[e];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      read2 <= '0;
      read3 <= '0;
      row_done <= 1'b0;
    end else begin
      read2 <= go;
      read3 <= read2;
      row_done <= beat_done && head_last;
    end
  end

  // Load the C2 fields every cycle, so that no enable of a register group hangs on the
  // C1 result. A lane's fields are used only in the cycle after it went.
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      use2[l] <= entry_use[l];
      for (int e = 0; e < ENTRIES; e++) begin
        if (field_pick[l][e]) begin
          rotation2[l] <= queue_rotation[e][l];
          row_select2[l] <= queue_row_select[e][l];
          sample2[l] <= queue_sample[e][l];
          column_select2[l] <= queue_column_select[e][l];
          zero2[l] <= queue_zero[e][l];
          phase_h2[l] <= queue_phase_h[e][l];
          phase_v2[l] <= queue_phase_v[e][l];
          keep2[l] <= queue_keep[e][l];
          last2[l] <= queue_last[e];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (read2[l]) begin
        rotation3[l] <= rotation2[l];
        row_select3[l] <= row_select2[l];
        sample3[l] <= sample2[l];
        column_select3[l] <= column_select2[l];
        zero3[l] <= zero2[l];
        phase_h3[l] <= phase_h2[l];
        phase_v3[l] <= phase_v2[l];
        keep3[l] <= keep2[l];
        last3[l] <= last2[l];
      end
    end
  end

  // select the windows (C3)
  logic [LANES-1:0] window_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [159:0] selected;

    gdc_tc_select u_select (
      .bank_data (bank_data),
      .rotation  (rotation3[l]),
      .row_select(row_select3[l]),
      .sample    (sample3[l]),
      .column_select(column_select3[l]),
      .row_zero  (zero3[l]),
      .window    (selected)
    );

    always_ff @(posedge gated_clk) begin
      if (read3[l]) begin
        window[160*l +: 160] <= selected;
        phase_h[6*l +: 6] <= phase_h3[l];
        phase_v[6*l +: 6] <= phase_v3[l];
        beat_keep[l] <= keep3[l];
        beat_last[l] <= last3[l];
      end
    end
  end

  // Mask the windows of the cycle in which an abort arrives, because the lanes would
  // deliver them after a short abort has already ended.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      window_ready <= '0;
    end else begin
      window_ready <= read3;
    end
  end

  assign window_valid = window_ready & {LANES{!abort && !refill_down}};

  // count output FIFO credits
  // Form both counts ahead of the C1 result, which then only selects one.
  logic [5:0] credits_kept;
  logic [5:0] credits_spent;

  assign credits_kept = credits + {5'd0, credit};
  assign credits_spent = credits_kept - 6'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || refill_down || abort) begin
      credits <= 6'(OUT_DEPTH);
    end else begin
      credits <= beat_start ? credits_spent : credits_kept;
    end
  end

  // Count the beats started but not yet transferred when an abort arrives. The count
  // is taken in the first abort cycle only, since the abort then resets the credits.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      abort_owed_one <= 1'b0;
      abort_owed_more <= 1'b0;
    end else begin
      abort_owed_one <= abort && credits_kept == 6'(OUT_DEPTH - 1);
      abort_owed_more <= abort && credits_kept < 6'(OUT_DEPTH - 1);
    end
  end

  assign cache_idle = queue_count == 2'd0 && read2 == '0 && read3 == '0 && fill_idle;
  assign busy = !cache_idle || window_ready != '0 || credits != 6'(OUT_DEPTH);

  // check each bank enable against its users
  logic [7:0] bank_user;

  always_comb begin
    bank_user = bank_write;
    for (int l = 0; l < LANES; l++) begin
      if (read2[l]) begin
        bank_user = bank_user | use2[l];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(lane_read[b] && write_enable[b])) else $error("bank %0d read and written in one cycle", b);
        assert (bank_enable[b] == bank_user[b]) else $error("bank %0d enable differs from its users", b);
      end
      assert (credits <= 6'(OUT_DEPTH)) else $error("credit count above the output FIFO depth");
      for (int l = 0; l < LANES; l++) begin
        assert ($onehot(field_pick[l]) && compare_pick[l][0] == field_pick[l] && compare_pick[l][1] == field_pick[l])
          else $error("lane %0d entry pointers disagree", l);
      end
    end
  end

endmodule
