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
  input  logic [LANES-1:0]    in_valid,
  input  logic [10*LANES-1:0] in_data,
  input  logic [LANES-1:0]    in_keep,
  input  logic [LANES-1:0]    in_last,
  input  logic                abort,
  output logic                credit,
  output logic                pix_valid,
  input  logic                pix_ready,
  output logic [10*LANES-1:0] pix_data,
  output logic [LANES-1:0]    pix_keep,
  output logic                pix_last,
  output logic                abort_delivered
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
  logic [LANES-1:0]        held_valid;
  logic [10*LANES-1:0]     held_data;
  logic [LANES-1:0]        held_keep;
  logic [LANES-1:0]        held_last;
  logic                    beat_valid;
  logic [10*LANES-1:0]     beat_data;
  logic [LANES-1:0]        beat_keep;
  logic                    beat_last;
  logic [10*LANES-1:0]     kept_data;
  logic [BEAT_BITS-1:0]    in_beat;
  logic [BEAT_BITS-1:0]    head_beat;
  logic [BEAT_BITS-1:0]    next_beat;

  // Root clock gate
  // The enable leaves out pix_ready so that the late port input does not reach the
  // enable flop. The gate therefore stays open one cycle longer than needed.
  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | (|in_valid) | (|held_valid) | pix_valid | holding;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  assign holding = stored != '0;
  assign busy = pix_valid | holding | (|held_valid);

  // Put the lane samples back into beats
  // A lane may deliver its sample of the next beat before a slower lane completes this
  // one, so each lane holds one sample until the beat is complete.
  assign beat_valid = &(held_valid | in_valid);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign beat_data[10*l +: 10] = held_valid[l] ? held_data[10*l +: 10] : in_data[10*l +: 10];
    assign beat_keep[l] = held_valid[l] ? held_keep[l] : in_keep[l];

    always_ff @(posedge gated_clk) begin
      if (!rst_n || abort) begin
        held_valid[l] <= 1'b0;
      end else if (beat_valid) begin
        held_valid[l] <= held_valid[l] & in_valid[l];
      end else begin
        held_valid[l] <= held_valid[l] | in_valid[l];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (in_valid[l] && (beat_valid || !held_valid[l])) begin
        held_data[10*l +: 10] <= in_data[10*l +: 10];
        held_keep[l] <= in_keep[l];
        held_last[l] <= in_last[l];
      end
    end

    // blank the lanes that carry no pixel
    assign kept_data[10*l +: 10] = beat_keep[l] ? beat_data[10*l +: 10] : 10'd0;
  end

  assign beat_last = held_valid[0] ? held_last[0] : in_last[0];
  assign in_beat = {beat_last, beat_keep, kept_data};

  // Choose the next output beat
  assign out_free = ~pix_valid | pix_ready;
  assign pop = out_free & holding;
  assign bypass = out_free & ~holding & beat_valid;
  assign push = beat_valid & ~bypass;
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
      pix_valid <= holding | beat_valid;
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

  // note a beat that leaves during an abort
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      abort_delivered <= 1'b0;
    end else begin
      abort_delivered <= pix_valid & pix_ready & abort;
    end
  end

  // Check the credit scheme and the wake contract
  always @(posedge clk) begin
    if (rst_n && !abort) begin
      assert (!(push && !pop && stored == COUNT_BITS'(STORE_DEPTH))) else $error("gdc_pixel_out: FIFO overflow");
    end
    if (rst_n && in_valid != '0) begin
      assert (gate_enable) else $error("gdc_pixel_out: in_valid while the root clock gate is closed");
    end
    if (rst_n && !abort) begin
      assert ((in_valid & held_valid) == '0 || beat_valid) else $error("gdc_pixel_out: a lane ran two beats ahead");
      assert (!beat_valid || (held_valid[0] ? held_last[0] : in_last[0]) == (held_valid[LANES-1] ? held_last[LANES-1] : in_last[LANES-1]))
        else $error("gdc_pixel_out: lanes of one beat disagree on the last flag");
    end
  end

endmodule
