module pipe_stats
  import telemetry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   pipe_id,
  input  logic         desc_ready,
  input  logic         desc_valid,
  input  logic [6:0]   desc_queue,
  input  logic [15:0]  desc_qdepth,
  input  logic [13:0]  desc_len,
  input  logic [31:0]  desc_ts,
  // only the ethertypes, versions and ecn fields of the header and the low half of
  // the time are needed here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]  desc_header,
  input  logic [63:0]  time_ns,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         time_valid,
  output logic         result_valid,
  output logic         result_mark,
  input  logic         result_pop,
  input  logic         count_inserted,
  input  logic         count_too_long,
  input  logic         count_hop_limit,
  input  logic         count_other,
  input  logic         count_discarded,
  output logic         insert_enable,
  output logic [31:0]  switch_id,
  output logic [15:0]  egress_port,
  output logic [15:0]  telemetry_port,
  output logic         input_hold,
  input  logic         cfg_req_valid,
  input  logic [1:0]   cfg_req_op,
  input  logic [2:0]   cfg_req_space,
  input  logic [7:0]   cfg_req_addr,
  input  logic [63:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [2:0]   cfg_rsp_status,
  output logic [63:0]  cfg_rsp_rdata,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [127:0] rpt_data
);

  // configuration access, memory test and lfsr
  logic         access_slot;
  logic         access_waiting;
  logic [3:0]   access_target;
  logic         access_write;
  logic         access_clear;
  logic [6:0]   access_address;
  logic [63:0]  access_data;
  logic         access_hold;
  logic         memory_response_valid;
  logic [63:0]  memory_response_data;
  logic         reports_sent;
  logic         reports_dropped;
  logic         seed_load;
  logic [31:0]  seed_value;
  logic [15:0]  random;
  logic         test_start;
  logic         test_active;
  logic         test_read;
  logic         test_write;
  logic [6:0]   test_address;
  logic         test_value;
  logic         test_busy;
  logic         init_running;
  logic         bist_running;
  logic         bist_done;
  logic [3:0]   bist_pass;
  logic         pipeline_idle;
  logic [63:0]  depth_read_data;
  logic [63:0]  bytes_read_data;
  logic [63:0]  count_read_data;
  logic [63:0]  profile_read_data;

  pipe_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pipe_id(pipe_id),
    .time_valid(time_valid),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_space(cfg_req_space),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_status(cfg_rsp_status),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .desc_valid(desc_valid),
    .test_busy(test_busy),
    .access_slot(access_slot),
    .access_waiting(access_waiting),
    .access_target(access_target),
    .access_write(access_write),
    .access_clear(access_clear),
    .access_address(access_address),
    .access_data(access_data),
    .access_hold(access_hold),
    .memory_response_valid(memory_response_valid),
    .memory_response_data(memory_response_data),
    .count_inserted(count_inserted),
    .count_too_long(count_too_long),
    .count_hop_limit(count_hop_limit),
    .count_other(count_other),
    .count_discarded(count_discarded),
    .count_reports_sent(reports_sent),
    .count_reports_dropped(reports_dropped),
    .insert_enable(insert_enable),
    .switch_id(switch_id),
    .egress_port(egress_port),
    .telemetry_port(telemetry_port),
    .seed_load(seed_load),
    .seed_value(seed_value),
    .test_start(test_start),
    .init_running(init_running),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  pipe_memory_test u_memory_test (
    .clk(clk),
    .rst_n(rst_n),
    .start(test_start),
    .pipeline_idle(pipeline_idle),
    .depth_data(depth_read_data),
    .bytes_data(bytes_read_data),
    .count_data(count_read_data),
    .profile_data(profile_read_data),
    .active(test_active),
    .read_enable(test_read),
    .write_enable(test_write),
    .address(test_address),
    .write_value(test_value),
    .busy(test_busy),
    .init_running(init_running),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass)
  );

  pipe_lfsr u_lfsr (
    .clk(clk),
    .rst_n(rst_n),
    .seed_load(seed_load),
    .seed(seed_value),
    .random(random)
  );

  assign input_hold = !rst_n | test_busy | access_hold;

  // stage 1: descriptor or configuration access captured
  // Per stage, target is the configuration access's memory (depth, bytes, count,
  // profile) and writes the memories that the entry writes back (depth, bytes, count).
  logic         stage1_load;
  logic         stage1_clk;
  logic         stage1_valid;
  logic         stage1_packet;
  logic [3:0]   stage1_target;
  logic         stage1_write;
  logic [2:0]   stage1_writes;
  logic [6:0]   stage1_queue;
  logic [15:0]  stage1_depth;
  logic [13:0]  stage1_length;
  logic [31:0]  stage1_ingress;
  logic [15:0]  stage1_random;
  logic [15:0]  stage1_ethertype;
  logic [3:0]   stage1_version;
  logic [1:0]   stage1_ecn;
  logic [15:0]  stage1_inner_ethertype;
  logic [3:0]   stage1_inner_version;
  logic [1:0]   stage1_inner_ecn;

  logic         stage1_enable;

  assign stage1_load = desc_valid | access_slot;

  // The gate opens on registered state only, since desc_valid comes from the
  // ports too late for the gate's enable. stage1_valid carries the real load.
  assign stage1_enable = desc_ready | access_waiting;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_enable),
    .scan_en(scan_en),
    .gclk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= stage1_load;
  end

  // The low 32 bits of the ingress time equal in_ts, so T0 itself is not kept.
  // Whether time was valid at ingress is taken in stage 2, a cycle after the
  // handshake, where the partition's copy of the core time is the one of the
  // handshake cycle, as for the metadata's ingress time.
  always_ff @(posedge stage1_clk) begin
    stage1_packet <= desc_valid;
    stage1_target <= desc_valid ? 4'd0 : access_target;
    stage1_write <= !desc_valid & access_write;
    stage1_writes <= desc_valid ? 3'b111 : (access_target[2:0] & {3{access_write | access_clear}});
    stage1_queue <= desc_valid ? desc_queue : access_address;
    stage1_depth <= desc_qdepth;
    stage1_length <= desc_len;
    stage1_ingress <= desc_ts;
    stage1_random <= random;
    stage1_ethertype <= {desc_header[7:0], desc_header[15:8]};
    stage1_version <= desc_header[23:20];
    stage1_ecn <= desc_header[25:24];
    stage1_inner_ethertype <= {desc_header[39:32], desc_header[47:40]};
    stage1_inner_version <= desc_header[55:52];
    stage1_inner_ecn <= desc_header[57:56];
  end

  // stage 1: ecn capability, depth, bytes and profile reads, bypass selects
  logic         ecn_capable;
  logic         plain_ect;
  logic         tagged_ect;
  logic         stage2_clk;
  logic         stage2_valid;
  logic         stage2_packet;
  logic [3:0]   stage2_target;
  logic         stage2_write;
  logic [2:0]   stage2_writes;
  logic [6:0]   stage2_queue;
  logic [15:0]  stage2_depth;
  logic [13:0]  stage2_length;
  logic [31:0]  stage2_ingress;
  logic [15:0]  stage2_random;
  logic         stage2_ecn_capable;
  logic         stage2_depth_from_update;
  logic         stage2_depth_from_written;
  logic         stage2_bytes_from_update;
  logic         stage2_bytes_from_written;
  logic         stage3_valid;
  logic [2:0]   stage3_writes;
  logic [6:0]   stage3_queue;

  // A packet is IPv4 only when len holds the whole 20-byte header after the
  // Ethernet header (14 bytes, or 18 with a VLAN tag); bytes of the first beat
  // at and above len are not part of the packet.
  assign plain_ect = (stage1_ethertype == 16'h0800) & (stage1_version == 4'd4) & (stage1_ecn[1] ^ stage1_ecn[0])
                   & (stage1_length >= 14'd34);
  assign tagged_ect = (stage1_ethertype == 16'h8100) & (stage1_inner_ethertype == 16'h0800) & (stage1_inner_version == 4'd4) & (stage1_inner_ecn[1] ^ stage1_inner_ecn[0])
                    & (stage1_length >= 14'd38);
  assign ecn_capable = plain_ect | tagged_ect;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gclk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  // The selects are compared one cycle ahead, against the entries that will sit in
  // stages 3 and 4 when this entry is in stage 2.
  always_ff @(posedge stage2_clk) begin
    stage2_packet <= stage1_packet;
    stage2_target <= stage1_target;
    stage2_write <= stage1_write;
    stage2_writes <= stage1_writes;
    stage2_queue <= stage1_queue;
    stage2_depth <= stage1_depth;
    stage2_length <= stage1_length;
    stage2_ingress <= time_valid ? stage1_ingress : 32'd0;
    stage2_random <= stage1_random;
    stage2_ecn_capable <= ecn_capable;
    stage2_depth_from_update <= stage2_valid & stage2_writes[0] & (stage2_queue == stage1_queue);
    stage2_depth_from_written <= stage3_valid & stage3_writes[0] & (stage3_queue == stage1_queue);
    stage2_bytes_from_update <= stage2_valid & stage2_writes[1] & (stage2_queue == stage1_queue);
    stage2_bytes_from_written <= stage3_valid & stage3_writes[1] & (stage3_queue == stage1_queue);
  end

  // stage 2: read data registered through the bypass
  logic         stage3_clk;
  logic         stage3_packet;
  logic [2:0]   stage3_target;
  logic         stage3_write;
  logic [15:0]  stage3_depth;
  logic [13:0]  stage3_length;
  logic [31:0]  stage3_ingress;
  logic [15:0]  stage3_random;
  logic         stage3_ecn_capable;
  logic [54:0]  stage3_depth_word;
  logic [63:0]  stage3_bytes_word;
  logic [63:0]  stage3_profile;
  logic [23:0]  stage3_fraction_mask;
  logic [54:0]  depth_update;
  logic [63:0]  bytes_update;
  logic [54:0]  stage4_depth_word;
  logic [63:0]  stage4_bytes_word;
  logic [54:0]  depth_word_next;
  logic [63:0]  bytes_word_next;

  always_comb begin
    if (stage2_depth_from_update)
      depth_word_next = depth_update;
    else if (stage2_depth_from_written)
      depth_word_next = stage4_depth_word;
    else
      depth_word_next = depth_read_data[54:0];
  end

  always_comb begin
    if (stage2_bytes_from_update)
      bytes_word_next = bytes_update;
    else if (stage2_bytes_from_written)
      bytes_word_next = stage4_bytes_word;
    else
      bytes_word_next = bytes_read_data;
  end

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gclk(stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_packet <= stage2_packet;
    stage3_target <= stage2_target[2:0];
    stage3_write <= stage2_write;
    stage3_writes <= stage2_writes;
    stage3_queue <= stage2_queue;
    stage3_depth <= stage2_depth;
    stage3_length <= stage2_length;
    stage3_ingress <= stage2_ingress;
    stage3_random <= stage2_random;
    stage3_ecn_capable <= stage2_ecn_capable;
    stage3_depth_word <= depth_word_next;
    stage3_bytes_word <= bytes_word_next;
    stage3_profile <= profile_read_data;
    stage3_fraction_mask <= ~(24'hffffff << profile_read_data[47:44]);
  end

  // stage 3: average, watermark, sample countdown and byte counter
  logic [23:0]  average;
  logic [15:0]  watermark;
  logic [14:0]  countdown;
  logic [14:0]  sample_period;
  logic [23:0]  average_next;
  logic [16:0]  excess;
  logic [15:0]  watermark_next;
  logic [14:0]  countdown_next;
  logic         sample;
  logic [63:0]  bytes_next;

  assign average = stage3_depth_word[23:0];
  assign watermark = stage3_depth_word[39:24];
  assign countdown = stage3_depth_word[54:40];
  assign sample_period = stage3_profile[62:48];

  pipe_ewma u_ewma (
    .average(average),
    .depth(stage3_depth),
    .weight(stage3_profile[47:44]),
    .fraction_mask(stage3_fraction_mask),
    .min_threshold(stage3_profile[15:0]),
    .average_next(average_next),
    .excess(excess)
  );

  assign watermark_next = (stage3_depth > watermark) ? stage3_depth : watermark;
  assign sample = (sample_period != 15'd0) & (countdown == 15'd0);

  always_comb begin
    if (sample_period == 15'd0)
      countdown_next = countdown;
    else if (countdown == 15'd0)
      countdown_next = sample_period - 15'd1;
    else
      countdown_next = countdown - 15'd1;
  end

  pipe_adder #(.WIDTH(64)) u_bytes_adder (
    .a(stage3_bytes_word),
    .b({50'd0, stage3_length}),
    .carry_in(1'b0),
    .sum(bytes_next)
  );

  // a read-clear of the depth word clears the watermark only
  always_comb begin
    if (stage3_packet)
      depth_update = {countdown_next, watermark_next, average_next};
    else if (stage3_write)
      depth_update = access_data[54:0];
    else
      depth_update = {countdown, 16'd0, average};
  end

  always_comb begin
    if (stage3_packet)
      bytes_update = bytes_next;
    else if (stage3_write)
      bytes_update = access_data;
    else
      bytes_update = '0;
  end

  // stage 3: count read, count bypass selects
  logic         stage4_clk;
  logic         stage4_valid;
  logic         stage4_packet;
  logic         stage4_count_target;
  logic         stage4_write;
  logic         stage4_count_write;
  logic [6:0]   stage4_queue;
  logic [15:0]  stage4_depth;
  logic [13:0]  stage4_length;
  logic [31:0]  stage4_ingress;
  logic [15:0]  stage4_random;
  logic         stage4_ecn_capable;
  logic         stage4_sample;
  logic [16:0]  stage4_excess;
  logic [15:0]  stage4_max_threshold;
  logic [11:0]  stage4_slope;
  logic         stage4_mark_enable;
  logic         stage4_count_from_update;
  logic         stage4_count_from_written;
  logic         stage5_valid;
  logic         stage5_count_write;
  logic [6:0]   stage5_queue;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gclk(stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_packet <= stage3_packet;
    stage4_count_target <= stage3_target[2];
    stage4_write <= stage3_write;
    stage4_count_write <= stage3_writes[2];
    stage4_queue <= stage3_queue;
    stage4_depth <= stage3_depth;
    stage4_length <= stage3_length;
    stage4_ingress <= stage3_ingress;
    stage4_random <= stage3_random;
    stage4_ecn_capable <= stage3_ecn_capable;
    stage4_sample <= sample;
    stage4_depth_word <= depth_update;
    stage4_bytes_word <= bytes_update;
    stage4_excess <= excess;
    stage4_max_threshold <= stage3_profile[31:16];
    stage4_slope <= stage3_profile[43:32];
    stage4_mark_enable <= stage3_profile[63];
    stage4_count_from_update <= stage4_valid & stage4_count_write & (stage4_queue == stage3_queue);
    stage4_count_from_written <= stage5_valid & stage5_count_write & (stage5_queue == stage3_queue);
  end

  // stage 4: marking probability, count data registered through the bypass
  logic [15:0]  average_integer;
  logic [27:0]  product_sum;
  logic [27:0]  product_carry;
  logic [63:0]  count_update;
  logic [63:0]  stage6_count_word;
  logic [63:0]  count_word_next;

  assign average_integer = stage4_depth_word[23:8];
  pipe_mark_product u_mark_product (
    .excess(stage4_excess[15:0]),
    .slope(stage4_slope),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  always_comb begin
    if (stage4_count_from_update)
      count_word_next = count_update;
    else if (stage4_count_from_written)
      count_word_next = stage6_count_word;
    else
      count_word_next = count_read_data;
  end

  logic         stage5_clk;
  logic         stage5_packet;
  logic         stage5_count_target;
  logic         stage5_write;
  logic [15:0]  stage5_depth;
  logic [13:0]  stage5_length;
  logic [31:0]  stage5_ingress;
  logic [15:0]  stage5_random;
  logic         stage5_ecn_capable;
  logic         stage5_sample;
  logic [15:0]  stage5_average;
  logic [27:0]  stage5_product_sum;
  logic [27:0]  stage5_product_carry;
  logic         stage5_above_minimum;
  logic         stage5_at_maximum;
  logic         stage5_mark_enable;
  logic [63:0]  stage5_count_word;

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid),
    .scan_en(scan_en),
    .gclk(stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
  end

  always_ff @(posedge stage5_clk) begin
    stage5_packet <= stage4_packet;
    stage5_count_target <= stage4_count_target;
    stage5_write <= stage4_write;
    stage5_count_write <= stage4_count_write;
    stage5_queue <= stage4_queue;
    stage5_depth <= stage4_depth;
    stage5_length <= stage4_length;
    stage5_ingress <= stage4_ingress;
    stage5_random <= stage4_random;
    stage5_ecn_capable <= stage4_ecn_capable;
    stage5_sample <= stage4_sample;
    stage5_average <= average_integer;
    stage5_product_sum <= product_sum;
    stage5_product_carry <= product_carry;
    stage5_above_minimum <= !stage4_excess[16];
    stage5_at_maximum <= average_integer >= stage4_max_threshold;
    stage5_mark_enable <= stage4_mark_enable;
    stage5_count_word <= count_word_next;
  end

  // stage 5: mark decision and counters
  // Testing the maximum first makes min_threshold >= max_threshold a plain threshold
  // at max_threshold.
  logic         random_below;
  logic         mark_decided;
  logic         mark_counted;
  logic [31:0]  packets_next;
  logic [31:0]  marks_incremented;
  logic [31:0]  marks_next;

  pipe_mark_compare u_mark_compare (
    .product_sum(stage5_product_sum),
    .product_carry(stage5_product_carry),
    .random(stage5_random),
    .below(random_below)
  );

  assign mark_decided = stage5_mark_enable & (stage5_at_maximum | (stage5_above_minimum & random_below));
  assign mark_counted = mark_decided & stage5_ecn_capable;

  pipe_adder #(.WIDTH(32)) u_packets_adder (
    .a(stage5_count_word[31:0]),
    .b(32'd0),
    .carry_in(1'b1),
    .sum(packets_next)
  );

  pipe_adder #(.WIDTH(32)) u_marks_adder (
    .a(stage5_count_word[63:32]),
    .b(32'd0),
    .carry_in(1'b1),
    .sum(marks_incremented)
  );

  assign marks_next = mark_counted ? marks_incremented : stage5_count_word[63:32];

  always_comb begin
    if (stage5_packet)
      count_update = {marks_next, packets_next};
    else if (stage5_write)
      count_update = access_data;
    else
      count_update = '0;
  end

  // count word written in stage 5, kept one cycle for the bypass
  logic stage6_clk;

  clock_gate u_stage6_gate (
    .clk(clk),
    .enable(stage5_valid & stage5_count_write),
    .scan_en(scan_en),
    .gclk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_count_word <= count_update;
  end

  // results and reports
  // The report is built one cycle after stage 5, from the partition's copy of
  // the core time, which lags the top's by one cycle: its report time is then
  // the core time 5 cycles after the first beat's handshake, the same cycle as
  // the egress time of the metadata.
  logic         report_push;
  logic         report_clk;
  logic         report_valid;
  logic [6:0]   report_queue;
  logic [15:0]  report_depth;
  logic [15:0]  report_average;
  logic [13:0]  report_length;
  logic         report_mark;
  logic [31:0]  report_ingress;
  logic [31:0]  report_time;
  logic [31:0]  time_difference;
  logic [31:0]  hop_latency;
  logic [127:0] report;

  pipe_results u_results (
    .clk(clk),
    .rst_n(rst_n),
    .push(stage5_valid & stage5_packet),
    .push_mark(mark_counted),
    .pop(result_pop),
    .valid(result_valid),
    .mark(result_mark)
  );

  assign report_push = stage5_valid & stage5_packet & stage5_sample;

  clock_gate u_report_gate (
    .clk(clk),
    .enable(report_push),
    .scan_en(scan_en),
    .gclk(report_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else
      report_valid <= report_push;
  end

  always_ff @(posedge report_clk) begin
    report_queue <= stage5_queue;
    report_depth <= stage5_depth;
    report_average <= stage5_average;
    report_length <= stage5_length;
    report_mark <= mark_counted;
    report_ingress <= stage5_ingress;
  end

  assign report_time = time_valid ? time_ns[31:0] : 32'd0;
  pipe_adder #(.WIDTH(32)) u_hop_adder (
    .a(time_ns[31:0]),
    .b(~report_ingress),
    .carry_in(1'b1),
    .sum(time_difference)
  );

  assign hop_latency = time_valid ? time_difference : 32'd0;
  assign report = {pipe_id, report_queue, report_depth, report_average, hop_latency, report_time, report_length, report_mark, 7'd0};

  pipe_reports u_reports (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(report_valid),
    .report(report),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .sent(reports_sent),
    .dropped(reports_dropped)
  );

  // configuration responses, one entry in flight at a time
  logic profile_response;
  logic word_response;
  logic count_response;

  assign profile_response = stage2_valid & stage2_target[3];
  assign word_response = stage3_valid & (stage3_target[0] | stage3_target[1]);
  assign count_response = stage5_valid & stage5_count_target;
  assign memory_response_valid = profile_response | word_response | count_response;

  always_comb begin
    memory_response_data = '0;
    if (profile_response & !stage2_write)
      memory_response_data = profile_read_data;
    else if (word_response & !stage3_write & stage3_target[0])
      memory_response_data = {9'd0, stage3_depth_word};
    else if (word_response & !stage3_write)
      memory_response_data = stage3_bytes_word;
    else if (count_response & !stage5_write)
      memory_response_data = stage5_count_word;
  end

  assign pipeline_idle = !(stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid);

  // memory ports
  // Every enable is forced low in test mode so that scan shift does not access the
  // macros. Initialization and the march drive the ports only while the pipeline is empty.
  logic         depth_read_enable;
  logic         depth_write_enable;
  logic         bytes_read_enable;
  logic         bytes_write_enable;
  logic         count_read_enable;
  logic         count_write_enable;
  logic         profile_enable;
  logic         profile_write_enable;
  logic [63:0]  test_word;

  assign test_word = {64{test_value}};

  assign depth_read_enable = !test_mode & (test_active ? test_read : (stage1_valid & (stage1_packet | (stage1_target[0] & !stage1_write))));
  assign depth_write_enable = !test_mode & (test_active ? test_write : (stage3_valid & stage3_writes[0]));
  assign bytes_read_enable = !test_mode & (test_active ? test_read : (stage1_valid & (stage1_packet | (stage1_target[1] & !stage1_write))));
  assign bytes_write_enable = !test_mode & (test_active ? test_write : (stage3_valid & stage3_writes[1]));
  assign count_read_enable = !test_mode & (test_active ? test_read : (stage3_valid & (stage3_packet | (stage3_target[2] & !stage3_write))));
  assign count_write_enable = !test_mode & (test_active ? test_write : (stage5_valid & stage5_count_write));
  assign profile_enable = !test_mode & (test_active ? (test_read | test_write) : (stage1_valid & (stage1_packet | stage1_target[3])));
  assign profile_write_enable = test_active ? test_write : (stage1_valid & stage1_target[3] & stage1_write);

  sram_1r1w_128x64 u_stat_depth (
    .clk(clk),
    .read_enable(depth_read_enable),
    .read_address(test_active ? test_address : stage1_queue),
    .read_data(depth_read_data),
    .write_enable(depth_write_enable),
    .write_address(test_active ? test_address : stage3_queue),
    .write_data(test_active ? test_word : {9'd0, depth_update})
  );

  sram_1r1w_128x64 u_stat_bytes (
    .clk(clk),
    .read_enable(bytes_read_enable),
    .read_address(test_active ? test_address : stage1_queue),
    .read_data(bytes_read_data),
    .write_enable(bytes_write_enable),
    .write_address(test_active ? test_address : stage3_queue),
    .write_data(test_active ? test_word : bytes_update)
  );

  sram_1r1w_128x64 u_stat_count (
    .clk(clk),
    .read_enable(count_read_enable),
    .read_address(test_active ? test_address : stage3_queue),
    .read_data(count_read_data),
    .write_enable(count_write_enable),
    .write_address(test_active ? test_address : stage5_queue),
    .write_data(test_active ? test_word : count_update)
  );

  sram_sp_128x64 u_profile (
    .clk(clk),
    .enable(profile_enable),
    .write_enable(profile_write_enable),
    .address(test_active ? test_address : stage1_queue),
    .write_data(test_active ? test_word : access_data),
    .read_data(profile_read_data)
  );

endmodule
