// Mythen-GDC directed testbench
`timescale 1ns/1ps

module gdc_directed_tb;

  localparam int LANES = `GDC_LANES;

  localparam int PACKET_LIMIT = 4096;
  localparam int BEAT_LIMIT = 65536;
  localparam int META_WORDS = 16;
  localparam int STALL_LIMIT = 100000;
  localparam int FAILURE_LIMIT = 10;
  localparam int PAUSE_CYCLES = 20;
  localparam int QUIET_CYCLES = 20;
  localparam int SETTLE_LIMIT = 20000;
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
  int unsigned seed;

  gdc_tb_axi_memory u_memory (
    .clk                  (fabric_clk),
    .rst_n                (fabric_rst_n),
    .latency_min          (latency_min),
    .latency_max          (latency_max),
    .arready_stall_percent(0),
    .rvalid_gap_percent   (0),
    .hold_arready         (1'b0),
    .error_beat           (-1),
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

  // bench state
  real         period_ns;
  longint      cycle;
  longint      last_progress_cycle;
  longint      progress_marker;
  longint      watchdog_cycles;
  int          words_sent;
  int          word_limit;
  int          header_pause;
  int          pause_left;
  int          beat_index;
  int          bench_failures;
  bit          beats_allowed;
  bit          offers_allowed;
  bit          stopped;

  // status_busy watch
  bit          busy_watch;
  bit          busy_fell;
  bit          in_packet;
  bit          at_header;
  int          busy_low_cycles;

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
      $display("BENCH FAIL %0d failures in scenario %s", total_failures(), test_name);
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
    $display("directed: case %s, %0d packet words, %0d beats (%0d in the first warp), %0d warps, %0d AXI beats, error %0d",
             case_name, packet_total, beat_total, warp_a_beats, warp_total, axi_beats_expected, meta_error);
    if (packet_total < 1 || packet_total > PACKET_LIMIT || beat_total > BEAT_LIMIT || warp_a_beats > beat_total
        || meta_error > 1) begin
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
        return;
      end
      $fclose(handle);
      $readmemh(path, expected_beats, 0, beat_total - 1);
    end

    path = $sformatf("%s/source.memh", folder);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    u_memory.load(path);
  endtask

  function automatic bit is_header(int index);
    return index == 0 || packet_words[index - 1][64];
  endfunction

  // Index of the header of the given warp packet (1 for the first), or -1
  function automatic int warp_word(int number);
    int seen;
    seen = 0;
    for (int index = 0; index < packet_total; index++) begin
      if (is_header(index) && packet_words[index][63:60] == 4'd3) begin
        seen = seen + 1;
        if (seen == number) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  // Pixel beats of a warp, from its header word: strips of 128 columns, each row in beats of LANES
  function automatic int warp_beats(int index);
    int width;
    int height;
    int beats;
    int strip_width;
    width = int'(packet_words[index][23:12]) + 1;
    height = int'(packet_words[index][11:0]) + 1;
    beats = 0;
    for (int left = 0; left < width; left += 128) begin
      strip_width = (width - left < 128) ? width - left : 128;
      beats = beats + (strip_width + LANES - 1) / LANES;
    end
    return beats * height;
  endfunction

  // Offer the words up to before last, pausing after each header of a longer packet, and wait for them
  task automatic send_words(int last, int pause);
    header_pause = pause;
    word_limit = last;
    while (words_sent < last && !stopped) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until status_busy has been low for QUIET_CYCLES cycles
  task automatic wait_quiet(string what);
    int low;
    longint start;
    low = 0;
    start = cycle;
    while (low < QUIET_CYCLES && !stopped) begin
      @(posedge core_clk);
      low = (status_busy === 1'b0) ? low + 1 : 0;
      if (cycle - start > longint'(SETTLE_LIMIT) + longint'(STALL_LIMIT)) begin
        stop_run($sformatf("status_busy still high %0d cycles after %s", cycle - start, what));
      end
    end
  endtask

  // Check each transferred beat, watch status_busy and run the watchdogs
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // compare the beat
    if (core_rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1) begin
      last_progress_cycle = cycle;
      if (!beats_allowed) begin
        fail($sformatf("beat transferred where none is due: data %h keep %b last %b", pix_data, pix_keep, pix_last));
      end else if (beat_index >= beat_total) begin
        fail($sformatf("beat %0d beyond the %0d expected: data %h keep %b last %b",
                       beat_index, beat_total, pix_data, pix_keep, pix_last));
      end else if ({pix_last, pix_keep, pix_data} !== {expected_beats[beat_index][33],
                                                       expected_beats[beat_index][30 +: LANES],
                                                       expected_beats[beat_index][0 +: 10*LANES]}) begin
        fail($sformatf("beat %0d: expected data %h keep %b last %b, seen data %h keep %b last %b",
                       beat_index, expected_beats[beat_index][0 +: 10*LANES], expected_beats[beat_index][30 +: LANES],
                       expected_beats[beat_index][33], pix_data, pix_keep, pix_last));
      end
      beat_index = beat_index + 1;
      if (beat_index % 1024 == 0) begin
        $display("directed: %0d of %0d beats at %0.3f ns", beat_index, beat_total, $realtime);
      end
    end
    if (!offers_allowed && pix_valid !== 1'b0) begin
      fail("pix_valid high while no beat may be offered");
    end

    // status_busy stays high from the edge after a header until the work ends, and then stays low
    if (busy_watch && core_rst_n === 1'b1) begin
      if (status_busy !== 1'b1) begin
        if (in_packet) begin
          fail($sformatf("status_busy low inside a packet, %0d words sent", words_sent));
        end
        busy_fell = 1;
        busy_low_cycles = busy_low_cycles + 1;
      end else if (busy_fell) begin
        fail($sformatf("status_busy rose again after %0d low cycles with no packet word in between", busy_low_cycles));
        busy_fell = 0;
      end
    end
    if (core_rst_n === 1'b1 && pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      last_progress_cycle = cycle;
      if (at_header) begin
        busy_watch = 1;
        if (!pkt_last) begin
          pause_left = header_pause;
        end
      end
      busy_fell = 0;
      busy_low_cycles = 0;
      in_packet = !pkt_last;
      at_header = pkt_last;
      words_sent = words_sent + 1;
    end

    // offer the next packet word unless one waits for pkt_ready
    if (!(pkt_valid === 1'b1 && pkt_ready !== 1'b1)) begin
      if (pause_left > 0) begin
        pause_left = pause_left - 1;
        pkt_valid <= 1'b0;
      end else if (core_rst_n === 1'b1 && words_sent < word_limit) begin
        pkt_valid <= 1'b1;
        pkt_data <= packet_words[words_sent][63:0];
        pkt_last <= packet_words[words_sent][64];
      end else begin
        pkt_valid <= 1'b0;
        pkt_data <= '0;
        pkt_last <= 1'b0;
      end
    end

    // run the watchdogs
    if (axi_requested_beats + axi_returned_beats != progress_marker) begin
      progress_marker = axi_requested_beats + axi_returned_beats;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > longint'(STALL_LIMIT)) begin
      stop_run($sformatf("watchdog: no transfer on any port for %0d cycles, %0d of %0d packet words and %0d of %0d beats done, status_busy %b",
                         STALL_LIMIT, words_sent, packet_total, beat_index, beat_total, status_busy));
    end
    if (cycle > watchdog_cycles) begin
      stop_run($sformatf("watchdog: run longer than %0d cycles, %0d of %0d packet words and %0d of %0d beats done",
                         watchdog_cycles, words_sent, packet_total, beat_index, beat_total));
    end
    if (total_failures() >= FAILURE_LIMIT) begin
      stop_run("stopped at the failure limit");
    end
  end

  // Wait for every beat and for status_busy to fall, then check the end state
  task automatic finish_stream(int error_expected, longint axi_expected);
    while (!(beat_index >= beat_total && status_busy === 1'b0) && !stopped) begin
      @(posedge core_clk);
    end
    $display("directed: stream done at %0.3f ns, cycle %0d", $realtime, cycle);
    repeat (64) begin
      @(posedge core_clk);
    end
    if (status_busy !== 1'b0) begin
      fail("status_busy rose again with no work");
    end
    if (status_error !== error_expected[0]) begin
      fail($sformatf("status_error %b at the end, expected %0d", status_error, error_expected));
    end
    if (axi_outstanding != 0) begin
      fail($sformatf("%0d AXI beats still outstanding at the end", axi_outstanding));
    end
    $display("directed: %0d AXI requests, %0d read beats, %0d expected", axi_requests, axi_requested_beats, axi_expected);
    if (axi_requested_beats != axi_expected) begin
      fail($sformatf("%0d AXI read beats, expected %0d", axi_requested_beats, axi_expected));
    end
  endtask

  // Release both resets after the minimum of four cycles, each at a falling edge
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
    repeat (2) begin
      @(posedge core_clk);
    end
    $display("directed: resets released at %0.3f ns", $realtime);
  endtask

  // The whole stream back to back, with the sink always ready
  task automatic run_stream();
    send_words(packet_total, 0);
    $display("directed: %0d packet words sent at %0.3f ns", words_sent, $realtime);
    finish_stream(meta_error, longint'(axi_beats_expected));
  endtask

  // A header, then a pause before the rest of the packet, for each packet of the first mesh and warp
  task automatic run_busy_pause();
    int warp_a;
    int packet_end;
    warp_a = warp_word(1);
    if (warp_a < 0) begin
      stop_run($sformatf("case %s has no warp packet", case_name));
      return;
    end

    // configure the mesh and let the block go quiet
    send_words(1, 0);
    wait_quiet("the configuration packet");

    // every cell but the last with a pause after its header, the last one whole, the warp paused too
    for (int index = 1; index < packet_total && !stopped; index = packet_end) begin
      packet_end = index + 1;
      while (!packet_words[packet_end - 1][64]) begin
        packet_end = packet_end + 1;
      end
      if (index > warp_a) begin
        break;
      end
      if (packet_end == warp_a) begin
        $display("directed: cell packet at word %0d sent whole at %0.3f ns", index, $realtime);
        send_words(packet_end, 0);
      end else begin
        $display("directed: packet at word %0d paused %0d cycles after its header at %0.3f ns", index, PAUSE_CYCLES,
                 $realtime);
        send_words(packet_end, PAUSE_CYCLES);
      end
      wait_quiet($sformatf("the packet at word %0d", index));
    end

    // the rest back to back
    send_words(packet_total, 0);
    $display("directed: %0d packet words sent at %0.3f ns", words_sent, $realtime);
    finish_stream(meta_error, longint'(axi_beats_expected));
  endtask

  // A warp whose beats all wait in the output FIFO, aborted by a fabric reset after its reads end
  task automatic run_abort_held();
    int     warp_b;
    int     warp_c;
    int     b_beats;
    longint quiet_start;
    longint settle;
    warp_b = warp_word(2);
    warp_c = warp_word(3);
    if (warp_c < 0 || warp_total < 3) begin
      stop_run($sformatf("case %s has no third warp", case_name));
      return;
    end
    b_beats = warp_beats(warp_b);
    $display("directed: warp B has %0d beats at %0d lanes", b_beats, LANES);

    // run the first warp to its end
    send_words(warp_b, 0);
    while (beat_index < warp_a_beats && !stopped) begin
      @(posedge core_clk);
    end
    wait_quiet("the first warp");

    // send warp B with the sink stalled, and wait until its reads have ended
    @(posedge core_clk);
    pix_ready <= 1'b0;
    send_words(warp_c, 0);
    quiet_start = cycle;
    while ((axi_outstanding != 0 || axi_arvalid === 1'b1 || cycle - last_progress_cycle < 300) && !stopped) begin
      @(posedge core_clk);
    end
    $display("directed: warp B reads ended, %0d AXI read beats in all, %0d cycles after its packet",
             axi_requested_beats, cycle - quiet_start);
    if (pix_valid !== 1'b1) begin
      fail("no beat of warp B offered once its reads had ended");
    end
    if (status_busy !== 1'b1) begin
      fail("status_busy low while the beats of warp B wait for pix_ready");
    end
    if (status_error !== 1'b0) begin
      fail("status_error set before the fabric reset");
    end

    // reset the AXI port for 6 cycles, and offer no beat of warp B from the fourth core_clk edge on
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
    abort_window = 1'b1;
    $display("directed: fabric_rst_n low at %0.3f ns, pix_valid %b", $realtime, pix_valid);
    fork
      begin
        repeat (4) begin
          @(posedge core_clk);
        end
        offers_allowed = 0;
      end
      begin
        repeat (6) begin
          @(posedge fabric_clk);
        end
        @(negedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
    $display("directed: fabric_rst_n high at %0.3f ns", $realtime);
    repeat (4) begin
      @(posedge core_clk);
    end
    abort_window = 1'b0;

    // the abort must end with the error bit set and the block idle
    settle = 0;
    while (status_busy !== 1'b0 && settle < SETTLE_LIMIT && !stopped) begin
      @(posedge core_clk);
      settle = settle + 1;
    end
    $display("directed: status_busy low %0d cycles after fabric_rst_n rose, status_error %b", settle, status_error);
    if (status_busy !== 1'b0) begin
      fail($sformatf("status_busy still high %0d cycles after the fabric reset", settle));
    end
    if (status_error !== 1'b1) begin
      fail("status_error not set after a fabric reset discarded the beats of warp B");
    end

    // no beat of warp B may follow once the sink is ready again
    beats_allowed = 0;
    @(posedge core_clk);
    pix_ready <= 1'b1;
    repeat (200) begin
      @(posedge core_clk);
    end
    beats_allowed = 1;
    offers_allowed = 1;
    beat_index = warp_a_beats + b_beats;

    // warp C runs as usual
    $display("directed: warp C sent at %0.3f ns, from beat %0d", $realtime, beat_index);
    send_words(packet_total, 0);
    finish_stream(1, longint'(axi_beats_expected));
  endtask

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    pkt_valid = 1'b0;
    pkt_data = '0;
    pkt_last = 1'b0;
    pix_ready = 1'b1;
    abort_window = 1'b0;
    latency_min = 80;
    latency_max = 80;
    cycle = 0;
    last_progress_cycle = 0;
    progress_marker = 0;
    words_sent = 0;
    word_limit = 0;
    header_pause = 0;
    pause_left = 0;
    beat_index = 0;
    bench_failures = 0;
    beats_allowed = 1;
    offers_allowed = 1;
    stopped = 0;
    busy_watch = 0;
    busy_fell = 0;
    in_packet = 0;
    at_header = 1;
    busy_low_cycles = 0;
    packet_total = 0;
    beat_total = 0;
    axi_beats_expected = 0;
    watchdog_cycles = 1000000;

    // choose the scenario and its case
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case (test_name)
      "latency": case_name = "downscale";
      "busy_pause", "abort_held": case_name = "short_warps";
      default: case_name = "";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("directed: scenario %s, case %s, seed %0d, core_clk %0d ps", test_name, case_name, seed,
             core_low_ps + core_high_ps);

    // set up the memory
    case (test_name)
      "latency": begin
        latency_min = 1;
        latency_max = 300;
      end
      "stream", "busy_pause", "abort_held": begin
      end
      default: begin
        stop_run($sformatf("unknown scenario %s", test_name));
      end
    endcase
    if (case_name == "" && !stopped) begin
      stop_run($sformatf("scenario %s needs +case=NAME", test_name));
    end
    if (!stopped) begin
      load_case();
    end
    watchdog_cycles = 200000 + 40 * longint'(LANES) * longint'(beat_total) + 40 * longint'(axi_beats_expected)
                      + 2 * longint'(latency_max) * longint'(axi_beats_expected / 16 + 1) + 100 * longint'(packet_total);
    $display("directed: memory latency %0d to %0d fabric_clk cycles, watchdog at %0d cycles", latency_min, latency_max,
             watchdog_cycles);

    if (!stopped) begin
      power_on_reset();
      case (test_name)
        "busy_pause": run_busy_pause();
        "abort_held": run_abort_held();
        default: run_stream();
      endcase
      stop_run("");
    end
  end

endmodule
