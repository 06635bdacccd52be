// Pixel output FIFO
module gdc_pixel_out #(
  parameter int LANES = 2,
  parameter int OUT_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                wake,
  output logic                busy,
  input  logic                in_valid,
  input  logic [10*LANES-1:0] in_data,
  input  logic [LANES-1:0]    in_keep,
  input  logic                in_last,
  input  logic                abort,
  output logic                credit,
  output logic                pix_valid,
  input  logic                pix_ready,
  output logic [10*LANES-1:0] pix_data,
  output logic [LANES-1:0]    pix_keep,
  output logic                pix_last
);

  // The output register holds one beat, so the store holds OUT_DEPTH - 1.
  localparam int STORE_DEPTH = OUT_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int BEAT_BITS = 11 * LANES + 1;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(STORE_DEPTH - 1);

  logic                    gate_enable;
  logic                    gated_clk;
  logic [BEAT_BITS-1:0]    store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    holding;
  logic                    out_free;
  logic                    pop;
  logic                    bypass;
  logic                    push;
  logic [10*LANES-1:0]     kept_data;
  logic [BEAT_BITS-1:0]    in_beat;
  logic [BEAT_BITS-1:0]    head_beat;
  logic [BEAT_BITS-1:0]    next_beat;

  // Root clock gate
  // The enable leaves out pix_ready so that the late port input does not reach the
  // enable flop. The gate therefore stays open one cycle longer than needed.
  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | in_valid | pix_valid | holding;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  assign holding = stored != '0;
  assign busy = pix_valid | holding;

  // Blank the lanes that carry no pixel
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign kept_data[10*l +: 10] = in_keep[l] ? in_data[10*l +: 10] : 10'd0;
  end

  assign in_beat = {in_last, in_keep, kept_data};

  // Choose the next output beat
  assign out_free = ~pix_valid | pix_ready;
  assign pop = out_free & holding;
  assign bypass = out_free & ~holding & in_valid;
  assign push = in_valid & ~bypass;
  assign next_beat = holding ? head_beat : in_beat;

  // Read the head of the store
  // An AND-OR select over the STORE_DEPTH entries leaves no pointer value without an
  // entry, which a plain index would have when STORE_DEPTH is not a power of two.
  always_comb begin
    head_beat = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      head_beat = head_beat | (read_pointer == POINTER_BITS'(i) ? store[i] : '0);
    end
  end

  // Output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      pix_valid <= 1'b0;
    end else if (out_free) begin
      pix_valid <= holding | in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      {pix_last, pix_keep, pix_data} <= '0;
    end else if (pop || bypass) begin
      {pix_last, pix_keep, pix_data} <= next_beat;
    end
  end

  // Store
  always_ff @(posedge gated_clk) begin
    if (push) begin
      store[write_pointer] <= in_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      stored <= '0;
    end else if (push && !pop) begin
      stored <= stored + 1'b1;
    end else if (pop && !push) begin
      stored <= stored - 1'b1;
    end
  end

  // Return one credit for every beat that leaves
  // A beat that leaves while abort is 1 returns none, because the warp side sets its
  // count back to OUT_DEPTH during the abort.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pix_valid & pix_ready & ~abort;
    end
  end

  // Check the credit scheme and the wake contract
  always @(posedge clk) begin
    if (rst_n && !abort) begin
      assert (!(push && !pop && stored == COUNT_BITS'(STORE_DEPTH))) else $error("gdc_pixel_out: FIFO overflow");
    end
    if (rst_n && in_valid) begin
      assert (gate_enable) else $error("gdc_pixel_out: in_valid while the root clock gate is closed");
    end
  end

endmodule
