// AXI read protocol monitor
`timescale 1ns/1ps
module gdc_tb_axi_monitor (
  input  logic         clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [1:0]   rresp,
  input  logic         rvalid,
  input  logic         rready,

  output longint       requested_beats,
  output longint       returned_beats,
  output longint       requests,
  output int           outstanding,
  output int           error_beats,
  output int           failures
);

  // A request first seen this many fabric_clk edges after core_rst_n falls is late.
  // The fabric side learns of the core reset through a two-flop synchronizer.
  localparam int CORE_RESET_GRACE = 4;

  bit          seen_reset;
  bit          reset_before;
  bit          pending;
  logic [3:0]  pending_id;
  logic [39:0] pending_address;
  logic [7:0]  pending_length;
  logic [2:0]  pending_size;
  logic [1:0]  pending_burst;
  bit          offered_before;
  int          core_low_edges;
  bit          drain_check;

  task automatic fail(string message);
    $display("BENCH FAIL axi at %0.3f ns: %s", $realtime, message);
    failures = failures + 1;
  endtask

  initial begin
    requested_beats = 0;
    returned_beats = 0;
    requests = 0;
    outstanding = 0;
    failures = 0;
    seen_reset = 0;
    reset_before = 0;
    pending = 0;
    pending_id = '0;
    pending_address = '0;
    pending_length = '0;
    pending_size = '0;
    pending_burst = '0;
    offered_before = 0;
    core_low_edges = 0;
    drain_check = 0;
    error_beats = 0;
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
    end else begin
      core_low_edges = 0;
    end

    if (seen_reset) begin

      // check the port is quiet in reset
      if (reset_before) begin
        if (arvalid !== 1'b0) begin
          fail("axi_arvalid not low while fabric_rst_n is low");
        end
        if (rready !== 1'b0) begin
          fail("axi_rready not low while fabric_rst_n is low");
        end
      end else begin
        if ($isunknown(arvalid) || $isunknown(rready)) begin
          fail("axi_arvalid or axi_rready unknown after reset");
        end

        // check the offered request is held
        if (pending) begin
          if (arvalid !== 1'b1) begin
            fail("axi_arvalid fell before axi_arready");
          end else if (arid !== pending_id || araddr !== pending_address || arlen !== pending_length
                       || arsize !== pending_size || arburst !== pending_burst) begin
            fail($sformatf("request changed before axi_arready: %h len %0d became %h len %0d",
                           pending_address, pending_length, araddr, arlen));
          end
        end

        // reject new requests in a core reset or before the drain ends
        if (arvalid === 1'b1 && !offered_before) begin
          if (core_low_edges > CORE_RESET_GRACE) begin
            fail($sformatf("new request at %h while core_rst_n is low", araddr));
          end
          if (drain_check && core_rst_n === 1'b1) begin
            if (outstanding != 0) begin
              fail($sformatf("new request at %h with %0d beats of a request before the core reset still due",
                             araddr, outstanding));
            end
            drain_check = 0;
          end
        end

        // check the drain during a core reset
        if (core_low_edges > CORE_RESET_GRACE && outstanding > 0 && rready !== 1'b1) begin
          fail("axi_rready low while draining during a core reset");
        end
      end
    end

    // count requests and beats
    if (fabric_rst_n !== 1'b1) begin
      outstanding = 0;
      pending = 0;
      offered_before = 0;
    end else begin
      if (arvalid === 1'b1 && arready === 1'b1) begin
        if (arid !== 4'd0) begin
          fail($sformatf("axi_arid %0d, expected 0", arid));
        end
        if (arsize !== 3'd4) begin
          fail($sformatf("axi_arsize %0d, expected 4", arsize));
        end
        if (arburst !== 2'd1) begin
          fail($sformatf("axi_arburst %0d, expected INCR", arburst));
        end
        if (arlen > 8'd15) begin
          fail($sformatf("axi_arlen %0d above 15", arlen));
        end
        if (araddr[3:0] !== 4'd0) begin
          fail($sformatf("axi_araddr %h not a multiple of 16", araddr));
        end
        if (int'(araddr[11:0]) + (int'(arlen) + 1) * 16 > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, int'(arlen) + 1));
        end
        requests = requests + 1;
        requested_beats = requested_beats + longint'(arlen) + 1;
        outstanding = outstanding + int'(arlen) + 1;
      end
      if (rvalid === 1'b1 && rready === 1'b1) begin
        if (outstanding == 0) begin
          fail("read beat with no request outstanding");
        end else begin
          outstanding = outstanding - 1;
        end
        if (rresp !== 2'b00) begin
          error_beats = error_beats + 1;
        end
        returned_beats = returned_beats + 1;
      end
      pending = (arvalid === 1'b1 && arready !== 1'b1);
      offered_before = pending;
      pending_id = arid;
      pending_address = araddr;
      pending_length = arlen;
      pending_size = arsize;
      pending_burst = arburst;
    end

    // start a drain on a core reset
    if (core_rst_n === 1'b0 && fabric_rst_n === 1'b1) begin
      drain_check = 1;
    end

    reset_before = (fabric_rst_n !== 1'b1);
    if (fabric_rst_n === 1'b0) begin
      seen_reset = 1;
    end
  end

endmodule
