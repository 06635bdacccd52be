// Tile cache fill
module gdc_tc_fill (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  // source rows to fetch
  input  logic                alloc_valid,
  output logic                alloc_ready,
  input  logic [5:0]          alloc_slot,
  input  logic [39:0]         alloc_address,
  input  logic [1:0]          alloc_rotation,

  // refill
  output logic                fetch_valid,
  input  logic                fetch_ready,
  output logic [39:0]         fetch_address,
  output logic [3:0]          fetch_length_m1,
  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [127:0]        fill_data,
  input  logic                fill_error,

  // bank writes
  input  logic [7:0]          bank_block,
  output logic                forced,
  output logic [7:0]          write_enable,
  output logic [7:0][7:0]     write_address,
  output logic [7:0][63:0]    write_data,

  output logic [63:0]         row_valid,
  output logic [63:0]         row_pending,
  output logic                error,
  output logic                idle
);

  localparam int ENTRIES = 4;
  localparam int OUTSTANDING = 8;

  // hold the row for its bursts
  logic        hold_valid;
  logic [5:0]  hold_slot;
  logic [39:0] hold_address;
  logic [1:0]  hold_rotation;
  logic        second_burst;
  logic [8:0]  beats_to_boundary;
  logic        split;

  assign alloc_ready = !hold_valid;
  assign beats_to_boundary = 9'd256 - {1'b0, hold_address[11:4]};
  assign split = beats_to_boundary < 9'd16;

  // queue rows in flight, in request order
  logic [5:0] outstanding_slot     [OUTSTANDING];
  logic [1:0] outstanding_rotation [OUTSTANDING];
  logic [2:0] outstanding_write;
  logic [2:0] outstanding_read;
  logic [3:0] outstanding_count;
  logic       outstanding_push;
  logic       outstanding_pop;

  assign outstanding_push = hold_valid && !fetch_valid && !second_burst && outstanding_count != 4'(OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hold_valid <= 1'b0;
      second_burst <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (alloc_valid && alloc_ready) begin
        hold_valid <= 1'b1;
        hold_slot <= alloc_slot;
        hold_address <= alloc_address;
        hold_rotation <= alloc_rotation;
      end

      // issue the row as one burst, or two at a 4 KB boundary
      if (outstanding_push) begin
        fetch_valid <= 1'b1;
        fetch_address <= hold_address;
        fetch_length_m1 <= split ? 4'(beats_to_boundary - 9'd1) : 4'd15;
      end else if (hold_valid && !fetch_valid && second_burst) begin
        fetch_valid <= 1'b1;
        fetch_address <= {hold_address[39:12] + 28'd1, 12'd0};
        fetch_length_m1 <= 4'(9'd15 - beats_to_boundary);
      end else if (fetch_valid && fetch_ready) begin
        fetch_valid <= 1'b0;
        if (split && !second_burst) begin
          second_burst <= 1'b1;
        end else begin
          second_burst <= 1'b0;
          hold_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outstanding_write <= '0;
      outstanding_read <= '0;
      outstanding_count <= '0;
    end else begin
      if (outstanding_push) begin
        outstanding_write <= outstanding_write + 3'd1;
      end
      if (outstanding_pop) begin
        outstanding_read <= outstanding_read + 3'd1;
      end
      outstanding_count <= outstanding_count + {3'd0, outstanding_push} - {3'd0, outstanding_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (outstanding_push) begin
      outstanding_slot[outstanding_write] <= hold_slot;
      outstanding_rotation[outstanding_write] <= hold_rotation;
    end
  end

  // staging buffer
  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][1:0]        entry_pending;
  logic [ENTRIES-1:0][1:0][59:0]  entry_data;
  logic [ENTRIES-1:0][5:0]        entry_slot;
  logic [ENTRIES-1:0][1:0]        entry_quarter;
  logic [ENTRIES-1:0][2:0]        entry_bank;
  logic [ENTRIES-1:0]             entry_row;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [3:0]                     receive_beat;
  logic                           receive_row;
  logic [5:0]                     row_slot [2];
  logic [5:0]                     receive_slot;
  logic [1:0]                     receive_rotation;
  logic                           receive;
  logic [1:0]                     free_entry;

  assign receive_slot = outstanding_slot[outstanding_read];
  assign receive_rotation = outstanding_rotation[outstanding_read];
  assign receive = fill_valid && fill_ready;
  assign outstanding_pop = receive && receive_beat == 4'd15;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  // pick the oldest waiting word of each bank
  logic [7:0]                     bank_pick;
  logic [7:0][1:0]                bank_entry;
  logic [ENTRIES-1:0][1:0]        written;
  logic [ENTRIES-1:0]             touched;

  always_comb begin
    bank_pick = '0;
    bank_entry = '0;
    written = '0;
    touched = '0;
    for (int b = 0; b < 8; b++) begin
      logic [ENTRIES-1:0] candidate;
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[e] = entry_valid[e] && entry_pending[e][b % 2] && entry_bank[e] == 3'(b - b % 2);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (candidate[e] && !(|(candidate & older[e]))) begin
          bank_entry[b] = 2'(e);
        end
      end
      if (|candidate && (forced || !bank_block[b])) begin
        bank_pick[b] = 1'b1;
        written[bank_entry[b]][b % 2] = 1'b1;
        touched[bank_entry[b]] = 1'b1;
      end
    end
  end

  // order entries by arrival (older[e][f] when f came first)
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      entry_pending <= '0;
      older <= '0;
      receive_beat <= '0;
      receive_row <= 1'b0;
      forced <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      logic [ENTRIES-1:0]      valid_next;
      logic [ENTRIES-1:0]      waiting_next;
      logic [ENTRIES-1:0][1:0] pending_next;
      pending_next = entry_pending & ~written;
      for (int e = 0; e < ENTRIES; e++) begin
        valid_next[e] = entry_valid[e] && (pending_next[e] != 2'b00 || touched[e]);
      end
      if (receive) begin
        valid_next[free_entry] = 1'b1;
        pending_next[free_entry] = 2'b11;
        for (int e = 0; e < ENTRIES; e++) begin
          older[free_entry][e] <= entry_valid[e] && e != 32'(free_entry);
          older[e][free_entry] <= 1'b0;
        end
        receive_beat <= receive_beat + 4'd1;
        if (receive_beat == 4'd15) begin
          receive_row <= !receive_row;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        waiting_next[e] = pending_next[e] != 2'b00;
      end
      entry_valid <= valid_next;
      entry_pending <= pending_next;
      forced <= &(valid_next & waiting_next);
      fill_ready <= !(&valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (receive) begin
      entry_data[free_entry][0] <= fill_data[59:0];
      entry_data[free_entry][1] <= fill_data[123:64];
      entry_slot[free_entry] <= receive_slot;
      entry_quarter[free_entry] <= receive_beat[3:2];
      entry_bank[free_entry] <= {2'(receive_slot[1:0] + receive_rotation + receive_beat[1:0]), 1'b0};
      entry_row[free_entry] <= receive_row;
      if (receive_beat == 4'd0) begin
        row_slot[receive_row] <= receive_slot;
      end
    end
  end

  // drive write data from the staging entry until the write lands
  logic [7:0][1:0] write_entry;

  always_ff @(posedge clk) begin
    if (bank_pick != '0) begin
      write_entry <= bank_entry;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign write_enable[b] = bank_pick[b];
    assign write_address[b] = {entry_slot[bank_entry[b]], entry_quarter[bank_entry[b]]};
    assign write_data[b] = {4'd0, entry_data[write_entry[b]][b % 2]};
  end

  // mark a row valid once all 32 words are written
  // A slot stays pending from its allocation until its row is valid. The planner does not
  // allocate a pending slot again, because the old fill would then mark the new row valid.
  logic [5:0] row_words [2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_words[0] <= '0;
      row_words[1] <= '0;
      row_valid <= '0;
      row_pending <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [5:0] words;
        words = row_words[p];
        for (int b = 0; b < 8; b++) begin
          if (bank_pick[b] && entry_row[bank_entry[b]] == 1'(p)) begin
            words = words + 6'd1;
          end
        end
        if (words == 6'd32) begin
          row_valid[row_slot[p]] <= 1'b1;
          row_pending[row_slot[p]] <= 1'b0;
          row_words[p] <= '0;
        end else begin
          row_words[p] <= words;
        end
      end
      if (alloc_valid && alloc_ready) begin
        row_valid[alloc_slot] <= 1'b0;
        row_pending[alloc_slot] <= 1'b1;
      end
    end
  end

  assign error = receive && fill_error;
  assign idle = !hold_valid && outstanding_count == 4'd0 && entry_valid == '0;

endmodule
