// Mythen-GDC top-level testbench
`timescale 1ns/1ps

module mythen_gdc_tb;

  localparam int LANES = `GDC_LANES;  // the design's lane count, from design.json's defines

  localparam int PACKET_LIMIT = 65536;
  localparam int BEAT_LIMIT = 1 << 20;
  localparam int META_WORDS = 16;
  localparam int STALL_LIMIT = 100000;
  localparam int FAILURE_LIMIT = 10;
  localparam int IDLE_CYCLES = 4000;
  localparam real LANE_RATE_MIN = 0.8;
  localparam real FABRIC_PERIOD_NS = 1.25;

  // clocks, resets and test
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic scan_en;

  // packets
  logic        pkt_valid;
  logic        pkt_ready;
  logic [63:0] pkt_data;
  logic        pkt_last;

  // pixels
  logic                pix_valid;
  logic                pix_ready;
  logic [10*LANES-1:0] pix_data;
  logic [LANES-1:0]    pix_keep;
  logic                pix_last;

  // status
  logic status_busy;
  logic status_error;

  // AXI read
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  mythen_gdc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fabric_clk  (fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en     (scan_en),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .pkt_data    (pkt_data),
    .pkt_last    (pkt_last),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_keep    (pix_keep),
    .pix_last    (pix_last),
    .status_busy (status_busy),
    .status_error(status_error),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // memory settings
  int          latency_min;
  int          latency_max;
  int          arready_stall_percent;
  int          rvalid_gap_percent;
  logic        hold_arready;
  int          error_beat;
  int unsigned seed;

  gdc_tb_axi_memory u_memory (
    .clk                  (fabric_clk),
    .rst_n                (fabric_rst_n),
    .latency_min          (latency_min),
    .latency_max          (latency_max),
    .arready_stall_percent(arready_stall_percent),
    .rvalid_gap_percent   (rvalid_gap_percent),
    .hold_arready         (hold_arready),
    .error_beat           (error_beat),
    .seed                 (seed),
    .arid                 (axi_arid),
    .araddr               (axi_araddr),
    .arlen                (axi_arlen),
    .arsize               (axi_arsize),
    .arburst              (axi_arburst),
    .arvalid              (axi_arvalid),
    .arready              (axi_arready),
    .rid                  (axi_rid),
    .rdata                (axi_rdata),
    .rresp                (axi_rresp),
    .rlast                (axi_rlast),
    .rvalid               (axi_rvalid),
    .rready               (axi_rready)
  );

  longint axi_requested_beats;
  longint axi_returned_beats;
  longint axi_requests;
  int     axi_outstanding;
  int     axi_error_beats;
  int     axi_failures;

  gdc_tb_axi_monitor u_axi_monitor (
    .clk            (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_rst_n     (core_rst_n),
    .arid           (axi_arid),
    .araddr         (axi_araddr),
    .arlen          (axi_arlen),
    .arsize         (axi_arsize),
    .arburst        (axi_arburst),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .rresp          (axi_rresp),
    .rvalid         (axi_rvalid),
    .rready         (axi_rready),
    .requested_beats(axi_requested_beats),
    .returned_beats (axi_returned_beats),
    .requests       (axi_requests),
    .outstanding    (axi_outstanding),
    .error_beats    (axi_error_beats),
    .failures       (axi_failures)
  );

  logic abort_window;
  int   port_failures;

  gdc_tb_port_monitor #(
    .LANES(LANES)
  ) u_port_monitor (
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .abort_window(abort_window),
    .pkt_ready   (pkt_ready),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_keep    (pix_keep),
    .pix_last    (pix_last),
    .status_busy (status_busy),
    .status_error(status_error),
    .failures    (port_failures)
  );

  // case contents
  string       test_name;
  string       case_name;
  logic [64:0] packet_words [0:PACKET_LIMIT-1];
  logic [33:0] expected_beats [0:BEAT_LIMIT-1];
  logic [31:0] meta [0:META_WORDS-1];
  int          packet_total;
  int          beat_total;
  int          meta_error;
  int          warp_a_beats;
  int          warp_total;
  int          axi_beats_expected;
  int          warp_a_axi_beats;
  int          cell_packets;

  // run settings
  real         period_ns;
  int          expected_error;
  bit          measure_rate;
  string       rate_figure;
  string       throughput_figure;
  int          pix_ready_percent;
  int          pkt_gap_percent;
  bit          long_holds;
  int          hold_left;
  int          error_passes;
  longint      watchdog_cycles;
  int unsigned random_state;

  // driver and sink state
  longint      cycle;
  int          packet_index;
  int          packet_limit;
  longint      last_word_cycle;
  longint      first_word_cycle;
  longint      first_word_due;
  longint      stream_done_cycle;
  real         first_word_time;
  real         stream_done_time;
  bit          core_seen_reset;
  bit          core_reset_before;
  bit          after_config;
  int          beat_index;
  longint      last_progress_cycle;
  longint      progress_marker;
  int          bench_failures;
  longint      warp_first_cycle;
  longint      warp_last_cycle;
  longint      warp_samples;
  bit          finished;
  bit          stopped;

  // error response watch
  bit          error_watch;
  int          error_watch_base;
  longint      error_beat_cycle;

  // fabric reset abort
  bit          abort_pending;
  bit          abort_quiet;
  real         abort_time;
  int          late_beats;

  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % unsigned'(limit));
  endfunction

  function automatic int keep_count(logic [LANES-1:0] keep);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + int'(keep[lane]);
    end
    return count;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    bench_failures = bench_failures + 1;
  endtask

  function automatic int total_failures();
    return bench_failures + axi_failures + port_failures;
  endfunction

  // Print the verdict as the last line and stop
  task automatic stop_run(string reason);
    if (stopped) begin
      return;
    end
    if (reason != "") begin
      fail(reason);
    end
    stopped = 1;
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in run %s", total_failures(), test_name);
    end
    $finish;
  endtask

  // Generate core_clk from +period_ns in whole picoseconds
  int core_high_ps;
  int core_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_low_ps = int'(period_ns * 1000.0) / 2;
    core_high_ps = int'(period_ns * 1000.0) - core_low_ps;
    core_clk = 1'b0;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Generate fabric_clk off the phase of core_clk
  initial begin
    fabric_clk = 1'b0;
    #0.2;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // Read one case folder written by the model's generator
  task automatic load_case();
    string folder;
    string path;
    int    handle;
    bit    header;

    folder = $sformatf("tests/cases/%s", case_name);
    path = $sformatf("%s/meta_l%0d.memh", folder, LANES);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int index = 0; index < META_WORDS; index++) begin
      meta[index] = '0;
    end
    $readmemh(path, meta);

    packet_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    meta_error = int'(meta[2]);
    warp_a_beats = int'(meta[3]);
    warp_total = int'(meta[4]);
    axi_beats_expected = int'(meta[5]);
    warp_a_axi_beats = int'(meta[6]);
    $display("bench: case %s, %0d packet words, %0d beats (%0d in the first warp), %0d warps, %0d AXI beats (%0d in the first warp), error %0d",
             case_name, packet_total, beat_total, warp_a_beats, warp_total, axi_beats_expected, warp_a_axi_beats, meta_error);
    if (packet_total < 1 || packet_total > PACKET_LIMIT || beat_total > BEAT_LIMIT
        || warp_a_beats > beat_total || warp_a_axi_beats > axi_beats_expected || meta_error > 1) begin
      stop_run($sformatf("case %s has meta values out of range", case_name));
      return;
    end

    path = $sformatf("%s/packets.memh", folder);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, packet_words, 0, packet_total - 1);

    if (beat_total > 0) begin
      path = $sformatf("%s/expected_l%0d.memh", folder, LANES);
      handle = $fopen(path, "r");
      if (handle == 0) begin
        stop_run($sformatf("case file %s is missing", path));
      end
      $fclose(handle);
      $readmemh(path, expected_beats, 0, beat_total - 1);
      for (int index = 0; index < beat_total; index++) begin
        if ((expected_beats[index][32:30] >> LANES) != '0 || (expected_beats[index][29:0] >> (10 * LANES)) != '0) begin
          stop_run($sformatf("expected beat %0d has bits set beyond %0d lanes", index, LANES));
          return;
        end
      end
    end

    path = $sformatf("%s/source.memh", folder);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    u_memory.load(path);

    // count the cell packets for the watchdog
    cell_packets = 0;
    header = 1;
    for (int index = 0; index < packet_total; index++) begin
      if (header && packet_words[index][63:60] == 4'd2) begin
        cell_packets = cell_packets + 1;
      end
      header = packet_words[index][64];
    end
  endtask

  // Drive and check the core-side ports
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // close the fabric reset abort window
    if (abort_pending && $realtime > abort_time + 4.0 * period_ns) begin
      $display("bench: %0d beats left after fabric_rst_n fell", late_beats);
      if (late_beats > 3) begin
        fail($sformatf("%0d pixel beats after fabric_rst_n fell, at most 3 allowed", late_beats));
      end
      if (beat_index < warp_a_beats) begin
        beat_index = warp_a_beats;
      end
      abort_pending = 0;
      abort_quiet = 1;
    end
    if (abort_quiet && pix_valid === 1'b1) begin
      fail("pix_valid high more than 3 core_clk cycles after fabric_rst_n fell, before it rose");
    end

    // check each transferred beat
    if (core_seen_reset && core_rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1) begin
      last_progress_cycle = cycle;
      if (abort_pending && $realtime > abort_time) begin
        late_beats = late_beats + 1;
      end
      if (beat_index >= beat_total) begin
        fail($sformatf("beat %0d beyond the %0d expected: data %h keep %b last %b",
                       beat_index, beat_total, pix_data, pix_keep, pix_last));
      end else begin
        if ({pix_last, pix_keep, pix_data} !== {expected_beats[beat_index][33],
                                                 expected_beats[beat_index][30 +: LANES],
                                                 expected_beats[beat_index][0 +: 10*LANES]}) begin
          fail($sformatf("beat %0d: expected data %h keep %b last %b, seen data %h keep %b last %b",
                         beat_index, expected_beats[beat_index][0 +: 10*LANES],
                         expected_beats[beat_index][30 +: LANES], expected_beats[beat_index][33],
                         pix_data, pix_keep, pix_last));
        end
        if (beat_index < warp_a_beats) begin
          warp_samples = warp_samples + longint'(keep_count(pix_keep));
        end
        if (beat_index == 0 && measure_rate) begin
          warp_first_cycle = cycle;
          if (test_name == "workload") begin
            $display("FIGURE warp_start_ns %0.3f", $realtime);
          end
        end
        if (beat_index == warp_a_beats - 1 && measure_rate) begin
          warp_last_cycle = cycle;
          if (test_name == "workload") begin
            $display("FIGURE warp_end_ns %0.3f", $realtime);
          end
          report_rate();
        end
      end
      beat_index = beat_index + 1;
      if (beat_index % 8192 == 0) begin
        $display("bench: %0d of %0d beats at %0.3f ns", beat_index, beat_total, $realtime);
      end
    end

    // drive the sink's ready, with long holds that let the planner run ahead of the walk
    if (hold_left > 0) begin
      pix_ready <= 1'b0;
      hold_left = hold_left - 1;
    end else if (long_holds && beat_index > 0 && random_below(1000) == 0) begin
      hold_left = 200 + random_below(801);
      pix_ready <= 1'b0;
      $display("bench: pix_ready held low for %0d cycles from beat %0d", hold_left, beat_index);
    end else if (pix_ready_percent >= 100) begin
      pix_ready <= 1'b1;
    end else begin
      pix_ready <= (random_below(100) < pix_ready_percent);
    end

    // check that status_error waits for the read beat with the error response
    if (error_watch && core_rst_n === 1'b1) begin
      if (axi_error_beats == error_watch_base && status_error !== 1'b0) begin
        fail("status_error set before the read beat with the error response");
        error_watch = 0;
      end else if (axi_error_beats != error_watch_base && error_beat_cycle == 0) begin
        error_beat_cycle = cycle;
      end else if (error_beat_cycle != 0 && status_error === 1'b1) begin
        $display("bench: status_error rose %0d cycles after the error response", cycle - error_beat_cycle);
        error_watch = 0;
      end
    end

    // expect the first word in the first cycle after a core reset
    if (core_reset_before && core_rst_n === 1'b1 && packet_limit > 0) begin
      first_word_due = cycle + 1;
    end
    if (first_word_due != 0 && cycle > first_word_due) begin
      fail("first packet word offered as core_rst_n rose was not taken in the first cycle after the reset");
      first_word_due = 0;
    end

    // drive packet words, restarting the stream on a core reset
    if (core_rst_n !== 1'b1) begin
      packet_index = 0;
    end else if (core_seen_reset && core_rst_n === 1'b1 && pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      last_progress_cycle = cycle;
      last_word_cycle = cycle;
      if (packet_index == 0) begin
        first_word_cycle = cycle;
        first_word_time = $realtime;
      end
      if (after_config) begin
        $display("bench: word %0d after a configuration taken at cycle %0d, beat %0d", packet_index, cycle, beat_index);
      end
      after_config = (packet_index == 0 || packet_words[packet_index - 1][64]) && pkt_data[63:60] == 4'd1;
      if (after_config) begin
        $display("bench: configuration at word %0d taken at cycle %0d, beat %0d", packet_index, cycle, beat_index);
      end
      packet_index = packet_index + 1;
      first_word_due = 0;
    end
    if (core_rst_n !== 1'b1 || !(pkt_valid === 1'b1 && pkt_ready !== 1'b1)) begin
      if (packet_index < packet_limit && (core_rst_n !== 1'b1 || packet_index == 0 || random_below(100) >= pkt_gap_percent)) begin
        pkt_valid <= 1'b1;
        pkt_data <= packet_words[packet_index][63:0];
        pkt_last <= packet_words[packet_index][64];
      end else begin
        pkt_valid <= 1'b0;
        pkt_data <= '0;
        pkt_last <= 1'b0;
      end
    end

    // check busy while beats are still due
    if (core_rst_n === 1'b1 && packet_index == packet_total && packet_total > 0 && cycle > last_word_cycle + 4
        && beat_index < beat_total && !abort_pending && !abort_quiet && status_busy !== 1'b1) begin
      fail($sformatf("status_busy low with beat %0d of %0d still due", beat_index, beat_total));
    end

    // run the watchdogs
    if (axi_requested_beats + axi_returned_beats != progress_marker) begin
      progress_marker = axi_requested_beats + axi_returned_beats;
      last_progress_cycle = cycle;
    end
    if (!finished && cycle - last_progress_cycle > longint'(STALL_LIMIT)) begin
      stop_run($sformatf("watchdog: no transfer on any port for %0d cycles, %0d of %0d packet words and %0d of %0d beats done, status_busy %b",
                         STALL_LIMIT, packet_index, packet_total, beat_index, beat_total, status_busy));
    end
    if (!finished && cycle > watchdog_cycles) begin
      stop_run($sformatf("watchdog: run longer than %0d cycles, %0d of %0d packet words and %0d of %0d beats done",
                         watchdog_cycles, packet_index, packet_total, beat_index, beat_total));
    end
    if (total_failures() >= FAILURE_LIMIT) begin
      stop_run("stopped at the failure limit");
    end

    core_reset_before = (core_rst_n !== 1'b1);
    if (core_rst_n === 1'b0) begin
      core_seen_reset = 1;
    end
  end

  task automatic report_rate();
    real rate;
    real samples_per_cycle;
    longint cycles;
    cycles = warp_last_cycle - warp_first_cycle + 1;
    samples_per_cycle = real'(warp_samples) / real'(cycles);
    rate = samples_per_cycle / real'(LANES);
    $display("bench: first warp %0d samples in %0d beats and %0d cycles, LANES %0d", warp_samples, warp_a_beats, cycles, LANES);
    $display("FIGURE %s %0.4f", rate_figure, rate);
    $display("FIGURE %s %0.4f", throughput_figure, samples_per_cycle);
    if (measure_rate && rate < LANE_RATE_MIN) begin
      fail($sformatf("lane rate %0.4f below %0.2f", rate, LANE_RATE_MIN));
    end
  endtask

  // Wait for every beat and for status_busy to fall, then check the totals
  task automatic finish_stream(longint axi_base, longint axi_expected, int error_base);
    while (!(packet_index == packet_limit && beat_index >= beat_total && status_busy === 1'b0
             && cycle > last_word_cycle + 8)) begin
      @(posedge core_clk);
    end
    stream_done_cycle = cycle;
    stream_done_time = $realtime;
    $display("bench: stream done at %0.3f ns, cycle %0d", $realtime, cycle);
    finished = 1;

    // watch for stray beats and requests
    repeat (64) begin
      @(posedge core_clk);
    end
    if (status_busy !== 1'b0) begin
      fail("status_busy rose again with no work");
    end
    if (status_error !== expected_error[0]) begin
      fail($sformatf("status_error %b at the end, expected %0d", status_error, expected_error));
    end
    if (axi_outstanding != 0) begin
      fail($sformatf("%0d AXI beats still outstanding at the end", axi_outstanding));
    end
    $display("bench: %0d AXI requests, %0d read beats counted, %0d expected, %0d with an error response",
             axi_requests, axi_requested_beats - axi_base, axi_expected, axi_error_beats - error_base);
    if (error_beat >= 0 && axi_error_beats - error_base != 1) begin
      fail($sformatf("%0d read beats carried the error response, expected 1", axi_error_beats - error_base));
    end
    if (axi_requested_beats - axi_base != axi_expected) begin
      fail($sformatf("%0d AXI read beats, expected %0d", axi_requested_beats - axi_base, axi_expected));
    end
  endtask

  // Release both resets after the minimum of four cycles
  // Every reset changes on a falling edge, so that the design and the monitors see it at the same rising edge.
  task automatic power_on_reset();
    fork
      begin
        repeat (4) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (4) begin
          @(posedge fabric_clk);
        end
        @(negedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
    $display("bench: resets released at %0.3f ns", $realtime);
  endtask

  task automatic run_idle();
    logic [11*LANES+4:0] core_outputs;
    logic [58:0]         fabric_outputs;

    repeat (20) begin
      @(posedge core_clk);
    end
    core_outputs = {pkt_ready, pix_valid, pix_data, pix_keep, pix_last, status_busy, status_error};
    fabric_outputs = {axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_rready};
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
      if ({pkt_ready, pix_valid, pix_data, pix_keep, pix_last, status_busy, status_error} !== core_outputs) begin
        fail("core-side output changed with no traffic");
        core_outputs = {pkt_ready, pix_valid, pix_data, pix_keep, pix_last, status_busy, status_error};
      end
      if ({axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_rready} !== fabric_outputs) begin
        fail("AXI output changed with no traffic");
        fabric_outputs = {axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_rready};
      end
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (pix_valid !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0) begin
      fail($sformatf("pix_valid %b, status_busy %b, status_error %b with no traffic", pix_valid, status_busy, status_error));
    end
    if (axi_requests != 0) begin
      fail($sformatf("%0d AXI requests with no traffic", axi_requests));
    end
    finished = 1;
  endtask

  // Reset the core alone while a request waits for axi_arready
  task automatic run_core_reset();
    int     trigger;
    int     length;
    int     drain_cycles;
    longint axi_base;

    // trigger early in warp A, while its rows are still being fetched
    trigger = 1 + warp_a_beats / 16 + random_below(warp_a_beats / 4 + 1);
    wait (beat_index >= trigger);
    hold_arready = 1'b1;
    repeat (4000) begin
      @(posedge fabric_clk);
      if (axi_arvalid === 1'b1) begin
        break;
      end
    end
    if (axi_arvalid !== 1'b1) begin
      fail("no AXI request waited for axi_arready, so the reset could not meet one");
    end else begin
      $display("bench: request at %h waits for axi_arready", axi_araddr);
    end
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    $display("bench: core_rst_n low at beat %0d, %0.3f ns, %0d AXI beats outstanding",
             beat_index, $realtime, axi_outstanding);

    // let the waiting request through during the reset
    repeat (10) begin
      @(posedge fabric_clk);
    end
    hold_arready = 1'b0;
    length = 24 + random_below(17);
    repeat (length - 10) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    axi_base = axi_requested_beats;
    beat_index = 0;
    warp_samples = 0;
    $display("bench: core_rst_n high at %0.3f ns with %0d AXI beats outstanding, stream sent again",
             $realtime, axi_outstanding);

    // check busy while the fabric side drains
    drain_cycles = 0;
    while (axi_outstanding > 0) begin
      @(posedge core_clk);
      drain_cycles = drain_cycles + 1;
      if (drain_cycles > 2 && axi_outstanding > 0 && status_busy !== 1'b1) begin
        fail("status_busy low while the fabric side drains after the core reset");
      end
    end
    $display("bench: drain ended %0d cycles after the core reset", drain_cycles);
    finish_stream(axi_base, axi_beats_expected, 0);
  endtask

  // Reset the AXI port alone in the first warp, then finish the stream
  task automatic run_fabric_reset();
    int     trigger;
    int     second_warp_word;
    int     warps_seen;
    bit     header;
    longint settle_cycles;
    longint axi_base;

    if (warp_total < 2 || beat_total <= warp_a_beats) begin
      stop_run($sformatf("case %s has no second warp to follow the fabric reset", case_name));
      return;
    end

    // hold back the second warp packet, so that no warp waits behind the aborted one
    second_warp_word = -1;
    warps_seen = 0;
    header = 1;
    for (int index = 0; index < packet_total && second_warp_word < 0; index++) begin
      if (header && packet_words[index][63:60] == 4'd3) begin
        warps_seen = warps_seen + 1;
        if (warps_seen == 2) begin
          second_warp_word = index;
        end
      end
      header = packet_words[index][64];
    end
    if (second_warp_word < 0) begin
      stop_run($sformatf("case %s has no second warp packet", case_name));
      return;
    end
    packet_limit = second_warp_word;
    $display("bench: packet words held before the second warp packet, word %0d", second_warp_word);

    trigger = 1 + warp_a_beats / 4 + random_below(warp_a_beats / 2 + 1);
    wait (beat_index >= trigger);

    // hold the packet stream after the word on offer until the reset ends
    if (packet_index < packet_limit) begin
      packet_limit = packet_index;
    end
    $display("bench: packet stream held at word %0d of %0d", packet_index, packet_total);
    repeat (random_below(8)) begin
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
    axi_base = axi_requested_beats;
    $display("bench: %0d AXI read beats requested before fabric_rst_n fell, %0d in the whole first warp",
             axi_base, warp_a_axi_beats);
    if (axi_base > longint'(warp_a_axi_beats)) begin
      fail($sformatf("%0d AXI read beats requested in the first warp, at most %0d", axi_base, warp_a_axi_beats));
    end
    abort_time = $realtime;
    late_beats = 0;
    abort_window = 1'b1;
    abort_pending = 1;
    $display("bench: fabric_rst_n low at beat %0d, %0.3f ns", beat_index, $realtime);
    repeat (4 + random_below(9)) begin
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(posedge fabric_clk);

    // resume packets in the first core cycle after the reset, up to the second warp packet
    @(posedge core_clk);
    abort_quiet = 0;
    packet_limit = second_warp_word;
    $display("bench: fabric_rst_n high at %0.3f ns, packets resume at word %0d", $realtime, packet_index);
    repeat (4) begin
      @(posedge core_clk);
    end
    abort_window = 1'b0;

    // With no warp queued, nothing is left to do once the fit of the cells sent so far ends,
    // so status_busy must fall. A unit that keeps a flag of the aborted warp holds it high.
    settle_cycles = 0;
    while (!(packet_index >= packet_limit && status_busy === 1'b0) && settle_cycles <= longint'(STALL_LIMIT)) begin
      @(posedge core_clk);
      settle_cycles = settle_cycles + 1;
    end
    if (status_busy !== 1'b0) begin
      fail($sformatf("status_busy still high %0d cycles after the aborted warp, with no warp queued", settle_cycles));
    end else begin
      $display("bench: status_busy low %0d cycles after the fabric reset, second warp packet sent now", settle_cycles);
    end
    packet_limit = packet_total;

    // the aborted warp requests nothing more, and every later warp reads its own rows once
    finish_stream(axi_base, longint'(axi_beats_expected - warp_a_axi_beats), 0);
  endtask

  // Repeat the stream with one error response per pass, and a core reset between passes
  task automatic run_axi_error();
    int     offsets[];
    int     first;
    longint axi_base;
    int     error_base;

    // one early beat, then four neighbours in the middle of the first warp, where the fill is busy
    offsets = new[error_passes];
    offsets[0] = 3 + random_below(13);
    first = warp_a_axi_beats / 4 + 4 * random_below(warp_a_axi_beats / 8 + 1);
    for (int pass = 1; pass < error_passes; pass++) begin
      offsets[pass] = first + pass - 1;
    end

    for (int pass = 0; pass < error_passes; pass++) begin
      // reset the core between passes
      if (pass > 0) begin
        @(negedge core_clk);
        core_rst_n <= 1'b0;
        repeat (4 + random_below(4)) begin
          @(negedge core_clk);
        end
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        beat_index = 0;
        finished = 0;
      end
      axi_base = axi_requested_beats;
      error_base = axi_error_beats;
      error_beat = u_memory.beat_number + offsets[pass];
      error_watch_base = error_base;
      error_beat_cycle = 0;
      error_watch = 1;
      $display("bench: pass %0d of %0d, error response on read beat %0d of the pass", pass + 1, error_passes, offsets[pass]);
      finish_stream(axi_base, axi_beats_expected, error_base);
      error_watch = 0;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    pkt_valid = 1'b0;
    pkt_data = '0;
    pkt_last = 1'b0;
    pix_ready = 1'b1;
    hold_arready = 1'b0;
    abort_window = 1'b0;
    bench_failures = 0;
    cycle = 0;
    packet_index = 0;
    packet_limit = 0;
    packet_total = 0;
    beat_total = 0;
    beat_index = 0;
    meta_error = 0;
    warp_a_beats = 0;
    warp_total = 0;
    axi_beats_expected = 0;
    cell_packets = 0;
    last_word_cycle = 0;
    first_word_cycle = 0;
    first_word_due = 0;
    stream_done_cycle = 0;
    first_word_time = 0.0;
    stream_done_time = 0.0;
    core_seen_reset = 0;
    core_reset_before = 0;
    after_config = 0;
    last_progress_cycle = 0;
    progress_marker = 0;
    warp_first_cycle = 0;
    warp_last_cycle = 0;
    warp_samples = 0;
    finished = 0;
    stopped = 0;
    abort_pending = 0;
    abort_quiet = 0;
    abort_time = 0.0;
    late_beats = 0;
    latency_min = 80;
    latency_max = 80;
    arready_stall_percent = 0;
    rvalid_gap_percent = 0;
    error_beat = -1;
    pix_ready_percent = 100;
    pkt_gap_percent = 0;
    long_holds = 0;
    hold_left = 0;
    error_passes = 1;
    error_watch = 0;
    error_watch_base = 0;
    error_beat_cycle = 0;
    warp_a_axi_beats = 0;
    measure_rate = 0;
    rate_figure = "lane_rate";
    throughput_figure = "samples_per_cycle";

    // choose the run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'd747796405 + 32'd2891336453;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    case (test_name)
      "workload", "mirror", "fit_only", "largest", "malformed", "outside", "tall": case_name = test_name;
      "idle": case_name = "";
      default: case_name = "small";
    endcase
    if (test_name != "idle") begin
      void'($value$plusargs("case=%s", case_name));
    end
    $display("bench: test %s, case %s, seed %0d, core_clk %0d ps", test_name, case_name, seed, core_low_ps + core_high_ps);

    // set up the run
    case (test_name)
      "workload": begin
        measure_rate = 1;
      end
      "mirror": begin
        measure_rate = 1;
        rate_figure = "mirror_lane_rate";
        throughput_figure = "mirror_samples_per_cycle";
      end
      "backpressure": begin
        latency_min = 20;
        latency_max = 200;
        arready_stall_percent = 30;
        rvalid_gap_percent = 20;
        pix_ready_percent = 70;
        pkt_gap_percent = 20;
        long_holds = 1;
      end
      "axi_error": begin
        error_passes = 5;
      end
      "fit_only", "largest", "malformed", "outside", "tall", "core_reset", "fabric_reset", "idle": begin
      end
      default: begin
        stop_run($sformatf("unknown test %s", test_name));
      end
    endcase
    if (case_name != "" && !stopped) begin
      load_case();
    end
    expected_error = meta_error;
    if (test_name == "fabric_reset" || test_name == "axi_error") begin
      expected_error = 1;
    end
    packet_limit = packet_total;
    // A beat of several lanes can take a cycle per lane when its lanes meet in one cache bank,
    // so the watchdog counts samples rather than beats.
    watchdog_cycles = (50000 + 5000 * longint'(cell_packets) + 40 * longint'(LANES) * longint'(beat_total)
                       + 40 * longint'(axi_beats_expected) + 8 * longint'(packet_total)) * longint'(error_passes);
    $display("bench: watchdog at %0d cycles", watchdog_cycles);

    if (!stopped) begin
      power_on_reset();

      case (test_name)
        "idle": run_idle();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "axi_error": run_axi_error();
        default: finish_stream(0, axi_beats_expected, 0);
      endcase

      if (test_name == "fit_only") begin
        $display("FIGURE fit_start_ns %0.3f", first_word_time);
        $display("FIGURE fit_end_ns %0.3f", stream_done_time);
        $display("FIGURE fit_cycles %0d", stream_done_cycle - first_word_cycle);
      end
      stop_run("");
    end
  end

endmodule
