`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer DEPTH = 4096;      // longest chain the history can hold
  localparam real HALF = 5.0;           // 100 MHz shift on both clocks

  // PORTS
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  reg          scan_en = 1'b1;
  reg          scan_mode = 1'b1;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  `include "dut.vh"

  // CHAIN STATE
  reg [31:0]      length [0:CHAINS-1];
  reg [31:0]      state [0:CHAINS-1];
  reg [DEPTH-1:0] history [0:CHAINS-1];
  integer         compared [0:CHAINS-1];
  integer         mismatches [0:CHAINS-1];
  integer         unknowns [0:CHAINS-1];
  integer         first_error [0:CHAINS-1];

  reg [8*512-1:0] length_file;
  integer         extra;
  integer         longest;
  integer         cycles;
  integer         cycle;
  integer         chain;
  integer         failed;
  reg             expected;
  reg             seen;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("ERROR: no +lengths file given");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 1024;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = 32'hxxxxxxxx;
    $readmemh(length_file, length);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^length[chain] === 1'bx || length[chain] == 0 || length[chain] >= DEPTH) begin
        $display("ERROR: chain %0d has no usable length", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      history[chain] = {DEPTH{1'b0}};
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + extra;
    $display("shifting %0d cycles, longest chain %0d", cycles, longest);

    // SHIFT AND COMPARE
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        history[chain] = {history[chain][DEPTH-2:0], state[chain][0]};
      end

      #HALF;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #HALF;
      core_clk = 1'b0;
      ring_clk = 1'b0;

      // The bit shifted in length-1 edges ago now sits in the last flop.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = history[chain][length[chain]-1] ^ length[chain][0];
          seen = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (seen !== 1'b0 && seen !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          else if (seen !== expected)
            mismatches[chain] = mismatches[chain] + 1;
          if (seen !== expected && first_error[chain] < 0)
            first_error[chain] = cycle;
        end
      end
    end

    // REPORT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] > 0)
        $display("chain %0d length %0d compared %0d mismatches 0 unknown 0 PASS",
                 chain, length[chain], compared[chain]);
      else begin
        failed = failed + 1;
        $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d first error at cycle %0d FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed == 0)
      $display("scan shift PASS: %0d chains", CHAINS);
    else
      $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
