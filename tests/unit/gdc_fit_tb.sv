// Fit engine unit testbench
`timescale 1ns / 1ps
module gdc_fit_tb;

  localparam int MAX_CELLS = 1024;
  localparam int WATCHDOG = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wake = 1'b0;
  logic        busy;
  logic        error;
  logic        cell_valid = 1'b0;
  logic [7:0]  cell_index = '0;
  logic [4:0]  cell_count = '0;
  logic        fit_read_enable;
  logic [3:0]  fit_read_address;
  logic [63:0] fit_read_data;
  logic        cell_done;
  logic [3:0]  cfg_cols_m1 = '0;
  logic [3:0]  cfg_rows_m1 = '0;
  logic [3:0]  cfg_log2 = 4'd4;
  logic [15:0] cfg_huber = '0;
  logic        add_valid;
  logic        add_ready;
  logic [7:0]  add_index;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        add_idle;

  logic [63:0] cells [0:MAX_CELLS*17];
  logic [79:0] expected [0:MAX_CELLS*4-1];
  logic [63:0] buffer [0:15];

  always #0.5 clk = ~clk;

  gdc_fit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .wake            (wake),
    .busy            (busy),
    .error           (error),
    .cell_valid      (cell_valid),
    .cell_index      (cell_index),
    .cell_count      (cell_count),
    .cell_buffer     (1'b0),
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

  // Correspondence buffer, read one cycle after the enable
  always_ff @(posedge clk) begin
    if (fit_read_enable) begin
      fit_read_data <= buffer[fit_read_address];
    end
  end

  // Vertex table with random back-pressure and two cycles in flight
  logic [15:0] lfsr = 16'hace1;
  logic [1:0]  in_flight = '0;
  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!rst_n) begin
      in_flight <= '0;
    end else if (add_valid && add_ready) begin
      in_flight <= 2'd2;
    end else if (in_flight != 0) begin
      in_flight <= in_flight - 2'd1;
    end
  end
  assign add_ready = rst_n & (lfsr[0] | lfsr[3]);
  assign add_idle = (in_flight == 0);

  // Record the additions and error pulses of a cell
  logic [79:0] seen [0:3];
  int          seen_count;
  int          error_pulses;
  int          mismatches;
  always @(posedge clk) begin
    if (add_valid && add_ready) begin
      if (seen_count < 4) begin
        seen[seen_count] <= {7'd0, 1'b0, add_index, add_x, add_y};
      end
      seen_count <= seen_count + 1;
    end
    if (error) begin
      error_pulses <= error_pulses + 1;
    end
    if (cell_done && in_flight != 0) begin
      $display("gdc_fit_tb: cell_done while an addition is in flight");
      mismatches++;
    end
  end

  // Control outputs are low from the first edge of a reset on
  int reset_edges = 0;
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2) begin
      if (add_valid !== 1'b0 || cell_done !== 1'b0 || error !== 1'b0 || fit_read_enable !== 1'b0
          || busy !== 1'b0) begin
        $display("gdc_fit_tb: control output active in reset at %0t", $time);
        mismatches++;
      end
    end
  end

  // Print the macro writes of one cell with +trace=N
  int trace_cell = -1;
  int current_cell = -1;
  always @(posedge clk) begin
    if (current_cell == trace_cell && dut.write_enable) begin
      $display("trace %0d: write %0d = %0d", dut.state, dut.write_address, $signed(dut.write_data));
    end
  end

  int     cell_total;
  int     cycles;
  int     longest_full;
  longint total_full;
  int     full_cells;
  bit     profile;
  string  folder;

  // Offer one cell, optionally reset the unit part way, and check the result
  task automatic run_cell(input int cell_number, input int reset_after, input bit reset_in_add);
    logic [63:0] control;
    logic        expect_error;
    bit          reset_done;
    control = cells[1 + cell_number * 17];
    current_cell = cell_number;
    for (int slot = 0; slot < 16; slot++) begin
      buffer[slot] = cells[2 + cell_number * 17 + slot];
    end
    reset_done = (reset_after == 0) && !reset_in_add;

    // Raise wake one cycle ahead of the cell
    @(posedge clk);
    cfg_log2 <= control[63:60];
    cfg_cols_m1 <= control[59:56];
    cfg_rows_m1 <= control[55:52];
    cell_index <= control[51:44];
    cell_count <= control[43:39];
    cfg_huber <= control[15:0];
    seen_count <= 0;
    error_pulses <= 0;
    wake <= 1'b1;
    @(posedge clk);
    cell_valid <= 1'b1;
    cycles = 0;
    while (!cell_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > WATCHDOG) begin
        $fatal(1, "gdc_fit_tb: cell %0d did not finish", cell_number);
      end

      // Reset mid-cell, then offer the cell in the first cycle after the reset
      if (!reset_done && ((reset_after > 0 && cycles == reset_after)
                          || (reset_in_add && add_valid))) begin
        reset_done = 1'b1;
        rst_n <= 1'b0;
        cell_valid <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        cell_valid <= 1'b1;
        seen_count <= 0;
        error_pulses <= 0;
        cycles = 0;
      end
    end
    cell_valid <= 1'b0;
    wake <= 1'b0;
    @(posedge clk);

    // Compare the four additions and the error pulse
    expect_error = expected[cell_number * 4][72];
    if (seen_count != 4) begin
      $display("gdc_fit_tb: cell %0d, %0d additions", cell_number, seen_count);
      mismatches++;
    end
    for (int corner = 0; corner < 4; corner++) begin
      logic [79:0] want;
      want = expected[cell_number * 4 + corner];
      want[72] = 1'b0;
      if (seen[corner] !== want) begin
        $display("gdc_fit_tb: cell %0d corner %0d, got %0d (%0d, %0d), want %0d (%0d, %0d)",
                 cell_number, corner, seen[corner][71:64], $signed(seen[corner][63:32]),
                 $signed(seen[corner][31:0]), want[71:64], $signed(want[63:32]),
                 $signed(want[31:0]));
        mismatches++;
      end
    end
    if (error_pulses != int'(expect_error)) begin
      $display("gdc_fit_tb: cell %0d, %0d error pulses, want %0d", cell_number, error_pulses,
               expect_error);
      mismatches++;
    end
    if (control[43:39] == 5'd16 && !expect_error && reset_done && reset_after == 0
        && !reset_in_add) begin
      full_cells++;
      total_full += cycles;
      if (cycles > longest_full) begin
        longest_full = cycles;
      end
    end
    if (profile) begin
      $display("gdc_fit_tb: cell %0d, %0d correspondences, error %0d, %0d cycles",
               cell_number, control[43:39], expect_error, cycles);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/fit_unit";
    end
    void'($value$plusargs("trace=%d", trace_cell));
    profile = $test$plusargs("profile");
    $readmemh({folder, "/cells.memh"}, cells);
    $readmemh({folder, "/expected.memh"}, expected);
    cell_total = int'(cells[0]);
    mismatches = 0;
    longest_full = 0;
    total_full = 0;
    full_cells = 0;
    seen_count = 0;
    error_pulses = 0;
    $display("gdc_fit_tb: %0d cells from %s", cell_total, folder);

    // Reset with the clock gate closed
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (busy !== 1'b0 || add_valid !== 1'b0 || cell_done !== 1'b0 || error !== 1'b0) begin
      $display("gdc_fit_tb: control outputs not low after reset");
      mismatches++;
    end

    // Every cell once
    for (int cell_number = 0; cell_number < cell_total; cell_number++) begin
      run_cell(cell_number, 0, 1'b0);
      if (cell_number % 50 == 49) begin
        $display("gdc_fit_tb: %0d cells done, %0d mismatches", cell_number + 1, mismatches);
      end
    end

    // Resets in mid-fit and during an addition, each followed by a cell at once
    for (int cell_number = 0; cell_number < cell_total; cell_number++) begin
      if (cells[1 + cell_number * 17][43:39] == 5'd16) begin
        run_cell(cell_number, 300, 1'b0);
        run_cell(cell_number, 0, 1'b1);
        $display("gdc_fit_tb: resets in cell %0d, %0d mismatches", cell_number, mismatches);
        break;
      end
    end

    if (full_cells > 0) begin
      $display("gdc_fit_tb: cells of 16 fitted: %0d, cycles mean %0d, longest %0d",
               full_cells, total_full / full_cells, longest_full);
    end
    if (mismatches == 0) begin
      $display("gdc_fit_tb: PASS, %0d cells", cell_total);
    end else begin
      $display("gdc_fit_tb: FAIL, %0d mismatches", mismatches);
      $fatal(1, "gdc_fit_tb failed");
    end
    $finish;
  end

endmodule
