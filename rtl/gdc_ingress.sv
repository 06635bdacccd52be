// Packet ingress and status
module gdc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wake,

  // packet port
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_last,

  // cells to the fit engine
  output logic         cell_valid,
  output logic [7:0]   cell_index,
  output logic [4:0]   cell_count,
  output logic         cell_buffer,
  input  logic         fit_read_enable,
  input  logic [3:0]   fit_read_address,
  output logic [63:0]  fit_read_data,
  input  logic         cell_done,
  output logic [3:0]   cfg_cols_m1,
  output logic [3:0]   cfg_rows_m1,
  output logic [3:0]   cfg_log2,
  output logic [15:0]  cfg_huber,

  // mesh and warp queue
  output logic         clear_back,
  output logic         mesh_complete,
  input  logic         swap_done,
  output logic         warp_valid,
  input  logic         warp_ready,
  output logic         warp_reuse,
  output logic [11:0]  warp_x0,
  output logic [11:0]  warp_y0,
  output logic [11:0]  warp_width_m1,
  output logic [11:0]  warp_height_m1,
  output logic [39:0]  warp_src_base,
  output logic [15:0]  warp_src_stride,
  output logic [12:0]  warp_src_width,
  output logic [12:0]  warp_src_height,

  // status
  input  logic         unit_busy,
  input  logic         unit_error,
  output logic         status_busy,
  output logic         status_error
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_CELL = 4'd2;
  localparam logic [3:0] TYPE_WARP = 4'd3;
  localparam logic [3:0] TYPE_CLEAR = 4'd4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_CELL,
    PARSE_WARP,
    PARSE_SKIP
  } parse_state_t;

  logic         gated_clk;
  logic         gate_enable;
  logic         busy_next;
  logic         work_next;

  // Input buffer of two words
  logic [64:0]  input_head_q;
  logic [64:0]  input_second_q;
  logic [1:0]   input_count_q;
  logic [1:0]   input_count_next;
  logic         input_push;
  logic         input_pop;
  logic [63:0]  word;
  logic         word_last;
  logic [3:0]   word_type;
  logic         port_at_header_q;
  logic         header_pending_q;
  logic         header_pending_next;
  logic         held_header_push;
  logic         pkt_ready_q;

  // Parser
  parse_state_t state_q;
  logic [4:0]   word_index_q;
  logic [4:0]   cell_words_q;
  logic         warp_slot_q;
  logic         stall_q;
  logic         parse_error;
  logic         clear_request;

  // Mesh bookkeeping
  logic         cfg_valid_q;
  logic [3:0]   cfg_cols_m1_q;
  logic [3:0]   cfg_rows_m1_q;
  logic [3:0]   cfg_log2_q;
  logic [15:0]  cfg_huber_q;
  logic [7:0]   cell_total_q;
  logic [7:0]   received_q;
  logic [191:0] received_map_q;
  logic [255:0] map_padded;
  logic         received_all;
  logic         received_any;
  logic         mesh_complete_q;
  logic         front_valid_q;
  logic         clear_back_q;
  logic         clear_back_set;
  logic         config_load;

  // Correspondence buffers
  logic         fill_buffer_q;
  logic         fit_buffer_q;
  logic [1:0]   buffer_count_q;
  logic [7:0]   buffer_index_q [2];
  logic [4:0]   buffer_words_q [2];
  logic [63:0]  buffer_read_data [2];
  logic         buffer_write;
  logic         buffer_commit;
  logic [7:0]   commit_index;
  logic         read_select_q;

  // Warp queue
  logic [130:0] warp_entry_q [2];
  logic         warp_head_q;
  logic [1:0]   warp_count_q;
  logic         warp_commit;
  logic         warp_reuse_ok;

  // Header decode
  logic [7:0]   header_index;
  logic [4:0]   header_count;
  logic         config_ok_now;
  logic         cell_ok_now;
  logic         config_abandons_now;
  logic [7:0]   config_total_now;
  logic         stall_now;
  logic         header_ready_q;
  logic         config_ok;
  logic         cell_ok;
  logic         config_abandons;
  logic [7:0]   config_total_q;

  // Status
  logic         status_busy_q;
  logic         status_error_q;

  // Take packet words into the input buffer
  assign input_push = pkt_valid & pkt_ready_q;
  assign input_count_next = input_count_q + {1'b0, input_push} - {1'b0, input_pop};
  assign held_header_push = input_push & port_at_header_q & ((pkt_data[63:60] == TYPE_CONFIG) | (pkt_data[63:60] == TYPE_CELL));
  assign header_pending_next = held_header_push | (header_pending_q & ~(input_pop & (state_q == PARSE_HEADER) & ((word_type == TYPE_CONFIG) | (word_type == TYPE_CELL))));

  // After a configuration or cell header the port waits until the parser has taken
  // that header, so a header held for a swap is the last word accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count_q <= 2'd0;
      port_at_header_q <= 1'b1;
      header_pending_q <= 1'b0;
      pkt_ready_q <= 1'b0;
    end else begin
      input_count_q <= input_count_next;
      if (input_push) begin
        port_at_header_q <= pkt_last;
      end
      header_pending_q <= header_pending_next;
      pkt_ready_q <= (input_count_next != 2'd2) & ~header_pending_next;
    end
  end

  // Shift the buffer so that the head word always comes straight from a register
  always_ff @(posedge clk) begin
    if (input_pop && input_count_q == 2'd2) begin
      input_head_q <= input_second_q;
    end else if (input_push && (input_count_q == 2'd0 || (input_count_q == 2'd1 && input_pop))) begin
      input_head_q <= {pkt_last, pkt_data};
    end
    if (input_push && (input_count_q == 2'd2 || (input_count_q == 2'd1 && !input_pop))) begin
      input_second_q <= {pkt_last, pkt_data};
    end
  end

  assign pkt_ready = pkt_ready_q;
  assign word = input_head_q[63:0];
  assign word_last = input_head_q[64];
  assign word_type = word[63:60];

  // Open the root gate
  // A packet whose last word has not arrived counts as work. The parser may have emptied
  // the buffer and popped its header while state_q still reads PARSE_HEADER.
  assign work_next = (input_count_next != 2'd0) | (state_q != PARSE_HEADER) | (buffer_count_q != 2'd0) | (warp_count_q != 2'd0)
                     | ~port_at_header_q;
  assign busy_next = work_next | received_all | clear_back_q | clear_back_set | mesh_complete_q;

  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | busy_next;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Decode the header at the head of the buffer
  assign header_index = word[59:52];
  assign header_count = word[51:47];
  assign config_ok_now = (word[55:52] <= 4'd11) & (word[51:48] >= 4'd4) & (word[51:48] <= 4'd8);
  assign config_total_now = ({4'd0, word[59:56]} + 8'd1) * ({4'd0, word[55:52]} + 8'd1);
  assign map_padded = {64'd0, received_map_q};
  assign cell_ok_now = cfg_valid_q & (header_count <= 5'd16) & (header_index < cell_total_q) & ~map_padded[header_index];
  assign received_all = cfg_valid_q & (received_q == cell_total_q);
  assign received_any = received_q != 8'd0;
  assign config_abandons_now = received_any & ~received_all;

  // A reuse needs a swapping warp taken before it or ahead of it in the queue
  assign warp_reuse_ok = front_valid_q | ((warp_count_q != 2'd0) & ~warp_entry_q[warp_head_q][130]) | ((warp_count_q == 2'd2) & ~warp_entry_q[~warp_head_q][130]);

  // Hold a header that cannot be taken yet
  always_comb begin
    stall_now = 1'b0;
    if ((word_type == TYPE_CONFIG || word_type == TYPE_CELL) && received_all) begin
      stall_now = 1'b1;
    end
    if (word_type == TYPE_CONFIG && config_ok_now && word_last && config_abandons_now && buffer_count_q != 2'd0) begin
      stall_now = 1'b1;
    end
    if (word_type == TYPE_CELL && buffer_count_q == 2'd2) begin
      stall_now = 1'b1;
    end
    if (word_type == TYPE_WARP && warp_count_q == 2'd2) begin
      stall_now = 1'b1;
    end
  end

  // Register the header checks before acting on them.
  // A header is taken one cycle after it reaches the head at the earliest. Between
  // the checks and the pop only cell_done and a warp pop can change the state, and
  // both only release a stall, while swap_done comes only during a stall.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      header_ready_q <= 1'b0;
    end else begin
      header_ready_q <= (state_q == PARSE_HEADER) & (input_count_q != 2'd0) & ~input_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    stall_q <= stall_now;
    config_ok <= config_ok_now;
    cell_ok <= cell_ok_now;
    config_abandons <= config_abandons_now;
    config_total_q <= config_total_now;
  end

  assign input_pop = (input_count_q != 2'd0) & ((state_q != PARSE_HEADER) | (header_ready_q & ~stall_q)) & gate_enable;

  // Parse one word
  always_comb begin
    parse_error = 1'b0;
    clear_request = 1'b0;
    buffer_write = 1'b0;
    buffer_commit = 1'b0;
    warp_commit = 1'b0;
    if (input_pop) begin
      case (state_q)
        PARSE_HEADER: begin
          case (word_type)
            TYPE_CONFIG: begin
              parse_error = ~config_ok | ~word_last | config_abandons;
            end
            TYPE_CELL: begin
              parse_error = ~cell_ok | (word_last != (header_count == 5'd0));
              buffer_commit = cell_ok & word_last & (header_count == 5'd0);
            end
            TYPE_WARP: begin
              parse_error = word_last;
            end
            TYPE_CLEAR: begin
              parse_error = ~word_last;
              clear_request = word_last;
            end
            default: begin
              parse_error = 1'b1;
            end
          endcase
        end
        PARSE_CELL: begin
          buffer_write = 1'b1;
          parse_error = word_last != (word_index_q == cell_words_q - 5'd1);
          buffer_commit = word_last & (word_index_q == cell_words_q - 5'd1);
        end
        PARSE_WARP: begin
          if (word_index_q == 5'd1) begin
            parse_error = word_last;
          end else begin
            parse_error = ~word_last | (word[28:16] == 13'd0) | (word[12:0] == 13'd0) | (word[51:48] != 4'd0) | (warp_entry_q[warp_slot_q][45:42] != 4'd0) | (warp_entry_q[warp_slot_q][130] & ~warp_reuse_ok);
            warp_commit = ~parse_error;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Advance the parser
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_q <= PARSE_HEADER;
      word_index_q <= 5'd0;
      cell_words_q <= 5'd0;
      warp_slot_q <= 1'b0;
    end else if (input_pop) begin
      case (state_q)
        PARSE_HEADER: begin
          word_index_q <= 5'd0;
          cell_words_q <= header_count;
          warp_slot_q <= warp_head_q ^ (warp_count_q != 2'd0);
          if (word_last) begin
            state_q <= PARSE_HEADER;
          end else if (word_type == TYPE_CELL && cell_ok && header_count != 5'd0) begin
            state_q <= PARSE_CELL;
          end else if (word_type == TYPE_WARP) begin
            state_q <= PARSE_WARP;
            word_index_q <= 5'd1;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_CELL: begin
          word_index_q <= word_index_q + 5'd1;
          if (word_last) begin
            state_q <= PARSE_HEADER;
          end else if (parse_error) begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_WARP: begin
          word_index_q <= word_index_q + 5'd1;
          if (word_last) begin
            state_q <= PARSE_HEADER;
          end else if (word_index_q == 5'd2) begin
            state_q <= PARSE_SKIP;
          end
        end
        default: begin
          if (word_last) begin
            state_q <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  assign commit_index = (state_q == PARSE_HEADER) ? header_index : buffer_index_q[fill_buffer_q];
  assign config_load = input_pop & (state_q == PARSE_HEADER) & (word_type == TYPE_CONFIG) & config_ok & word_last;
  assign clear_back_set = config_load & config_abandons;

  // Load the configuration and keep the map of received cells.
  // An abandoned mesh is dropped only after its buffered cells have been fitted,
  // so the back table is cleared after their last addition.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_cols_m1_q <= 4'd0;
      cfg_rows_m1_q <= 4'd0;
      cfg_log2_q <= 4'd4;
      cfg_huber_q <= 16'd0;
      cell_total_q <= 8'd0;
      received_q <= 8'd0;
      received_map_q <= '0;
      clear_back_q <= 1'b0;
      front_valid_q <= 1'b0;
    end else begin
      clear_back_q <= 1'b0;
      if (swap_done) begin
        received_q <= 8'd0;
        received_map_q <= '0;
      end
      if (warp_valid && warp_ready && !warp_reuse) begin
        front_valid_q <= 1'b1;
      end
      if (config_load) begin
        cfg_valid_q <= 1'b1;
        cfg_cols_m1_q <= word[59:56];
        cfg_rows_m1_q <= word[55:52];
        cfg_log2_q <= word[51:48];
        cfg_huber_q <= word[47:32];
        cell_total_q <= config_total_q;
        received_q <= 8'd0;
        received_map_q <= '0;
        clear_back_q <= clear_back_set;
      end
      if (buffer_commit) begin
        received_q <= received_q + 8'd1;
        received_map_q[commit_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mesh_complete_q <= 1'b0;
    end else begin
      mesh_complete_q <= received_all & (buffer_count_q == 2'd0) & ~swap_done;
    end
  end

  assign mesh_complete = mesh_complete_q;
  assign clear_back = clear_back_q;
  assign cfg_cols_m1 = cfg_cols_m1_q;
  assign cfg_rows_m1 = cfg_rows_m1_q;
  assign cfg_log2 = cfg_log2_q;
  assign cfg_huber = cfg_huber_q;

  // Queue received cells for the fit
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_buffer_q <= 1'b0;
      fit_buffer_q <= 1'b0;
      buffer_count_q <= 2'd0;
    end else begin
      if (buffer_commit) begin
        fill_buffer_q <= ~fill_buffer_q;
      end
      if (cell_done) begin
        fit_buffer_q <= ~fit_buffer_q;
      end
      buffer_count_q <= buffer_count_q + {1'b0, buffer_commit} - {1'b0, cell_done};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_pop && state_q == PARSE_HEADER && word_type == TYPE_CELL) begin
      buffer_index_q[fill_buffer_q] <= header_index;
      buffer_words_q[fill_buffer_q] <= header_count;
    end
  end

  assign cell_valid = buffer_count_q != 2'd0;
  assign cell_index = buffer_index_q[fit_buffer_q];
  assign cell_count = buffer_words_q[fit_buffer_q];
  assign cell_buffer = fit_buffer_q;

  // Correspondence buffers, one cell each
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    gdc_sram_2p64x64 u_buffer (
      .clk          (gated_clk),
      .scan_en      (scan_en),
      .read_enable  (fit_read_enable & (fit_buffer_q == 1'(b))),
      .read_address ({2'b00, fit_read_address}),
      .read_data    (buffer_read_data[b]),
      .write_enable (buffer_write & (fill_buffer_q == 1'(b))),
      .write_address({2'b00, word_index_q[3:0]}),
      .write_data   (word)
    );
  end

  always_ff @(posedge gated_clk) begin
    if (fit_read_enable) begin
      read_select_q <= fit_buffer_q;
    end
  end

  assign fit_read_data = buffer_read_data[read_select_q];

  // Queue warp commands, assembling each in the free slot as its words arrive
  always_ff @(posedge gated_clk) begin
    if (input_pop && state_q == PARSE_HEADER && word_type == TYPE_WARP) begin
      warp_entry_q[warp_head_q ^ (warp_count_q != 2'd0)][130:82] <= {word[59], word[47:0]};
    end
    if (input_pop && state_q == PARSE_WARP && word_index_q == 5'd1) begin
      warp_entry_q[warp_slot_q][81:42] <= word[39:0];
    end
    if (input_pop && state_q == PARSE_WARP && word_index_q == 5'd2) begin
      warp_entry_q[warp_slot_q][41:0] <= {word[63:48], word[28:16], word[12:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      warp_head_q <= 1'b0;
      warp_count_q <= 2'd0;
    end else begin
      if (warp_valid && warp_ready) begin
        warp_head_q <= ~warp_head_q;
      end
      warp_count_q <= warp_count_q + {1'b0, warp_commit} - {1'b0, warp_valid & warp_ready};
    end
  end

  assign warp_valid = warp_count_q != 2'd0;
  assign warp_reuse = warp_entry_q[warp_head_q][130];
  assign warp_x0 = warp_entry_q[warp_head_q][129:118];
  assign warp_y0 = warp_entry_q[warp_head_q][117:106];
  assign warp_width_m1 = warp_entry_q[warp_head_q][105:94];
  assign warp_height_m1 = warp_entry_q[warp_head_q][93:82];
  assign warp_src_base = warp_entry_q[warp_head_q][81:42];
  assign warp_src_stride = warp_entry_q[warp_head_q][41:26];
  assign warp_src_width = warp_entry_q[warp_head_q][25:13];
  assign warp_src_height = warp_entry_q[warp_head_q][12:0];

  // Keep the status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy_q <= 1'b0;
      status_error_q <= 1'b0;
    end else begin
      status_busy_q <= input_push | work_next | unit_busy;
      if (parse_error || unit_error) begin
        status_error_q <= 1'b1;
      end else if (clear_request) begin
        status_error_q <= 1'b0;
      end
    end
  end

  assign status_busy = status_busy_q;
  assign status_error = status_error_q;

  // Check the buffer and queue bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(cell_done && buffer_count_q == 2'd0)) else $error("cell_done with no cell");
      assert (!(swap_done && !mesh_complete_q)) else $error("swap_done with no complete mesh");
      assert (!(buffer_commit && buffer_count_q == 2'd2)) else $error("cell committed with both buffers full");
      assert (!(warp_commit && warp_count_q == 2'd2)) else $error("warp committed with a full queue");
    end
  end

endmodule
