`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  localparam int PATTERN = 256;
  localparam int CYCLES = LONGEST + PATTERN;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [0:CYCLES];
  int                errors [0:CHAINS-1];
  int                checked [0:CHAINS-1];
  int                seed;
  int                failed;

  `include "scan_flush_dut.svh"

  // 100 MHz shift clock on every clock port
  // The clock starts unknown and falls at 1 ns, so that every flop model sees
  // it low before its first rising edge.
  initial begin
    #1 clock = 1'b0;
    forever #5 clock = ~clock;
  end

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits = '0;
    for (int word = 0; word < CHAINS; word += 32)
      bits = {bits, $random(seed)};
    return bits;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // shift
    // Each bit goes in half a cycle ahead of the rising edge that takes it, and
    // scan_out is read half a cycle after an edge, so the bit applied before
    // edge k leaves a chain of n flops after edge k + n - 1. Zeros follow the
    // random pattern, which keeps the logic behind the chains quieter and the
    // run about a fifth shorter.
    scan_in = random_bits();
    applied[0] = scan_in;
    @(posedge clock);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (length == 0 || cycle < length)
          continue;
        expected = applied[cycle - length][chain] ^ chain_inverted(chain);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("mismatch chain %0d after %0d shifts: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
      end
      scan_in = cycle < PATTERN ? random_bits() : '0;
      applied[cycle] = scan_in;
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) == 0)
        continue;
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d errors", chain, chain_length(chain),
               chain_inverted(chain) ? "inverted" : "not inverted", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN)
        failed++;
    end
    if (failed == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
