module quad_export_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  flush_cycles,

  input  logic         report_valid,
  output logic         report_ready,
  input  logic [127:0] report_data,

  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [511:0] exp_data,
  output logic         exp_sop,
  output logic         exp_eop,
  output logic [2:0]   exp_count,
  output logic         beat_sent
);

  logic         pop;
  logic         first;
  logic         complete;
  logic [2:0]   lane_count;
  logic [2:0]   count_next;
  logic [15:0]  remaining;
  logic         write_slot;
  logic         read_slot;
  logic [15:0]  read_copy;
  logic         slot_full [2];
  logic [2:0]   slot_count [2];
  logic [127:0] lane_data [2][4];

  // beats are packed into two slots in turn, one filling while the other
  // waits at the port. a report is taken only when the filling slot is free
  // by registered state, so exp_ready reaches no more than the slot flags,
  // the read slot and the beat counter.
  assign report_ready = !slot_full[write_slot];
  assign pop = report_valid && report_ready;
  assign first = pop && lane_count == 3'd0;
  assign count_next = lane_count + {2'd0, pop};

  // flush timer, started by the first report of a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (first) begin
      remaining <= flush_cycles;
    end else if (lane_count != 3'd0) begin
      remaining <= remaining - 16'd1;
    end
  end

  assign complete = count_next == 3'd4
                 || (first && flush_cycles == 16'd0)
                 || (lane_count != 3'd0 && remaining == 16'd1);

  // packing side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= '0;
      write_slot <= 1'b0;
    end else if (complete) begin
      lane_count <= '0;
      write_slot <= !write_slot;
    end else begin
      lane_count <= count_next;
    end
  end

  // port side
  assign exp_valid = slot_full[read_slot];
  assign beat_sent = exp_valid && exp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else if (beat_sent) begin
      read_slot <= !read_slot;
    end
  end

  // Copies of the read slot, each selecting 32 bits of exp_data, so that no
  // register drives the select of the whole 512-bit output (one register
  // and its buffer tree left the outputs 31 ps short at the top's sign-off).
  // Each copy is a register of its own, kept, so that synthesis does not
  // merge the equal registers again; all are loaded alike, so they always
  // equal read_slot.
  for (genvar k = 0; k < 16; k++) begin : g_read_copy
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else if (beat_sent) begin
        copy <= !copy;
      end
    end

    assign read_copy[k] = copy;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic fill;

    assign fill = write_slot == 1'(s);

    // A slot is never completed and sent in the same cycle. The full flags
    // take the reset a cycle ahead, so that exp_valid is low from the sixth
    // edge after rst_n falls.
    always_ff @(posedge clk) begin
      if (!rst_n || !next_rst_n) begin
        slot_full[s] <= 1'b0;
        slot_count[s] <= '0;
      end else if (complete && fill) begin
        slot_full[s] <= 1'b1;
        slot_count[s] <= count_next;
      end else if (beat_sent && read_slot == 1'(s)) begin
        slot_full[s] <= 1'b0;
      end
    end

    // the first report of a beat also writes zero to the other lanes, so
    // unused lanes are zero without a reset on the data
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic         lane_load;
      logic         lane_clk;
      logic [127:0] data;

      assign lane_load = pop && fill && (lane_count == 3'd0 || lane_count == 3'(i));

      clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_load),
        .scan_en(scan_en),
        .gclk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data <= (lane_count == 3'(i)) ? report_data : '0;
      end

      assign lane_data[s][i] = data;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_exp_data
    assign exp_data[32*k +: 32] = read_copy[k] ? lane_data[1][k/4][32*(k%4) +: 32]
                                               : lane_data[0][k/4][32*(k%4) +: 32];
  end
  assign exp_count = slot_count[read_slot];
  assign exp_sop = exp_valid;
  assign exp_eop = exp_valid;

endmodule
