// Lost cycle probe
module gdc_loss_probe #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n
);

  localparam int CAUSES = 7;

  // one cause per cycle, first match in this order
  typedef enum int {
    ISSUED,
    STRIP_CHANGE,
    VERTEX_PASS,
    FORCED_FILL,
    ROW_MISS,
    NO_CREDIT,
    BANK_CONFLICT
  } cause_t;

  string  cause_name [CAUSES] = '{"beats issued", "strip change", "vertex pass", "forced fill",
                                  "row miss", "no output credit", "bank conflict"};
  longint count [CAUSES];
  longint window_cycles;
  int     beats_seen;
  int     rows_seen;
  bit     strip_gap;
  bit     closed;
  cause_t cause;

  // take the state of the oldest beat
  logic issued;
  logic head_valid;
  logic head_miss;
  logic head_credit;
  logic forced;
  logic row_done;
  logic strip_end;

  assign issued = u_tile_cache.beat_done;
  assign head_valid = u_tile_cache.head_valid;
  // Lanes may be a beat apart in the tile cache since 2.0, and only the lanes still on the
  // head beat count. GDC_LOSS_LEVEL reads the tile cache of 1.0.1, whose lanes move together.
`ifdef GDC_LOSS_LEVEL
  assign head_miss = u_tile_cache.queue_miss[u_tile_cache.queue_read];
  assign head_credit = u_tile_cache.credits != 6'd0;
`else
  assign head_miss = |(u_tile_cache.queue_miss[u_tile_cache.queue_read] & ~u_tile_cache.lane_ahead);
  assign head_credit = u_tile_cache.credits != 6'd0 || u_tile_cache.head_started;
`endif
  assign forced = u_tile_cache.forced;
  assign row_done = u_tile_cache.row_done;
  assign strip_end = row_done && (rows_seen + 1) % (int'(u_coord_gen.region_height_m1) + 1) == 0;

  always_comb begin
    if (issued) begin
      cause = ISSUED;
    end else if (strip_gap || strip_end) begin
      cause = STRIP_CHANGE;
    end else if (!head_valid) begin
      cause = VERTEX_PASS;
    end else if (forced) begin
      cause = FORCED_FILL;
    end else if (head_miss) begin
      cause = ROW_MISS;
    end else if (!head_credit) begin
      cause = NO_CREDIT;
    end else begin
      cause = BANK_CONFLICT;
    end
  end

  // count from the first beat of the first warp to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_seen <= 0;
      rows_seen <= 0;
      strip_gap <= 1'b0;
      closed <= 1'b0;
      window_cycles <= 0;
      for (int c = 0; c < CAUSES; c++) begin
        count[c] <= 0;
      end
    end else if (!closed) begin
      if (beats_seen > 0 || issued) begin
        count[cause] <= count[cause] + 1;
        window_cycles <= window_cycles + 1;
      end
      if (row_done) begin
        rows_seen <= rows_seen + 1;
      end
      if (strip_end) begin
        strip_gap <= 1'b1;
      end else if (issued) begin
        strip_gap <= 1'b0;
      end
      if (issued) begin
        beats_seen <= beats_seen + 1;
        if (beats_seen + 1 == mythen_gdc_tb.warp_a_beats) begin
          closed <= 1'b1;
        end
      end
    end
  end

  // print the table at the end of the run
  final begin
    if (mythen_gdc_tb.measure_rate) begin
      if (!closed) begin
        $display("LOSS incomplete: %0d of %0d beats seen", beats_seen, mythen_gdc_tb.warp_a_beats);
      end else begin
        $display("LOSS test %s, LANES %0d, %0d cycles, %0d beats", mythen_gdc_tb.test_name, LANES, window_cycles, beats_seen);
        for (int c = 0; c < CAUSES; c++) begin
          $display("LOSS %-18s %7d  %5.1f%%", cause_name[c], count[c], 100.0 * real'(count[c]) / real'(window_cycles));
        end
      end
    end
  end

endmodule

bind mythen_gdc gdc_loss_probe #(.LANES(LANES)) u_loss_probe (
  .clk  (core_clk),
  .rst_n(core_rst_n)
);
