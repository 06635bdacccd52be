// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_shift_params.svh"

  localparam int CYCLES = 2 * MAX_LENGTH + 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_input = '0;
  wire [CHAINS-1:0] scan_output;
  logic [INPUT_BITS-1:0] functional_input = '0;
  wire [MACRO_PINS-1:0] macro_enable;

  bit sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors = 0;
  int total_compared = 0;

  `include "scan_shift_dut.svh"

  // shift clock of every domain at 100 MHz
  always #(HALF_PERIOD_NS) shift_clock = ~shift_clock;

  // macro enables stay low through the shift
  always @(negedge shift_clock) begin
    assert (macro_enable == '0)
      else $error("macro enable high during shift at %0t: %b", $time, macro_enable);
  end

  initial begin
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);

      // compare what left each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_output[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_output[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            end
            errors[chain]++;
          end
        end
      end

      // drive the next bits and random functional inputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom_range(1));
        scan_input[chain] = sent[chain][cycle];
      end
      for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++) begin
        functional_input[bit_index] = 1'($urandom_range(1));
      end

      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d cycles done", cycle + 1);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               compared[chain], errors[chain]);
      total_errors += errors[chain];
      total_compared += compared[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d bits compared", CHAINS, total_compared);
    end else begin
      $error("SCAN FAIL %0d of %0d bits wrong", total_errors, total_compared);
    end
    $finish;
  end

endmodule
