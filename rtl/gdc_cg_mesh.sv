// Coordinate generator mesh pass
module gdc_cg_mesh (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                start,

  // warp geometry
  input  logic [3:0]          mesh_cols_m1,
  input  logic [3:0]          mesh_rows_m1,
  input  logic [3:0]          log2,
  input  logic [11:0]         region_x0,
  input  logic [11:0]         region_y0,
  input  logic [11:0]         region_width_m1,
  input  logic [11:0]         region_height_m1,

  // front vertex table
  output logic                vertex_read_enable,
  output logic [7:0]          vertex_read_index,
  input  logic [31:0]         vertex_read_x,
  input  logic [31:0]         vertex_read_y,

  // room at the consumers
  input  logic [2:0]          segment_count,
  input  logic [1:0]          footprint_count,
  input  logic                footprint_pushed,

  // cell segments
  output logic                out_valid,
  output logic                out_planner,
  output logic                out_row_last,
  output logic signed [47:0]  out_start_x,
  output logic signed [47:0]  out_start_y,
  output logic signed [47:0]  out_end_x,
  output logic signed [47:0]  out_end_y,
  output logic signed [40:0]  out_delta_x,
  output logic signed [40:0]  out_delta_y,
  output logic [6:0]          out_first,
  output logic [6:0]          out_last,
  output logic                idle
);

  typedef struct packed {
    logic       valid;
    logic       planner;
    logic       second;
    logic       column_first;
    logic       column_last;
    logic       segment_first;
    logic       paired;
    logic [1:0] shift;
    logic [7:0] row_offset;
    logic [7:0] start_offset;
    logic [7:0] end_offset;
    logic [6:0] first;
    logic [6:0] last;
  } tag_t;

  localparam int SEGMENT_DEPTH = 4;

  logic [12:0] region_right;
  logic [11:0] region_bottom;
  logic [8:0]  cell_size;

  assign region_right = {1'b0, region_x0} + {1'b0, region_width_m1};
  assign region_bottom = region_y0 + region_height_m1;
  assign cell_size = 9'd1 << log2;

  // walk state of the lane pass (0) and planner pass (1)
  logic [11:0] strip_x      [2];
  logic [12:0] strip_end    [2];
  logic [11:0] row          [2];
  logic [4:0]  column       [2];
  logic [4:0]  column_first [2];
  logic [4:0]  column_last  [2];
  logic [12:0] cell_left    [2];
  logic [12:0] first_left   [2];
  logic        pass_done    [2];

  // find the next strip
  logic [12:0] next_strip_x [2];
  logic [12:0] next_strip_end [2];

  for (genvar p = 0; p < 2; p++) begin : g_next
    assign next_strip_x[p] = strip_end[p] + 13'd1;
    assign next_strip_end[p] = (region_right - strip_end[p] > 13'd128) ? strip_end[p] + 13'd128 : region_right;
  end

  // issue a column as two reads, on even cycles only
  logic        phase;
  logic        mid_column;
  logic        current_pass;
  logic        gap;
  logic [2:0]  lane_in_flight;
  logic [1:0]  planner_in_flight;
  logic        lane_room;
  logic        planner_room;
  logic        choose_lane;
  logic        choose_planner;
  logic        column_start;
  logic        issue;
  logic        issue_pass;

  assign lane_room = (32'(segment_count) + 32'(lane_in_flight)) < SEGMENT_DEPTH;
  assign planner_room = (32'(footprint_count) + 32'(planner_in_flight)) < 2;
  assign choose_lane = !pass_done[0] && lane_room;
  assign choose_planner = !pass_done[1] && (column[1] != column_first[1] || planner_room);
  assign column_start = !mid_column && !phase && !gap && (choose_lane || choose_planner);
  assign issue = mid_column || column_start;
  assign issue_pass = mid_column ? current_pass : !choose_lane;

  // find the cell of the column
  logic [4:0]  issue_column;
  logic [11:0] issue_row;
  logic [3:0]  issue_cell_row;
  logic [12:0] cell_x;
  logic [12:0] cell_start;
  logic [12:0] cell_end;
  logic        column_is_first;
  logic        column_is_last;
  logic        segment_is_first;

  assign issue_column = column[issue_pass];
  assign issue_row = row[issue_pass];
  assign column_is_first = issue_column == column_first[issue_pass];
  assign column_is_last = issue_column == column_last[issue_pass];
  assign segment_is_first = issue_column == column_first[issue_pass] + 5'd1;
  assign issue_cell_row = 4'(issue_row >> log2) + {3'd0, mid_column};
  assign cell_x = cell_left[issue_pass];
  assign cell_start = segment_is_first ? {1'b0, strip_x[issue_pass]} : cell_x;
  assign cell_end = column_is_last ? strip_end[issue_pass] : cell_x + {4'd0, cell_size} - 13'd1;

  // find the cells that share the vertex
  logic column_inner;
  logic row_inner;

  assign column_inner = issue_column != 5'd0 && issue_column != {1'b0, mesh_cols_m1} + 5'd1;
  assign row_inner = issue_cell_row != 4'd0 && {1'b0, issue_cell_row} != {1'b0, mesh_rows_m1} + 5'd1;

  tag_t tag0;
  tag_t tag1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag0 <= '0;
      vertex_read_enable <= 1'b0;
      vertex_read_index <= '0;
    end else begin
      tag0.valid <= issue;
      tag0.planner <= issue_pass;
      tag0.second <= mid_column;
      tag0.column_first <= column_is_first;
      tag0.column_last <= column_is_last;
      tag0.segment_first <= segment_is_first;
      tag0.paired <= segment_is_first && column_is_last;
      tag0.shift <= {1'b0, column_inner} + {1'b0, row_inner};
      tag0.row_offset <= 8'(issue_row & 12'(cell_size - 9'd1));
      tag0.start_offset <= 8'(cell_start - cell_x);
      tag0.end_offset <= 8'(cell_end - cell_x);
      tag0.first <= 7'(cell_start - {1'b0, strip_x[issue_pass]});
      tag0.last <= 7'(cell_end - {1'b0, strip_x[issue_pass]});
      vertex_read_enable <= issue;
      vertex_read_index <= {issue_cell_row, 4'd0} + {4'd0, issue_cell_row} + {3'd0, issue_column};
    end
  end

  // advance the passes
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase <= 1'b0;
      mid_column <= 1'b0;
      current_pass <= 1'b0;
      gap <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        pass_done[p] <= 1'b1;
      end
    end else if (start) begin
      phase <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        pass_done[p] <= 1'b0;
        strip_x[p] <= region_x0;
        strip_end[p] <= (region_width_m1 > 12'd127) ? {1'b0, region_x0} + 13'd127 : region_right;
        row[p] <= region_y0;
        column[p] <= 5'({1'b0, region_x0} >> log2);
        column_first[p] <= 5'({1'b0, region_x0} >> log2);
        column_last[p] <= 5'(((region_width_m1 > 12'd127) ? {1'b0, region_x0} + 13'd127 : region_right) >> log2) + 5'd1;
        first_left[p] <= (({1'b0, region_x0} >> log2) << log2) - {4'd0, cell_size};
        cell_left[p] <= (({1'b0, region_x0} >> log2) << log2) - {4'd0, cell_size};
      end
    end else begin
      phase <= !phase;
      if (column_start) begin
        gap <= 1'b0;
      end else if (!phase && gap) begin
        gap <= 1'b0;
      end
      if (issue) begin
        mid_column <= !mid_column;
        current_pass <= issue_pass;
        if (!mid_column && segment_is_first && column_is_last) begin
          gap <= 1'b1;
        end
      end

      // step to the next column, row or strip after the second read
      if (issue && mid_column) begin
        if (!column_is_last) begin
          column[issue_pass] <= issue_column + 5'd1;
          cell_left[issue_pass] <= cell_x + {4'd0, cell_size};
        end else if (issue_row != region_bottom) begin
          row[issue_pass] <= issue_row + 12'd1;
          column[issue_pass] <= column_first[issue_pass];
          cell_left[issue_pass] <= first_left[issue_pass];
        end else if (strip_end[issue_pass] != region_right) begin
          strip_x[issue_pass] <= 12'(next_strip_x[issue_pass]);
          strip_end[issue_pass] <= next_strip_end[issue_pass];
          row[issue_pass] <= region_y0;
          column[issue_pass] <= 5'(next_strip_x[issue_pass] >> log2);
          column_first[issue_pass] <= 5'(next_strip_x[issue_pass] >> log2);
          column_last[issue_pass] <= 5'(next_strip_end[issue_pass] >> log2) + 5'd1;
          first_left[issue_pass] <= ((next_strip_x[issue_pass] >> log2) << log2) - {4'd0, cell_size};
          cell_left[issue_pass] <= ((next_strip_x[issue_pass] >> log2) << log2) - {4'd0, cell_size};
        end else begin
          pass_done[issue_pass] <= 1'b1;
        end
      end
    end
  end

  // count results in flight
  logic lane_segment_issued;
  logic planner_row_issued;

  assign lane_segment_issued = column_start && !issue_pass && !column_is_first;
  assign planner_row_issued = column_start && issue_pass && column_is_first;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lane_in_flight <= '0;
      planner_in_flight <= '0;
    end else begin
      lane_in_flight <= lane_in_flight + {2'd0, lane_segment_issued} - {2'd0, out_valid && !out_planner};
      planner_in_flight <= planner_in_flight + {1'b0, planner_row_issued} - {1'b0, footprint_pushed};
    end
  end

  // shift each sum by its number of cells
  logic signed [31:0] vertex1_x;
  logic signed [31:0] vertex1_y;
  logic signed [31:0] vertex0_x;
  logic signed [31:0] vertex0_y;
  tag_t               tag2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag1 <= tag0;
      tag2 <= tag1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag1.valid) begin
      vertex1_x <= $signed(vertex_read_x) >>> tag1.shift;
      vertex1_y <= $signed(vertex_read_y) >>> tag1.shift;
    end
    if (tag2.valid && !tag2.second) begin
      vertex0_x <= vertex1_x;
      vertex0_y <= vertex1_y;
    end
  end

  // Share one multiplier per coordinate. Edge products fall on odd cycles of a column and
  // cell products on even ones, so the two never meet.
  logic               slot_edge;
  logic               slot_cell;
  logic               slot_paired;
  logic [7:0]         factor;
  logic signed [40:0] operand_x;
  logic signed [40:0] operand_y;
  logic signed [48:0] product_x;
  logic signed [48:0] product_y;

  tag_t               tag3;
  tag_t               tag4;
  tag_t               tag5;
  tag_t               tag6;
  logic               paired7;
  logic               paired8;
  logic signed [40:0] delta5_x;
  logic signed [40:0] delta5_y;
  logic signed [40:0] delta6_x;
  logic signed [40:0] delta6_y;
  logic signed [39:0] left5_x;
  logic signed [39:0] left5_y;
  logic signed [47:0] base6_x;
  logic signed [47:0] base6_y;
  logic signed [47:0] span6_x;
  logic signed [47:0] span6_y;

  assign slot_edge = tag2.valid && tag2.second;
  assign slot_cell = tag5.valid;
  assign slot_paired = paired7;

  always_comb begin
    if (slot_edge) begin
      factor = tag2.row_offset;
      operand_x = 41'(33'(vertex1_x) - 33'(vertex0_x));
      operand_y = 41'(33'(vertex1_y) - 33'(vertex0_y));
    end else if (slot_cell) begin
      factor = (tag5.column_last && !tag5.paired) ? tag5.end_offset : tag5.start_offset;
      operand_x = delta5_x;
      operand_y = delta5_y;
    end else begin
      factor = tag6.end_offset;
      operand_x = delta6_x;
      operand_y = delta6_y;
    end
  end

  logic signed [48:0] multiply_x;
  logic signed [48:0] multiply_y;

  assign multiply_x = 49'(operand_x) * $signed({41'd0, factor});
  assign multiply_y = 49'(operand_y) * $signed({41'd0, factor});

  always_ff @(posedge clk) begin
    if (slot_edge || slot_cell || slot_paired) begin
      product_x <= multiply_x;
      product_y <= multiply_y;
    end
  end

  // form the edge value E = C*V0 + b*(V1 - V0)
  logic signed [39:0] edge_base_x;
  logic signed [39:0] edge_base_y;
  logic signed [39:0] edge_x;
  logic signed [39:0] edge_y;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag3 <= '0;
      tag4 <= '0;
    end else begin
      tag3 <= tag2;
      tag3.valid <= slot_edge;
      tag4 <= tag3;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_edge) begin
      edge_base_x <= 40'(vertex0_x) <<< log2;
      edge_base_y <= 40'(vertex0_y) <<< log2;
    end
    if (tag3.valid) begin
      edge_x <= edge_base_x + 40'(product_x);
      edge_y <= edge_base_y + 40'(product_y);
    end
  end

  // take the cell between this edge and the previous one
  logic signed [39:0] previous_x [2];
  logic signed [39:0] previous_y [2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag5 <= '0;
    end else begin
      tag5 <= tag4;
      tag5.valid <= tag4.valid && !tag4.column_first;
    end
  end

  always_ff @(posedge clk) begin
    if (tag4.valid) begin
      previous_x[tag4.planner] <= edge_x;
      previous_y[tag4.planner] <= edge_y;
    end
    if (tag4.valid && !tag4.column_first) begin
      delta5_x <= 41'(edge_x) - 41'(previous_x[tag4.planner]);
      delta5_y <= 41'(edge_y) - 41'(previous_y[tag4.planner]);
      left5_x <= previous_x[tag4.planner];
      left5_y <= previous_y[tag4.planner];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag6 <= '0;
      paired7 <= 1'b0;
      paired8 <= 1'b0;
    end else begin
      tag6.valid <= tag5.valid;
      if (tag5.valid) begin
        tag6 <= tag5;
      end
      paired7 <= tag6.valid && tag6.paired;
      paired8 <= paired7;
    end
  end

  always_ff @(posedge clk) begin
    if (tag5.valid) begin
      delta6_x <= delta5_x;
      delta6_y <= delta5_y;
      base6_x <= 48'(left5_x) <<< log2;
      base6_y <= 48'(left5_y) <<< log2;
      span6_x <= (48'(delta5_x) <<< log2) - 48'(delta5_x);
      span6_y <= (48'(delta5_y) <<< log2) - 48'(delta5_y);
    end
  end

  // form the numerators at the segment ends
  logic signed [47:0] start_x;
  logic signed [47:0] start_y;
  logic signed [47:0] end_x;
  logic signed [47:0] end_y;

  assign start_x = base6_x + (tag6.segment_first ? 48'(product_x) : 48'sd0);
  assign start_y = base6_y + (tag6.segment_first ? 48'(product_y) : 48'sd0);
  assign end_x = base6_x + (tag6.column_last ? 48'(product_x) : span6_x);
  assign end_y = base6_y + (tag6.column_last ? 48'(product_y) : span6_y);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      out_planner <= 1'b0;
      out_row_last <= 1'b0;
    end else begin
      out_valid <= (tag6.valid && !tag6.paired) || paired8;
      if (tag6.valid) begin
        out_planner <= tag6.planner;
        out_row_last <= tag6.column_last;
      end
    end
  end

  // A strip row inside one cell takes its second product two cycles later, in the slot
  // that the skipped column leaves free.
  always_ff @(posedge clk) begin
    if (tag6.valid) begin
      out_start_x <= start_x;
      out_start_y <= start_y;
      out_delta_x <= delta6_x;
      out_delta_y <= delta6_y;
      out_first <= tag6.first;
      out_last <= tag6.last;
    end
    if (tag6.valid && !tag6.paired) begin
      out_end_x <= end_x;
      out_end_y <= end_y;
    end
    if (paired8) begin
      out_end_x <= base6_x + 48'(product_x);
      out_end_y <= base6_y + 48'(product_y);
    end
  end

  assign idle = pass_done[0] && pass_done[1] && !tag0.valid && !tag1.valid && !tag2.valid && !tag3.valid
                && !tag4.valid && !tag5.valid && !tag6.valid && !paired7 && !paired8 && !out_valid;

  // check the multiplier slots
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(slot_edge) + 32'(slot_cell) + 32'(slot_paired) <= 1) else $error("multiplier slots collide");
    end
  end

endmodule
