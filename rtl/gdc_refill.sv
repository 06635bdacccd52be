// Refill and AXI4 read master
module gdc_refill (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         wake,
  output logic         busy,
  output logic         error,

  // fetch requests from the cache
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [39:0]  fetch_address,
  input  logic [3:0]   fetch_length_m1,

  // fill beats to the cache
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  output logic         fill_error,

  output logic         refill_down,
  output logic         abort,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int REQUEST_DEPTH = 4;
  localparam int DATA_DEPTH = 8;
  localparam int OUTSTANDING_LIMIT = 224;

  // Core side state

  logic        core_gated_clk;
  logic        core_gate_enable;
  logic        core_request_q;
  logic        core_wait_q;
  logic        core_run;
  logic        fabric_ack_sync;
  logic        fabric_hold_sync;
  logic        fabric_hold_previous_q;
  logic        fabric_event_sync;
  logic        fabric_reset_sync;
  logic        fabric_pointers_clear;
  logic        error_q;

  logic [2:0]  request_write_bin_q;
  logic [2:0]  request_write_gray_q;
  logic [2:0]  request_write_bin_next;
  logic [2:0]  request_read_gray_sync;
  logic [2:0]  request_read_bin_sync;
  logic [39:0] request_entry [REQUEST_DEPTH];
  logic        request_full;
  logic        request_nonempty_core;
  logic        request_push;

  logic [3:0]  data_read_bin_q;
  logic [3:0]  data_read_gray_q;
  logic [3:0]  data_read_bin_next;
  logic [3:0]  data_write_gray_sync;
  logic        data_nonempty;
  logic        data_pop;
  logic [128:0] data_entry [DATA_DEPTH];
  logic        fill_valid_q;
  logic [127:0] fill_data_q;
  logic        fill_error_q;
  logic        fill_transfer;
  logic        core_busy_next;

  // Fabric side state
  logic        fabric_gated_clk;
  logic        fabric_gate_enable;
  logic        fabric_hold_q;
  logic        fabric_ack_q;
  logic        fabric_event_q;
  logic        core_request_sync;
  logic        core_pointers_clear;
  logic        fabric_busy_next;

  logic [2:0]  request_read_bin_q;
  logic [2:0]  request_read_gray_q;
  logic [2:0]  request_read_bin_next;
  logic [2:0]  request_write_gray_sync;
  logic        request_nonempty_fabric;
  logic        request_issue;

  logic [3:0]  data_write_bin_q;
  logic [3:0]  data_write_gray_q;
  logic [3:0]  data_write_bin_next;
  logic [3:0]  data_read_gray_sync;
  logic [3:0]  data_read_bin_sync;
  logic [3:0]  data_used_next;
  logic        data_write;

  logic        arvalid_q;
  logic [35:0] araddr_q;
  logic [3:0]  arlen_q;
  logic        rready_q;
  logic        beat_taken;
  logic [7:0]  outstanding_q;
  logic [7:0]  outstanding_next;
  logic        drained;

  // Synchronize the fabric side state into the core domain
  gdc_sync #(.WIDTH(4)) u_sync_fabric_state (
    .clk     (core_clk),
    .async_in({fabric_hold_q, fabric_ack_q, fabric_event_q, ~fabric_rst_n}),
    .sync_out({fabric_hold_sync, fabric_ack_sync, fabric_event_sync, fabric_reset_sync})
  );

  gdc_sync #(.WIDTH(3)) u_sync_request_read (
    .clk     (core_clk),
    .async_in(request_read_gray_q),
    .sync_out(request_read_gray_sync)
  );

  gdc_sync #(.WIDTH(4)) u_sync_data_write (
    .clk     (core_clk),
    .async_in(data_write_gray_q),
    .sync_out(data_write_gray_sync)
  );

  // Run the core half of the reset handshake.
  // A core reset, or any sign of a fabric reset, raises the request. The core side
  // stays down until the fabric side has acknowledged, drained and left its hold.
  // A core reset while waiting keeps waiting, because nothing was issued since the
  // acknowledge. A visible fabric reset restarts the request, which also brings
  // these flops out of an unknown state at power-up.
  always_ff @(posedge core_clk) begin
    fabric_hold_previous_q <= fabric_hold_sync;
    if (fabric_reset_sync) begin
      core_request_q <= 1'b1;
      core_wait_q <= 1'b0;
    end else if (core_request_q) begin
      if (fabric_ack_sync) begin
        core_request_q <= 1'b0;
        core_wait_q <= 1'b1;
      end
    end else if (core_wait_q) begin
      if (fabric_event_sync) begin
        core_request_q <= 1'b1;
        core_wait_q <= 1'b0;
      end else if (core_rst_n && !fabric_hold_sync && !fabric_hold_previous_q && fabric_pointers_clear) begin
        core_wait_q <= 1'b0;
      end
    end else if (!core_rst_n || fabric_event_sync) begin
      core_request_q <= 1'b1;
    end
  end

  assign core_run = ~core_request_q & ~core_wait_q;
  assign refill_down = ~core_run | fabric_event_sync | fabric_reset_sync;
  assign abort = fabric_event_sync | fabric_reset_sync;

  assign fabric_pointers_clear = (request_read_gray_sync == 3'd0) & (data_write_gray_sync == 4'd0);

  // Open the core root gate
  assign request_nonempty_core = request_write_gray_q != request_read_gray_sync;
  assign data_nonempty = data_write_gray_sync != data_read_gray_q;
  assign core_busy_next = ~core_run | request_nonempty_core | data_nonempty | fill_valid_q | request_push;

  always_ff @(posedge core_clk) begin
    core_gate_enable <= ~core_rst_n | wake | core_busy_next;
  end

  gdc_clock_gate u_core_gate (
    .clk      (core_clk),
    .enable   (core_gate_enable),
    .scan_en  (scan_en),
    .gated_clk(core_gated_clk)
  );

  // Convert the synchronized read pointer
  assign request_read_bin_sync[2] = request_read_gray_sync[2];
  assign request_read_bin_sync[1] = request_read_bin_sync[2] ^ request_read_gray_sync[1];
  assign request_read_bin_sync[0] = request_read_bin_sync[1] ^ request_read_gray_sync[0];

  // Push fetch requests
  assign request_full = (request_write_bin_q[2] != request_read_bin_sync[2]) & (request_write_bin_q[1:0] == request_read_bin_sync[1:0]);
  assign fetch_ready = core_run & ~refill_down & ~request_full & core_gate_enable;
  assign request_push = fetch_valid & fetch_ready;
  assign request_write_bin_next = request_write_bin_q + 3'd1;

  // The pointers are cleared only while waiting, when the fabric side has
  // acknowledged and no longer reads them, so their Gray codes never jump in view.
  always_ff @(posedge core_gated_clk) begin
    if (core_wait_q) begin
      request_write_bin_q <= 3'd0;
      request_write_gray_q <= 3'd0;
    end else if (request_push) begin
      request_write_bin_q <= request_write_bin_next;
      request_write_gray_q <= request_write_bin_next ^ (request_write_bin_next >> 1);
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (request_push) begin
      request_entry[request_write_bin_q[1:0]] <= {fetch_length_m1, fetch_address[39:4]};
    end
  end

  // Pop fill beats into the output register
  assign data_pop = core_run & ~refill_down & data_nonempty & (~fill_valid_q | fill_ready) & core_gate_enable;
  assign data_read_bin_next = data_read_bin_q + 4'd1;
  assign fill_transfer = fill_valid & fill_ready;

  always_ff @(posedge core_gated_clk) begin
    if (core_wait_q) begin
      data_read_bin_q <= 4'd0;
      data_read_gray_q <= 4'd0;
    end else if (data_pop) begin
      data_read_bin_q <= data_read_bin_next;
      data_read_gray_q <= data_read_bin_next ^ (data_read_bin_next >> 1);
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (!core_run || refill_down) begin
      fill_valid_q <= 1'b0;
    end else if (data_pop) begin
      fill_valid_q <= 1'b1;
    end else if (fill_ready) begin
      fill_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (data_pop) begin
      fill_data_q <= data_entry[data_read_bin_q[2:0]][127:0];
      fill_error_q <= data_entry[data_read_bin_q[2:0]][128];
    end
  end

  assign fill_valid = fill_valid_q & ~refill_down;
  assign fill_data = fill_data_q;
  assign fill_error = fill_error_q;

  // Report an error response
  always_ff @(posedge core_clk) begin
    error_q <= core_rst_n & fill_transfer & fill_error_q;
  end

  assign error = error_q;
  assign busy = core_busy_next;

  gdc_sync #(.WIDTH(1)) u_sync_core_request (
    .clk     (fabric_clk),
    .async_in(core_request_q),
    .sync_out(core_request_sync)
  );

  gdc_sync #(.WIDTH(3)) u_sync_request_write (
    .clk     (fabric_clk),
    .async_in(request_write_gray_q),
    .sync_out(request_write_gray_sync)
  );

  gdc_sync #(.WIDTH(4)) u_sync_data_read (
    .clk     (fabric_clk),
    .async_in(data_read_gray_q),
    .sync_out(data_read_gray_sync)
  );

  assign core_pointers_clear = (request_write_gray_sync == 3'd0) & (data_read_gray_sync == 4'd0);
  assign drained = (outstanding_q == 8'd0) & ~arvalid_q;

  // Run the fabric half of the reset handshake.
  // The fabric side holds while its own reset is low or the core asks. It
  // acknowledges once it sees the request, and lets go only when the request has
  // dropped, every accepted burst has drained and the core pointers read zero.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_hold_q <= 1'b1;
      fabric_ack_q <= 1'b0;
      fabric_event_q <= 1'b1;
    end else if (fabric_hold_q) begin
      if (core_request_sync) begin
        fabric_ack_q <= 1'b1;
        fabric_event_q <= 1'b0;
      end else if (fabric_ack_q && drained && core_pointers_clear) begin
        fabric_hold_q <= 1'b0;
        fabric_ack_q <= 1'b0;
      end
    end else if (core_request_sync) begin
      fabric_hold_q <= 1'b1;
      fabric_ack_q <= 1'b1;
    end
  end

  // Open the fabric root gate
  assign request_nonempty_fabric = request_write_gray_sync != request_read_gray_q;
  assign fabric_busy_next = fabric_hold_q | core_request_sync | request_nonempty_fabric | ~drained;

  always_ff @(posedge fabric_clk) begin
    fabric_gate_enable <= ~fabric_rst_n | fabric_busy_next;
  end

  gdc_clock_gate u_fabric_gate (
    .clk      (fabric_clk),
    .enable   (fabric_gate_enable),
    .scan_en  (scan_en),
    .gated_clk(fabric_gated_clk)
  );

  // Issue the next request
  assign request_issue = ~fabric_hold_q & ~core_request_sync & ~arvalid_q & request_nonempty_fabric & (outstanding_q < 8'(OUTSTANDING_LIMIT)) & fabric_gate_enable;
  assign request_read_bin_next = request_read_bin_q + 3'd1;

  always_ff @(posedge fabric_gated_clk) begin
    if (fabric_hold_q && fabric_ack_q) begin
      request_read_bin_q <= 3'd0;
      request_read_gray_q <= 3'd0;
    end else if (request_issue) begin
      request_read_bin_q <= request_read_bin_next;
      request_read_gray_q <= request_read_bin_next ^ (request_read_bin_next >> 1);
    end
  end

  // The address register keeps its value across a core reset, and axi_arvalid is
  // cleared only by the AXI port's own reset or by axi_arready.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      arvalid_q <= 1'b0;
    end else if (request_issue) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge fabric_gated_clk) begin
    if (!fabric_rst_n) begin
      araddr_q <= 36'd0;
      arlen_q <= 4'd0;
    end else if (request_issue) begin
      araddr_q <= request_entry[request_read_bin_q[1:0]][35:0];
      arlen_q <= request_entry[request_read_bin_q[1:0]][39:36];
    end
  end

  assign axi_arid = 4'd0;
  assign axi_araddr = {araddr_q, 4'd0};
  assign axi_arlen = {4'd0, arlen_q};
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arvalid = arvalid_q;

  // Count beats still owed by the interconnect
  assign beat_taken = axi_rvalid & rready_q;

  always_comb begin
    outstanding_next = outstanding_q;
    if (arvalid_q && axi_arready) begin
      outstanding_next = outstanding_next + {4'd0, arlen_q} + 8'd1;
    end
    if (beat_taken && outstanding_q != 8'd0) begin
      outstanding_next = outstanding_next - 8'd1;
    end
  end

  always_ff @(posedge fabric_gated_clk) begin
    if (!fabric_rst_n) begin
      outstanding_q <= 8'd0;
    end else begin
      outstanding_q <= outstanding_next;
    end
  end

  // Write returned beats, or drop them while holding
  assign data_write = beat_taken & ~fabric_hold_q & (outstanding_q != 8'd0) & fabric_gate_enable;
  assign data_write_bin_next = data_write_bin_q + 4'd1;

  always_ff @(posedge fabric_gated_clk) begin
    if (fabric_hold_q && fabric_ack_q) begin
      data_write_bin_q <= 4'd0;
      data_write_gray_q <= 4'd0;
    end else if (data_write) begin
      data_write_bin_q <= data_write_bin_next;
      data_write_gray_q <= data_write_bin_next ^ (data_write_bin_next >> 1);
    end
  end

  always_ff @(posedge fabric_gated_clk) begin
    if (data_write) begin
      data_entry[data_write_bin_q[2:0]] <= {axi_rresp != 2'd0, axi_rdata};
    end
  end

  // Keep axi_rready high while draining, otherwise while a slot is free
  assign data_read_bin_sync[3] = data_read_gray_sync[3];
  assign data_read_bin_sync[2] = data_read_bin_sync[3] ^ data_read_gray_sync[2];
  assign data_read_bin_sync[1] = data_read_bin_sync[2] ^ data_read_gray_sync[1];
  assign data_read_bin_sync[0] = data_read_bin_sync[1] ^ data_read_gray_sync[0];
  assign data_used_next = (data_write ? data_write_bin_next : data_write_bin_q) - data_read_bin_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      rready_q <= 1'b0;
    end else if (fabric_hold_q || core_request_sync) begin
      rready_q <= 1'b1;
    end else begin
      rready_q <= data_used_next < 4'(DATA_DEPTH);
    end
  end

  assign axi_rready = rready_q;

  // Check the handshake invariants
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && !scan_en) begin
      assert (!(data_write && data_used_next > 4'(DATA_DEPTH))) else $error("refill data FIFO overrun");
    end
  end

endmodule
