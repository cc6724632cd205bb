`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.8888;
  localparam realtime TOD_PERIOD = 4.0;
  localparam int RESET_CYCLES = 48;
  localparam int INIT_CYCLES = 140;
  localparam int CHECK_CYCLES = 64;

  logic clk;
  logic tod_clk;
  logic rst_n;
  logic tod_rst_n;
  int   failed;

  `include "four_state_dut.svh"

  int   unknown_cycles [0:CONTROLS-1];
  int   first_unknown [0:CONTROLS-1];

  // clocks
  // Both start unknown and fall at 1 ns, so that every flop model sees them low
  // before the first rising edge.
  initial begin
    #1 clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1 tod_clk = 1'b0;
    forever #(TOD_PERIOD / 2) tod_clk = ~tod_clk;
  end

  initial begin
    rst_n = 1'b0;
    tod_rst_n = 1'b0;
    for (int index = 0; index < CONTROLS; index++)
      unknown_cycles[index] = 0;

    // reset, about ten tod_clk cycles long, released away from the clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    tod_rst_n = 1'b1;

    // initialization, then every control output on every cycle
    repeat (INIT_CYCLES) @(posedge clk);
    for (int cycle = INIT_CYCLES; cycle < INIT_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
    end

    // summary
    failed = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_cycles[index] != 0) begin
        $display("unknown %0s in %0d of %0d cycles, first %0d cycles after reset", control_name(index),
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end
    $display("%0d control outputs checked over %0d cycles, %0d unknown", CONTROLS, CHECK_CYCLES, failed);
    if (failed == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
