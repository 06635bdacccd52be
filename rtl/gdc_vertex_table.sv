// Double-buffered vertex table
module gdc_vertex_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wake,
  output logic        busy,
  output logic        error,

  // additions into the back table
  input  logic        add_valid,
  output logic        add_ready,
  input  logic [7:0]  add_index,
  input  logic [31:0] add_x,
  input  logic [31:0] add_y,
  output logic        add_idle,

  // reads from the front table
  input  logic        vertex_read_enable,
  input  logic [7:0]  vertex_read_index,
  output logic [31:0] vertex_read_x,
  output logic [31:0] vertex_read_y,

  input  logic        swap,
  input  logic        clear_back
);

  localparam int VERTEX_COUNT = 221;

  typedef enum logic [1:0] {
    ADD_IDLE,
    ADD_READ,
    ADD_DATA,
    ADD_WRITE
  } add_state_t;

  logic        gated_clk;
  logic        gate_enable;
  logic        busy_next;

  logic        front_q;
  logic        read_select_q;
  logic        clear_request_q;
  logic        clear_start;
  logic        clear_active_q;

  add_state_t  add_state_q;
  logic        add_accept;
  logic        add_table_q;
  logic [7:0]  add_index_q;
  logic [31:0] add_x_q;
  logic [31:0] add_y_q;
  logic [63:0] read_data_q;
  logic [31:0] sum_x;
  logic [31:0] sum_y;

  logic [1:0]  back_on_q;
  logic        back_write_q;
  logic        back_clear_q;
  logic [7:0]  back_address_q;
  logic [63:0] back_write_data;
  logic [63:0] table_read_data [2];
  logic [1:0]  table_enable;
  logic [1:0]  table_clk;

  // Swap the tables at once and remember that the new back table needs clearing.
  // These flops run on the ungated clock because swap and clear_back are pulses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_q <= 1'b0;
      clear_request_q <= 1'b1;
    end else begin
      if (swap) begin
        front_q <= ~front_q;
      end
      if (swap || clear_back) begin
        clear_request_q <= 1'b1;
      end else if (clear_start) begin
        clear_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_read_enable) begin
      read_select_q <= front_q;
    end
  end

  // Open the root gate
  assign busy_next = clear_request_q | clear_active_q | (add_state_q != ADD_IDLE) | add_accept;

  always_ff @(posedge clk) begin
    gate_enable <= ~rst_n | wake | busy_next;
  end

  gdc_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Clear the back table with one write per vertex
  assign clear_start = clear_request_q & ~clear_active_q & (add_state_q == ADD_IDLE) & gate_enable;

  // Add by read, register and write. A new addition is taken only in the write
  // cycle of the previous one or later, so its read always sees the previous sum.
  // The read data is registered because the macro output, an adder and the macro
  // input do not fit in one cycle.
  assign add_ready = ~clear_request_q & ~clear_active_q & ((add_state_q == ADD_IDLE) | (add_state_q == ADD_WRITE)) & gate_enable;
  assign add_accept = add_valid & add_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_state_q <= ADD_IDLE;
    end else if (add_accept) begin
      add_state_q <= ADD_READ;
    end else if (add_state_q == ADD_READ) begin
      add_state_q <= ADD_DATA;
    end else if (add_state_q == ADD_DATA) begin
      add_state_q <= ADD_WRITE;
    end else begin
      add_state_q <= ADD_IDLE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_accept) begin
      add_table_q <= ~front_q;
      add_index_q <= add_index;
      add_x_q <= add_x;
      add_y_q <= add_y;
    end
  end

  assign add_idle = add_state_q == ADD_IDLE;

  always_ff @(posedge gated_clk) begin
    if (add_state_q == ADD_DATA) begin
      read_data_q <= table_read_data[add_table_q];
    end
  end

  assign sum_x = read_data_q[31:0] + add_x_q;
  assign sum_y = read_data_q[63:32] + add_y_q;

  // Register the back table accesses one cycle ahead, so that the macro inputs
  // see only a select between the back side and the front read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b0;
      back_on_q <= 2'b00;
      back_write_q <= 1'b0;
      back_clear_q <= 1'b0;
      back_address_q <= 8'd0;
    end else if (clear_start) begin
      clear_active_q <= 1'b1;
      back_on_q <= front_q ? 2'b01 : 2'b10;
      back_write_q <= 1'b1;
      back_clear_q <= 1'b1;
      back_address_q <= 8'd0;
    end else if (clear_active_q) begin
      if (back_address_q == 8'(VERTEX_COUNT - 1)) begin
        clear_active_q <= 1'b0;
        back_on_q <= 2'b00;
        back_write_q <= 1'b0;
        back_clear_q <= 1'b0;
      end else begin
        back_address_q <= back_address_q + 8'd1;
      end
    end else if (add_accept) begin
      back_on_q <= front_q ? 2'b01 : 2'b10;
      back_write_q <= 1'b0;
      back_address_q <= add_index;
    end else if (add_state_q == ADD_DATA) begin
      back_on_q <= add_table_q ? 2'b10 : 2'b01;
      back_write_q <= 1'b1;
      back_address_q <= add_index_q;
    end else begin
      back_on_q <= 2'b00;
      back_write_q <= 1'b0;
    end
  end

  assign back_write_data = back_clear_q ? 64'd0 : {sum_y, sum_x};

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign table_enable[t] = back_on_q[t] | (vertex_read_enable & (front_q == 1'(t)));

    // Clock each macro only in the cycles in which it is accessed. The macro keeps its
    // read data while its chip enable is low, so no edge that the gate removes changes a
    // read. In shift the gate passes every edge and the wrapper holds the chip enable low.
    gdc_clock_gate u_table_gate (
      .clk      (clk),
      .enable   (table_enable[t]),
      .scan_en  (scan_en),
      .gated_clk(table_clk[t])
    );

    gdc_sram_sp256x64 u_table (
      .clk       (table_clk[t]),
      .scan_en   (scan_en),
      .enable    (table_enable[t]),
      .write     (back_on_q[t] & back_write_q),
      .address   (back_on_q[t] ? back_address_q : vertex_read_index),
      .write_data(back_write_data),
      .read_data (table_read_data[t])
    );
  end

  assign vertex_read_x = table_read_data[read_select_q][31:0];
  assign vertex_read_y = table_read_data[read_select_q][63:32];
  // Clearing is left out of busy, so that the table reads idle after a reset while
  // it clears. Additions wait for the clear through add_ready.
  assign busy = (add_state_q != ADD_IDLE) | add_accept;
  assign error = 1'b0;

  // Check that the front and back accesses never meet
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(vertex_read_enable && back_on_q[front_q])) else $error("vertex table read and back access on one macro");
      assert (back_on_q != 2'b11) else $error("vertex table back access on both macros");
      assert (!((swap || clear_back) && add_state_q != ADD_IDLE)) else $error("vertex table swap or clear during an addition");
      assert (!(add_state_q != ADD_IDLE && clear_active_q)) else $error("vertex table clear during an addition");
    end
  end

endmodule
