// Coordinate generator pixel walk
module gdc_cg_walk #(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic                            start,

  input  logic [11:0]                     region_width_m1,
  input  logic [11:0]                     region_height_m1,

  // cell segments from the lane pass
  input  logic                            segment_valid,
  input  logic signed [47:0]              segment_start_x,
  input  logic signed [47:0]              segment_start_y,
  input  logic signed [40:0]              segment_delta_x,
  input  logic signed [40:0]              segment_delta_y,
  input  logic [6:0]                      segment_first,
  input  logic [6:0]                      segment_last,
  output logic [2:0]                      segment_count,

  // release line of the next output row
  input  logic                            record_valid,
  input  logic [12:0]                     record_line,
  output logic                            record_take,

  // beats, one pixel per lane
  input  logic                            advance,
  output logic                            beat_valid,
  output logic signed [LANES-1:0][47:0]   beat_position_x,
  output logic signed [LANES-1:0][47:0]   beat_position_y,
  output logic [LANES-1:0]                beat_keep,
  output logic                            beat_last,
  output logic [12:0]                     beat_line,
  output logic                            done
);

  localparam int DEPTH = 4;

  // segment queue
  logic signed [47:0] queue_start_x [DEPTH];
  logic signed [47:0] queue_start_y [DEPTH];
  logic signed [40:0] queue_delta_x [DEPTH];
  logic signed [40:0] queue_delta_y [DEPTH];
  logic [6:0]         queue_first   [DEPTH];
  logic [6:0]         queue_last    [DEPTH];
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         pop_count;

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      queue_start_x[queue_tail] <= segment_start_x;
      queue_start_y[queue_tail] <= segment_start_y;
      queue_delta_x[queue_tail] <= segment_delta_x;
      queue_delta_y[queue_tail] <= segment_delta_y;
      queue_first[queue_tail] <= segment_first;
      queue_last[queue_tail] <= segment_last;
    end
  end

  // row and strip position
  logic        row_active;
  logic [6:0]  beat_x;
  logic [11:0] walk_row;
  logic [4:0]  walk_strip;
  logic [6:0]  strip_width_m1;
  logic        walk_done;
  logic [11:0] strip_left;

  assign strip_left = region_width_m1 - {walk_strip, 7'd0};
  assign strip_width_m1 = (strip_left > 12'd127) ? 7'd127 : 7'(strip_left);

  // place each lane in the queue
  logic [LANES-1:0]       placed;
  logic [LANES-1:0][1:0]  offset;
  logic                   row_begin;
  logic [6:0]             next_x;
  logic                   next_last;

  assign row_begin = !row_active;
  assign next_x = row_begin ? 7'd0 : beat_x + 7'(LANES);
  assign next_last = {1'b0, next_x} + 8'(LANES) > {1'b0, strip_width_m1};

  logic [LANES-1:0]                     lane_active;
  logic [LANES-1:0]                     lane_ready;
  logic [LANES-1:0][1:0]                lane_offset;
  logic signed [LANES-1:0][47:0]        lane_x;
  logic signed [LANES-1:0][47:0]        lane_y;
  logic [LANES-1:0]                     lane_stay;
  logic [LANES-1:0][1:0]                lane_slot;
  logic [LANES-1:0][1:0]                lane_into;
  logic                                 choice_valid;
  logic [LANES-1:0]                     choice_stay;
  logic [LANES-1:0][1:0]                choice_slot;
  logic [LANES-1:0][1:0]                choice_into;
  logic [LANES-1:0]                     choice_keep;
  logic                                 choice_last;
  logic [12:0]                          choice_line;
  logic [2:0]                           choice_pop;
  logic [2:0]                           held_count;
  logic signed [LANES-1:0][42:0]        enter_step_x;
  logic signed [LANES-1:0][42:0]        enter_step_y;
  logic signed [LANES-1:0][42:0]        step_x;
  logic signed [LANES-1:0][42:0]        step_y;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]         pixel;
    logic [1:0]         same;
    logic [1:0]         near;
    logic [1:0]         far;
    logic [1:0]         near_slot;
    logic [1:0]         far_slot;
    logic [1:0]         same_slot;
    logic               stay;
    logic               take_near;
    logic               take_far;
    logic [1:0]         chosen;
    logic [1:0]         chosen_slot;
    logic [6:0]         into;
    logic signed [47:0] enter_x;
    logic signed [47:0] enter_y;

    assign pixel = {1'b0, next_x} + 8'(l);
    assign lane_active[l] = pixel <= {1'b0, strip_width_m1};
    assign same = offset[l];
    assign near = (placed[l] && !row_begin) ? offset[l] + 2'd1 : 2'd0;
    assign far = near + 2'd1;
    assign same_slot = queue_head + same;
    assign near_slot = queue_head + near;
    assign far_slot = queue_head + far;

    // stay in the segment or enter the next that holds the pixel
    assign stay = placed[l] && !row_begin && {1'b0, same} < held_count
                  && pixel <= {1'b0, queue_last[same_slot]};
    assign take_near = {1'b0, near} < held_count && pixel <= {1'b0, queue_last[near_slot]};
    assign take_far = {1'b0, far} < held_count && pixel <= {1'b0, queue_last[far_slot]};
    assign lane_ready[l] = !lane_active[l] || stay || take_near || take_far;
    assign chosen = stay ? same : (take_near ? near : far);
    assign chosen_slot = queue_head + chosen;
    assign lane_offset[l] = lane_active[l] ? chosen : offset[l];
    assign into = pixel[6:0] - queue_first[chosen_slot];

    assign lane_stay[l] = stay;
    assign lane_slot[l] = chosen_slot;
    assign lane_into[l] = into[1:0];

    // form the numerator one cycle after the choice
    logic signed [47:0] offset_x;
    logic signed [47:0] offset_y;

    assign offset_x = choice_into[l][1] ? 48'(queue_delta_x[choice_slot[l]]) <<< 1
                      : choice_into[l][0] ? 48'(queue_delta_x[choice_slot[l]]) : 48'sd0;
    assign offset_y = choice_into[l][1] ? 48'(queue_delta_y[choice_slot[l]]) <<< 1
                      : choice_into[l][0] ? 48'(queue_delta_y[choice_slot[l]]) : 48'sd0;
    assign enter_x = queue_start_x[choice_slot[l]] + offset_x;
    assign enter_y = queue_start_y[choice_slot[l]] + offset_y;
    assign enter_step_x[l] = 43'(queue_delta_x[choice_slot[l]]) * 43'(LANES);
    assign enter_step_y[l] = 43'(queue_delta_y[choice_slot[l]]) * 43'(LANES);
    assign lane_x[l] = choice_stay[l] ? beat_position_x[l] + 48'($signed(step_x[l])) : enter_x;
    assign lane_y[l] = choice_stay[l] ? beat_position_y[l] + 48'($signed(step_y[l])) : enter_y;
  end

  // pop the segments this beat finished
  logic [1:0] least_offset;
  logic [1:0] greatest_offset;

  always_comb begin
    least_offset = 2'd3;
    greatest_offset = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_active[l] && lane_offset[l] < least_offset) begin
        least_offset = lane_offset[l];
      end
      if (lane_active[l] && lane_offset[l] > greatest_offset) begin
        greatest_offset = lane_offset[l];
      end
    end
  end

  logic produce;

  assign produce = advance && !walk_done && (row_active || record_valid) && (&lane_ready);
  assign pop_count = !produce ? 3'd0 : (next_last ? {1'b0, greatest_offset} + 3'd1 : {1'b0, least_offset});
  assign record_take = produce && row_begin;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      held_count <= '0;
    end else begin
      if (segment_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_head <= queue_head + pop_count[1:0];
      held_count <= held_count + {2'd0, segment_valid} - pop_count;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_active <= 1'b0;
      beat_x <= '0;
      walk_row <= '0;
      walk_strip <= '0;
      walk_done <= 1'b1;
      placed <= '0;
      offset <= '0;
      choice_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else if (start) begin
      row_active <= 1'b0;
      walk_row <= '0;
      walk_strip <= '0;
      walk_done <= 1'b0;
      placed <= '0;
      choice_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      choice_valid <= produce;
      beat_valid <= choice_valid;
      if (produce) begin
        beat_x <= next_x;
        if (next_last) begin
          row_active <= 1'b0;
          placed <= '0;
          if (walk_row != region_height_m1) begin
            walk_row <= walk_row + 12'd1;
          end else if (walk_strip != region_width_m1[11:7]) begin
            walk_row <= '0;
            walk_strip <= walk_strip + 5'd1;
          end else begin
            walk_done <= 1'b1;
          end
        end else begin
          row_active <= 1'b1;
          placed <= '1;
          for (int l = 0; l < LANES; l++) begin
            offset[l] <= lane_offset[l] - least_offset;
          end
        end
      end
    end
  end

  // register the lane choice
  always_ff @(posedge clk) begin
    if (advance && produce) begin
      choice_stay <= lane_stay;
      choice_slot <= lane_slot;
      choice_into <= lane_into;
      choice_keep <= lane_active;
      choice_last <= next_last;
      choice_pop <= pop_count;
      if (row_begin) begin
        choice_line <= record_line;
      end
    end
  end

  // register the beat
  always_ff @(posedge clk) begin
    if (advance && choice_valid) begin
      beat_position_x <= lane_x;
      beat_position_y <= lane_y;
      beat_last <= choice_last;
      beat_keep <= choice_keep;
      beat_line <= choice_line;
      for (int l = 0; l < LANES; l++) begin
        if (!choice_stay[l]) begin
          step_x[l] <= enter_step_x[l];
          step_y[l] <= enter_step_y[l];
        end
      end
    end
  end

  assign done = walk_done && !choice_valid;

  // Segments popped by the choice in flight stay reserved until its numerators are formed,
  // so that a new segment cannot overwrite them first.
  assign segment_count = held_count + (choice_valid ? choice_pop : 3'd0);

endmodule
