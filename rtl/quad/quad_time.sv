module quad_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tod_reset_n,
  input  logic        sample_toggle,
  input  logic [63:0] sample_ns,
  output logic        ack_toggle,
  output logic [63:0] time_ns,
  output logic        time_valid
);

  // 8/9 ns in units of 2^-16 ns, and the 16 ns lead limit
  localparam logic [20:0] CYCLE_STEP = 21'h00_E38E;
  localparam logic [20:0] LEAD_LIMIT = 21'h10_0000;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        tod_running;
  logic [1:0]  tod_running_before;
  logic        capture;
  logic        captured;
  logic [63:0] sample;
  logic [63:0] difference;
  logic        low_no_borrow;
  logic [62:5] far_bits;
  logic        diff_valid;
  logic        diff_behind;
  logic        diff_far;
  logic [4:0]  diff_ns;
  logic        apply;
  logic        ahead;
  logic        load_base;
  logic [63:0] base_ns;
  logic [20:0] lead;
  logic [20:0] lead_step;
  logic [20:0] lead_next;
  logic        running;

  // crossing from the time-sync domain
  synchronizer u_toggle_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(sample_toggle),
    .sync_out(toggle_sync)
  );

  synchronizer u_tod_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(tod_reset_n),
    .sync_out(tod_running)
  );

  // The acknowledge follows the toggle even during a core reset, so the
  // time-sync side keeps sampling and the first capture after the reset
  // holds a fresh sample.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // The time-sync side clears its toggle under its reset without taking a
  // sample, on the edge at which the reset ends at the latest, and the two
  // synchronizers can pass changes made on one edge one cycle apart. A toggle
  // change is therefore captured only once tod_running has been high for the
  // two cycles before, so one that came from the reset is passed over, while
  // the first sample taken after the reset, at least one tod_clk period
  // later, is captured.
  always_ff @(posedge clk) begin
    tod_running_before <= {tod_running_before[0], tod_running};
  end

  assign ack_toggle = toggle_seen;
  assign capture = rst_n && tod_running && (&tod_running_before) && (toggle_sync != toggle_seen);

  // captured sample
  // The sample and the base below are loaded through an enable on the free
  // clock. Behind clock gates they were clocked up to 124 ps after the
  // difference registers at SS, which cost u_time.diff_far and time_ns
  // their setup at the top's sign-off.
  always_ff @(posedge clk) begin
    if (capture) begin
      sample <= sample_ns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  // sample against base
  assign difference = sample - base_ns;

  // Bits 62 to 5 of the difference are all zero exactly when, for each of
  // them, the sum bit of sample + ~base_ns + 1 is zero with the carry that a
  // zero result below it implies: into bit i > 5 that carry is
  // sample[i-1] | ~base_ns[i-1], and into bit 5 it is the real carry out of
  // bits 4 to 0. The test needs no carry chain across the 58 bits, which
  // took the path through the whole subtraction and a chain of OR gates
  // (u_time.diff_far, 54 ps short at the top's sign-off).
  assign low_no_borrow = sample[4:0] >= base_ns[4:0];
  assign far_bits[5] = (sample[5] ~^ base_ns[5]) ^ low_no_borrow;
  for (genvar i = 6; i <= 62; i++) begin : g_far
    assign far_bits[i] = (sample[i] ~^ base_ns[i]) ^ (sample[i-1] | ~base_ns[i-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= captured && tod_running;
    end
  end

  always_ff @(posedge clk) begin
    diff_behind <= difference[63];
    diff_far <= |far_bits;
    diff_ns <= difference[4:0];
  end

  // advance, at most 16 ns past the sample
  assign lead_step = (lead > LEAD_LIMIT - CYCLE_STEP) ? LEAD_LIMIT : lead + CYCLE_STEP;
  assign apply = diff_valid && tod_running;
  assign ahead = diff_far || (diff_ns > lead[20:16]);

  // A sample behind the base is ignored, so time never goes backwards.
  // One at or behind the current time becomes the new base with the same
  // time, and one ahead of it is taken as the time.
  always_comb begin
    load_base = 1'b0;
    lead_next = lead_step;
    if (apply && !running) begin
      load_base = 1'b1;
      lead_next = '0;
    end else if (apply && !diff_behind && ahead) begin
      load_base = 1'b1;
      lead_next = '0;
    end else if (apply && !diff_behind) begin
      load_base = 1'b1;
      lead_next = {lead_step[20:16] - diff_ns, lead_step[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= lead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_ns <= '0;
    end else if (load_base) begin
      base_ns <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!tod_running) begin
      running <= 1'b0;
    end else if (apply) begin
      running <= 1'b1;
    end
  end

  // core time
  always_ff @(posedge clk) begin
    time_ns <= base_ns + {59'd0, lead[20:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= running;
    end
  end

endmodule
