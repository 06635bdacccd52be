// Warp path unit testbench
`timescale 1ns / 1ps
module gdc_warp_tb;

`ifdef GDC_LANES
  localparam int LANES = `GDC_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int OUT_DEPTH = 16;
  localparam int LANE_LATENCY = 5;
  localparam int MAX_BEATS = 512;
  localparam int MAX_ALLOCS = 160;
  localparam int MAX_BURSTS = 32;
  localparam int SOURCE_WIDTH = 700;
  localparam int SOURCE_HEIGHT = 300;
  localparam longint SOURCE_BASE = 64'h0010_0000;
  localparam longint SOURCE_STRIDE = 1024;
  localparam int ERROR_LINES = 12;
  localparam int STALL_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tile cache ports
  logic                          bench_busy = 1'b0;
  logic                          wake;
  logic                          cache_busy;
  logic                          cache_error;
  logic                          alloc_valid = 1'b0;
  logic                          alloc_ready;
  logic [5:0]                    alloc_slot = '0;
  logic [39:0]                   alloc_address = '0;
  logic [1:0]                    alloc_rotation = '0;
  logic                          ring_clear = 1'b0;
  logic                          request_valid = 1'b0;
  logic                          request_ready;
  logic                          request_last = 1'b0;
  logic [LANES-1:0][7:0][7:0]    request_address = '0;
  logic [LANES-1:0][7:0]         request_use = '0;
  logic [LANES-1:0][5:0]         request_slot = '0;
  logic [LANES-1:0][3:0]         request_need = '0;
  logic [LANES-1:0][2:0]         request_rotation = '0;
  logic [LANES-1:0][2:0][1:0]    request_row_select = '0;
  logic [LANES-1:0][2:0]         request_sample = '0;
  logic [LANES-1:0][2:0][1:0]    request_column_select = '0;
  logic [LANES-1:0][3:0]         request_zero = '0;
  logic [LANES-1:0][5:0]         request_phase_h = '0;
  logic [LANES-1:0][5:0]         request_phase_v = '0;
  logic [LANES-1:0]              request_keep = '0;
  logic                          row_done;
  logic                          cache_idle;
  logic                          fetch_valid;
  logic                          fetch_ready = 1'b0;
  logic [39:0]                   fetch_address;
  logic [3:0]                    fetch_length_m1;
  logic                          fill_valid = 1'b0;
  logic                          fill_ready;
  logic [127:0]                  fill_data = '0;
  logic                          abort = 1'b0;
  logic [LANES-1:0]              window_valid;
  logic [160*LANES-1:0]          window;
  logic [6*LANES-1:0]            phase_h;
  logic [6*LANES-1:0]            phase_v;
  logic [LANES-1:0]              beat_keep;
  logic [LANES-1:0]              beat_last;
  logic                          credit;

  // lanes and pixel output
  logic [LANES-1:0]              lane_valid;
  logic [10*LANES-1:0]           lane_sample;
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              flags_valid;
  logic [LANES-1:0]              flags_keep;
  logic [LANES-1:0]              flags_last;
  logic                          pixel_busy;
  logic                          pix_valid;
  logic                          pix_ready = 1'b0;
  logic [10*LANES-1:0]           pix_data;
  logic [LANES-1:0]              pix_keep;
  logic                          pix_last;

  // The coordinate generator keeps the cache awake while it works, as at the top level.
  assign wake = bench_busy | alloc_valid | request_valid | fill_valid;

  gdc_tile_cache #(
    .LANES    (LANES),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_tile_cache (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .wake                 (wake),
    .busy                 (cache_busy),
    .error                (cache_error),
    .alloc_valid          (alloc_valid),
    .alloc_ready          (alloc_ready),
    .alloc_slot           (alloc_slot),
    .alloc_address        (alloc_address),
    .alloc_rotation       (alloc_rotation),
    .ring_clear           (ring_clear),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_last         (request_last),
    .request_address      (request_address),
    .request_use          (request_use),
    .request_slot         (request_slot),
    .request_need         (request_need),
    .request_rotation     (request_rotation),
    .request_row_select   (request_row_select),
    .request_sample       (request_sample),
    .request_column_select(request_column_select),
    .request_zero         (request_zero),
    .request_phase_h      (request_phase_h),
    .request_phase_v      (request_phase_v),
    .request_keep         (request_keep),
    .row_done             (row_done),
    .cache_idle           (cache_idle),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_address        (fetch_address),
    .fetch_length_m1      (fetch_length_m1),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_data            (fill_data),
    .fill_error           (1'b0),
    .refill_down          (1'b0),
    .window_valid         (window_valid),
    .window               (window),
    .phase_h              (phase_h),
    .phase_v              (phase_v),
    .beat_keep            (beat_keep),
    .beat_last            (beat_last),
    .credit               (credit),
    .abort                (abort)
  );

  // Each lane runs on its own window valid, with its beat flags delayed beside it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gdc_bicubic_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .wake        (cache_busy | window_valid[l]),
      .busy        (lane_busy[l]),
      .window_valid(window_valid[l]),
      .window      (window[160*l +: 160]),
      .phase_h     (phase_h[6*l +: 6]),
      .phase_v     (phase_v[6*l +: 6]),
      .lane_valid  (lane_valid[l]),
      .lane_sample (lane_sample[10*l +: 10])
    );

    gdc_beat_delay #(
      .WIDTH(2),
      .DEPTH(LANE_LATENCY)
    ) u_beat_delay (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .wake     (cache_busy),
      .in_valid (window_valid[l]),
      .in_data  ({beat_last[l], beat_keep[l]}),
      .out_valid(flags_valid[l]),
      .out_data ({flags_last[l], flags_keep[l]})
    );
  end

  gdc_pixel_out #(
    .LANES    (LANES),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_pixel_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wake     (|lane_busy),
    .busy     (pixel_busy),
    .in_valid (lane_valid),
    .in_data  (lane_sample),
    .in_keep  (flags_keep),
    .in_last  (flags_last),
    .abort    (abort),
    .credit   (credit),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .pix_keep (pix_keep),
    .pix_last (pix_last)
  );

  // random numbers, one generator per process so that both simulators repeat a run
  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned stimulus_state = 32'h2545_f491;
  int unsigned memory_state = 32'h9e37_79b9;
  int unsigned sink_state = 32'h7f4a_7c15;

  function automatic int stimulus_range(input int low, input int high);
    stimulus_state = xorshift(stimulus_state);
    return low + int'(stimulus_state % 32'(high - low + 1));
  endfunction

  // source image: each sample is a hash of its row and column
  function automatic logic [9:0] source_sample(input int row, input int column);
    return 10'(row * 157 + column * 41 + ((row ^ column) & 7) * 300 + ((row * column) >> 4));
  endfunction

  // Bits 63:60 of a memory word carry junk, since the cache must ignore them.
  function automatic logic [63:0] memory_word(input longint address);
    longint      offset;
    int          row;
    int          word;
    logic [63:0] data;
    offset = address - SOURCE_BASE;
    row = int'(offset / SOURCE_STRIDE);
    word = int'((offset % SOURCE_STRIDE) / 8);
    data[63:60] = 4'(row * 5 + word + 9);
    for (int k = 0; k < 6; k++) begin
      data[10*k +: 10] = source_sample(row, 6 * word + k);
    end
    return data;
  endfunction

  // Catmull-Rom weights and the filter of the interface, in integers
  function automatic longint floor_div(input longint numerator, input longint denominator);
    if (numerator >= 0) begin
      return numerator / denominator;
    end
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic longint coefficient(input int phase, input int index);
    longint p;
    longint minus1;
    longint plus1;
    longint plus2;
    p = longint'(phase);
    minus1 = floor_div(-p*p*p + 128*p*p - 4096*p + 1024, 2048);
    plus1 = floor_div(-3*p*p*p + 256*p*p + 4096*p + 1024, 2048);
    plus2 = floor_div(p*p*p - 64*p*p + 1024, 2048);
    case (index)
      0: return minus1;
      1: return 256 - minus1 - plus1 - plus2;
      2: return plus1;
      default: return plus2;
    endcase
  endfunction

  longint coefficient_table [64][4];

  function automatic logic [9:0] filter(input logic [159:0] taps, input int phase_horizontal,
                                        input int phase_vertical);
    longint row_sum;
    longint total;
    total = 0;
    for (int r = 0; r < 4; r++) begin
      row_sum = 0;
      for (int t = 0; t < 4; t++) begin
        row_sum += coefficient_table[phase_horizontal][t] * longint'(taps[10*(4*r+t) +: 10]);
      end
      total += coefficient_table[phase_vertical][r] * row_sum;
    end
    total = (total + 32768) >>> 16;
    if (total < 0) begin
      return 10'd0;
    end
    if (total > 1023) begin
      return 10'd1023;
    end
    return 10'(total);
  endfunction

  // case script: allocations and beats of up to two runs
  int                          beat_total;
  int                          beat_gap           [MAX_BEATS];
  logic                        beat_last_flag     [MAX_BEATS];
  logic [LANES-1:0]            beat_keep_bits     [MAX_BEATS];
  int                          beat_allocs        [MAX_BEATS];
  int                          beat_line          [MAX_BEATS];
  bit                          beat_lane_on       [MAX_BEATS][LANES];
  int                          beat_lane_row      [MAX_BEATS][LANES];
  int                          beat_lane_column   [MAX_BEATS][LANES];
  int                          beat_step          [MAX_BEATS];
  bit                          beat_apart         [MAX_BEATS];
  logic [LANES-1:0][7:0][7:0]  beat_address       [MAX_BEATS];
  logic [LANES-1:0][7:0]       beat_use           [MAX_BEATS];
  logic [LANES-1:0][5:0]       beat_slot          [MAX_BEATS];
  logic [LANES-1:0][3:0]       beat_need          [MAX_BEATS];
  logic [LANES-1:0][2:0]       beat_rotation      [MAX_BEATS];
  logic [LANES-1:0][2:0][1:0]  beat_row_select    [MAX_BEATS];
  logic [LANES-1:0][2:0]       beat_sample        [MAX_BEATS];
  logic [LANES-1:0][2:0][1:0]  beat_column_select [MAX_BEATS];
  logic [LANES-1:0][3:0]       beat_zero          [MAX_BEATS];
  logic [LANES-1:0][5:0]       beat_phase_h       [MAX_BEATS];
  logic [LANES-1:0][5:0]       beat_phase_v       [MAX_BEATS];
  logic [159:0]                expected_window    [MAX_BEATS][LANES];
  logic [9:0]                  expected_sample    [MAX_BEATS][LANES];
  int                          window_time        [MAX_BEATS][LANES];

  int alloc_total;
  int alloc_row   [MAX_ALLOCS];
  int alloc_base  [MAX_ALLOCS];
  int alloc_after [MAX_ALLOCS];
  int row_base    [SOURCE_HEIGHT];
  int row_alloc   [SOURCE_HEIGHT];
  int row_fill_after [SOURCE_HEIGHT];
  int row_hold_offset [SOURCE_HEIGHT];

  int run_total;
  int run_first_beat  [2];
  int run_end_beat    [2];
  int run_first_alloc [2];
  int run_end_alloc   [2];
  int run_last_beats  [2];
  bit run_after_fill  [2];
  bit run_first_at_once [2];
  int script_errors;

  // lane positions of the next beat, as first tap row and column
  bit lane_on     [LANES];
  int lane_row    [LANES];
  int lane_column [LANES];

  string case_name;
  int    case_errors;

  function automatic void report(input string text);
    if (case_errors < ERROR_LINES) begin
      $display("gdc_warp_tb: FAIL case %s cycle %0d: %s", case_name, cycle, text);
    end
    case_errors++;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic void begin_run();
    run_first_beat[run_total] = beat_total;
    run_first_alloc[run_total] = alloc_total;
    run_last_beats[run_total] = 0;
    run_after_fill[run_total] = 1'b0;
    run_first_at_once[run_total] = 1'b0;
  endfunction

  function automatic void end_run();
    run_end_beat[run_total] = beat_total;
    run_end_alloc[run_total] = alloc_total;
    run_total++;
  endfunction

  function automatic void add_alloc(input int row, input int base, input int after);
    if (alloc_total >= MAX_ALLOCS) begin
      $display("gdc_warp_tb: case %s: script has too many allocations", case_name);
      script_errors++;
      return;
    end
    alloc_row[alloc_total] = row;
    alloc_base[alloc_total] = base;
    alloc_after[alloc_total] = after;
    alloc_total++;
  endfunction

  function automatic void alloc_rows(input int first, input int last, input int base, input int after);
    for (int row = first; row <= last; row++) begin
      add_alloc(row, base, after);
    end
  endfunction

  // Form one lane's request fields and window as the window address stage does
  function automatic void build_lane(input int beat, input int l);
    int              tap_row    [4];
    int              tap_column [4];
    int              first_word;
    int              first_sample;
    int              last_word;
    int              base_word;
    int              slot;
    int              word;
    int              bank;
    bit              second;
    logic [7:0][7:0] address;
    logic [7:0]      use_bits;
    logic [3:0]      need;
    logic [3:0]      zero;
    logic [159:0]    taps;
    int              line;

    line = beat_line[beat];

    // a lane that carries no pixel reads nothing, whatever else it holds
    if (!beat_lane_on[beat][l]) begin
      for (int b = 0; b < 8; b++) begin
        beat_address[beat][l][b] = 8'(stimulus_range(0, 255));
      end
      beat_use[beat][l] = '0;
      beat_slot[beat][l] = 6'(stimulus_range(0, 63));
      beat_need[beat][l] = '0;
      beat_rotation[beat][l] = 3'(stimulus_range(0, 7));
      beat_row_select[beat][l] = 6'(stimulus_range(0, 63));
      beat_sample[beat][l] = 3'(stimulus_range(0, 5));
      beat_column_select[beat][l] = 6'(stimulus_range(0, 63));
      beat_zero[beat][l] = 4'hf;
      beat_phase_h[beat][l] = 6'(stimulus_range(0, 63));
      beat_phase_v[beat][l] = 6'(stimulus_range(0, 63));
      expected_window[beat][l] = '0;
      expected_sample[beat][l] = '0;
      return;
    end

    // clamp the taps to the source, then the rows to the release line and 60 rows
    for (int i = 0; i < 4; i++) begin
      tap_row[i] = clamp(clamp(beat_lane_row[beat][l] + i, 0, SOURCE_HEIGHT - 1), line, line + 59);
      tap_column[i] = clamp(beat_lane_column[beat][l] + i, 0, SOURCE_WIDTH - 1);
    end
    first_word = tap_column[0] / 6;
    first_sample = tap_column[0] % 6;
    second = first_sample + tap_column[3] - tap_column[0] >= 6;
    last_word = first_word + int'(second);

    // span check, banks and addresses of each window row
    address = '0;
    use_bits = '0;
    need = '0;
    zero = '0;
    for (int i = 0; i < 4; i++) begin
      if (row_base[tap_row[i]] < 0) begin
        $display("gdc_warp_tb: case %s: beat %0d lane %0d reads row %0d, which is not allocated",
                 case_name, beat, l, tap_row[i]);
        script_errors++;
        continue;
      end
      base_word = 2 * row_base[tap_row[i]];
      slot = tap_row[i] % 64;
      zero[i] = first_word < base_word || last_word > base_word + 31;
      if (!zero[i]) begin
        if (row_alloc[tap_row[i]] + 1 > beat_allocs[beat]) begin
          beat_allocs[beat] = row_alloc[tap_row[i]] + 1;
        end
        need[tap_row[i] - tap_row[0]] = 1'b1;
        for (int c = 0; c <= int'(second); c++) begin
          word = first_word + c;
          bank = (2 * slot + word) % 8;
          use_bits[bank] = 1'b1;
          address[bank] = 8'(4 * slot + ((word - base_word) >> 3));
        end
      end
    end
    beat_address[beat][l] = address;
    beat_use[beat][l] = use_bits;
    beat_slot[beat][l] = 6'(tap_row[0] % 64);
    beat_need[beat][l] = need;
    beat_rotation[beat][l] = 3'((2 * (tap_row[0] % 64) + first_word) % 8);
    for (int i = 1; i < 4; i++) begin
      beat_row_select[beat][l][i-1] = 2'(tap_row[i] - tap_row[0]);
      beat_column_select[beat][l][i-1] = 2'(tap_column[i] - tap_column[0]);
    end
    beat_sample[beat][l] = 3'(first_sample);
    beat_zero[beat][l] = zero;
    beat_phase_h[beat][l] = 6'(stimulus_range(0, 63));
    beat_phase_v[beat][l] = 6'(stimulus_range(0, 63));

    // expected window and filtered sample
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 4; t++) begin
        taps[10*(4*r+t) +: 10] = zero[r] ? 10'd0 : source_sample(tap_row[r], tap_column[t]);
      end
    end
    expected_window[beat][l] = taps;
    expected_sample[beat][l] = filter(taps, int'(beat_phase_h[beat][l]), int'(beat_phase_v[beat][l]));
  endfunction

  function automatic void add_beat(input int gap, input bit last, input int line);
    int beat;
    if (beat_total >= MAX_BEATS) begin
      $display("gdc_warp_tb: case %s: script has too many beats", case_name);
      script_errors++;
      return;
    end
    beat = beat_total;
    beat_gap[beat] = gap;
    beat_last_flag[beat] = last;
    beat_line[beat] = line;
    beat_step[beat] = (LANES > 1) ? lane_row[1] - lane_row[0] : 0;
    for (int l = 0; l < LANES; l++) begin
      beat_lane_on[beat][l] = lane_on[l];
      beat_lane_row[beat][l] = lane_row[l];
      beat_lane_column[beat][l] = lane_column[l];
      lane_on[l] = 1'b1;
    end
    if (last) begin
      run_last_beats[run_total]++;
    end
    beat_total++;
  endfunction

  // request fields and expected results of every beat, with the rows of its own run
  function automatic void build_script();
    for (int run = 0; run < run_total; run++) begin
      row_base = '{default: -1};
      for (int index = run_first_alloc[run]; index < run_end_alloc[run]; index++) begin
        row_base[alloc_row[index]] = alloc_base[index];
        row_alloc[alloc_row[index]] = index;
      end
      for (int beat = run_first_beat[run]; beat < run_end_beat[run]; beat++) begin
        beat_allocs[beat] = 0;
        for (int l = 0; l < LANES; l++) begin
          beat_keep_bits[beat][l] = beat_lane_on[beat][l];
          build_lane(beat, l);
        end
      end
      if (run_first_at_once[run]) begin
        beat_allocs[run_first_beat[run]] = 0;
      end
    end
  endfunction

  // place lane l of the next beat
  function automatic void place(input int l, input int row, input int column);
    lane_on[l] = 1'b1;
    lane_row[l] = row;
    lane_column[l] = column;
  endfunction

  // the banks of two lanes that hold different words of one bank
  function automatic bit conflict(input int beat_a, input int lane_a, input int beat_b, input int lane_b);
    for (int b = 0; b < 8; b++) begin
      if (beat_use[beat_a][lane_a][b] && beat_use[beat_b][lane_b][b]
          && beat_address[beat_a][lane_a][b] != beat_address[beat_b][lane_b][b]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // planner: allocations in order, each after its number of row_done pulses
  bit alloc_enable = 1'b0;
  int alloc_index = 0;
  int alloc_end = 0;
  int row_done_count = 0;
  int row_done_base = 0;

  always @(posedge clk) begin
    if (rst_n && row_done === 1'b1) begin
      row_done_count <= row_done_count + 1;
    end
  end

  always @(posedge clk) begin
    int index;
    index = alloc_index;
    if (alloc_valid && alloc_ready && rst_n) begin
      index++;
    end
    if (alloc_enable) begin
      alloc_index <= index;
      if (index < alloc_end && row_done_count - row_done_base >= alloc_after[index]) begin
        alloc_valid <= 1'b1;
        alloc_slot <= 6'(alloc_row[index] % 64);
        alloc_address <= 40'(SOURCE_BASE + longint'(alloc_row[index]) * SOURCE_STRIDE
                             + 16 * longint'(alloc_base[index]));
        alloc_rotation <= 2'(alloc_base[index] % 4);
      end else begin
        alloc_valid <= 1'b0;
      end
    end else begin
      alloc_valid <= 1'b0;
    end
  end

  // beats from the window address stage, each after its gap
  bit request_enable = 1'b0;
  int request_index = 0;
  int request_end = 0;
  int request_wait = 0;

  always @(posedge clk) begin
    int index;
    int wait_cycles;
    index = request_index;
    wait_cycles = request_wait;
    if (request_valid && request_ready && rst_n) begin
      index++;
      wait_cycles = (index < request_end) ? beat_gap[index] : 0;
    end
    if (request_enable) begin
      request_index <= index;
      // A beat follows the allocation of every row that it reads, as the walk follows the planner.
      if (index < request_end && wait_cycles == 0 && alloc_index >= beat_allocs[index]) begin
        request_valid <= 1'b1;
        request_last <= beat_last_flag[index];
        request_address <= beat_address[index];
        request_use <= beat_use[index];
        request_slot <= beat_slot[index];
        request_need <= beat_need[index];
        request_rotation <= beat_rotation[index];
        request_row_select <= beat_row_select[index];
        request_sample <= beat_sample[index];
        request_column_select <= beat_column_select[index];
        request_zero <= beat_zero[index];
        request_phase_h <= beat_phase_h[index];
        request_phase_v <= beat_phase_v[index];
        request_keep <= beat_keep_bits[index];
      end else if (!(request_valid && !request_ready)) begin
        request_valid <= 1'b0;
        if (wait_cycles > 0) begin
          wait_cycles--;
        end
      end
      request_wait <= wait_cycles;
    end else begin
      request_valid <= 1'b0;
    end
  end

  // source memory behind the fetch and fill ports
  int     memory_latency_min = 4;
  int     memory_latency_max = 4;
  int     memory_ready_percent = 100;
  int     memory_gap_percent = 0;
  longint burst_address [MAX_BURSTS];
  int     burst_length  [MAX_BURSTS];
  int     burst_due     [MAX_BURSTS];
  int     burst_head = 0;
  int     burst_count = 0;
  int     burst_beat = 0;
  int     fill_beats = 0;
  bit     memory_held = 1'b0;

  always @(posedge clk) begin
    int     head;
    int     count;
    int     beat;
    int     slot;
    longint address;
    int     row;
    bit     held;
    head = burst_head;
    count = burst_count;
    beat = burst_beat;
    memory_state = xorshift(memory_state);

    // An abort or a core reset drops every burst in flight, as the refill unit does.
    if (!rst_n || abort) begin
      count = 0;
      beat = 0;
      fill_valid <= 1'b0;
      fetch_ready <= 1'b0;
      memory_held <= 1'b0;
    end else begin
      if (fill_valid && fill_ready) begin
        fill_beats <= fill_beats + 1;
        beat++;
        if (beat == burst_length[head]) begin
          beat = 0;
          head = (head + 1) % MAX_BURSTS;
          count--;
        end
      end
      if (fetch_valid && fetch_ready) begin
        slot = (head + count) % MAX_BURSTS;
        burst_address[slot] = longint'(fetch_address);
        burst_length[slot] = int'(fetch_length_m1) + 1;
        burst_due[slot] = cycle + memory_latency_min
                          + int'((memory_state >> 8) % 32'(memory_latency_max - memory_latency_min + 1));
        count++;
      end
      fetch_ready <= count < MAX_BURSTS - 1 && int'(memory_state % 100) < memory_ready_percent;

      // A row may be held back, from a byte offset on, until a number of row_done pulses.
      address = burst_address[head] + 16 * longint'(beat);
      row = int'((address - SOURCE_BASE) / SOURCE_STRIDE);
      held = count > 0 && row_fill_after[row] > row_done_count - row_done_base
             && (address - SOURCE_BASE) % SOURCE_STRIDE >= longint'(row_hold_offset[row]);
      memory_held <= held;
      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (count > 0 && !held && burst_due[head] <= cycle
                   && int'((memory_state >> 16) % 100) >= memory_gap_percent) begin
        fill_valid <= 1'b1;
        fill_data <= {memory_word(address + 8), memory_word(address)};
      end else begin
        fill_valid <= 1'b0;
      end
    end
    burst_head <= head;
    burst_count <= count;
    burst_beat <= beat;
  end

  // pixel sink, with stalls long enough to use up every credit
  int sink_ready_percent = 100;
  int sink_stall_period = 0;
  int sink_stall_length = 0;

  always @(posedge clk) begin
    sink_state = xorshift(sink_state);
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else if (sink_stall_period > 0 && cycle % sink_stall_period < sink_stall_length) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= int'(sink_state % 100) < sink_ready_percent;
    end
  end

  // scoreboard state of the case
  bit checking = 1'b0;
  bit order_checks = 1'b0;
  int target_run = 0;
  int monitor_run = 0;
  int window_next [LANES];
  int pixel_next = 0;
  int reset_edges = 0;
  int abort_edges = 0;
  int apart_beats = 0;
  int cross_apart = 0;
  int level_step_beats = 0;
  int apart_step_beats = 0;
  int watched_step = -1;
  int stall_run = 0;
  bit stall_seen = 1'b0;
  int first_window_cycle = -1;
  int last_window_cycle = -1;
  int progress_cycle = 0;

  // classify and check a beat once every lane has delivered it
  function automatic void beat_complete(input int beat);
    bit apart;
    int first;
    first = run_first_beat[monitor_run];

    // conflicting lanes of one beat: the lower lane reads first
    if (order_checks) begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = l + 1; m < LANES; m++) begin
          if (conflict(beat, l, beat, m) && window_time[beat][l] >= window_time[beat][m]) begin
            report($sformatf("beat %0d: lanes %0d and %0d conflict, but lane %0d read at %0d and lane %0d at %0d",
                             beat - first, l, m, l, window_time[beat][l], m, window_time[beat][m]));
          end
        end
      end
    end
    if (beat == first) begin
      return;
    end

    // older beat's lane against a newer beat's lane
    apart = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (window_time[beat][l] <= window_time[beat-1][m]) begin
          apart = 1'b1;
        end
        if (l != m && conflict(beat - 1, m, beat, l)) begin
          if (order_checks && window_time[beat-1][m] >= window_time[beat][l]) begin
            report($sformatf("beat %0d lane %0d read at %0d, not after the conflicting lane %0d of beat %0d at %0d",
                             beat - first, l, window_time[beat][l], m, beat - 1 - first, window_time[beat-1][m]));
          end
          if (window_time[beat-1][l] < window_time[beat-1][m]) begin
            cross_apart++;
          end
        end
      end
    end
    beat_apart[beat] = apart;
    if (apart) begin
      apart_beats++;
    end
    if (beat_step[beat] == watched_step) begin
      if (apart) begin
        apart_step_beats++;
      end else begin
        level_step_beats++;
      end
    end
  endfunction

  // windows and pixel beats against the script
  always @(posedge clk) begin
    int   next [LANES];
    int   beat;
    int   first;
    int   delivered;
    bit   complete;
    logic [159:0] got;
    logic [159:0] want;
    for (int l = 0; l < LANES; l++) begin
      next[l] = window_next[l];
    end

    if (checking && !rst_n) begin
      // outputs rest from the third edge of a reset on
      reset_edges++;
      if (reset_edges >= 3 && (window_valid !== '0 || row_done !== 1'b0 || fetch_valid !== 1'b0
                               || pix_valid !== 1'b0 || lane_valid !== '0)) begin
        report($sformatf("output active in reset: window_valid %b row_done %b fetch_valid %b pix_valid %b",
                         window_valid, row_done, fetch_valid, pix_valid));
      end
    end else if (checking) begin
      reset_edges = 0;
      if ($isunknown({window_valid, row_done, cache_idle, cache_busy, request_ready, alloc_ready,
                      fetch_valid, fill_ready, pix_valid, credit, lane_valid})) begin
        report("a control output is unknown");
      end

      // pixel beats, the one of the first abort cycle included
      if (abort && abort_edges > 0 && pix_valid !== 1'b0) begin
        report("pix_valid high after the abort cycle");
      end
      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        beat = pixel_next;
        progress_cycle = cycle;
        if (abort && abort_edges > 0) begin
          report("pixel beat transferred after the abort cycle");
        end else if (beat >= run_end_beat[monitor_run]) begin
          report($sformatf("pixel beat beyond the %0d of the run", beat - run_first_beat[monitor_run]));
        end else begin
          for (int l = 0; l < LANES; l++) begin
            logic [9:0] sample;
            sample = beat_keep_bits[beat][l] ? expected_sample[beat][l] : 10'd0;
            if (pix_data[10*l +: 10] !== sample) begin
              report($sformatf("pixel beat %0d lane %0d: sample %0d, expected %0d", beat - run_first_beat[monitor_run],
                               l, pix_data[10*l +: 10], sample));
            end
          end
          if (pix_keep !== beat_keep_bits[beat] || pix_last !== beat_last_flag[beat]) begin
            report($sformatf("pixel beat %0d: keep %b last %b, expected keep %b last %b",
                             beat - run_first_beat[monitor_run], pix_keep, pix_last, beat_keep_bits[beat],
                             beat_last_flag[beat]));
          end
        end
        pixel_next <= beat + 1;
      end

      // windows of each lane, in beat order
      if (abort) begin
        if (window_valid !== '0) begin
          report($sformatf("window_valid %b while abort is high", window_valid));
        end
      end else begin
        first = run_first_beat[monitor_run];
        for (int l = 0; l < LANES; l++) begin
          if (window_valid[l] === 1'b1) begin
            beat = next[l];
            progress_cycle = cycle;
            if (first_window_cycle < 0) begin
              first_window_cycle = cycle;
            end
            last_window_cycle = cycle;
            if (beat >= run_end_beat[monitor_run]) begin
              report($sformatf("lane %0d: window beyond the %0d beats of the run", l, beat - first));
              continue;
            end
            got = window[160*l +: 160];
            want = expected_window[beat][l];
            if (got !== want) begin
              for (int i = 0; i < 16; i++) begin
                if (got[10*i +: 10] !== want[10*i +: 10]) begin
                  report($sformatf("lane %0d beat %0d: window S[%0d][%0d] is %0d, expected %0d (%0s)", l, beat - first,
                                   i / 4, i % 4, got[10*i +: 10], want[10*i +: 10],
                                   beat_keep_bits[beat][l] ? "kept" : "keep 0"));
                  break;
                end
              end
            end
            if (beat_keep_bits[beat][l] && (phase_h[6*l +: 6] !== beat_phase_h[beat][l]
                                            || phase_v[6*l +: 6] !== beat_phase_v[beat][l])) begin
              report($sformatf("lane %0d beat %0d: phases %0d, %0d, expected %0d, %0d", l, beat - first,
                               phase_h[6*l +: 6], phase_v[6*l +: 6], beat_phase_h[beat][l], beat_phase_v[beat][l]));
            end
            if (beat_keep[l] !== beat_keep_bits[beat][l] || beat_last[l] !== beat_last_flag[beat]) begin
              report($sformatf("lane %0d beat %0d: keep %b last %b, expected keep %b last %b", l, beat - first,
                               beat_keep[l], beat_last[l], beat_keep_bits[beat][l], beat_last_flag[beat]));
            end
            window_time[beat][l] = cycle;
            next[l] = beat + 1;
          end
        end

        // no lane reads a beat before every lane has read the one before it
        for (int l = 0; l < LANES; l++) begin
          if (next[l] != window_next[l] && next[l] - 1 < run_end_beat[monitor_run]) begin
            beat = next[l] - 1;
            if (beat > first) begin
              for (int m = 0; m < LANES; m++) begin
                if (window_time[beat-1][m] < 0) begin
                  report($sformatf("lane %0d delivered beat %0d before lane %0d delivered beat %0d", l, beat - first,
                                   m, beat - 1 - first));
                end
              end
            end
            complete = 1'b1;
            for (int m = 0; m < LANES; m++) begin
              if (window_time[beat][m] < 0) begin
                complete = 1'b0;
              end
            end
            if (complete) begin
              beat_complete(beat);
            end
          end
        end

        // Credits bound the beats between the window register and the port.
        delivered = 0;
        for (int l = 0; l < LANES; l++) begin
          if (next[l] - first > delivered) begin
            delivered = next[l] - first;
          end
        end
        if (delivered - (pixel_next - first) > OUT_DEPTH) begin
          report($sformatf("%0d beats delivered to the lanes and only %0d left the port", delivered,
                           pixel_next - first));
        end

        // a long output stall with the cache held
        if (pix_valid === 1'b1 && pix_ready === 1'b0 && window_valid == '0
            && next[0] < run_end_beat[monitor_run]) begin
          stall_run++;
          if (stall_run >= 20) begin
            stall_seen = 1'b1;
          end
        end else begin
          stall_run = 0;
        end
      end
    end

    // An abort or reset starts the scoreboard on the target run.
    if (!rst_n || abort) begin
      for (int l = 0; l < LANES; l++) begin
        next[l] = run_first_beat[target_run];
      end
      pixel_next <= run_first_beat[target_run];
      monitor_run <= target_run;
    end
    abort_edges = abort ? abort_edges + 1 : 0;
    for (int l = 0; l < LANES; l++) begin
      window_next[l] <= next[l];
    end
  end

  // case control
  int cases_passed = 0;
  int cases_failed = 0;
  int cases_skipped = 0;

  task automatic new_case(input string name);
    case_name = name;
    case_errors = 0;
    script_errors = 0;
    beat_total = 0;
    alloc_total = 0;
    run_total = 0;
    order_checks = 1'b0;
    watched_step = -1;
    memory_latency_min = 4;
    memory_latency_max = 4;
    memory_ready_percent = 100;
    memory_gap_percent = 0;
    sink_ready_percent = 100;
    sink_stall_period = 0;
    sink_stall_length = 0;
    row_fill_after = '{default: 0};
    row_hold_offset = '{default: 0};
    for (int l = 0; l < LANES; l++) begin
      lane_on[l] = 1'b1;
    end
  endtask

  function automatic bit skip_case();
    if (LANES >= 2) begin
      return 1'b0;
    end
    $display("gdc_warp_tb: case %s: SKIP, it needs two lanes", case_name);
    cases_skipped++;
    return 1'b1;
  endfunction

  // point the drivers at a run; call only while both are disabled
  task automatic arm_run(input int run);
    request_index <= run_first_beat[run];
    request_end <= run_end_beat[run];
    request_wait <= beat_gap[run_first_beat[run]];
    alloc_index <= run_first_alloc[run];
    alloc_end <= run_end_alloc[run];
    row_done_base = row_done_count;
    for (int beat = run_first_beat[run]; beat < run_end_beat[run]; beat++) begin
      for (int l = 0; l < LANES; l++) begin
        window_time[beat][l] = -1;
      end
      beat_apart[beat] = 1'b0;
    end
  endtask

  // start a run with a warp start pulse, as the coordinate generator does
  task automatic start_run(input int run);
    int limit;
    @(posedge clk);
    arm_run(run);
    @(posedge clk);
    ring_clear <= 1'b1;
    @(posedge clk);
    ring_clear <= 1'b0;
    alloc_enable <= 1'b1;
    if (run_after_fill[run]) begin
      // let every row of the run arrive first, so that only lane order sets the timing
      limit = cycle + STALL_CYCLES;
      do begin
        @(posedge clk);
      end while ((alloc_index < alloc_end || (burst_count != 0 && !memory_held) || fill_valid) && cycle < limit);
      repeat (24) @(posedge clk);
    end
    request_enable <= 1'b1;
  endtask

  // wait until every window and pixel beat of the run has been seen
  task automatic finish_run(input int run);
    int limit;
    int signature;
    int last_signature;
    limit = cycle + 20000 + 200 * (run_end_beat[run] - run_first_beat[run]);
    last_signature = -1;
    forever begin
      bit done;
      @(posedge clk);
      done = pixel_next >= run_end_beat[run];
      signature = pixel_next + alloc_index + fill_beats;
      for (int l = 0; l < LANES; l++) begin
        signature += window_next[l] * (l + 3);
        done = done && window_next[l] >= run_end_beat[run];
      end
      if (done) begin
        break;
      end
      if (signature != last_signature) begin
        last_signature = signature;
        progress_cycle = cycle;
      end
      if (cycle - progress_cycle > STALL_CYCLES || cycle > limit) begin
        report($sformatf("watchdog: %0s after %0d cycles; pixel beat %0d of %0d, lane 0 window %0d, allocations %0d of %0d, rows done %0d, bursts waiting %0d",
                         cycle > limit ? "run too long" : "no progress", cycle - progress_cycle, pixel_next - run_first_beat[run],
                         run_end_beat[run] - run_first_beat[run], window_next[0] - run_first_beat[run],
                         alloc_index - run_first_alloc[run], run_end_alloc[run] - run_first_alloc[run],
                         row_done_count - row_done_base, burst_count));
        for (int l = 0; l < LANES; l++) begin
          $display("gdc_warp_tb:   lane %0d next window %0d, request %0d taken, request_ready %b, window_valid %b",
                   l, window_next[l] - run_first_beat[run], request_index - run_first_beat[run], request_ready, window_valid);
        end
        break;
      end
    end

    // The warp ends once the cache is idle, with every fetch of the run filled.
    limit = cycle + STALL_CYCLES;
    while (!(cache_idle === 1'b1 && cache_busy === 1'b0 && pixel_busy === 1'b0 && lane_busy === '0) && cycle < limit) begin
      @(posedge clk);
    end

    // nothing more may come
    repeat (40) @(posedge clk);
    if (row_done_count - row_done_base != run_last_beats[run]) begin
      report($sformatf("%0d row_done pulses for %0d last beats", row_done_count - row_done_base, run_last_beats[run]));
    end
    if (cache_idle !== 1'b1 || cache_busy !== 1'b0 || pixel_busy !== 1'b0 || lane_busy !== '0) begin
      report($sformatf("not idle at the end: cache_idle %b cache busy %b pixel busy %b lane busy %b", cache_idle,
                       cache_busy, pixel_busy, lane_busy));
    end
  endtask

  // reset everything, then run the script's first run
  task automatic begin_case();
    int beats;
    build_script();
    beats = beat_total;
    $display("gdc_warp_tb: case %s: %0d beats in %0d runs, %0d allocations", case_name, beats, run_total, alloc_total);
    @(posedge clk);
    rst_n <= 1'b0;
    bench_busy <= 1'b0;
    request_enable <= 1'b0;
    alloc_enable <= 1'b0;
    abort <= 1'b0;
    target_run <= 0;
    checking <= 1'b1;
    apart_beats = 0;
    cross_apart = 0;
    level_step_beats = 0;
    apart_step_beats = 0;
    stall_seen = 1'b0;
    first_window_cycle = -1;
    last_window_cycle = -1;
    progress_cycle = cycle;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    bench_busy <= 1'b1;
    start_run(0);
  endtask

  // wait for the lanes to run a beat apart, then interrupt run 0
  task automatic wait_apart(input int windows);
    int limit;
    limit = cycle + 4000;
    while (!((apart_beats > 0 || LANES == 1) && window_next[0] - run_first_beat[0] >= windows)) begin
      @(posedge clk);
      if (cycle > limit) begin
        report($sformatf("the lanes never ran a beat apart in run 0 (%0d windows of lane 0)",
                         window_next[0] - run_first_beat[0]));
        break;
      end
    end
  endtask

  task automatic abort_run();
    $display("gdc_warp_tb: case %s: abort at lane 0 window %0d, lane %0d window %0d", case_name,
             window_next[0] - run_first_beat[0], LANES - 1, window_next[LANES-1] - run_first_beat[0]);
    @(posedge clk);
    abort <= 1'b1;
    target_run <= 1;
    request_enable <= 1'b0;
    alloc_enable <= 1'b0;
    repeat (8) @(posedge clk);
    abort <= 1'b0;
    repeat (2) @(posedge clk);
    start_run(1);
  endtask

  task automatic reset_run();
    $display("gdc_warp_tb: case %s: core reset at lane 0 window %0d, lane %0d window %0d", case_name,
             window_next[0] - run_first_beat[0], LANES - 1, window_next[LANES-1] - run_first_beat[0]);
    @(posedge clk);
    rst_n <= 1'b0;
    target_run <= 1;
    request_enable <= 1'b0;
    alloc_enable <= 1'b0;
    @(posedge clk);
    arm_run(1);
    repeat (3) @(posedge clk);

    // Offer the first allocation and beat in the first cycle after the reset.
    request_enable <= 1'b1;
    alloc_enable <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // print the verdict of the case
  task automatic end_case(input string figures);
    @(posedge clk);
    checking <= 1'b0;
    bench_busy <= 1'b0;
    request_enable <= 1'b0;
    alloc_enable <= 1'b0;
    repeat (2) @(posedge clk);
    if (script_errors > 0) begin
      report($sformatf("%0d errors in the case script", script_errors));
    end
    if (case_errors == 0) begin
      $display("gdc_warp_tb: case %s: PASS, %s", case_name, figures);
      cases_passed++;
    end else begin
      $display("gdc_warp_tb: case %s: FAIL, %0d errors, %s", case_name, case_errors, figures);
      cases_failed++;
    end
  endtask

  function automatic string apart_figures();
    return $sformatf("%0d cycles, lanes apart in %0d beats, %0d cross-beat conflicts while apart",
                     last_window_cycle - first_window_cycle + 1, apart_beats, cross_apart);
  endfunction

  // require that the case reached the state it is named for
  function automatic void need(input bit condition, input string text);
    if (!condition) begin
      report($sformatf("not exercised: %s", text));
    end
  endfunction

  // zigzag rows keep the lanes a beat apart: every beat has a one-row step between
  // lanes, and the lower lane of the next beat reads the rows of the upper lane
  function automatic void add_zigzag(input int beats, input int row, input int column, input int row_length,
                                     input int line);
    for (int n = 0; n < beats; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, row + (n * (LANES - 1) + l) % 2, column + (LANES * n + l) % 96);
      end
      add_beat(0, (n % row_length == row_length - 1) || n == beats - 1, line);
    end
  endfunction

  // A one-row step in every beat, with each next beat on the upper lane's rows, keeps
  // the lanes a beat apart. At two lanes a beat must then issue every cycle.
  task automatic case_staircase();
    int beats;
    new_case("staircase");
    if (skip_case()) begin
      return;
    end
    beats = 48 / (LANES - 1);
    begin_run();
    alloc_rows(0, 59, 3, 0);
    run_after_fill[0] = 1'b1;
    for (int n = 0; n < beats; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, 2 + n * (LANES - 1) + l, 40 + LANES * n + l);
      end
      add_beat(0, n % 16 == 15 || n == beats - 1, 2);
    end
    end_run();
    order_checks = 1'b1;
    begin_case();
    finish_run(0);
    need(apart_beats >= beats / 2, "lanes a beat apart in half the beats");
    if (LANES == 2 && last_window_cycle - first_window_cycle + 1 > beats + 4) begin
      report($sformatf("%0d beats took %0d cycles, more than %0d", beats, last_window_cycle - first_window_cycle + 1,
                       beats + 4));
    end
    end_case(apart_figures());
  endtask

  // lower lane against the upper lane of the beat before, while apart
  task automatic case_conflict_pair();
    new_case("conflict_pair");
    if (skip_case()) begin
      return;
    end
    begin_run();
    alloc_rows(0, 59, 3, 0);
    run_after_fill[0] = 1'b1;
    for (int n = 0; n < 12; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, 2 + (LANES + 1) * n + l, 40 + LANES * n + l);
      end
      add_beat(0, n == 11, 2);
    end
    end_run();
    order_checks = 1'b1;
    begin_case();
    finish_run(0);
    need(cross_apart >= 2, "two conflicts with the beat before while the lanes are apart");
    end_case(apart_figures());
  endtask

  // neighbouring lanes' first tap rows a distance apart, level and apart
  task automatic case_rows_apart(input int distance);
    int row;
    new_case($sformatf("rows_apart_%0d", distance));
    if (skip_case()) begin
      return;
    end
    begin_run();
    alloc_rows(0, 59, 3, 0);
    run_after_fill[0] = 1'b1;
    row = 2;
    for (int repeat_index = 0; repeat_index < ((LANES == 2) ? 3 : 2); repeat_index++) begin
      int column;
      column = 40 + 20 * repeat_index;

      // the step while level, then a one-row step that leaves the lanes apart
      for (int l = 0; l < LANES; l++) begin
        place(l, row + distance * l, column + l);
      end
      add_beat(0, 1'b0, 2);
      row += (LANES - 1) * distance;
      for (int l = 0; l < LANES; l++) begin
        place(l, row + l, column + LANES + l);
      end
      add_beat(0, 1'b0, 2);
      row += LANES - 1;

      // the step twice while apart
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          place(l, row + distance * l, column + LANES * (2 + k) + l);
        end
        add_beat(0, 1'b0, 2);
        row += (LANES - 1) * distance;
      end

      // a conflict with the beat before brings the lanes level again
      row += 2;
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          place(l, row, column + LANES * (4 + k) + l);
        end
        add_beat(0, k == 1, 2);
      end
    end
    end_run();
    order_checks = 1'b1;
    watched_step = distance;
    begin_case();
    finish_run(0);
    need(level_step_beats > 0, $sformatf("a %0d-row step while the lanes are level", distance));
    need(apart_step_beats > 0, $sformatf("a %0d-row step while the lanes are apart", distance));
    end_case($sformatf("%0d level and %0d apart beats with the step, %s", level_step_beats, apart_step_beats,
                       apart_figures()));
  endtask

  // The first beat of a strip row misses rows whose data arrives only after the row
  // before has issued its last beat, while that beat's upper lane is still to read.
  task automatic case_row_done_miss();
    int last_beat;
    new_case("row_done_miss");
    begin_run();
    alloc_rows(0, 63, 3, 0);
    for (int row = 60; row <= 63; row++) begin
      row_fill_after[row] = 1;
    end
    run_after_fill[0] = 1'b1;
    for (int n = 0; n < 8; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, n * (LANES - 1) + l, 40 + LANES * n + l);
      end
      add_beat(0, n == 7, 0);
    end
    last_beat = beat_total - 1;
    for (int n = 0; n < 6; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, 60, 60 + LANES * n + l);
      end
      add_beat(0, n == 5, 60);
    end
    end_run();
    memory_latency_min = 2;
    memory_latency_max = 4;
    begin_case();
    finish_run(0);
    if (LANES > 1) begin
      need(beat_apart[last_beat], "the last beat of the row read while the lanes are apart");
    end
    end_case(apart_figures());
  endtask

  // The upper lane of the head beat misses the last row fetched while the lower lanes,
  // already on the next beat, wait on some of the banks. The fill must still complete
  // the row, because the banks of a missing head beat are free for it.
  task automatic case_head_row_miss();
    new_case("head_row_miss");
    if (skip_case()) begin
      return;
    end
    begin_run();
    alloc_rows(0, 20, 3, 0);
    row_fill_after[20] = 1;
    row_hold_offset[20] = 16 * 3 + 16 * 6;
    run_after_fill[0] = 1'b1;

    // a one-row step that ends its strip row and leaves the lanes apart
    for (int l = 0; l < LANES; l++) begin
      place(l, 2 + l, 44 + l);
    end
    add_beat(0, 1'b1, 0);

    // The upper lane waits for row 20. Its first six beats are written before the run
    // starts and the rest arrive after the row_done of the beat before.
    for (int l = 0; l < LANES; l++) begin
      place(l, (l == LANES - 1) ? 17 : 14, 44 + LANES + l);
    end
    add_beat(0, 1'b0, 16);

    // Beats clamped to the release line read two words of rows 16 and 17 only, as the
    // lower lanes did in the beat before. Their four banks hold seven of the last ten
    // beats of row 20, so the fill ends with three beats waiting and no forced cycle to
    // come, unless those banks are free for it.
    for (int n = 0; n < 4; n++) begin
      for (int l = 0; l < LANES; l++) begin
        place(l, 14, 45 + 6 * n + l);
      end
      add_beat(0, n == 3, 16);
    end
    end_run();
    memory_latency_min = 2;
    memory_latency_max = 4;
    begin_case();
    finish_run(0);
    need(window_time[1][0] < window_time[1][LANES-1], "the lower lane on the next beat while the upper lane misses");
    end_case(apart_figures());
  endtask

  // abort or core reset while the lanes are apart, then a new run from a fresh ring
  task automatic case_interrupt(input bit use_reset);
    new_case(use_reset ? "reset_apart" : "abort_apart");
    begin_run();
    alloc_rows(0, 19, 3, 0);
    run_after_fill[0] = 1'b1;
    add_zigzag(60, 4, 40, 20, 0);
    end_run();

    // Other base columns show a stale bank word. The first beat is offered at once,
    // since no slot is valid after the abort or reset.
    begin_run();
    alloc_rows(0, 19, 4, 0);
    add_zigzag(24, 8, 70, 12, 0);
    run_first_at_once[1] = 1'b1;
    end_run();
    begin_case();
    wait_apart(8);
    if (use_reset) begin
      reset_run();
    end else begin
      abort_run();
    end
    finish_run(1);
    end_case(apart_figures());
  endtask

  // beats that end a strip row with lanes that carry no pixel
  task automatic case_partial_beats();
    int partial_apart;
    int rows;
    new_case("partial_beats");
    if (skip_case()) begin
      return;
    end
    begin_run();
    alloc_rows(0, 19, 3, 0);
    run_after_fill[0] = 1'b1;
    rows = 8;
    for (int k = 0; k < rows; k++) begin
      for (int n = 0; n < 5; n++) begin
        int beat;
        beat = 5 * k + n;
        for (int l = 0; l < LANES; l++) begin
          place(l, 4 + (beat * (LANES - 1) + l) % 2, 40 + (LANES * beat + l) % 96);
          if (n == 4 && l > k % (LANES - 1)) begin
            lane_on[l] = 1'b0;
          end
        end
        add_beat(0, n == 4, 0);
      end
    end
    end_run();
    order_checks = 1'b1;
    begin_case();
    finish_run(0);
    partial_apart = 0;
    for (int k = 0; k < rows; k++) begin
      partial_apart += int'(beat_apart[5 * k + 4]);
    end
    need(partial_apart > 0, "a partial beat read while the lanes are apart");
    end_case($sformatf("%0d partial beats apart, %s", partial_apart, apart_figures()));
  endtask

  // credits run out while the lanes are apart
  task automatic case_backpressure();
    new_case("backpressure_apart");
    begin_run();
    alloc_rows(0, 19, 3, 0);
    run_after_fill[0] = 1'b1;
    add_zigzag(150, 4, 40, 30, 0);
    end_run();
    order_checks = 1'b1;
    sink_ready_percent = 70;
    sink_stall_period = 160;
    sink_stall_length = 70;
    begin_case();
    finish_run(0);
    need(stall_seen, "an output stall that held the cache for 20 cycles");
    if (LANES > 1) begin
      need(apart_beats > 0, "lanes a beat apart");
    end
    end_case(apart_figures());
  endtask

  // random steps, drift, partial beats, zero rows, edge clamps, ring reuse through
  // row_done, memory latency and output stalls
  task automatic case_mixed();
    int output_rows;
    int base;
    int after;
    new_case("mixed");
    output_rows = 30;
    begin_run();
    for (int row = 0; row <= 3 * (output_rows - 1) + 8; row++) begin
      base = (row < 12) ? 0 : 3 + row % 3;
      after = (row < 64) ? 0 : (row - 64) / 3 + 1;
      add_alloc(row, base, after);
    end
    for (int k = 0; k < output_rows; k++) begin
      int line;
      line = 3 * k;
      for (int n = 0; n < 10; n++) begin
        int column;
        int row;
        column = (k < 4) ? LANES * n - 2 + stimulus_range(0, 3) : 40 + 3 * LANES * n + stimulus_range(0, 20);
        if (k >= 4 && stimulus_range(0, 11) == 0) begin
          column += 85;
        end
        row = line + stimulus_range(-1, 5);
        for (int l = 0; l < LANES; l++) begin
          place(l, stimulus_range(0, 1) == 0 ? row : line + stimulus_range(-1, 5), column + l);
          if (n == 9 && LANES > 1 && l > 0 && stimulus_range(0, 1) == 0) begin
            lane_on[l] = 1'b0;
          end
        end
        add_beat(stimulus_range(0, 4) == 0 ? stimulus_range(1, 4) : 0, n == 9, line);
      end
    end
    end_run();
    memory_latency_min = 5;
    memory_latency_max = 60;
    memory_ready_percent = 70;
    memory_gap_percent = 25;
    sink_ready_percent = 75;
    sink_stall_period = 400;
    sink_stall_length = 60;
    begin_case();
    finish_run(0);
    end_case(apart_figures());
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = stimulus_state ^ 32'(seed * 7919);
      memory_state = memory_state ^ 32'(seed * 104729);
      sink_state = sink_state ^ 32'(seed * 1299709);
    end
    $display("gdc_warp_tb: LANES %0d, OUT_DEPTH %0d", LANES, OUT_DEPTH);
    for (int phase = 0; phase < 64; phase++) begin
      for (int index = 0; index < 4; index++) begin
        coefficient_table[phase][index] = coefficient(phase, index);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      window_next[l] = 0;
    end

    case_staircase();
    case_conflict_pair();
    case_rows_apart(2);
    case_rows_apart(3);
    case_row_done_miss();
    case_head_row_miss();
    case_interrupt(1'b0);
    case_interrupt(1'b1);
    case_partial_beats();
    case_backpressure();
    case_mixed();

    if (cases_failed == 0) begin
      $display("UNIT PASS (LANES %0d: %0d cases passed, %0d skipped)", LANES, cases_passed, cases_skipped);
    end else begin
      $display("UNIT FAIL (LANES %0d: %0d cases failed, %0d passed, %0d skipped)", LANES, cases_failed,
               cases_passed, cases_skipped);
    end
    $finish;
  end

endmodule
