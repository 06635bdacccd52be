// AXI read memory model
`timescale 1ns/1ps
module gdc_tb_axi_memory #(
  parameter int WORDS = 131072
) (
  input  logic         clk,
  input  logic         rst_n,

  // settings from the test
  input  int           latency_min,
  input  int           latency_max,
  input  int           arready_stall_percent,
  input  int           rvalid_gap_percent,
  input  logic         hold_arready,
  input  int           error_beat,
  input  int unsigned  seed,

  // read address
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  // read data
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  logic [127:0] memory [0:WORDS-1];

  logic [39:0] request_address [$];
  int          request_beats [$];
  longint      request_due [$];

  longint      cycle;
  int          head_offset;
  int          beat_number;
  int unsigned random_state;
  bit          seeded;
  int          latency;

  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [127:0] read_beat(logic [39:0] address);
    if (address >= 40'(WORDS * 16)) begin
      return '0;
    end
    return memory[address[$clog2(WORDS)+3:4]];
  endfunction

  // Load the source image, zero elsewhere
  task automatic load(string path);
    for (int index = 0; index < WORDS; index++) begin
      memory[index] = '0;
    end
    $readmemh(path, memory);
  endtask

  initial begin
    cycle = 0;
    head_offset = 0;
    beat_number = 0;
    random_state = 32'h1;
    seeded = 0;
    latency = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!seeded) begin
      random_state = seed * 32'd2654435761 + 32'd12345;
      if (random_state == 0) begin
        random_state = 32'h1;
      end
      seeded = 1;
    end

    // drop every request in flight on the interconnect reset
    if (!rst_n) begin
      request_address.delete();
      request_beats.delete();
      request_due.delete();
      head_offset = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= '0;
    end else begin

      // accept a request
      if (arvalid && arready) begin
        random_state = xorshift(random_state);
        latency = latency_min;
        if (latency_max > latency_min) begin
          latency = latency_min + int'(random_state % unsigned'(latency_max - latency_min + 1));
        end
        request_address.push_back(araddr);
        request_beats.push_back(int'(arlen) + 1);
        request_due.push_back(cycle + longint'(latency) - 1);
      end

      // offer the address channel
      random_state = xorshift(random_state);
      if (hold_arready) begin
        arready <= 1'b0;
      end else if (int'(random_state % 100) < arready_stall_percent) begin
        arready <= 1'b0;
      end else begin
        arready <= 1'b1;
      end

      // retire the beat just taken
      if (rvalid && rready) begin
        head_offset = head_offset + 1;
        if (head_offset == request_beats[0]) begin
          request_address.pop_front();
          request_beats.pop_front();
          request_due.pop_front();
          head_offset = 0;
        end
      end

      // offer the next beat, in request order
      if (!rvalid || rready) begin
        random_state = xorshift(random_state);
        if (request_due.size() > 0 && request_due[0] <= cycle
            && int'(random_state % 100) >= rvalid_gap_percent) begin
          rvalid <= 1'b1;
          rid <= '0;
          rdata <= read_beat(request_address[0] + 40'(head_offset * 16));
          rresp <= (beat_number == error_beat) ? 2'b10 : 2'b00;
          rlast <= (head_offset == request_beats[0] - 1);
          beat_number = beat_number + 1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
          rresp <= '0;
        end
      end
    end
  end

endmodule
