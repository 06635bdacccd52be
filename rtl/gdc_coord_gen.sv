// Coordinate generator
module gdc_coord_gen #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          wake,
  output logic                          busy,
  output logic                          error,

  // front vertex table
  output logic                          vertex_read_enable,
  output logic [7:0]                    vertex_read_index,
  input  logic [31:0]                   vertex_read_x,
  input  logic [31:0]                   vertex_read_y,
  output logic                          swap,
  output logic                          swap_done,

  // warp queue head and back mesh
  input  logic                          warp_valid,
  output logic                          warp_ready,
  input  logic                          warp_reuse,
  input  logic [11:0]                   warp_x0,
  input  logic [11:0]                   warp_y0,
  input  logic [11:0]                   warp_width_m1,
  input  logic [11:0]                   warp_height_m1,
  input  logic [39:0]                   warp_src_base,
  input  logic [15:0]                   warp_src_stride,
  input  logic [12:0]                   warp_src_width,
  input  logic [12:0]                   warp_src_height,
  input  logic                          mesh_complete,
  input  logic [3:0]                    cfg_cols_m1,
  input  logic [3:0]                    cfg_rows_m1,
  input  logic [3:0]                    cfg_log2,

  // refill state
  input  logic                          refill_down,
  input  logic                          abort,

  // source row allocation to the tile cache
  output logic                          alloc_valid,
  input  logic                          alloc_ready,
  output logic [5:0]                    alloc_slot,
  output logic [39:0]                   alloc_address,
  output logic [1:0]                    alloc_rotation,
  output logic                          ring_clear,

  // beats to the tile cache
  output logic                          request_valid,
  input  logic                          request_ready,
  output logic                          request_last,
  output logic [LANES-1:0][7:0][7:0]    request_address,
  output logic [LANES-1:0][7:0]         request_use,
  output logic [LANES-1:0][5:0]         request_slot,
  output logic [LANES-1:0][3:0]         request_need,
  output logic [LANES-1:0][2:0]         request_rotation,
  output logic [LANES-1:0][2:0][1:0]    request_row_select,
  output logic [LANES-1:0][2:0]         request_sample,
  output logic [LANES-1:0][2:0][1:0]    request_column_select,
  output logic [LANES-1:0][3:0]         request_zero,
  output logic [LANES-1:0][5:0]         request_phase_h,
  output logic [LANES-1:0][5:0]         request_phase_v,
  output logic [LANES-1:0]              request_keep,
  input  logic                          row_done,
  input  logic                          cache_idle,
  input  logic [63:0]                   row_pending
);

  // root clock gate
  logic gate_enable;
  logic gated_clk;
  logic busy_next;

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || wake || busy_next;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // warp control
  typedef enum logic [2:0] {
    WARP_IDLE,
    WARP_CLEAR,
    WARP_START,
    WARP_RUN,
    WARP_ABORT
  } warp_state_t;

  warp_state_t warp_state;
  warp_state_t warp_state_next;
  logic        front_valid;
  logic [3:0]  mesh_cols_m1;
  logic [3:0]  mesh_rows_m1;
  logic [3:0]  mesh_log2;
  logic [11:0] region_x0;
  logic [11:0] region_y0;
  logic [11:0] region_width_m1;
  logic [11:0] region_height_m1;
  logic [39:0] source_base;
  logic [15:0] source_stride;
  logic [12:0] source_width;
  logic [12:0] source_height;

  // check the region against its mesh
  logic [3:0]  check_cols_m1;
  logic [3:0]  check_rows_m1;
  logic [3:0]  check_log2;
  logic [12:0] mesh_width;
  logic [12:0] mesh_height;
  logic        region_inside;
  logic        command_seen;
  logic        command_usable;
  logic        accept;
  logic        drop;

  assign check_cols_m1 = warp_reuse ? mesh_cols_m1 : cfg_cols_m1;
  assign check_rows_m1 = warp_reuse ? mesh_rows_m1 : cfg_rows_m1;
  assign check_log2 = warp_reuse ? mesh_log2 : cfg_log2;
  assign mesh_width = 13'({1'b0, check_cols_m1} + 5'd1) << check_log2;
  assign mesh_height = 13'({1'b0, check_rows_m1} + 5'd1) << check_log2;
  assign region_inside = {1'b0, warp_x0} + {1'b0, warp_width_m1} < mesh_width
                         && {1'b0, warp_y0} + {1'b0, warp_height_m1} < mesh_height;

  // Check the region a cycle before the command is taken, to keep the compare off the
  // accept path. The command holds its fields until it is taken.
  logic region_checked;
  logic region_fits;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      region_checked <= 1'b0;
    end else begin
      region_checked <= warp_state == WARP_IDLE && warp_valid && !warp_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    region_fits <= region_inside;
  end

  assign command_seen = gate_enable && warp_state == WARP_IDLE && warp_valid && region_checked
                        && !refill_down && !abort && (warp_reuse || mesh_complete);
  assign command_usable = region_fits && (!warp_reuse || front_valid);
  assign accept = command_seen && command_usable;
  assign drop = command_seen && !command_usable;
  assign warp_ready = command_seen;

  // Swap for every command without reuse, also one dropped for its region, so that the
  // closed mesh never holds back the packet port.
  assign swap = command_seen && !warp_reuse;
  assign swap_done = swap;

  logic finished;
  logic abort_event;
  logic planner_done;
  logic walk_done;
  logic mesh_idle;
  logic pipeline_empty;
  logic start;
  logic clear;

  assign abort_event = warp_state != WARP_IDLE && warp_state != WARP_ABORT && (abort || refill_down);
  assign finished = warp_state == WARP_RUN && planner_done && walk_done && mesh_idle && pipeline_empty && cache_idle;
  assign start = warp_state == WARP_START && !abort_event;
  assign clear = warp_state == WARP_CLEAR || abort_event;
  assign ring_clear = clear;

  always_comb begin
    warp_state_next = warp_state;
    case (warp_state)
      WARP_IDLE: begin
        if (accept) begin
          warp_state_next = WARP_CLEAR;
        end
      end
      WARP_CLEAR: begin
        warp_state_next = WARP_START;
      end
      WARP_START: begin
        warp_state_next = WARP_RUN;
      end
      WARP_RUN: begin
        if (finished) begin
          warp_state_next = WARP_IDLE;
        end
      end
      default: begin
        if (!refill_down && !abort) begin
          warp_state_next = WARP_IDLE;
        end
      end
    endcase
    if (abort_event) begin
      warp_state_next = WARP_ABORT;
    end
  end

  logic error_next;

  assign busy_next = warp_state_next != WARP_IDLE || error_next;
  assign busy = warp_state != WARP_IDLE;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      warp_state <= WARP_IDLE;
      front_valid <= 1'b0;
    end else begin
      warp_state <= warp_state_next;
      if (swap) begin
        front_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (swap) begin
      mesh_cols_m1 <= cfg_cols_m1;
      mesh_rows_m1 <= cfg_rows_m1;
      mesh_log2 <= cfg_log2;
    end
    if (accept) begin
      region_x0 <= warp_x0;
      region_y0 <= warp_y0;
      region_width_m1 <= warp_width_m1;
      region_height_m1 <= warp_height_m1;
      source_base <= warp_src_base;
      source_stride <= warp_src_stride;
      source_width <= warp_src_width;
      source_height <= warp_src_height;
    end
  end

  // run cell passes over the front mesh
  logic               pass_valid;
  logic               pass_planner;
  logic               pass_row_last;
  logic signed [47:0] pass_start_x;
  logic signed [47:0] pass_start_y;
  logic signed [47:0] pass_end_x;
  logic signed [47:0] pass_end_y;
  logic signed [40:0] pass_delta_x;
  logic signed [40:0] pass_delta_y;
  logic [6:0]         pass_first;
  logic [6:0]         pass_last;
  logic [2:0]         segment_count;
  logic [1:0]         footprint_count;
  logic               footprint_pushed;

  gdc_cg_mesh u_mesh (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .start             (start),
    .mesh_cols_m1      (mesh_cols_m1),
    .mesh_rows_m1      (mesh_rows_m1),
    .log2              (mesh_log2),
    .region_x0         (region_x0),
    .region_y0         (region_y0),
    .region_width_m1   (region_width_m1),
    .region_height_m1  (region_height_m1),
    .vertex_read_enable(vertex_read_enable),
    .vertex_read_index (vertex_read_index),
    .vertex_read_x     (vertex_read_x),
    .vertex_read_y     (vertex_read_y),
    .segment_count     (segment_count),
    .footprint_count   (footprint_count),
    .footprint_pushed  (footprint_pushed),
    .out_valid         (pass_valid),
    .out_planner       (pass_planner),
    .out_row_last      (pass_row_last),
    .out_start_x       (pass_start_x),
    .out_start_y       (pass_start_y),
    .out_end_x         (pass_end_x),
    .out_end_y         (pass_end_y),
    .out_delta_x       (pass_delta_x),
    .out_delta_y       (pass_delta_y),
    .out_first         (pass_first),
    .out_last          (pass_last),
    .idle              (mesh_idle)
  );

  // plan rows one row ahead
  logic             record_valid;
  logic [12:0]      record_line;
  logic             record_take;
  logic [63:0][9:0] slot_base;

  gdc_cg_planner u_planner (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .start            (start),
    .log2             (mesh_log2),
    .region_width_m1  (region_width_m1),
    .region_height_m1 (region_height_m1),
    .source_base      (source_base),
    .source_stride    (source_stride),
    .source_width     (source_width),
    .source_height    (source_height),
    .point_valid      (pass_valid && pass_planner),
    .point_row_last   (pass_row_last),
    .point_start_x    (pass_start_x),
    .point_start_y    (pass_start_y),
    .point_end_x      (pass_end_x),
    .point_end_y      (pass_end_y),
    .footprint_count  (footprint_count),
    .footprint_pushed (footprint_pushed),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .alloc_address    (alloc_address),
    .alloc_rotation   (alloc_rotation),
    .record_valid     (record_valid),
    .record_line      (record_line),
    .record_take      (record_take),
    .row_done         (row_done),
    .row_pending      (row_pending),
    .slot_base        (slot_base),
    .done             (planner_done)
  );

  // pixel walk
  logic                           walk_valid;
  logic signed [LANES-1:0][47:0]  walk_x;
  logic signed [LANES-1:0][47:0]  walk_y;
  logic [LANES-1:0]               walk_keep;
  logic                           walk_last;
  logic [12:0]                    walk_line;
  logic                           advance;

  assign advance = request_ready;

  gdc_cg_walk #(
    .LANES(LANES)
  ) u_walk (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .start            (start),
    .region_width_m1  (region_width_m1),
    .region_height_m1 (region_height_m1),
    .segment_valid    (pass_valid && !pass_planner),
    .segment_start_x  (pass_start_x),
    .segment_start_y  (pass_start_y),
    .segment_delta_x  (pass_delta_x),
    .segment_delta_y  (pass_delta_y),
    .segment_first    (pass_first),
    .segment_last     (pass_last),
    .segment_count    (segment_count),
    .record_valid     (record_valid),
    .record_line      (record_line),
    .record_take      (record_take),
    .advance          (advance),
    .beat_valid       (walk_valid),
    .beat_position_x  (walk_x),
    .beat_position_y  (walk_y),
    .beat_keep        (walk_keep),
    .beat_last        (walk_last),
    .beat_line        (walk_line),
    .done             (walk_done)
  );

  // form window addresses, four stages behind the walk
  logic [4:1]       stage_valid;
  logic [4:1]       stage_last;
  logic [LANES-1:0] lane_clamped;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:1], walk_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      stage_last <= {stage_last[3:1], walk_last};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_window
    gdc_cg_window u_window (
      .clk          (gated_clk),
      .advance      (advance),
      .log2         (mesh_log2),
      .source_width (source_width),
      .source_height(source_height),
      .slot_base    (slot_base),
      .position_x   (walk_x[l]),
      .position_y   (walk_y[l]),
      .keep         (walk_keep[l]),
      .line         (walk_line),
      .bank_address (request_address[l]),
      .bank_use     (request_use[l]),
      .slot         (request_slot[l]),
      .slot_need    (request_need[l]),
      .rotation     (request_rotation[l]),
      .row_select   (request_row_select[l]),
      .sample       (request_sample[l]),
      .column_select(request_column_select[l]),
      .row_zero     (request_zero[l]),
      .phase_h      (request_phase_h[l]),
      .phase_v      (request_phase_v[l]),
      .lane_keep    (request_keep[l]),
      .clamped      (lane_clamped[l])
    );
  end

  assign request_valid = stage_valid[4];
  assign request_last = stage_last[4];
  assign pipeline_empty = !walk_valid && stage_valid == '0;

  // pulse error events
  assign error_next = drop || abort_event || (request_valid && request_ready && (|lane_clamped));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= error_next;
    end
  end

endmodule
