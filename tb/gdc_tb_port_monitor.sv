// Packet and pixel port monitor
`timescale 1ns/1ps
module gdc_tb_port_monitor #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                abort_window,

  input  logic                pkt_ready,
  input  logic                pix_valid,
  input  logic                pix_ready,
  input  logic [10*LANES-1:0] pix_data,
  input  logic [LANES-1:0]    pix_keep,
  input  logic                pix_last,
  input  logic                status_busy,
  input  logic                status_error,

  output int                  failures
);

  bit                  seen_reset;
  bit                  reset_before;
  int                  reset_edges;
  bit                  held;
  logic [10*LANES-1:0] held_data;
  logic [LANES-1:0]    held_keep;
  logic                held_last;

  task automatic fail(string message);
    $display("BENCH FAIL ports at %0.3f ns: %s", $realtime, message);
    failures = failures + 1;
  endtask

  initial begin
    failures = 0;
    seen_reset = 0;
    reset_before = 0;
    reset_edges = 0;
    held = 0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
  end

  always @(posedge clk) begin
    if (seen_reset) begin

      // check the outputs during a core reset, from the second edge that samples it
      if (reset_before && reset_edges >= 2) begin
        if (pkt_ready !== 1'b0) begin
          fail("pkt_ready not low while core_rst_n is low");
        end
        if (pix_valid !== 1'b0) begin
          fail("pix_valid not low while core_rst_n is low");
        end
        if (status_busy !== 1'b0) begin
          fail("status_busy not low while core_rst_n is low");
        end
        if (status_error !== 1'b0) begin
          fail("status_error not low while core_rst_n is low");
        end
      end else if (!reset_before) begin
        if ($isunknown({pkt_ready, pix_valid, status_busy, status_error})) begin
          fail("control output unknown after reset");
        end
        if (pix_valid === 1'b1 && $isunknown({pix_data, pix_keep, pix_last})) begin
          fail("pixel beat unknown while pix_valid is high");
        end

        // check an offered beat is held
        if (held && !abort_window) begin
          if (pix_valid !== 1'b1) begin
            fail("pix_valid fell before pix_ready");
          end else if (pix_data !== held_data || pix_keep !== held_keep || pix_last !== held_last) begin
            fail($sformatf("pixel beat changed before pix_ready: data %h keep %b last %b became %h %b %b",
                           held_data, held_keep, held_last, pix_data, pix_keep, pix_last));
          end
        end
      end
    end

    held = seen_reset && !reset_before && core_rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready !== 1'b1;
    held_data = pix_data;
    held_keep = pix_keep;
    held_last = pix_last;

    reset_before = (core_rst_n !== 1'b1);
    reset_edges = reset_before ? reset_edges + 1 : 0;
    if (core_rst_n === 1'b0) begin
      seen_reset = 1;
    end
  end

endmodule
