// Bench of the ingress buffer pair on the ungated clock
`timescale 1ns/1ps
module power_ingress_pair_tb;

  real period_ns = 0.909;
  string test_name = "workload";
  logic clk = 1'b0;
  logic d = 1'b0;
  wire q;

  power_ingress_pair dut (
    .clk(clk),
    .d  (d),
    .q  (q)
  );

  always #(period_ns / 2) clk = ~clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    repeat (10) @(posedge clk);

    // drive data every cycle at full load, every fourth cycle in fit-only, never when idle
    if (test_name == "workload") $display("FIGURE warp_start_ns %0.3f", $realtime);
    if (test_name == "fit_only") $display("FIGURE fit_start_ns %0.3f", $realtime);
    if (test_name == "idle") $display("FIGURE idle_start_ns %0.3f", $realtime);
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(posedge clk);
      if (test_name == "workload" || (test_name == "fit_only" && cycle % 4 == 0)) d <= 1'($urandom_range(1));
      else d <= 1'b0;
    end
    if (test_name == "workload") $display("FIGURE warp_end_ns %0.3f", $realtime);
    if (test_name == "fit_only") $display("FIGURE fit_end_ns %0.3f", $realtime);
    if (test_name == "idle") $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
