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
  output logic                          window_valid,
  output logic [160*LANES-1:0]          window,
  output logic [6*LANES-1:0]            phase_h,
  output logic [6*LANES-1:0]            phase_v,
  output logic [LANES-1:0]              beat_keep,
  output logic                          beat_last,
  input  logic                          credit,
  input  logic                          abort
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

  // hold two beats with their bank addresses (C0)
  logic [1:0][LANES-1:0][7:0][7:0]  queue_address;
  logic [1:0][LANES-1:0][7:0]       queue_use;
  logic [1:0][LANES-1:0][5:0]       queue_slot;
  logic [1:0][LANES-1:0][3:0]       queue_need;
  logic [1:0][LANES-1:0][2:0]       queue_rotation;
  logic [1:0][LANES-1:0][2:0][1:0]  queue_row_select;
  logic [1:0][LANES-1:0][2:0]       queue_sample;
  logic [1:0][LANES-1:0][2:0][1:0]  queue_column_select;
  logic [1:0][LANES-1:0][3:0]       queue_zero;
  logic [1:0][LANES-1:0][5:0]       queue_phase_h;
  logic [1:0][LANES-1:0][5:0]       queue_phase_v;
  logic [1:0][LANES-1:0]            queue_keep;
  logic [1:0]                       queue_last;
  logic [1:0]                       queue_miss;
  logic                             queue_write;
  logic                             queue_read;
  logic [1:0]                       queue_count;
  logic                             push;
  logic                             pop;

  // accept only while the root gate is open
  assign request_ready = gate_enable && queue_count != 2'd2;
  assign push = request_valid && request_ready;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_address[queue_write] <= request_address;
      queue_use[queue_write] <= request_use;
      queue_slot[queue_write] <= request_slot;
      queue_need[queue_write] <= request_need;
      queue_rotation[queue_write] <= request_rotation;
      queue_row_select[queue_write] <= request_row_select;
      queue_sample[queue_write] <= request_sample;
      queue_column_select[queue_write] <= request_column_select;
      queue_zero[queue_write] <= request_zero;
      queue_phase_h[queue_write] <= request_phase_h;
      queue_phase_v[queue_write] <= request_phase_v;
      queue_keep[queue_write] <= request_keep;
      queue_last[queue_write] <= request_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // look up row misses a cycle ahead
  logic [63:0] row_valid;

  function automatic logic rows_missing(input logic [LANES-1:0][5:0] slot,
                                        input logic [LANES-1:0][3:0] need,
                                        input logic [63:0] valid);
    logic missing;
    missing = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < 4; d++) begin
        if (need[l][d] && !valid[6'(slot[l] + 6'(d))]) begin
          missing = 1'b1;
        end
      end
    end
    return missing;
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (push && queue_write == 1'(k)) begin
        queue_miss[k] <= rows_missing(request_slot, request_need, row_valid);
      end else begin
        queue_miss[k] <= rows_missing(queue_slot[k], queue_need[k], row_valid);
      end
    end
  end

  // issue the head beat (C1)
  logic [5:0]              credits;
  logic                    forced;
  logic                    head_valid;
  logic                    hold;
  logic [LANES-1:0]        pending;
  logic [LANES-1:0]        conflict;
  logic [LANES-1:0]        go;
  logic                    beat_done;
  logic [LANES-1:0][7:0][7:0] head_address;
  logic [LANES-1:0][7:0]   head_use;

  assign head_valid = queue_count != 2'd0;
  assign head_address = queue_address[queue_read];
  assign head_use = queue_use[queue_read];
  assign hold = !head_valid || queue_miss[queue_read] || credits == 6'd0 || forced;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      conflict[l] = 1'b0;
      for (int m = 0; m < l; m++) begin
        for (int b = 0; b < 8; b++) begin
          if (pending[m] && head_use[m][b] && head_use[l][b] && head_address[m][b] != head_address[l][b]) begin
            conflict[l] = 1'b1;
          end
        end
      end
    end
  end

  assign go = pending & ~conflict & {LANES{!hold}};
  assign beat_done = !hold && !(|(pending & conflict));
  assign pop = beat_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      pending <= '1;
    end else if (beat_done) begin
      pending <= '1;
    end else begin
      pending <= pending & ~go;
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
      for (int l = LANES - 1; l >= 0; l--) begin
        if (pending[l] && head_use[l][b]) begin
          lane_address[b] = head_address[l][b];
          lane_block[b] = 1'b1;
        end
        if (go[l] && head_use[l][b]) begin
          lane_read[b] = 1'b1;
        end
      end
    end
    if (!head_valid || queue_miss[queue_read] || credits == 6'd0 || forced) begin
      lane_block = '0;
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
  logic                        done2;
  logic                        last2;
  logic [LANES-1:0]            read3;
  logic [LANES-1:0][2:0]       rotation3;
  logic [LANES-1:0][2:0][1:0]  row_select3;
  logic [LANES-1:0][2:0]       sample3;
  logic [LANES-1:0][2:0][1:0]  column_select3;
  logic [LANES-1:0][3:0]       zero3;
  logic [LANES-1:0][5:0]       phase_h3;
  logic [LANES-1:0][5:0]       phase_v3;
  logic [LANES-1:0]            keep3;
  logic                        done3;
  logic                        last3;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      read2 <= '0;
      done2 <= 1'b0;
      read3 <= '0;
      done3 <= 1'b0;
      row_done <= 1'b0;
    end else begin
      read2 <= go;
      done2 <= beat_done;
      read3 <= read2;
      done3 <= done2;
      row_done <= beat_done && queue_last[queue_read];
    end
  end

  // Load the C2 fields every cycle, so that no enable of a register group hangs on the
  // C1 result. A lane's fields are used only in the cycle after it went.
  always_ff @(posedge gated_clk) begin
    use2 <= head_use;
    rotation2 <= queue_rotation[queue_read];
    row_select2 <= queue_row_select[queue_read];
    sample2 <= queue_sample[queue_read];
    column_select2 <= queue_column_select[queue_read];
    zero2 <= queue_zero[queue_read];
    phase_h2 <= queue_phase_h[queue_read];
    phase_v2 <= queue_phase_v[queue_read];
    keep2 <= queue_keep[queue_read];
    last2 <= queue_last[queue_read];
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
      end
    end
    if (done2) begin
      last3 <= last2;
    end
  end

  // select the windows (C3)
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
      end
    end
  end

  // Mask the beat of the cycle in which an abort arrives, because the lanes would
  // deliver it after a short abort has already ended.
  logic window_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= done3;
    end
  end

  assign window_valid = window_ready && !abort && !refill_down;

  always_ff @(posedge gated_clk) begin
    if (done3) begin
      beat_last <= last3;
    end
  end

  // count output FIFO credits
  always_ff @(posedge gated_clk) begin
    if (!rst_n || refill_down || abort) begin
      credits <= 6'(OUT_DEPTH);
    end else begin
      credits <= credits + {5'd0, credit} - {5'd0, beat_done};
    end
  end

  assign cache_idle = queue_count == 2'd0 && read2 == '0 && read3 == '0 && !done2 && !done3 && fill_idle;
  assign busy = !cache_idle || window_ready || credits != 6'(OUT_DEPTH);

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
    end
  end

endmodule
