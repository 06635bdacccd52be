// Fit engine
module gdc_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wake,
  output logic        busy,
  output logic        error,

  // ingress
  input  logic        cell_valid,
  input  logic [7:0]  cell_index,
  input  logic [4:0]  cell_count,
  input  logic        cell_buffer,
  output logic        fit_read_enable,
  output logic [3:0]  fit_read_address,
  input  logic [63:0] fit_read_data,
  output logic        cell_done,
  input  logic [3:0]  cfg_cols_m1,
  input  logic [3:0]  cfg_rows_m1,
  input  logic [3:0]  cfg_log2,
  input  logic [15:0] cfg_huber,

  // vertex table
  output logic        add_valid,
  input  logic        add_ready,
  output logic [7:0]  add_index,
  output logic [31:0] add_x,
  output logic [31:0] add_y,
  input  logic        add_idle
);

  // Sequencer states
  typedef enum logic [5:0] {
    S_IDLE,
    S_INDEX,
    S_INDEX_WAIT,
    S_MEAN_READ,
    S_MEAN_LAST,
    S_MEAN_X,
    S_MEAN_X_WAIT,
    S_MEAN_Y,
    S_MEAN_Y_WAIT,
    S_FALLBACK,
    S_FALLBACK_X,
    S_FALLBACK_Y,
    S_RES_LOAD,
    S_RES_CAPTURE,
    S_RES_PREP,
    S_RES_PQ,
    S_RES_TERM,
    S_RES_WAIT,
    S_RES_NORM,
    S_RES_WEIGHT,
    S_RES_END,
    S_ACC_LOAD,
    S_ACC_CAPTURE,
    S_ACC_PREP,
    S_ACC_PQ,
    S_ACC_WEIGHT,
    S_ACC_TERM,
    S_ACC_DRAIN,
    S_SCALE_DIAG,
    S_SCALE,
    S_SCALE_DRAIN,
    S_PIVOT,
    S_PIVOT_CHECK,
    S_PIVOT_WAIT,
    S_PIVOT_LOAD,
    S_ROW,
    S_ROW_WAIT,
    S_UPDATE,
    S_STEP_DRAIN,
    S_BACK_START,
    S_BACK_FIRST,
    S_BACK_SECOND,
    S_BACK_DRAIN,
    S_CONVERT,
    S_CONVERT_DRAIN,
    S_DEN_FIRST,
    S_DEN_SECOND,
    S_DEN_WAIT,
    S_DEN_CHECK,
    S_CORNER_SUM,
    S_CORNER_SUM_LAST,
    S_CORNER_SUM_Y,
    S_CORNER_SUM_Y_LAST,
    S_CORNER_X,
    S_CORNER_X_WAIT,
    S_CORNER_X_STORE,
    S_CORNER_Y,
    S_CORNER_Y_WAIT,
    S_CORNER_Y_STORE,
    S_CORNER_ADD,
    S_FLUSH,
    S_DONE
  } state_t;

  // Operand sources
  typedef enum logic [4:0] {
    OP_ZERO,
    OP_U,
    OP_V,
    OP_ONE,
    OP_TX,
    OP_TY,
    OP_A6X,
    OP_A7X,
    OP_A6Y,
    OP_A7Y,
    OP_W,
    OP_WU,
    OP_WV,
    OP_WONE,
    OP_WTX,
    OP_WTY,
    OP_WA6X,
    OP_WA7X,
    OP_WA6Y,
    OP_WA7Y,
    OP_READ,
    OP_MULTIPLIER,
    OP_PIVOT_ROW,
    OP_RECIPROCAL
  } operand_t;

  // Result destinations at the end of the multiplier
  typedef enum logic [2:0] {
    D_DESIGN,
    D_WEIGHTED,
    D_ACCUMULATE,
    D_RESIDUAL,
    D_MULTIPLIER,
    D_UPDATE,
    D_BACK
  } dest_t;

  // Uses of a sequencer read
  typedef enum logic [3:0] {
    U_NONE,
    U_ISSUE,
    U_LOAD_A,
    U_WEIGHT,
    U_DIAGONAL,
    U_SHIFT_WRITE,
    U_PIVOT,
    U_BACK_INIT,
    U_CORNER,
    U_RECIPROCAL
  } use_t;

  localparam int WEIGHT_BASE = 44;
  localparam int SOLUTION_BASE = 36;
  localparam int RECIPROCAL_BASE = 60;
  localparam logic signed [31:0] PIVOT_MIN = 32'sd16384;
  localparam logic signed [33:0] DEN_MIN = 34'sd1048576;
  localparam logic signed [33:0] DEN_ONE = 34'sd16777216;

  localparam logic [1:0] PART_NARROW = 2'd0;
  localparam logic [1:0] PART_LOW = 2'd1;
  localparam logic [1:0] PART_HIGH = 2'd2;

  localparam logic [1:0] DIV_8 = 2'd0;
  localparam logic [1:0] DIV_24 = 2'd1;
  localparam logic [1:0] DIV_31 = 2'd2;

  // Map a term of the augmented system to its address
  function automatic logic [5:0] term_address(input logic [3:0] row, input logic [3:0] column);
    logic [5:0] base;
    logic [3:0] first;
    case (row)
      4'd0: base = 6'd0;
      4'd1: base = 6'd6;
      4'd2: base = 6'd11;
      4'd3: base = 6'd15;
      4'd4: base = 6'd21;
      4'd5: base = 6'd26;
      4'd6: base = 6'd30;
      4'd7: base = 6'd33;
      default: base = 6'd35;
    endcase
    if (row <= 4'd2 && column >= 4'd6) begin
      first = 4'd3 + row;
    end else begin
      first = row;
    end
    term_address = base + 6'(column - first);
  endfunction

  // List the scaling steps, the copied block first
  function automatic logic [7:0] scale_step(input logic [5:0] step);
    logic [3:0] row;
    logic [3:0] column;
    case (step)
      6'd0: begin row = 4'd0; column = 4'd0; end
      6'd1: begin row = 4'd0; column = 4'd1; end
      6'd2: begin row = 4'd0; column = 4'd2; end
      6'd3: begin row = 4'd1; column = 4'd1; end
      6'd4: begin row = 4'd1; column = 4'd2; end
      6'd5: begin row = 4'd2; column = 4'd2; end
      6'd6: begin row = 4'd0; column = 4'd0; end
      6'd7: begin row = 4'd0; column = 4'd1; end
      6'd8: begin row = 4'd0; column = 4'd2; end
      6'd9: begin row = 4'd0; column = 4'd6; end
      6'd10: begin row = 4'd0; column = 4'd7; end
      6'd11: begin row = 4'd0; column = 4'd8; end
      6'd12: begin row = 4'd1; column = 4'd1; end
      6'd13: begin row = 4'd1; column = 4'd2; end
      6'd14: begin row = 4'd1; column = 4'd6; end
      6'd15: begin row = 4'd1; column = 4'd7; end
      6'd16: begin row = 4'd1; column = 4'd8; end
      6'd17: begin row = 4'd2; column = 4'd2; end
      6'd18: begin row = 4'd2; column = 4'd6; end
      6'd19: begin row = 4'd2; column = 4'd7; end
      6'd20: begin row = 4'd2; column = 4'd8; end
      6'd21: begin row = 4'd3; column = 4'd6; end
      6'd22: begin row = 4'd3; column = 4'd7; end
      6'd23: begin row = 4'd3; column = 4'd8; end
      6'd24: begin row = 4'd4; column = 4'd6; end
      6'd25: begin row = 4'd4; column = 4'd7; end
      6'd26: begin row = 4'd4; column = 4'd8; end
      6'd27: begin row = 4'd5; column = 4'd6; end
      6'd28: begin row = 4'd5; column = 4'd7; end
      6'd29: begin row = 4'd5; column = 4'd8; end
      6'd30: begin row = 4'd6; column = 4'd6; end
      6'd31: begin row = 4'd6; column = 4'd7; end
      6'd32: begin row = 4'd6; column = 4'd8; end
      6'd33: begin row = 4'd7; column = 4'd7; end
      6'd34: begin row = 4'd7; column = 4'd8; end
      default: begin row = 4'd8; column = 4'd8; end
    endcase
    scale_step = {row, column};
  endfunction

  // List the operands and target of each accumulation step
  function automatic logic [17:0] accumulate_step(input logic [5:0] step);
    operand_t   left;
    operand_t   right;
    logic [5:0] target;
    logic       pair_first;
    logic       pair_second;
    pair_first = 1'b0;
    pair_second = 1'b0;
    case (step)
      6'd0: begin left = OP_WU; right = OP_U; target = 6'd0; end
      6'd1: begin left = OP_WU; right = OP_V; target = 6'd1; end
      6'd2: begin left = OP_WU; right = OP_ONE; target = 6'd2; end
      6'd3: begin left = OP_WU; right = OP_A6X; target = 6'd3; end
      6'd4: begin left = OP_WU; right = OP_A7X; target = 6'd4; end
      6'd5: begin left = OP_WU; right = OP_TX; target = 6'd5; end
      6'd6: begin left = OP_WV; right = OP_V; target = 6'd6; end
      6'd7: begin left = OP_WV; right = OP_ONE; target = 6'd7; end
      6'd8: begin left = OP_WV; right = OP_A6X; target = 6'd8; end
      6'd9: begin left = OP_WV; right = OP_A7X; target = 6'd9; end
      6'd10: begin left = OP_WV; right = OP_TX; target = 6'd10; end
      6'd11: begin left = OP_WONE; right = OP_ONE; target = 6'd11; end
      6'd12: begin left = OP_WONE; right = OP_A6X; target = 6'd12; end
      6'd13: begin left = OP_WONE; right = OP_A7X; target = 6'd13; end
      6'd14: begin left = OP_WONE; right = OP_TX; target = 6'd14; end
      6'd15: begin left = OP_WU; right = OP_A6Y; target = 6'd18; end
      6'd16: begin left = OP_WU; right = OP_A7Y; target = 6'd19; end
      6'd17: begin left = OP_WU; right = OP_TY; target = 6'd20; end
      6'd18: begin left = OP_WV; right = OP_A6Y; target = 6'd23; end
      6'd19: begin left = OP_WV; right = OP_A7Y; target = 6'd24; end
      6'd20: begin left = OP_WV; right = OP_TY; target = 6'd25; end
      6'd21: begin left = OP_WONE; right = OP_A6Y; target = 6'd27; end
      6'd22: begin left = OP_WONE; right = OP_A7Y; target = 6'd28; end
      6'd23: begin left = OP_WONE; right = OP_TY; target = 6'd29; end
      6'd24: begin left = OP_WA6X; right = OP_A6X; target = 6'd30; pair_first = 1'b1; end
      6'd25: begin left = OP_WA6Y; right = OP_A6Y; target = 6'd30; pair_second = 1'b1; end
      6'd26: begin left = OP_WA6X; right = OP_A7X; target = 6'd31; pair_first = 1'b1; end
      6'd27: begin left = OP_WA6Y; right = OP_A7Y; target = 6'd31; pair_second = 1'b1; end
      6'd28: begin left = OP_WA6X; right = OP_TX; target = 6'd32; pair_first = 1'b1; end
      6'd29: begin left = OP_WA6Y; right = OP_TY; target = 6'd32; pair_second = 1'b1; end
      6'd30: begin left = OP_WA7X; right = OP_A7X; target = 6'd33; pair_first = 1'b1; end
      6'd31: begin left = OP_WA7Y; right = OP_A7Y; target = 6'd33; pair_second = 1'b1; end
      6'd32: begin left = OP_WA7X; right = OP_TX; target = 6'd34; pair_first = 1'b1; end
      6'd33: begin left = OP_WA7Y; right = OP_TY; target = 6'd34; pair_second = 1'b1; end
      6'd34: begin left = OP_WTX; right = OP_TX; target = 6'd35; pair_first = 1'b1; end
      default: begin left = OP_WTY; right = OP_TY; target = 6'd35; pair_second = 1'b1; end
    endcase
    accumulate_step = {left, right, target, pair_first, pair_second};
  endfunction

  // List the residual steps
  function automatic logic [7:0] residual_step(input logic [3:0] step);
    logic [2:0] coefficient;
    operand_t   right;
    case (step)
      4'd0: begin coefficient = 3'd0; right = OP_U; end
      4'd1: begin coefficient = 3'd1; right = OP_V; end
      4'd2: begin coefficient = 3'd2; right = OP_ONE; end
      4'd3: begin coefficient = 3'd6; right = OP_A6X; end
      4'd4: begin coefficient = 3'd7; right = OP_A7X; end
      4'd5: begin coefficient = 3'd3; right = OP_U; end
      4'd6: begin coefficient = 3'd4; right = OP_V; end
      4'd7: begin coefficient = 3'd5; right = OP_ONE; end
      4'd8: begin coefficient = 3'd6; right = OP_A6Y; end
      default: begin coefficient = 3'd7; right = OP_A7Y; end
    endcase
    residual_step = {coefficient, right};
  endfunction

  // List the coefficients of each corner sum
  function automatic logic [2:0] corner_coefficient(input logic [2:0] step, input logic y);
    case ({y, step})
      4'b0_000: corner_coefficient = 3'd2;
      4'b0_001: corner_coefficient = 3'd0;
      4'b0_010: corner_coefficient = 3'd1;
      4'b0_011: corner_coefficient = 3'd6;
      4'b0_100: corner_coefficient = 3'd7;
      4'b1_000: corner_coefficient = 3'd5;
      4'b1_001: corner_coefficient = 3'd3;
      default: corner_coefficient = 3'd4;
    endcase
  endfunction

  // Skip the block that couples the x and y unknowns
  function automatic logic [3:0] next_index(input logic [3:0] low, input logic [3:0] index);
    if (low <= 4'd2 && index == 4'd2) begin
      next_index = 4'd6;
    end else begin
      next_index = index + 4'd1;
    end
  endfunction

  function automatic logic signed [4:0] exponent_of(input logic signed [4:0] exponent [0:5],
                                                    input logic [3:0] index);
    case (index)
      4'd0, 4'd3: exponent_of = exponent[0];
      4'd1, 4'd4: exponent_of = exponent[1];
      4'd2, 4'd5: exponent_of = exponent[2];
      4'd6: exponent_of = exponent[3];
      4'd7: exponent_of = exponent[4];
      default: exponent_of = exponent[5];
    endcase
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [63:0] value);
    if (value > 64'sh0000_0000_7fff_ffff) begin
      saturate32 = 32'sh7fff_ffff;
    end else if (value < -64'sh0000_0000_8000_0000) begin
      saturate32 = 32'sh8000_0000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  // Root clock gate
  logic gated_clk;
  logic gate_enable;
  logic busy_next;

  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | busy_next;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Control state
  state_t     state;
  state_t     state_next;
  logic [1:0] pass_index;
  logic [4:0] correspondence;
  logic [5:0] step;
  logic [3:0] pivot_index;
  logic [3:0] row;
  logic [3:0] column;
  logic [1:0] corner;
  logic       fallback;
  logic       first_sample;

  // Cell values
  logic [3:0]         cell_column;
  logic [3:0]         cell_row;
  logic signed [23:0] mean_x;
  logic signed [23:0] mean_y;
  logic [20:0]        threshold;

  // Design row of one correspondence
  logic [11:0]        u;
  logic [11:0]        v;
  logic signed [15:0] target_x;
  logic signed [15:0] target_y;
  logic signed [16:0] a6x;
  logic signed [16:0] a7x;
  logic signed [16:0] a6y;
  logic signed [16:0] a7y;
  logic [8:0]         weight;
  logic               weight_full;
  logic [20:0]        weighted_u;
  logic [20:0]        weighted_v;
  logic signed [24:0] weighted_tx;
  logic signed [24:0] weighted_ty;
  logic signed [24:0] weighted_a6x;
  logic signed [24:0] weighted_a7x;
  logic signed [24:0] weighted_a6y;
  logic signed [24:0] weighted_a7y;

  // Residual
  logic signed [25:0] error_x;
  logic signed [25:0] error_y;
  logic [26:0]        norm;
  logic               residual_ready;
  logic [3:0]         weight_slot;
  logic [8:0]         previous_weight;
  logic [8:0]         divided_previous;
  logic               weights_changed;

  // Solver
  logic signed [4:0]  exponent [0:5];
  logic [4:0]         pivot_length;
  logic [30:0]        reciprocal;
  logic signed [31:0] multiplier;
  logic               multiplier_ready;
  logic signed [31:0] pivot_row_term;
  logic signed [31:0] solution;

  // Corners
  logic signed [33:0] numerator;
  logic signed [33:0] denominator;

  // Macro ports
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [47:0] write_word;
  logic [63:0] write_data;

  // Pipeline
  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;
  logic signed [16:0] factor;
  logic signed [31:0] next_operand_b;
  logic signed [63:0] product;
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;
  dest_t              stage1_dest;
  dest_t              stage2_dest;
  dest_t              stage3_dest;
  logic [5:0]         stage1_address;
  logic [5:0]         stage2_address;
  logic [5:0]         stage3_address;
  logic [2:0]         stage1_flags;
  logic [2:0]         stage2_flags;
  logic [2:0]         stage3_flags;
  logic [1:0]         stage1_part;
  logic [1:0]         stage2_part;
  logic [1:0]         stage3_part;
  logic               stage3_active;
  logic               high_pending;
  dest_t              held_dest;
  logic [5:0]         held_address;
  logic [2:0]         held_flags;
  logic               read_free;
  logic signed [63:0] partial_sum;
  logic               pipe_read;
  logic               pipe_empty;

  // Sequencer requests
  logic        issue;
  operand_t    select_a;
  operand_t    select_b;
  logic        load_a;
  logic        load_b;
  dest_t       issue_dest;
  logic [5:0]  issue_address;
  logic [2:0]  issue_flags;
  logic        sequencer_read;
  logic [5:0]  sequencer_address;
  logic        read_granted;
  use_t        read_use;
  logic [5:0]  read_target;
  logic signed [6:0] read_amount;

  // Registered use of the last sequencer read
  use_t              pending_use;
  operand_t          pending_a;
  operand_t          pending_b;
  dest_t             pending_dest;
  logic [5:0]        pending_address;
  logic [2:0]        pending_flags;
  logic [5:0]        pending_target;
  logic signed [6:0] pending_amount;
  logic [3:0]        pending_index;
  logic [3:0]        read_index;
  logic              pending_load_a;

  // Sequencer-side writes
  logic        sequencer_write;
  logic [5:0]  sequencer_write_address;
  logic [63:0] sequencer_write_data;

  // Divider
  logic        divide_start;
  logic [1:0]  divide_mode;
  logic [63:0] divide_numerator;
  logic        divide_negative;
  logic [33:0] divide_divisor;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] divide_quotient;
  logic [30:0] divide_magnitude;
  logic        divide_inexact;
  logic        divide_sign;
  logic [3:0]  divide_remainder;
  logic        weight_divide;

  // Shifter
  logic signed [44:0] shift_value;
  logic signed [6:0]  shift_amount;
  logic signed [31:0] shift_result;

  // Ingress word fields
  logic [15:0]        word_x;
  logic [15:0]        word_y;
  logic signed [15:0] word_dx;
  logic signed [15:0] word_dy;
  logic [11:0]        reduced_x;
  logic [11:0]        reduced_y;
  logic [3:0]         up_shift;
  logic signed [21:0] offset_x;
  logic signed [21:0] offset_y;
  logic signed [26:0] scaled_x;
  logic signed [26:0] scaled_y;
  logic signed [15:0] next_target_x;
  logic signed [15:0] next_target_y;
  logic [11:0]        next_u;
  logic [11:0]        next_v;
  logic               ingress_pending;
  logic               word_valid;
  logic [63:0]        word;
  logic [3:0]         cell_log2;
  logic [3:0]         last_index;

  // Hold the word and the cell size to keep the macro and port paths short
  always_ff @(posedge gated_clk) begin
    if (ingress_pending) begin
      word <= fit_read_data;
    end
    if (state == S_INDEX) begin
      cell_log2 <= cfg_log2;
      last_index <= 4'(cell_count - 5'd1);
    end
  end

  assign word_x = word[63:48];
  assign word_y = word[47:32];
  assign word_dx = word[31:16];
  assign word_dy = word[15:0];
  assign up_shift = 4'd8 - cell_log2;
  assign threshold = 21'(cfg_huber) << up_shift;

  // Reduce the position into the cell and centre the target
  always_comb begin
    logic [15:0] mask;
    mask = (16'd16 << cell_log2) - 16'd1;
    reduced_x = 12'(word_x & mask);
    reduced_y = 12'(word_y & mask);
    next_u = reduced_x << up_shift;
    next_v = reduced_y << up_shift;
    offset_x = 22'(reduced_x) + 22'(word_dx) - 22'(mean_x >>> 4);
    offset_y = 22'(reduced_y) + 22'(word_dy) - 22'(mean_y >>> 4);
    scaled_x = 27'(offset_x) <<< up_shift;
    scaled_y = 27'(offset_y) <<< up_shift;
    if (scaled_x > 27'sd32767) begin
      next_target_x = 16'sh7fff;
    end else if (scaled_x < -27'sd32768) begin
      next_target_x = 16'sh8000;
    end else begin
      next_target_x = scaled_x[15:0];
    end
    if (scaled_y > 27'sd32767) begin
      next_target_y = 16'sh7fff;
    end else if (scaled_y < -27'sd32768) begin
      next_target_y = 16'sh8000;
    end else begin
      next_target_y = scaled_y[15:0];
    end
  end

  // Select an operand
  function automatic logic signed [31:0] operand_value(
      input operand_t                select,
      input logic [11:0]             u_value,
      input logic [11:0]             v_value,
      input logic signed [15:0]      tx_value,
      input logic signed [15:0]      ty_value,
      input logic signed [16:0]      a6x_value,
      input logic signed [16:0]      a7x_value,
      input logic signed [16:0]      a6y_value,
      input logic signed [16:0]      a7y_value,
      input logic [8:0]              w_value,
      input logic [20:0]             wu_value,
      input logic [20:0]             wv_value,
      input logic signed [24:0]      wtx_value,
      input logic signed [24:0]      wty_value,
      input logic signed [24:0]      wa6x_value,
      input logic signed [24:0]      wa7x_value,
      input logic signed [24:0]      wa6y_value,
      input logic signed [24:0]      wa7y_value,
      input logic [63:0]             read_value,
      input logic signed [31:0]      multiplier_value,
      input logic signed [31:0]      pivot_row_value,
      input logic [30:0]             reciprocal_value);
    case (select)
      OP_U: operand_value = 32'(u_value);
      OP_V: operand_value = 32'(v_value);
      OP_ONE: operand_value = 32'sd4096;
      OP_TX: operand_value = 32'(tx_value);
      OP_TY: operand_value = 32'(ty_value);
      OP_A6X: operand_value = 32'(a6x_value);
      OP_A7X: operand_value = 32'(a7x_value);
      OP_A6Y: operand_value = 32'(a6y_value);
      OP_A7Y: operand_value = 32'(a7y_value);
      OP_W: operand_value = 32'(w_value);
      OP_WU: operand_value = 32'(wu_value);
      OP_WV: operand_value = 32'(wv_value);
      OP_WONE: operand_value = 32'(w_value) << 12;
      OP_WTX: operand_value = 32'(wtx_value);
      OP_WTY: operand_value = 32'(wty_value);
      OP_WA6X: operand_value = 32'(wa6x_value);
      OP_WA7X: operand_value = 32'(wa7x_value);
      OP_WA6Y: operand_value = 32'(wa6y_value);
      OP_WA7Y: operand_value = 32'(wa7y_value);
      OP_READ: operand_value = read_value[31:0];
      OP_MULTIPLIER: operand_value = multiplier_value;
      OP_PIVOT_ROW: operand_value = pivot_row_value;
      OP_RECIPROCAL: operand_value = 32'(reciprocal_value);
      default: operand_value = 32'sd0;
    endcase
  endfunction

  // Load the operand registers
  logic     final_load_a;
  logic     final_load_b;
  operand_t final_select_a;
  operand_t final_select_b;
  logic     final_issue;
  dest_t    final_dest;
  logic [5:0] final_address;
  logic [2:0] final_flags;
  logic [1:0] final_part;

  always_comb begin
    final_load_a = load_a;
    final_load_b = load_b;
    final_select_a = select_a;
    final_select_b = select_b;
    final_issue = issue;
    final_dest = issue_dest;
    final_address = issue_address;
    final_flags = issue_flags;
    if (pending_use == U_ISSUE) begin
      final_load_a = pending_load_a;
      final_load_b = 1'b1;
      final_select_a = pending_a;
      final_select_b = pending_b;
      final_issue = 1'b1;
      final_dest = pending_dest;
      final_address = pending_address;
      final_flags = pending_flags;
    end else if (pending_use == U_LOAD_A) begin
      final_load_a = 1'b1;
      final_select_a = OP_READ;
    end

    // Solver products are 32 x 32 and go through as a low and a high half
    final_part = PART_NARROW;
    if (final_dest == D_MULTIPLIER || final_dest == D_UPDATE || final_dest == D_BACK) begin
      final_part = PART_LOW;
    end
    if (high_pending) begin
      final_issue = 1'b1;
      final_load_a = 1'b0;
      final_load_b = 1'b0;
      final_part = PART_HIGH;
      final_dest = held_dest;
      final_address = held_address;
      final_flags = held_flags;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_load_a) begin
      operand_a <= operand_value(final_select_a, u, v, target_x, target_y, a6x, a7x, a6y, a7y,
                                 weight, weighted_u, weighted_v, weighted_tx, weighted_ty,
                                 weighted_a6x, weighted_a7x, weighted_a6y, weighted_a7y,
                                 read_data, multiplier, pivot_row_term, reciprocal);
    end
    if (final_load_b) begin
      operand_b <= next_operand_b;
    end

    // Keep the 17-bit factor of the product apart, low half, high half or whole
    if (final_issue) begin
      case (final_part)
        PART_LOW: factor <= {1'b0, next_operand_b[15:0]};
        PART_HIGH: factor <= {operand_b[31], operand_b[31:16]};
        default: factor <= next_operand_b[16:0];
      endcase
    end
  end

  assign next_operand_b = operand_value(final_select_b, u, v, target_x, target_y, a6x, a7x, a6y,
                                        a7y, weight, weighted_u, weighted_v, weighted_tx,
                                        weighted_ty, weighted_a6x, weighted_a7x, weighted_a6y,
                                        weighted_a7y, read_data, multiplier, pivot_row_term,
                                        reciprocal);

  // Multiply in three stages
  gdc_fit_multiplier u_multiplier (
    .clk           (gated_clk),
    .enable_partial(stage1_valid),
    .enable_product(stage2_valid),
    .combine       (stage2_part == PART_HIGH),
    .operand_a     (operand_a),
    .factor        (factor),
    .product       (product)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= final_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_issue) begin
      stage1_dest <= final_dest;
      stage1_address <= final_address;
      stage1_flags <= final_flags;
      stage1_part <= final_part;
    end
    if (stage1_valid) begin
      stage2_dest <= stage1_dest;
      stage2_address <= stage1_address;
      stage2_flags <= stage1_flags;
      stage2_part <= stage1_part;
    end
    if (stage2_valid) begin
      stage3_dest <= stage2_dest;
      stage3_address <= stage2_address;
      stage3_flags <= stage2_flags;
      stage3_part <= stage2_part;
    end
  end

  // Issue the high half in the cycle after the low half
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= final_issue & (final_part == PART_LOW);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_issue && final_part == PART_LOW) begin
      held_dest <= final_dest;
      held_address <= final_address;
      held_flags <= final_flags;
    end
  end

  assign stage3_active = stage3_valid & (stage3_part != PART_LOW);

  // Read the term that an accumulation or update changes
  assign pipe_read = stage2_valid & (stage2_part != PART_LOW)
                   & ((stage2_dest == D_ACCUMULATE & ~stage2_flags[2] & ~stage2_flags[1])
                      | stage2_dest == D_UPDATE);
  assign pipe_empty = ~high_pending & ~stage1_valid & ~stage2_valid & ~stage3_valid
                    & ~write_enable;

  // Keep the operands of a low half for its high half
  assign read_free = ~pipe_read
                   & ~(pending_use == U_ISSUE
                       & (pending_dest == D_MULTIPLIER | pending_dest == D_UPDATE
                          | pending_dest == D_BACK));
  assign read_granted = sequencer_read & read_free;
  assign read_enable = pipe_read | read_granted;
  assign read_address = pipe_read ? stage2_address : sequencer_address;

  // Hold the normal equations
  gdc_sram_2p64x64 u_equations (
    .clk          (gated_clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // Check the read and write addresses of the macro
  always @(posedge gated_clk) begin
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("gdc_fit: read and write of address %0d in one cycle", read_address);
    end
  end

  // Post-process the product
  logic signed [63:0] product_sum;
  logic signed [47:0] accumulated;
  logic signed [63:0] residual_sum;
  logic signed [16:0] design_entry;
  logic signed [63:0] reduced_product;
  logic signed [31:0] minuend;
  logic signed [31:0] updated_term;
  logic signed [31:0] back_term;
  logic               pipe_write;
  logic [63:0]        pipe_write_data;

  assign product_sum = stage3_flags[0] ? partial_sum + product : product;
  assign accumulated = stage3_flags[2] ? product_sum[47:0] : product_sum[47:0] + read_data[47:0];
  assign design_entry = -17'(product >>> 12);
  assign reduced_product = product >>> 22;
  assign minuend = (stage3_dest == D_BACK) ? solution : read_data[31:0];
  assign updated_term = saturate32(64'(minuend) - reduced_product);
  assign back_term = updated_term;

  always_comb begin
    logic signed [63:0] target_term;
    target_term = stage3_flags[1] ? 64'(target_y) : 64'(target_x);
    if (stage3_flags[0]) begin
      residual_sum = partial_sum + product;
    end else begin
      residual_sum = product - (target_term <<< 24);
    end
  end

  always_comb begin
    pipe_write = 1'b0;
    pipe_write_data = 64'(accumulated);
    if (stage3_active) begin
      case (stage3_dest)
        D_ACCUMULATE: begin
          pipe_write = ~stage3_flags[1];
          pipe_write_data = accumulated;
        end
        D_MULTIPLIER: begin
          pipe_write = 1'b1;
          pipe_write_data = 64'(shift_result);
        end
        D_UPDATE: begin
          pipe_write = 1'b1;
          pipe_write_data = 64'(updated_term);
        end
        default: begin
          pipe_write = 1'b0;
        end
      endcase
    end
  end

  // Load the results of stage 3
  always_ff @(posedge gated_clk) begin
    if (stage3_active) begin
      case (stage3_dest)
        D_DESIGN: begin
          case (stage3_flags[1:0])
            2'd0: a6x <= design_entry;
            2'd1: a7x <= design_entry;
            2'd2: a6y <= design_entry;
            default: a7y <= design_entry;
          endcase
          if (weight_full) begin
            case (stage3_flags[1:0])
              2'd0: weighted_a6x <= 25'(design_entry) <<< 8;
              2'd1: weighted_a7x <= 25'(design_entry) <<< 8;
              2'd2: weighted_a6y <= 25'(design_entry) <<< 8;
              default: weighted_a7y <= 25'(design_entry) <<< 8;
            endcase
          end
        end
        D_WEIGHTED: begin
          case (stage3_address[2:0])
            3'd0: weighted_u <= product[20:0];
            3'd1: weighted_v <= product[20:0];
            3'd2: weighted_tx <= product[24:0];
            3'd3: weighted_ty <= product[24:0];
            3'd4: weighted_a6x <= product[24:0];
            3'd5: weighted_a7x <= product[24:0];
            3'd6: weighted_a6y <= product[24:0];
            default: weighted_a7y <= product[24:0];
          endcase
        end
        D_ACCUMULATE: begin
          if (stage3_flags[1]) begin
            partial_sum <= product;
          end
        end
        D_RESIDUAL: begin
          partial_sum <= residual_sum;
          if (stage3_flags[2]) begin
            if (stage3_flags[1]) begin
              error_y <= 26'(residual_sum >>> 24);
            end else begin
              error_x <= 26'(residual_sum >>> 24);
            end
          end
        end
        D_MULTIPLIER: begin
          multiplier <= shift_result;
        end
        D_BACK: begin
          solution <= back_term;
        end
        default: begin
        end
      endcase
    end
    if (pending_use == U_BACK_INIT) begin
      solution <= read_data[31:0];
    end

    // Weight by 256 with a shift
    if (state == S_ACC_PQ && step == 6'd0 && weight_full) begin
      weighted_u <= 21'(u) << 8;
      weighted_v <= 21'(v) << 8;
      weighted_tx <= 25'(target_x) <<< 8;
      weighted_ty <= 25'(target_y) <<< 8;
    end
  end

  // Flag the multiplier and the residual as ready
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      multiplier_ready <= 1'b0;
      residual_ready <= 1'b0;
    end else begin
      if (state == S_ROW && read_granted) begin
        multiplier_ready <= 1'b0;
      end else if (stage3_active && stage3_dest == D_MULTIPLIER) begin
        multiplier_ready <= 1'b1;
      end
      if (state == S_RES_PQ) begin
        residual_ready <= 1'b0;
      end else if (stage3_active && stage3_dest == D_RESIDUAL && stage3_flags[2]
                   && stage3_flags[1]) begin
        residual_ready <= 1'b1;
      end
    end
  end

  // Shift scaled terms, coefficients and elimination multipliers. An elimination multiplier
  // needs the product shifted right by 8 + L, of which 23 are taken here.
  assign shift_value = (stage3_active && stage3_dest == D_MULTIPLIER) ? 45'(product >>> 23) : read_data[44:0];
  assign shift_amount = (stage3_active && stage3_dest == D_MULTIPLIER)
                      ? 7'sd15 - 7'(pivot_length) : pending_amount;

  gdc_fit_shifter u_shifter (
    .value (shift_value),
    .amount(shift_amount),
    .result(shift_result)
  );

  // Drive the write port
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= pipe_write | sequencer_write;
    end
  end

  // Every stored value fits 48 bits, so the top of the word repeats the sign
  assign write_data = {{16{write_word[47]}}, write_word};

  always_ff @(posedge gated_clk) begin
    if (pipe_write) begin
      write_address <= stage3_address;
      write_word <= pipe_write_data[47:0];
    end else if (sequencer_write) begin
      write_address <= sequencer_write_address;
      write_word <= sequencer_write_data[47:0];
    end
  end

  always @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(pipe_write && sequencer_write))
        else $error("gdc_fit: two writes in one cycle");
      assert (!(pending_use == U_ISSUE && issue))
        else $error("gdc_fit: two issues in one cycle");
      assert (!(high_pending && (issue || pending_use == U_ISSUE || pending_use == U_LOAD_A)))
        else $error("gdc_fit: operands changed under a high half");
    end
  end

  // Divide one bit per cycle
  gdc_fit_divider u_divider (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .mode     (divide_mode),
    .numerator(divide_numerator),
    .negative (divide_negative),
    .divisor  (divide_divisor),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (divide_quotient),
    .magnitude(divide_magnitude),
    .inexact  (divide_inexact),
    .sign     (divide_sign),
    .remainder(divide_remainder)
  );

  // Evaluate a corner
  logic signed [33:0] corner_numerator;
  logic               corner_y;
  logic [4:0]         origin_index;
  logic [20:0]        origin;
  logic signed [23:0] mean_term;
  logic signed [23:0] offset;
  logic [30:0]        local_magnitude;
  logic               local_inexact;
  logic signed [31:0] local_term;
  logic               local_carry;
  logic signed [31:0] local_term_held;
  logic               local_carry_held;
  logic signed [35:0] corner_sum;
  logic signed [31:0] corner_value;
  logic signed [31:0] read_term;

  assign read_term = read_data[31:0];
  assign corner_numerator = numerator;

  // Add the origin, the mean and the local position, in 1/256 pixel
  assign corner_y = (state == S_CORNER_Y_STORE) | (state == S_FALLBACK_Y);
  always_comb begin
    if (corner_y) begin
      origin_index = 5'(cell_row) + 5'(fallback & corner[1]);
      mean_term = mean_y;
    end else begin
      origin_index = 5'(cell_column) + 5'(fallback & corner[0]);
      mean_term = mean_x;
    end
    origin = 21'(origin_index) << (5'(cell_log2) + 5'd8);
    offset = fallback ? mean_term : {mean_term[23:4], 4'd0};
  end

  // Divide by 2**(8-k) after the division, which gives the same floor
  assign local_magnitude = divide_magnitude >> up_shift;
  assign local_inexact = divide_inexact | |(divide_magnitude & ~(31'h7fff_ffff << up_shift));
  assign local_term = divide_sign ? ~{1'b0, local_magnitude} : {1'b0, local_magnitude};
  assign local_carry = divide_sign & ~local_inexact;

  // Hold the local position for a cycle to keep the divider out of the corner sum
  always_ff @(posedge gated_clk) begin
    if ((state == S_CORNER_X_WAIT || state == S_CORNER_Y_WAIT) && divide_done) begin
      local_term_held <= local_term;
      local_carry_held <= local_carry;
    end
  end

  assign corner_sum = 36'(origin) + 36'(offset) + (fallback ? 36'sd0 : 36'(local_term_held))
                    + 36'(~fallback & local_carry_held);
  assign corner_value = saturate32(64'(corner_sum));

  // Decode the sequencer steps
  logic [3:0]  read_row;
  logic [3:0]  read_column;
  logic [5:0]  read_address_term;
  logic [5:0]  update_term;
  logic [5:0]  scale_read;
  logic [5:0]  scale_write;
  logic [3:0]  scale_row;
  logic [3:0]  scale_column;
  logic [17:0] accumulate_control;
  logic [7:0]  residual_control;
  logic [3:0]  next_row;
  logic [3:0]  next_column;
  logic [3:0]  back_first;
  logic        last_sample;
  logic [4:0]  sample_count;
  logic [63:0] bit_length_value;
  logic [6:0]  bit_length;
  logic [4:0]  pivot_bits;
  logic signed [31:0] pivot_term;

  assign sample_count = cell_count;
  assign last_sample = (correspondence[3:0] == last_index);
  // Copy the x block 15 addresses on, where its y twin lies
  assign {scale_row, scale_column} = scale_step(step);
  assign scale_read = read_address_term;
  assign scale_write = read_address_term + ((step <= 6'd5) ? 6'd15 : 6'd0);

  // Select the terms that the sequencer reads and updates
  always_comb begin
    read_row = pivot_index;
    read_column = pivot_index;
    case (state)
      S_SCALE: begin
        read_row = scale_row;
        read_column = scale_column;
      end
      S_ROW: read_column = row;
      S_UPDATE: read_column = next_column;
      S_BACK_START: read_column = 4'd8;
      S_BACK_FIRST: read_column = column;
      default: begin
      end
    endcase
  end

  assign read_address_term = term_address(read_row, read_column);
  assign update_term = term_address(row, (state == S_UPDATE) ? next_column : row);
  assign accumulate_control = accumulate_step(step);
  assign residual_control = residual_step(step[3:0]);
  assign next_row = next_index(pivot_index, row);
  assign next_column = next_index(row, column);
  assign back_first = next_index(pivot_index, pivot_index);
  assign pivot_term = read_data[31:0];

  // Find the bit length of a diagonal term or a pivot
  always_comb begin
    bit_length = 7'd0;
    for (int index = 0; index < 45; index++) begin
      if (bit_length_value[index]) begin
        bit_length = 7'(index + 1);
      end
    end
  end
  assign bit_length_value = read_data;
  assign pivot_bits = bit_length[4:0];

  always_comb begin
    state_next = state;
    issue = 1'b0;
    select_a = OP_ZERO;
    select_b = OP_ZERO;
    load_a = 1'b0;
    load_b = 1'b0;
    issue_dest = D_DESIGN;
    issue_address = 6'd0;
    issue_flags = 3'd0;
    sequencer_read = 1'b0;
    sequencer_address = 6'd0;
    read_use = U_NONE;
    read_target = 6'd0;
    read_amount = 7'sd0;
    read_index = 4'd0;
    fit_read_enable = 1'b0;
    fit_read_address = correspondence[3:0];
    divide_start = 1'b0;
    divide_mode = DIV_31;
    divide_numerator = 64'd0;
    divide_negative = 1'b0;
    divide_divisor = 34'd1;
    sequencer_write = 1'b0;
    sequencer_write_address = 6'd0;
    sequencer_write_data = 64'd0;

    case (state)
      S_IDLE: begin
        if (cell_valid) begin
          state_next = S_INDEX;
        end
      end

      // Find the cell column and row
      S_INDEX: begin
        divide_start = 1'b1;
        divide_mode = DIV_8;
        divide_numerator = 64'(cell_index);
        divide_divisor = 34'(cfg_cols_m1) + 34'd1;
        state_next = S_INDEX_WAIT;
      end
      S_INDEX_WAIT: begin
        if (divide_done) begin
          if (cell_count == 5'd0) begin
            state_next = S_FALLBACK;
          end else begin
            state_next = S_MEAN_READ;
          end
        end
      end

      // Sum the displacements
      S_MEAN_READ: begin
        fit_read_enable = 1'b1;
        if (last_sample) begin
          state_next = S_MEAN_LAST;
        end
      end
      S_MEAN_LAST: begin
        if (!ingress_pending && !word_valid) begin
          state_next = S_MEAN_X;
        end
      end
      S_MEAN_X: begin
        divide_start = 1'b1;
        divide_mode = DIV_24;
        divide_numerator = 64'(mean_x < 0 ? -mean_x : mean_x) << 4;
        divide_negative = mean_x < 0;
        divide_divisor = 34'(cell_count);
        state_next = S_MEAN_X_WAIT;
      end
      S_MEAN_X_WAIT: begin
        if (divide_done) begin
          state_next = S_MEAN_Y;
        end
      end
      S_MEAN_Y: begin
        divide_start = 1'b1;
        divide_mode = DIV_24;
        divide_numerator = 64'(mean_y < 0 ? -mean_y : mean_y) << 4;
        divide_negative = mean_y < 0;
        divide_divisor = 34'(cell_count);
        state_next = S_MEAN_Y_WAIT;
      end
      S_MEAN_Y_WAIT: begin
        if (divide_done) begin
          if (cell_count < 5'd4) begin
            state_next = S_FALLBACK;
          end else begin
            state_next = S_ACC_LOAD;
          end
        end
      end

      // Residuals and weights of passes 2 and 3
      S_RES_LOAD: begin
        fit_read_enable = 1'b1;
        sequencer_read = 1'b1;
        sequencer_address = 6'(WEIGHT_BASE) + 6'(correspondence[3:0]);
        read_use = U_WEIGHT;
        state_next = S_RES_CAPTURE;
      end
      S_RES_CAPTURE: begin
        state_next = S_RES_PREP;
      end
      S_RES_PREP: begin
        state_next = S_RES_PQ;
      end
      S_RES_PQ: begin
        issue = 1'b1;
        load_a = 1'b1;
        load_b = 1'b1;
        select_a = step[0] ? OP_V : OP_U;
        select_b = step[1] ? OP_TY : OP_TX;
        issue_dest = D_DESIGN;
        issue_flags = {1'b0, step[1:0]};
        if (step == 6'd3) begin
          state_next = S_RES_TERM;
        end
      end
      S_RES_TERM: begin
        sequencer_read = 1'b1;
        sequencer_address = 6'(SOLUTION_BASE) + 6'(residual_control[7:5]);
        read_use = U_ISSUE;
        if (step == 6'd9 && read_free) begin
          state_next = S_RES_WAIT;
        end
      end
      S_RES_WAIT: begin
        if (residual_ready && pipe_empty) begin
          state_next = S_RES_NORM;
        end
      end
      S_RES_NORM: begin
        state_next = S_RES_WEIGHT;
      end
      S_RES_WEIGHT: begin
        if (divide_done && weight_divide) begin
          state_next = S_RES_WEIGHT;
        end else if (threshold == 21'd0 || norm <= 27'(threshold)) begin
          sequencer_write = 1'b1;
          sequencer_write_address = 6'(WEIGHT_BASE) + 6'(correspondence[3:0]);
          sequencer_write_data = 64'd256;
          state_next = last_sample ? S_RES_END : S_RES_LOAD;
        end else if (!divide_busy && !divide_done) begin
          divide_start = 1'b1;
          divide_mode = DIV_8;
          divide_numerator = 64'(threshold) << 8;
          divide_divisor = 34'(norm);
          state_next = last_sample ? S_RES_END : S_RES_LOAD;
        end
      end
      S_RES_END: begin
        if (!divide_busy && !divide_done && !write_enable) begin
          state_next = weights_changed ? S_ACC_LOAD : S_DEN_FIRST;
        end
      end

      // Accumulate the normal equations
      S_ACC_LOAD: begin
        if (pass_index == 2'd0) begin
          fit_read_enable = 1'b1;
          state_next = S_ACC_CAPTURE;
        end else begin
          sequencer_read = 1'b1;
          sequencer_address = 6'(WEIGHT_BASE) + 6'(correspondence[3:0]);
          read_use = U_WEIGHT;
          if (read_free) begin
            fit_read_enable = 1'b1;
            state_next = S_ACC_CAPTURE;
          end
        end
      end
      S_ACC_CAPTURE: begin
        state_next = S_ACC_PREP;
      end
      S_ACC_PREP: begin
        state_next = S_ACC_PQ;
      end
      S_ACC_PQ: begin
        issue = 1'b1;
        load_a = 1'b1;
        load_b = 1'b1;
        select_a = step[0] ? OP_V : OP_U;
        select_b = step[1] ? OP_TY : OP_TX;
        issue_dest = D_DESIGN;
        issue_flags = {1'b0, step[1:0]};
        if (step == 6'd3) begin
          state_next = weight_full ? S_ACC_TERM : S_ACC_WEIGHT;
        end
      end
      S_ACC_WEIGHT: begin
        issue = 1'b1;
        load_a = 1'b1;
        load_b = 1'b1;
        select_a = OP_W;
        case (step[2:0])
          3'd0: select_b = OP_U;
          3'd1: select_b = OP_V;
          3'd2: select_b = OP_TX;
          3'd3: select_b = OP_TY;
          3'd4: select_b = OP_A6X;
          3'd5: select_b = OP_A7X;
          3'd6: select_b = OP_A6Y;
          default: select_b = OP_A7Y;
        endcase
        issue_dest = D_WEIGHTED;
        issue_address = step;
        if (step == 6'd7) begin
          state_next = S_ACC_TERM;
        end
      end
      S_ACC_TERM: begin
        issue = 1'b1;
        load_a = 1'b1;
        load_b = 1'b1;
        select_a = operand_t'(accumulate_control[17:13]);
        select_b = operand_t'(accumulate_control[12:8]);
        issue_dest = D_ACCUMULATE;
        issue_address = accumulate_control[7:2];
        issue_flags = {first_sample, accumulate_control[1], accumulate_control[0]};
        if (step == 6'd35) begin
          state_next = last_sample ? S_ACC_DRAIN : S_ACC_LOAD;
        end
      end
      S_ACC_DRAIN: begin
        if (pipe_empty) begin
          state_next = S_SCALE_DIAG;
        end
      end

      // Scale the system to Q30
      S_SCALE_DIAG: begin
        if (step <= 6'd5) begin
          sequencer_read = 1'b1;
          case (step[2:0])
            3'd0: sequencer_address = 6'd0;
            3'd1: sequencer_address = 6'd6;
            3'd2: sequencer_address = 6'd11;
            3'd3: sequencer_address = 6'd30;
            3'd4: sequencer_address = 6'd33;
            default: sequencer_address = 6'd35;
          endcase
          read_use = U_DIAGONAL;
          read_index = step[3:0];
        end else begin
          state_next = S_SCALE;
        end
      end
      S_SCALE: begin
        sequencer_read = 1'b1;
        sequencer_address = scale_read;
        read_use = U_SHIFT_WRITE;
        read_target = scale_write;
        read_amount = -(7'(exponent_of(exponent, scale_row)) + 7'(exponent_of(exponent, scale_column)));
        if (step == 6'd35 && read_free) begin
          state_next = S_SCALE_DRAIN;
        end
      end
      S_SCALE_DRAIN: begin
        if (pending_use == U_NONE && pipe_empty) begin
          state_next = S_PIVOT;
        end
      end

      // Factor the system
      S_PIVOT: begin
        sequencer_read = 1'b1;
        if (pivot_index >= 4'd3 && pivot_index <= 4'd5) begin
          sequencer_address = 6'(RECIPROCAL_BASE) + 6'(pivot_index - 4'd3);
          read_use = U_RECIPROCAL;
          state_next = S_PIVOT_LOAD;
        end else begin
          sequencer_address = read_address_term;
          read_use = U_PIVOT;
          state_next = S_PIVOT_CHECK;
        end
      end
      S_PIVOT_LOAD: begin
        state_next = S_ROW;
      end
      S_PIVOT_CHECK: begin
        if (pivot_term <= PIVOT_MIN) begin
          state_next = S_FALLBACK;
        end else begin
          divide_start = 1'b1;
          divide_mode = DIV_31;
          divide_numerator = 64'd1 << (6'd30 + 6'(pivot_bits));
          divide_divisor = 34'(pivot_term);
          state_next = S_PIVOT_WAIT;
        end
      end
      S_PIVOT_WAIT: begin
        if (divide_done) begin
          state_next = S_ROW;
          if (pivot_index <= 4'd2) begin
            sequencer_write = 1'b1;
            sequencer_write_address = 6'(RECIPROCAL_BASE) + 6'(pivot_index);
            sequencer_write_data = {27'd0, pivot_length, 1'b0, divide_quotient[30:0]};
          end
        end
      end
      S_ROW: begin
        sequencer_read = 1'b1;
        sequencer_address = read_address_term;
        read_use = U_ISSUE;
        if (read_free) begin
          state_next = S_ROW_WAIT;
        end
      end
      S_ROW_WAIT: begin
        if (multiplier_ready) begin
          if (row == 4'd8) begin
            state_next = S_STEP_DRAIN;
          end else begin
            issue = 1'b1;
            load_a = 1'b1;
            load_b = 1'b1;
            select_a = OP_MULTIPLIER;
            select_b = OP_PIVOT_ROW;
            issue_dest = D_UPDATE;
            issue_address = update_term;
            state_next = S_UPDATE;
          end
        end
      end
      S_UPDATE: begin
        if (column == 4'd8) begin
          state_next = S_ROW;
        end else begin
          sequencer_read = 1'b1;
          sequencer_address = read_address_term;
          read_use = U_ISSUE;
        end
      end
      S_STEP_DRAIN: begin
        if (pipe_empty && pending_use == U_NONE) begin
          state_next = (pivot_index == 4'd7) ? S_BACK_START : S_PIVOT;
        end
      end

      // Substitute back
      S_BACK_START: begin
        sequencer_read = 1'b1;
        sequencer_address = read_address_term;
        read_use = U_BACK_INIT;
        if (read_free) begin
          state_next = (back_first == 4'd8) ? S_BACK_DRAIN : S_BACK_FIRST;
        end
      end
      S_BACK_FIRST: begin
        sequencer_read = 1'b1;
        sequencer_address = read_address_term;
        read_use = U_LOAD_A;
        if (read_free) begin
          state_next = S_BACK_SECOND;
        end
      end
      S_BACK_SECOND: begin
        sequencer_read = 1'b1;
        sequencer_address = 6'(SOLUTION_BASE) + 6'(column);
        read_use = U_ISSUE;
        if (read_free) begin
          state_next = (next_index(pivot_index, column) == 4'd8) ? S_BACK_DRAIN : S_BACK_FIRST;
        end
      end
      S_BACK_DRAIN: begin
        if (pipe_empty && pending_use == U_NONE) begin
          sequencer_write = 1'b1;
          sequencer_write_address = 6'(SOLUTION_BASE) + 6'(pivot_index);
          sequencer_write_data = 64'(solution);
          state_next = (pivot_index == 4'd0) ? S_CONVERT : S_BACK_START;
        end
      end

      // Convert the solution to Q24 coefficients
      S_CONVERT: begin
        // Wait for the last solution write before reading it back
        if (!(step == 6'd0 && write_enable)) begin
          sequencer_read = 1'b1;
          sequencer_address = 6'(SOLUTION_BASE) + step;
          read_use = U_SHIFT_WRITE;
          read_target = 6'(SOLUTION_BASE) + step;
          read_amount = 7'(exponent[5]) - 7'(exponent_of(exponent, step[3:0])) + 7'sd2;
          if (step == 6'd7) begin
            state_next = S_CONVERT_DRAIN;
          end
        end
      end
      S_CONVERT_DRAIN: begin
        if (pending_use == U_NONE && pipe_empty) begin
          state_next = (pass_index == 2'd2) ? S_DEN_FIRST : S_RES_LOAD;
        end
      end

      // Check the corner denominators
      S_DEN_FIRST: begin
        sequencer_read = 1'b1;
        sequencer_address = 6'(SOLUTION_BASE) + 6'd6;
        read_use = U_CORNER;
        read_index = 4'd3;
        state_next = S_DEN_SECOND;
      end
      S_DEN_SECOND: begin
        sequencer_read = 1'b1;
        sequencer_address = 6'(SOLUTION_BASE) + 6'd7;
        read_use = U_CORNER;
        read_index = 4'd4;
        state_next = S_DEN_WAIT;
      end
      S_DEN_WAIT: begin
        state_next = S_DEN_CHECK;
      end
      S_DEN_CHECK: begin
        if (denominator <= DEN_MIN) begin
          state_next = S_FALLBACK;
        end else if (corner == 2'd3) begin
          state_next = S_CORNER_SUM;
        end else begin
          state_next = S_DEN_FIRST;
        end
      end

      // Evaluate one corner, x with its denominator first
      S_CORNER_SUM, S_CORNER_SUM_Y: begin
        sequencer_read = 1'b1;
        sequencer_address = 6'(SOLUTION_BASE)
                          + 6'(corner_coefficient(step[2:0], state == S_CORNER_SUM_Y));
        read_use = U_CORNER;
        read_index = step[3:0];
        if (state == S_CORNER_SUM && step == 6'd4) begin
          state_next = S_CORNER_SUM_LAST;
        end
        if (state == S_CORNER_SUM_Y && step == 6'd2) begin
          state_next = S_CORNER_SUM_Y_LAST;
        end
      end
      S_CORNER_SUM_LAST: begin
        state_next = S_CORNER_X;
      end
      S_CORNER_SUM_Y_LAST: begin
        state_next = S_CORNER_Y;
      end
      S_CORNER_X, S_CORNER_Y: begin
        divide_start = 1'b1;
        divide_mode = DIV_31;
        divide_numerator = 64'(corner_numerator < 0 ? -corner_numerator : corner_numerator) << 16;
        divide_negative = corner_numerator < 0;
        divide_divisor = 34'(denominator);
        state_next = (state == S_CORNER_X) ? S_CORNER_X_WAIT : S_CORNER_Y_WAIT;
      end
      S_CORNER_X_WAIT: begin
        if (divide_done) begin
          state_next = S_CORNER_X_STORE;
        end
      end
      S_CORNER_X_STORE: begin
        state_next = S_CORNER_SUM_Y;
      end
      S_CORNER_Y_WAIT: begin
        if (divide_done) begin
          state_next = S_CORNER_Y_STORE;
        end
      end
      S_CORNER_Y_STORE: begin
        state_next = S_CORNER_ADD;
      end
      S_FALLBACK: begin
        state_next = S_FALLBACK_X;
      end
      S_FALLBACK_X: begin
        state_next = S_FALLBACK_Y;
      end
      S_FALLBACK_Y: begin
        state_next = S_CORNER_ADD;
      end
      S_CORNER_ADD: begin
        if (add_valid && add_ready) begin
          if (corner == 2'd3) begin
            state_next = S_FLUSH;
          end else if (fallback) begin
            state_next = S_FALLBACK_X;
          end else begin
            state_next = S_CORNER_SUM;
          end
        end
      end
      S_FLUSH: begin
        if (add_idle) begin
          state_next = S_DONE;
        end
      end
      S_DONE: begin
        state_next = S_IDLE;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase

    // Write back a shifted term, or a weight when its division ends
    if (pending_use == U_SHIFT_WRITE) begin
      sequencer_write = 1'b1;
      sequencer_write_address = pending_target;
      sequencer_write_data = 64'(shift_result);
    end else if (divide_done && weight_divide) begin
      sequencer_write = 1'b1;
      sequencer_write_address = 6'(WEIGHT_BASE) + 6'(weight_slot);
      sequencer_write_data = 64'(divide_quotient[8:0]);
    end
  end

  // Advance the sequencer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= 6'd0;
      pending_use <= U_NONE;
      add_valid <= 1'b0;
      cell_done <= 1'b0;
      error <= 1'b0;
      ingress_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      state <= state_next;
      cell_done <= (state_next == S_DONE);
      error <= (state_next == S_DONE) & fallback;
      ingress_pending <= fit_read_enable;
      word_valid <= ingress_pending;
      pending_use <= (sequencer_read && read_granted) ? read_use : U_NONE;

      // Step counter
      if (state_next != state) begin
        step <= 6'd0;
      end else if (state == S_RES_TERM || state == S_SCALE || state == S_SCALE_DIAG
                   || state == S_CORNER_SUM || state == S_CORNER_SUM_Y) begin
        if (read_granted) begin
          step <= step + 6'd1;
        end
      end else if (state == S_CONVERT) begin
        if (read_granted) begin
          step <= step + 6'd1;
        end
      end else if (state == S_RES_PQ || state == S_ACC_PQ || state == S_ACC_WEIGHT
                   || state == S_ACC_TERM) begin
        step <= step + 6'd1;
      end
      if (state == S_ACC_TERM && state_next == S_ACC_LOAD) begin
        step <= 6'd0;
      end
      if (state == S_RES_PQ && state_next == S_RES_TERM) begin
        step <= 6'd0;
      end

      // Vertex additions
      if (state_next == S_CORNER_ADD && state != S_CORNER_ADD) begin
        add_valid <= 1'b1;
      end else if (state == S_CORNER_ADD && add_ready) begin
        add_valid <= (state_next == S_CORNER_ADD);
      end
    end
  end

  // Remember what a sequencer read is for
  always_ff @(posedge gated_clk) begin
    if (sequencer_read && read_granted) begin
      pending_target <= read_target;
      pending_amount <= read_amount;
      pending_index <= read_index;
      pending_address <= 6'd0;
      pending_flags <= 3'd0;
      pending_dest <= D_DESIGN;
      pending_a <= OP_READ;
      pending_b <= OP_READ;
      pending_load_a <= (state != S_BACK_SECOND);
      case (state)
        S_RES_TERM: begin
          pending_b <= operand_t'(residual_control[4:0]);
          pending_dest <= D_RESIDUAL;
          pending_flags <= {step == 6'd4 || step == 6'd9, step >= 6'd5, step != 6'd0 && step != 6'd5};
        end
        S_ROW: begin
          pending_b <= OP_RECIPROCAL;
          pending_dest <= D_MULTIPLIER;
          pending_address <= read_address_term;
        end
        S_UPDATE: begin
          pending_a <= OP_MULTIPLIER;
          pending_dest <= D_UPDATE;
          pending_address <= update_term;
        end
        default: begin
          pending_dest <= D_BACK;
        end
      endcase
    end
  end

  // Count loops
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pass_index <= 2'd0;
      correspondence <= 5'd0;
      pivot_index <= 4'd0;
      row <= 4'd0;
      column <= 4'd0;
      corner <= 2'd0;
      fallback <= 1'b0;
      first_sample <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          pass_index <= 2'd0;
          correspondence <= 5'd0;
          corner <= 2'd0;
          fallback <= 1'b0;
          first_sample <= 1'b1;
        end
        S_MEAN_READ: begin
          correspondence <= last_sample ? 5'd0 : correspondence + 5'd1;
        end
        S_RES_WEIGHT: begin
          if (state_next != S_RES_WEIGHT) begin
            correspondence <= last_sample ? 5'd0 : correspondence + 5'd1;
          end
        end
        S_ACC_TERM: begin
          if (step == 6'd35) begin
            correspondence <= last_sample ? 5'd0 : correspondence + 5'd1;
            first_sample <= 1'b0;
          end
        end
        S_SCALE_DRAIN: begin
          pivot_index <= 4'd0;
          row <= 4'd1;
        end
        S_ROW_WAIT: begin
          column <= row;
        end
        S_UPDATE: begin
          if (column == 4'd8) begin
            row <= next_row;
          end else if (read_granted) begin
            column <= next_column;
          end
        end
        S_STEP_DRAIN: begin
          if (state_next == S_PIVOT) begin
            pivot_index <= pivot_index + 4'd1;
            row <= next_index(pivot_index + 4'd1, pivot_index + 4'd1);
          end else if (state_next == S_BACK_START) begin
            pivot_index <= 4'd7;
          end
        end
        S_BACK_START: begin
          column <= back_first;
        end
        S_BACK_SECOND: begin
          if (read_granted) begin
            column <= next_index(pivot_index, column);
          end
        end
        S_BACK_DRAIN: begin
          if (state_next == S_BACK_START) begin
            pivot_index <= pivot_index - 4'd1;
          end
        end
        S_CONVERT_DRAIN: begin
          if (state_next != S_CONVERT_DRAIN) begin
            pass_index <= pass_index + 2'd1;
            correspondence <= 5'd0;
            first_sample <= 1'b1;
          end
        end
        S_FALLBACK: begin
          fallback <= 1'b1;
          corner <= 2'd0;
        end
        S_DEN_CHECK: begin
          corner <= (corner == 2'd3) ? 2'd0 : corner + 2'd1;
        end
        S_CORNER_ADD: begin
          if (add_valid && add_ready) begin
            corner <= corner + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Load the cell values
  always_ff @(posedge gated_clk) begin
    if (state == S_INDEX_WAIT && divide_done) begin
      cell_column <= divide_remainder;
      cell_row <= divide_quotient[3:0];
      mean_x <= 24'sd0;
      mean_y <= 24'sd0;
    end

    // Sum the displacements in the mean registers before dividing
    if (word_valid && (state == S_MEAN_READ || state == S_MEAN_LAST)) begin
      mean_x <= mean_x + 24'(word_dx);
      mean_y <= mean_y + 24'(word_dy);
    end
    if (state == S_MEAN_X_WAIT && divide_done) begin
      mean_x <= divide_quotient[23:0];
    end
    if (state == S_MEAN_Y_WAIT && divide_done) begin
      mean_y <= divide_quotient[23:0];
    end
  end

  // Load one correspondence
  always_ff @(posedge gated_clk) begin
    if (state == S_ACC_PREP || state == S_RES_PREP) begin
      u <= next_u;
      v <= next_v;
      target_x <= next_target_x;
      target_y <= next_target_y;
    end
    if (state == S_ACC_CAPTURE) begin
      if (pass_index == 2'd0 || read_data[8]) begin
        weight <= 9'd256;
        weight_full <= 1'b1;
      end else begin
        weight <= read_data[8:0];
        weight_full <= 1'b0;
      end
    end
  end

  // Approximate the residual length
  always_ff @(posedge gated_clk) begin
    if (state == S_RES_NORM) begin
      logic [25:0] magnitude_x;
      logic [25:0] magnitude_y;
      magnitude_x = error_x < 0 ? 26'(-error_x) : 26'(error_x);
      magnitude_y = error_y < 0 ? 26'(-error_y) : 26'(error_y);
      if (magnitude_x >= magnitude_y) begin
        norm <= 27'(magnitude_x) + 27'(magnitude_y >> 1);
      end else begin
        norm <= 27'(magnitude_y) + 27'(magnitude_x >> 1);
      end
    end
  end

  // Write a weight when its division ends
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      weight_divide <= 1'b0;
    end else if (divide_start) begin
      weight_divide <= (state == S_RES_WEIGHT);
    end
    if (state == S_RES_WEIGHT && divide_start) begin
      weight_slot <= correspondence[3:0];
      divided_previous <= previous_weight;
    end
    if (state == S_RES_CAPTURE) begin
      previous_weight <= (pass_index == 2'd1) ? 9'd256 : read_data[8:0];
    end
  end

  // Note a weight that differs from the pass before
  always_ff @(posedge gated_clk) begin
    if (state == S_CONVERT_DRAIN) begin
      weights_changed <= 1'b0;
    end else if (divide_done && weight_divide && divide_quotient[8:0] != divided_previous) begin
      weights_changed <= 1'b1;
    end else if (state == S_RES_WEIGHT && sequencer_write && !(divide_done && weight_divide)
                 && previous_weight != 9'd256) begin
      weights_changed <= 1'b1;
    end
  end

  // Take solver values from reads
  always_ff @(posedge gated_clk) begin
    case (pending_use)
      U_DIAGONAL: begin
        exponent[pending_index[2:0]] <= 5'($signed(bit_length - 7'd29) >>> 1);
      end
      U_PIVOT: begin
        pivot_length <= pivot_bits;
      end
      U_RECIPROCAL: begin
        pivot_length <= read_data[36:32];
        reciprocal <= read_data[30:0];
      end
      U_ISSUE: begin
        if (state == S_ROW_WAIT) begin
          pivot_row_term <= read_data[31:0];
        end
      end
      U_CORNER: begin
        case (pending_index[2:0])
          3'd0: numerator <= 34'(read_term);
          3'd1: if (corner[0]) numerator <= numerator + 34'(read_term);
          3'd2: if (corner[1]) numerator <= numerator + 34'(read_term);
          3'd3: denominator <= DEN_ONE + (corner[0] ? 34'(read_term) : 34'sd0);
          default: if (corner[1]) denominator <= denominator + 34'(read_term);
        endcase
      end
      default: begin
      end
    endcase
    if (state == S_PIVOT_WAIT && divide_done) begin
      reciprocal <= divide_quotient[30:0];
    end
  end

  // Offer an addition to the vertex table
  always_ff @(posedge gated_clk) begin
    if (state == S_CORNER_Y_STORE || state == S_FALLBACK_Y) begin
      add_y <= corner_value;
      add_index <= 8'((5'(cell_row) + 5'(corner[1])) * 17) + 8'(5'(cell_column) + 5'(corner[0]));
    end
    if (state == S_CORNER_X_STORE || state == S_FALLBACK_X) begin
      add_x <= corner_value;
    end
  end


  // Stay busy while a cell waits or is fitted
  assign busy_next = cell_valid | (state_next != S_IDLE);
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
