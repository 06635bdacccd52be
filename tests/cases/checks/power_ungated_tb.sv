// Bench of the ungated shift register
`timescale 1ns/1ps
module power_ungated_tb;

  real period_ns = 0.909;
  string test_name = "workload";
  logic clk = 1'b0;
  logic d = 1'b0;
  wire q;

  power_ungated dut (
    .clk(clk),
    .d  (d),
    .q  (q)
  );

  always #(period_ns / 2) clk = ~clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    repeat (10) @(posedge clk);

    // drive data except when idle
    if (test_name == "workload") $display("FIGURE warp_start_ns %0.3f", $realtime);
    if (test_name == "fit_only") $display("FIGURE fit_start_ns %0.3f", $realtime);
    if (test_name == "idle") $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (1000) begin
      @(posedge clk);
      d <= (test_name == "idle") ? 1'b0 : 1'($urandom_range(1));
    end
    if (test_name == "workload") $display("FIGURE warp_end_ns %0.3f", $realtime);
    if (test_name == "fit_only") $display("FIGURE fit_end_ns %0.3f", $realtime);
    if (test_name == "idle") $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
