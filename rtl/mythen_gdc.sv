// Mythen-GDC top level
// LANES comes from GDC_LANES, which design.json's defines set for the design, its bench and the flow
module mythen_gdc #(
  parameter int LANES = `GDC_LANES
) (
  // clocks, resets and test
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 scan_en,

  // packets in
  input  logic                 pkt_valid,
  output logic                 pkt_ready,
  input  logic [63:0]          pkt_data,
  input  logic                 pkt_last,

  // pixels out
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [10*LANES-1:0]  pix_data,
  output logic [LANES-1:0]     pix_keep,
  output logic                 pix_last,

  // status
  output logic                 status_busy,
  output logic                 status_error,

  // AXI4 read address
  output logic [3:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,

  // AXI4 read data
  input  logic [3:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready
);

  localparam int OUT_DEPTH = 16;
  localparam int LANE_LATENCY = 5;

  // Ingress and fit engine
  logic                          cell_valid;
  logic [7:0]                    cell_index;
  logic [4:0]                    cell_count;
  logic                          cell_buffer;
  logic                          fit_read_enable;
  logic [3:0]                    fit_read_address;
  logic [63:0]                   fit_read_data;
  logic                          cell_done;
  logic [3:0]                    cfg_cols_m1;
  logic [3:0]                    cfg_rows_m1;
  logic [3:0]                    cfg_log2;
  logic [15:0]                   cfg_huber;

  // Fit engine and vertex table
  logic                          add_valid;
  logic                          add_ready;
  logic [7:0]                    add_index;
  logic [31:0]                   add_x;
  logic [31:0]                   add_y;
  logic                          add_idle;

  // Warp control
  logic                          vertex_read_enable;
  logic [7:0]                    vertex_read_index;
  logic [31:0]                   vertex_read_x;
  logic [31:0]                   vertex_read_y;
  logic                          swap;
  logic                          swap_done;
  logic                          clear_back;
  logic                          mesh_complete;
  logic                          warp_valid;
  logic                          warp_ready;
  logic                          warp_reuse;
  logic [11:0]                   warp_x0;
  logic [11:0]                   warp_y0;
  logic [11:0]                   warp_width_m1;
  logic [11:0]                   warp_height_m1;
  logic [39:0]                   warp_src_base;
  logic [15:0]                   warp_src_stride;
  logic [12:0]                   warp_src_width;
  logic [12:0]                   warp_src_height;

  // Coordinate generator and tile cache
  logic                          alloc_valid;
  logic                          alloc_ready;
  logic [5:0]                    alloc_slot;
  logic [39:0]                   alloc_address;
  logic [1:0]                    alloc_rotation;
  logic                          ring_clear;
  logic                          request_valid;
  logic                          request_ready;
  logic                          request_last;
  logic [LANES-1:0][7:0][7:0]    request_address;
  logic [LANES-1:0][7:0]         request_use;
  logic [LANES-1:0][5:0]         request_slot;
  logic [LANES-1:0][3:0]         request_need;
  logic [LANES-1:0][2:0]         request_rotation;
  logic [LANES-1:0][2:0][1:0]    request_row_select;
  logic [LANES-1:0][2:0]         request_sample;
  logic [LANES-1:0][2:0][1:0]    request_column_select;
  logic [LANES-1:0][3:0]         request_zero;
  logic [LANES-1:0][5:0]         request_phase_h;
  logic [LANES-1:0][5:0]         request_phase_v;
  logic [LANES-1:0]              request_keep;
  logic                          row_done;
  logic                          cache_idle;
  logic [63:0]                   row_pending;

  // Refill
  logic                          fetch_valid;
  logic                          fetch_ready;
  logic [39:0]                   fetch_address;
  logic [3:0]                    fetch_length_m1;
  logic                          fill_valid;
  logic                          fill_ready;
  logic [127:0]                  fill_data;
  logic                          fill_error;
  logic                          refill_down;
  logic                          abort;

  // Lanes and pixel output
  logic [LANES-1:0]              window_valid;
  logic [160*LANES-1:0]          window;
  logic [6*LANES-1:0]            phase_h;
  logic [6*LANES-1:0]            phase_v;
  logic [LANES-1:0]              beat_keep;
  logic [LANES-1:0]              beat_last;
  logic [LANES-1:0]              lane_valid;
  logic [10*LANES-1:0]           lane_sample;
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              flags_valid;
  logic [LANES-1:0]              flags_keep;
  logic [LANES-1:0]              flags_last;
  logic                          credit;

  // Busy and error of every unit
  logic                          fit_busy;
  logic                          fit_error;
  logic                          table_busy;
  logic                          table_error;
  logic                          coord_busy;
  logic                          coord_error;
  logic                          cache_busy;
  logic                          cache_error;
  logic                          refill_busy;
  logic                          refill_error;
  logic                          beat_busy;
  logic                          pixel_busy;
  logic                          abort_owed_one;
  logic                          abort_owed_more;
  logic                          abort_delivered;
  logic                          abort_error;

  gdc_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wake            (swap_done),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .cell_valid      (cell_valid),
    .cell_index      (cell_index),
    .cell_count      (cell_count),
    .cell_buffer     (cell_buffer),
    .fit_read_enable (fit_read_enable),
    .fit_read_address(fit_read_address),
    .fit_read_data   (fit_read_data),
    .cell_done       (cell_done),
    .cfg_cols_m1     (cfg_cols_m1),
    .cfg_rows_m1     (cfg_rows_m1),
    .cfg_log2        (cfg_log2),
    .cfg_huber       (cfg_huber),
    .clear_back      (clear_back),
    .mesh_complete   (mesh_complete),
    .swap_done       (swap_done),
    .warp_valid      (warp_valid),
    .warp_ready      (warp_ready),
    .warp_reuse      (warp_reuse),
    .warp_x0         (warp_x0),
    .warp_y0         (warp_y0),
    .warp_width_m1   (warp_width_m1),
    .warp_height_m1  (warp_height_m1),
    .warp_src_base   (warp_src_base),
    .warp_src_stride (warp_src_stride),
    .warp_src_width  (warp_src_width),
    .warp_src_height (warp_src_height),
    .unit_busy       (fit_busy | table_busy | coord_busy | cache_busy | refill_busy | (|lane_busy) | beat_busy | pixel_busy),
    .unit_error      (fit_error | table_error | coord_error | cache_error | refill_error | abort_error),
    .status_busy     (status_busy),
    .status_error    (status_error)
  );

  gdc_fit u_fit (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wake            (cell_valid),
    .busy            (fit_busy),
    .error           (fit_error),
    .cell_valid      (cell_valid),
    .cell_index      (cell_index),
    .cell_count      (cell_count),
    .cell_buffer     (cell_buffer),
    .fit_read_enable (fit_read_enable),
    .fit_read_address(fit_read_address),
    .fit_read_data   (fit_read_data),
    .cell_done       (cell_done),
    .cfg_cols_m1     (cfg_cols_m1),
    .cfg_rows_m1     (cfg_rows_m1),
    .cfg_log2        (cfg_log2),
    .cfg_huber       (cfg_huber),
    .add_valid       (add_valid),
    .add_ready       (add_ready),
    .add_index       (add_index),
    .add_x           (add_x),
    .add_y           (add_y),
    .add_idle        (add_idle)
  );

  gdc_vertex_table u_vertex_table (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wake              (add_valid | vertex_read_enable | swap | clear_back),
    .busy              (table_busy),
    .error             (table_error),
    .add_valid         (add_valid),
    .add_ready         (add_ready),
    .add_index         (add_index),
    .add_x             (add_x),
    .add_y             (add_y),
    .add_idle          (add_idle),
    .vertex_read_enable(vertex_read_enable),
    .vertex_read_index (vertex_read_index),
    .vertex_read_x     (vertex_read_x),
    .vertex_read_y     (vertex_read_y),
    .swap              (swap),
    .clear_back        (clear_back)
  );

  gdc_coord_gen #(
    .LANES(LANES)
  ) u_coord_gen (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wake              (warp_valid),
    .busy              (coord_busy),
    .error             (coord_error),
    .vertex_read_enable(vertex_read_enable),
    .vertex_read_index (vertex_read_index),
    .vertex_read_x     (vertex_read_x),
    .vertex_read_y     (vertex_read_y),
    .swap              (swap),
    .swap_done         (swap_done),
    .warp_valid        (warp_valid),
    .warp_ready        (warp_ready),
    .warp_reuse        (warp_reuse),
    .warp_x0           (warp_x0),
    .warp_y0           (warp_y0),
    .warp_width_m1     (warp_width_m1),
    .warp_height_m1    (warp_height_m1),
    .warp_src_base     (warp_src_base),
    .warp_src_stride   (warp_src_stride),
    .warp_src_width    (warp_src_width),
    .warp_src_height   (warp_src_height),
    .mesh_complete     (mesh_complete),
    .cfg_cols_m1       (cfg_cols_m1),
    .cfg_rows_m1       (cfg_rows_m1),
    .cfg_log2          (cfg_log2),
    .refill_down       (refill_down),
    .abort             (abort),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_slot        (alloc_slot),
    .alloc_address     (alloc_address),
    .alloc_rotation    (alloc_rotation),
    .ring_clear        (ring_clear),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_last      (request_last),
    .request_address   (request_address),
    .request_use       (request_use),
    .request_slot      (request_slot),
    .request_need      (request_need),
    .request_rotation  (request_rotation),
    .request_row_select(request_row_select),
    .request_sample       (request_sample),
    .request_column_select(request_column_select),
    .request_zero      (request_zero),
    .request_phase_h   (request_phase_h),
    .request_phase_v   (request_phase_v),
    .request_keep      (request_keep),
    .row_done          (row_done),
    .cache_idle        (cache_idle),
    .row_pending       (row_pending)
  );

  gdc_tile_cache #(
    .LANES    (LANES),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_tile_cache (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wake              (coord_busy | alloc_valid | request_valid | fill_valid),
    .busy              (cache_busy),
    .error             (cache_error),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_slot        (alloc_slot),
    .alloc_address     (alloc_address),
    .alloc_rotation    (alloc_rotation),
    .ring_clear        (ring_clear),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_last      (request_last),
    .request_address   (request_address),
    .request_use       (request_use),
    .request_slot      (request_slot),
    .request_need      (request_need),
    .request_rotation  (request_rotation),
    .request_row_select(request_row_select),
    .request_sample       (request_sample),
    .request_column_select(request_column_select),
    .request_zero      (request_zero),
    .request_phase_h   (request_phase_h),
    .request_phase_v   (request_phase_v),
    .request_keep      (request_keep),
    .row_done          (row_done),
    .cache_idle        (cache_idle),
    .row_pending       (row_pending),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_address     (fetch_address),
    .fetch_length_m1   (fetch_length_m1),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .refill_down       (refill_down),
    .window_valid      (window_valid),
    .window            (window),
    .phase_h           (phase_h),
    .phase_v           (phase_v),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .credit            (credit),
    .abort             (abort),
    .abort_owed_one    (abort_owed_one),
    .abort_owed_more   (abort_owed_more)
  );

  gdc_refill u_refill (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .wake           (fetch_valid),
    .busy           (refill_busy),
    .error          (refill_error),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_address  (fetch_address),
    .fetch_length_m1(fetch_length_m1),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .refill_down    (refill_down),
    .abort          (abort),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // Lanes
  // The window is registered one cycle after the cache turns busy, so the cache
  // busy opens the lane gates in time for the first window. Each lane runs on its own
  // window valid and carries its beat flags beside it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gdc_bicubic_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .wake        (cache_busy | window_valid[l]),
      .busy        (lane_busy[l]),
      .window_valid(window_valid[l]),
      .window      (window[160*l +: 160]),
      .phase_h     (phase_h[6*l +: 6]),
      .phase_v     (phase_v[6*l +: 6]),
      .lane_valid  (lane_valid[l]),
      .lane_sample (lane_sample[10*l +: 10])
    );

    gdc_beat_delay #(
      .WIDTH(2),
      .DEPTH(LANE_LATENCY)
    ) u_beat_delay (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .wake     (cache_busy),
      .in_valid (window_valid[l]),
      .in_data  ({beat_last[l], beat_keep[l]}),
      .out_valid(flags_valid[l]),
      .out_data ({flags_last[l], flags_keep[l]})
    );
  end

  assign beat_busy = |flags_valid;

  gdc_pixel_out #(
    .LANES    (LANES),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_pixel_out (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wake     (|lane_busy),
    .busy     (pixel_busy),
    .in_valid (lane_valid),
    .in_data  (lane_sample),
    .in_keep  (flags_keep),
    .in_last  (flags_last),
    .abort    (abort),
    .credit   (credit),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .pix_keep (pix_keep),
    .pix_last (pix_last),
    .abort_delivered(abort_delivered)
  );

  // An abort sets the error bit when it drops a beat that was started and not transferred,
  // also after the warp has ended in the coordinate generator.
  assign abort_error = abort_owed_more | (abort_owed_one & ~abort_delivered);

  // Check that the flags stay aligned with the lanes
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !scan_en) begin
      assert (flags_valid == lane_valid) else $error("beat flags out of step with the lanes");
    end
  end

endmodule
