// Coordinate generator row planner, as before the narrower window select
module gdc_cg_planner (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                start,

  // warp geometry
  input  logic [3:0]          log2,
  input  logic [11:0]         region_width_m1,
  input  logic [11:0]         region_height_m1,
  input  logic [39:0]         source_base,
  input  logic [15:0]         source_stride,
  input  logic [12:0]         source_width,
  input  logic [12:0]         source_height,

  // cell end points from the planner pass
  input  logic                point_valid,
  input  logic                point_row_last,
  input  logic signed [47:0]  point_start_x,
  input  logic signed [47:0]  point_start_y,
  input  logic signed [47:0]  point_end_x,
  input  logic signed [47:0]  point_end_y,
  output logic [1:0]          footprint_count,
  output logic                footprint_pushed,

  // source row allocation
  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [5:0]          alloc_slot,
  output logic [39:0]         alloc_address,
  output logic [1:0]          alloc_rotation,

  // release line per output row, in walk order
  output logic                record_valid,
  output logic [12:0]         record_line,
  input  logic                record_take,

  // output rows whose reads have all issued
  input  logic                row_done,

  // slots whose fill is still outstanding
  input  logic [63:0]         row_pending,

  output logic [63:0][9:0]    slot_base,
  output logic                done
);

  localparam int RECORD_DEPTH = 4;
  localparam int RELEASE_DEPTH = 4;

  // round end points to sample positions
  logic [4:0]         round_shift;
  logic signed [48:0] round_half;

  assign round_shift = {log2, 1'b0} + 5'd8;
  assign round_half = 49'sd1 <<< ({log2, 1'b0} + 5'd1);

  // take the start point, then the end point of each segment
  logic               point_second;
  logic               point_row_last_held;
  logic signed [47:0] held_end_x;
  logic signed [47:0] held_end_y;
  logic               round_input;
  logic signed [47:0] round_x;
  logic signed [47:0] round_y;

  assign round_input = point_valid || point_second;
  assign round_x = point_second ? held_end_x : point_start_x;
  assign round_y = point_second ? held_end_y : point_start_y;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      point_second <= 1'b0;
    end else begin
      point_second <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      held_end_x <= point_end_x;
      held_end_y <= point_end_y;
      point_row_last_held <= point_row_last;
    end
  end

  logic               round_valid;
  logic               round_row_last;
  logic signed [32:0] start_column;
  logic signed [32:0] start_row;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      round_valid <= 1'b0;
      round_row_last <= 1'b0;
    end else begin
      round_valid <= round_input;
      round_row_last <= point_second && point_row_last_held;
    end
  end

  always_ff @(posedge clk) begin
    if (round_input) begin
      start_column <= 33'((49'(round_x) + round_half) >>> round_shift);
      start_row <= 33'((49'(round_y) + round_half) >>> round_shift);
    end
  end

  // track the extremes over the row
  logic               accumulate_open;
  logic signed [32:0] least_row;
  logic signed [32:0] greatest_row;
  logic signed [32:0] least_column;
  logic signed [32:0] point_least_row;
  logic signed [32:0] point_greatest_row;
  logic signed [32:0] point_least_column;
  logic signed [32:0] row_least_row;
  logic signed [32:0] row_greatest_row;
  logic signed [32:0] row_least_column;

  assign point_least_row = start_row;
  assign point_greatest_row = start_row;
  assign point_least_column = start_column;
  assign row_least_row = (accumulate_open && least_row < point_least_row) ? least_row : point_least_row;
  assign row_greatest_row = (accumulate_open && greatest_row > point_greatest_row) ? greatest_row : point_greatest_row;
  assign row_least_column = (accumulate_open && least_column < point_least_column) ? least_column : point_least_column;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulate_open <= 1'b0;
    end else if (round_valid) begin
      accumulate_open <= !round_row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      least_row <= row_least_row;
      greatest_row <= row_greatest_row;
      least_column <= row_least_column;
    end
  end

  // clamp the footprint to the source
  logic               extreme_valid;
  logic signed [32:0] top_raw;
  logic signed [32:0] bottom_raw;
  logic signed [32:0] left_raw;
  logic [12:0]        top_clamped;
  logic [12:0]        bottom_clamped;
  logic [12:0]        left_clamped;

  assign top_raw = least_row - 33'sd1;
  assign bottom_raw = greatest_row + 33'sd2;
  assign left_raw = least_column - 33'sd1;

  function automatic logic [12:0] clamp_to(input logic signed [32:0] value, input logic [12:0] size);
    if (value < 0) begin
      return 13'd0;
    end else if (value >= 33'(size)) begin
      return size - 13'd1;
    end else begin
      return value[12:0];
    end
  endfunction

  assign top_clamped = clamp_to(top_raw, source_height);
  assign bottom_clamped = clamp_to(bottom_raw, source_height);
  assign left_clamped = clamp_to(left_raw, source_width);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      extreme_valid <= 1'b0;
    end else begin
      extreme_valid <= round_valid && round_row_last;
    end
  end

  // queue footprints
  logic [12:0] footprint_top    [2];
  logic [12:0] footprint_bottom [2];
  logic [12:0] footprint_left   [2];
  logic        footprint_write;
  logic        footprint_read;
  logic        footprint_take;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      footprint_count <= '0;
      footprint_write <= 1'b0;
      footprint_read <= 1'b0;
    end else begin
      footprint_count <= footprint_count + {1'b0, extreme_valid} - {1'b0, footprint_take};
      if (extreme_valid) begin
        footprint_write <= !footprint_write;
      end
      if (footprint_take) begin
        footprint_read <= !footprint_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extreme_valid) begin
      footprint_top[footprint_write] <= top_clamped;
      footprint_bottom[footprint_write] <= bottom_clamped;
      footprint_left[footprint_write] <= left_clamped;
    end
  end

  assign footprint_pushed = extreme_valid;

  // find the base column of the rows taken
  logic [12:0] left_margin;
  logic [9:0]  left_base;
  logic [12:0] width_margin;
  logic [9:0]  top_base;
  logic [9:0]  row_base;

  assign left_margin = (footprint_left[footprint_read] > 13'd24) ? footprint_left[footprint_read] - 13'd24 : 13'd0;
  assign left_base = 10'(({13'd0, left_margin} * 26'd5462) >> 16);
  assign width_margin = (source_width > 13'd192) ? source_width - 13'd192 : 13'd0;
  assign top_base = 10'((({13'd0, width_margin} + 26'd11) * 26'd5462) >> 16);
  assign row_base = (left_base < top_base) ? left_base : top_base;

  // allocate rows
  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_LINE,
    PLAN_RELEASE,
    PLAN_ALLOCATE,
    PLAN_MULTIPLY,
    PLAN_SEND,
    PLAN_RECORD,
    PLAN_DONE
  } plan_state_t;

  plan_state_t plan_state;
  logic [11:0] plan_row;
  logic [4:0]  plan_strip;
  logic [4:0]  strip_count_m1;
  logic        warp_first;
  logic [12:0] line;
  logic [13:0] high_next;
  logic        high_valid;
  logic [12:0] row_top;
  logic [12:0] row_bottom;
  logic [9:0]  taken_base;
  logic [13:0] take_row;
  logic [13:0] take_end;
  logic [13:0] release_from;
  logic [13:0] release_to;
  logic [28:0] row_offset;
  logic [13:0] offset_row;
  logic [3:0]  multiply_bit;
  logic        release_full;
  logic        record_full;
  logic [63:0] occupied;
  logic [63:0] slot_blocked;
  logic [9:0]  base_table [64];

  assign strip_count_m1 = 5'(region_width_m1 >> 7);

  // A released slot is taken again only after the fill of its previous row has landed.
  assign slot_blocked = occupied | row_pending;

  // compute the release line and ranges
  logic        strip_first;
  logic [12:0] line_next;
  logic [13:0] release_end;
  logic [13:0] take_first;
  logic [13:0] take_last;

  assign strip_first = plan_row == 12'd0;
  assign line_next = (strip_first || row_top > line) ? row_top : line;
  assign release_end = strip_first ? high_next
                       : (high_next < {1'b0, line_next}) ? high_next : {1'b0, line_next};
  assign take_first = (strip_first || !high_valid || high_next < {1'b0, line_next}) ? {1'b0, line_next} : high_next;
  assign take_last = ({1'b0, row_bottom} < {1'b0, line_next} + 14'd59) ? {1'b0, row_bottom} : {1'b0, line_next} + 14'd59;

  assign footprint_take = plan_state == PLAN_IDLE && footprint_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      plan_state <= PLAN_DONE;
      plan_row <= '0;
      plan_strip <= '0;
      warp_first <= 1'b0;
      line <= '0;
      high_next <= '0;
      high_valid <= 1'b0;
      alloc_valid <= 1'b0;
      offset_row <= '1;
      multiply_bit <= '0;
    end else if (start) begin
      plan_state <= PLAN_IDLE;
      plan_row <= '0;
      plan_strip <= '0;
      warp_first <= 1'b1;
      high_valid <= 1'b0;
      offset_row <= '1;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (footprint_take) begin
            row_top <= footprint_top[footprint_read];
            row_bottom <= footprint_bottom[footprint_read];
            taken_base <= row_base;
            plan_state <= PLAN_LINE;
          end
        end

        PLAN_LINE: begin
          release_from <= {1'b0, line};
          release_to <= (high_valid && release_end > {1'b0, line}) ? release_end : {1'b0, line};
          take_row <= take_first;
          take_end <= take_last;
          line <= line_next;
          if (strip_first) begin
            high_valid <= 1'b0;
          end
          plan_state <= PLAN_RELEASE;
        end

        PLAN_RELEASE: begin
          if (warp_first || !release_full) begin
            plan_state <= PLAN_ALLOCATE;
          end
        end

        PLAN_ALLOCATE: begin
          if (take_row > take_end) begin
            plan_state <= PLAN_RECORD;
          end else if (!slot_blocked[take_row[5:0]]) begin
            if (offset_row == take_row) begin
              alloc_valid <= 1'b1;
              alloc_slot <= take_row[5:0];
              alloc_address <= source_base + {11'd0, row_offset} + {26'd0, taken_base, 4'd0};
              alloc_rotation <= taken_base[1:0];
              plan_state <= PLAN_SEND;
            end else begin
              row_offset <= '0;
              multiply_bit <= 4'd12;
              plan_state <= PLAN_MULTIPLY;
            end
          end
        end

        // row times stride, one bit a cycle
        PLAN_MULTIPLY: begin
          row_offset <= (row_offset << 1) + (take_row[multiply_bit] ? {13'd0, source_stride} : 29'd0);
          multiply_bit <= multiply_bit - 4'd1;
          if (multiply_bit == 4'd0) begin
            offset_row <= take_row;
            plan_state <= PLAN_ALLOCATE;
          end
        end

        PLAN_SEND: begin
          if (alloc_ready) begin
            alloc_valid <= 1'b0;
            high_next <= take_row + 14'd1;
            high_valid <= 1'b1;
            row_offset <= row_offset + {13'd0, source_stride};
            offset_row <= take_row + 14'd1;
            take_row <= take_row + 14'd1;
            plan_state <= PLAN_ALLOCATE;
          end
        end

        PLAN_RECORD: begin
          if (!record_full) begin
            warp_first <= 1'b0;
            if (plan_row != region_height_m1) begin
              plan_row <= plan_row + 12'd1;
              plan_state <= PLAN_IDLE;
            end else if (plan_strip != strip_count_m1) begin
              plan_row <= '0;
              plan_strip <= plan_strip + 5'd1;
              plan_state <= PLAN_IDLE;
            end else begin
              plan_state <= PLAN_DONE;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign done = plan_state == PLAN_DONE;

  // queue release lines for the walk
  logic [12:0] record_line_queue [RECORD_DEPTH];
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [2:0]  record_count;
  logic        record_push;

  assign record_push = plan_state == PLAN_RECORD && !record_full;
  assign record_full = record_count == 3'(RECORD_DEPTH);
  assign record_valid = record_count != 3'd0;
  assign record_line = record_line_queue[record_read];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 2'd1;
      end
      if (record_take) begin
        record_read <= record_read + 2'd1;
      end
      record_count <= record_count + {2'd0, record_push} - {2'd0, record_take};
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_line_queue[record_write] <= line;
    end
  end

  // queue one release range per output row after the first
  logic [13:0] release_from_queue [RELEASE_DEPTH];
  logic [13:0] release_to_queue   [RELEASE_DEPTH];
  logic [1:0]  release_write;
  logic [1:0]  release_read;
  logic [2:0]  release_count;
  logic        release_push;
  logic        release_pop;
  logic [3:0]  done_ahead;
  logic        freeing;
  logic [13:0] free_row;
  logic [13:0] free_end;

  assign release_push = plan_state == PLAN_RELEASE && !warp_first && !release_full;
  assign release_full = release_count == 3'(RELEASE_DEPTH);
  assign release_pop = !freeing && release_count != 3'd0 && (done_ahead != 4'd0 || row_done);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
      done_ahead <= '0;
      freeing <= 1'b0;
    end else begin
      if (release_push) begin
        release_write <= release_write + 2'd1;
      end
      if (release_pop) begin
        release_read <= release_read + 2'd1;
        free_row <= release_from_queue[release_read];
        free_end <= release_to_queue[release_read];
        freeing <= release_from_queue[release_read] != release_to_queue[release_read];
      end else if (freeing) begin
        free_row <= free_row + 14'd1;
        freeing <= free_row + 14'd1 != free_end;
      end
      release_count <= release_count + {2'd0, release_push} - {2'd0, release_pop};
      done_ahead <= done_ahead + {3'd0, row_done} - {3'd0, release_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_from_queue[release_write] <= release_from;
      release_to_queue[release_write] <= release_to;
    end
  end

  // track slot occupancy and bases
  logic allocate_now;

  assign allocate_now = plan_state == PLAN_SEND && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupied <= '0;
    end else begin
      if (freeing) begin
        occupied[free_row[5:0]] <= 1'b0;
      end
      if (allocate_now) begin
        occupied[alloc_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_now) begin
      base_table[alloc_slot] <= taken_base;
    end
  end

  for (genvar q = 0; q < 64; q++) begin : g_base
    assign slot_base[q] = base_table[q];
  end

endmodule
