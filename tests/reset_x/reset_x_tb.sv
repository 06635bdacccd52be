// Four-state reset testbench
`timescale 1ps/1ps

package reset_x_pkg;
  int gate_count = 0;
  int unknown_enables = 0;
  longint last_open_ps = 0;
  bit watching = 1'b0;
endpackage

// Root clock gate probe, bound into every clock gate wrapper
module reset_x_gate_probe (
  input logic clk,
  input logic enable
);
  import reset_x_pkg::*;

  initial gate_count++;

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(enable)) begin
        unknown_enables++;
        if (unknown_enables <= 10) $display("reset_x: unknown root gate enable in %m at %0t ps", $time);
      end
      if (enable !== 1'b0) begin
        last_open_ps = $time;
      end
    end
  end
endmodule

bind gdc_clock_gate reset_x_gate_probe u_reset_x_probe (.clk(clk), .enable(enable));

module reset_x_tb;
  import reset_x_pkg::*;

  localparam int LANES = `GDC_LANES;  // the design's lane count, from design.json's defines
  localparam int CORE_PERIOD_PS = 909;
  localparam int FABRIC_PERIOD_PS = 1250;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int BEATS_PER_WARP = 2 * 16 / LANES;

  // clocks, resets and test
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // packets
  logic        pkt_valid = 1'b0;
  logic        pkt_ready;
  logic [63:0] pkt_data = '0;
  logic        pkt_last = 1'b0;

  // pixels
  logic                pix_valid;
  logic                pix_ready = 1'b1;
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
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  mythen_gdc dut (.*);

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;

  // Memory that returns its own byte address in every sample
  logic [39:0] burst_address [$];
  logic [7:0]  burst_length [$];
  int          beat_index = 0;
  int          read_beats = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      burst_address.delete();
      burst_length.delete();
      beat_index = 0;
    end else begin
      axi_arready <= 1'b1;
      if (axi_arvalid && axi_arready) begin
        burst_address.push_back(axi_araddr);
        burst_length.push_back(axi_arlen);
      end
      if (axi_rvalid && axi_rready) begin
        read_beats++;
        if (axi_rlast) begin
          void'(burst_address.pop_front());
          void'(burst_length.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (burst_address.size() > 0) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= {8{16'(burst_address[0] + 16 * beat_index)}};
        axi_rlast <= beat_index == int'(burst_length[0]);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

  // Control outputs that must never be unknown once reset has ended
  int failures = 0;
  int unknown_outputs = 0;
  bit checking = 1'b0;
  bit fabric_checking = 1'b0;

  function automatic void check_known(string phase);
    string unknown = "";
    if ($isunknown(pkt_ready)) unknown = {unknown, " pkt_ready"};
    if ($isunknown(pix_valid)) unknown = {unknown, " pix_valid"};
    if ($isunknown(pix_last)) unknown = {unknown, " pix_last"};
    if ($isunknown(pix_keep)) unknown = {unknown, " pix_keep"};
    if ($isunknown(status_busy)) unknown = {unknown, " status_busy"};
    if ($isunknown(status_error)) unknown = {unknown, " status_error"};
    if (fabric_checking && $isunknown(axi_arvalid)) unknown = {unknown, " axi_arvalid"};
    if (fabric_checking && $isunknown(axi_rready)) unknown = {unknown, " axi_rready"};
    if (fabric_checking && $isunknown(axi_arid)) unknown = {unknown, " axi_arid"};
    if (fabric_checking && $isunknown(axi_arlen)) unknown = {unknown, " axi_arlen"};
    if (fabric_checking && $isunknown(axi_arsize)) unknown = {unknown, " axi_arsize"};
    if (fabric_checking && $isunknown(axi_arburst)) unknown = {unknown, " axi_arburst"};
    if (fabric_checking && axi_arvalid === 1'b1 && $isunknown(axi_araddr)) unknown = {unknown, " axi_araddr"};
    if (pix_valid === 1'b1 && $isunknown(pix_data)) unknown = {unknown, " pix_data"};
    if (unknown != "") begin
      unknown_outputs++;
      if (unknown_outputs <= 10) $display("reset_x: %s: unknown at %0t ps:%s", phase, $time, unknown);
    end
  endfunction

  string phase = "reset";

  always @(negedge core_clk) begin
    if (checking) check_known(phase);
  end

  // Count the pixel beats of each warp
  int beats = 0;
  int last_beats = 0;

  always @(posedge core_clk) begin
    if (checking && pix_valid === 1'b1 && pix_ready) begin
      beats++;
      if (pix_last === 1'b1) last_beats++;
    end
  end

  // Send one packet word by word
  task automatic send_packet(input logic [63:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      pkt_valid <= 1'b1;
      pkt_data <= words[i];
      pkt_last <= i == words.size() - 1;
      do @(posedge core_clk); while (pkt_ready !== 1'b1);
    end
    pkt_valid <= 1'b0;
    pkt_last <= 1'b0;
  endtask

  // Configure a 1 x 1 mesh of 16-pixel cells, send its cell and warp two rows of it
  task automatic send_mesh_and_warp();
    logic [63:0] words [$];

    words = {{4'd1, 4'd0, 4'd0, 4'd4, 16'd32, 32'd0}};
    send_packet(words);

    words = {{4'd2, 8'd0, 5'd4, 47'd0},
             {16'd0,   16'd0,   16'd8, 16'd4},
             {16'd240, 16'd0,   16'd8, 16'd4},
             {16'd0,   16'd240, 16'd8, 16'd4},
             {16'd240, 16'd240, 16'd8, 16'd4}};
    send_packet(words);

    words = {{4'd3, 1'b0, 11'd0, 12'd0, 12'd0, 12'd15, 12'd1},
             {24'd0, 40'h100000},
             {16'd256, 19'd0, 13'd64, 3'd0, 13'd32}};
    send_packet(words);
  endtask

  // Wait for a warp to leave and for the block to go idle
  task automatic wait_for_warp(int first_beat);
    int cycles = 0;
    while ((beats - first_beat < BEATS_PER_WARP || status_busy !== 1'b0) && cycles < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("reset_x: %s: %0d beats, status_busy %b, status_error %b after %0d cycles", phase, beats - first_beat, status_busy, status_error, cycles);
    if (beats - first_beat != BEATS_PER_WARP || status_busy !== 1'b0) begin
      $error("reset_x: %s: expected %0d beats and an idle block", phase, BEATS_PER_WARP);
      failures++;
    end
  endtask

  initial begin
    int first_beat;
    longint closed_since;

    $display("reset_x: %0d cycles of each reset from unknown flops", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES - 1) @(posedge fabric_clk);
        @(negedge fabric_clk);
        if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
          $error("reset_x: in the last cycle of the fabric reset: axi_arvalid %b, axi_rready %b", axi_arvalid, axi_rready);
          failures++;
        end
        @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
        @(negedge core_clk);
        fabric_checking = 1'b1;
        $display("reset_x: fabric reset ends at %0t ps", $time);
      end
    join_none
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    @(negedge core_clk);
    if (pkt_ready !== 1'b0 || pix_valid !== 1'b0 || status_error !== 1'b0) begin
      $error("reset_x: in the last cycle of the core reset: pkt_ready %b, pix_valid %b, status_error %b", pkt_ready, pix_valid, status_error);
      failures++;
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("reset_x: core reset ends at %0t ps, %0d clock gate wrappers found", $time, gate_count);

    // Send the first word in the first cycle after the core reset, while the fabric side
    // may still be in reset
    phase = "first cycle after reset";
    checking = 1'b1;
    watching = 1'b1;
    first_beat = beats;
    send_mesh_and_warp();
    wait_for_warp(first_beat);

    // Let every root gate close, then send again
    phase = "root gates closed";
    closed_since = $time;
    repeat (200) begin
      @(posedge core_clk);
      if (last_open_ps >= closed_since) closed_since = $time;
      if ($time - closed_since > 20 * CORE_PERIOD_PS) break;
    end
    if ($time - closed_since <= 20 * CORE_PERIOD_PS) begin
      $error("reset_x: a root clock gate stays open while the block is idle");
      failures++;
    end else begin
      $display("reset_x: every root gate closed for 20 cycles at %0t ps", $time);
    end
    first_beat = beats;
    send_mesh_and_warp();
    wait_for_warp(first_beat);

    $display("reset_x: %0d AXI beats read, %0d pixel beats, %0d with pix_last", read_beats, beats, last_beats);
    if (failures != 0 || unknown_outputs != 0 || unknown_enables != 0 || gate_count == 0) begin
      $error("reset_x: FAIL: %0d failed checks, %0d cycles with unknown outputs, %0d unknown gate enables, %0d gates", failures, unknown_outputs, unknown_enables, gate_count);
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end
endmodule
