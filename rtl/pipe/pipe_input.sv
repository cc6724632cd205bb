module pipe_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [13:0]  in_len,
  input  logic [6:0]   in_queue,
  input  logic [15:0]  in_qdepth,
  input  logic [15:0]  in_port,
  input  logic [31:0]  in_ts,
  input  logic [63:0]  time_ns,
  input  logic         time_valid,
  input  logic         input_hold,
  input  logic         extra_beat,
  input  logic         next_free,
  output logic         valid,
  output logic [511:0] data,
  output logic         sop,
  output logic         eop,
  output logic [13:0]  length,
  output logic [6:0]   queue_number,
  output logic [15:0]  qdepth,
  output logic [15:0]  port,
  output logic [31:0]  ts,
  output logic [63:0]  start_time,
  output logic         start_time_valid,
  output logic         count_discarded
);

  localparam int FIELDS = 512 + 2 + 14 + 7 + 16 + 16 + 32;

  logic              handshake;
  logic              discarding;
  logic              keep;
  logic              free;
  logic              load;
  logic              skid_valid;
  logic              skid_valid_next;
  logic              skid_load;
  logic              skid_enable;
  logic              stage_enable;
  logic              skid_fresh;
  logic              from_port;
  logic              extra_event;
  logic              fresh;
  logic [FIELDS-1:0] port_fields;
  logic [FIELDS-1:0] skid_fields;
  logic [FIELDS-1:0] stage_fields;
  logic              skid_clk;
  logic              stage_clk;

  assign handshake = in_valid & in_ready;
  assign keep = handshake & (in_sop | !discarding);

  assign free = !valid | next_free;
  assign load = free & (skid_valid | keep);
  assign skid_load = keep & !free;
  assign skid_valid_next = skid_valid ? !free : skid_load;

  // A packet that needs an extra beat takes one input slot. The slot follows
  // the packet's last beat, or the next packet's first beat for a packet of
  // one beat, because a gap that passes stage 6 before the extra beat is
  // sent would be lost and the latency of every later packet would grow.
  logic open;
  logic owed;
  logic closing;
  logic ready_base;
  logic ready_block;

  assign extra_event = fresh & sop & extra_beat;
  assign closing = keep & in_eop;

  // ready, arranged so that the input ports enter near the end
  assign ready_base = next_rst_n & !input_hold & !(skid_valid & !free) & !(extra_event & !open);
  assign ready_block = !free | (in_eop & (extra_event | owed));

  // ready and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      discarding <= 1'b1;
      open <= 1'b0;
      owed <= 1'b0;
      valid <= 1'b0;
      fresh <= 1'b0;
      from_port <= 1'b0;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      count_discarded <= 1'b0;
    end else begin
      in_ready <= ready_base & !(keep & ready_block);
      if (handshake) begin
        discarding <= discarding & !in_sop;
      end
      if (keep) begin
        open <= !in_eop;
      end
      owed <= (owed & !closing) | (extra_event & open & !closing);
      if (free) begin
        valid <= skid_valid | keep;
      end
      fresh <= load;
      from_port <= load & !skid_valid;
      skid_valid <= skid_valid_next;
      skid_fresh <= skid_load;
      count_discarded <= handshake & !in_sop & discarding;
    end
  end

  // skid buffer
  // Both gates open on registered state, since in_valid arrives too late for
  // a gate's enable. The skid buffer is empty whenever in_ready is high, and
  // the valid bits carry the real loads, so a beat captured without a
  // handshake is never used.
  assign port_fields = {in_data, in_sop, in_eop, in_len, in_queue, in_qdepth, in_port, in_ts};
  assign skid_enable = in_ready & !free;
  assign stage_enable = free & (skid_valid | in_ready);

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= port_fields;
  end

  // input register
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .scan_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_fields <= skid_valid ? skid_fields : port_fields;
  end

  assign {data, sop, eop, length, queue_number, qdepth, port, ts} = stage_fields;

  // The core time of the handshake cycle reaches the time register one cycle
  // after the beat has been captured, so it is taken for whichever entry was
  // loaded from the port in the previous cycle and then kept beside it.
  logic [64:0] skid_time;
  logic [64:0] stage_time;
  logic [64:0] skid_time_current;
  logic        stage_time_load;
  logic        skid_time_clk;
  logic        stage_time_clk;

  assign skid_time_current = skid_fresh ? {time_ns, time_valid} : skid_time;

  clock_gate u_skid_time_gate (
    .clk(clk),
    .enable(skid_fresh),
    .scan_en(scan_en),
    .gclk(skid_time_clk)
  );

  always_ff @(posedge skid_time_clk) begin
    skid_time <= {time_ns, time_valid};
  end

  assign stage_time_load = from_port | (load & skid_valid);

  clock_gate u_stage_time_gate (
    .clk(clk),
    .enable(stage_time_load),
    .scan_en(scan_en),
    .gclk(stage_time_clk)
  );

  always_ff @(posedge stage_time_clk) begin
    stage_time <= from_port ? {time_ns, time_valid} : skid_time_current;
  end

  assign {start_time, start_time_valid} = from_port ? {time_ns, time_valid} : stage_time;

endmodule
