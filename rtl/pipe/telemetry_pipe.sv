module telemetry_pipe
  import telemetry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   pipe_id,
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
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [127:0] rpt_data,
  input  logic         cfg_req_valid,
  input  logic [1:0]   cfg_req_op,
  input  logic [2:0]   cfg_req_space,
  input  logic [7:0]   cfg_req_addr,
  input  logic [63:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [2:0]   cfg_rsp_status,
  output logic [63:0]  cfg_rsp_rdata,
  input  logic [63:0]  time_ns,
  input  logic         time_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOTS = MD_MAX_BYTES / 4;
  localparam int BEAT_WIDTH = 512 + 2 + 1 + 4 + 6;
  localparam int START_WIDTH = 1 + 1 + 1 + 1 + 9 + 14 + 7 + 16 + 16 + 32 + 32 + 2 + 1;
  localparam int HEAD_WIDTH = 1 + 1 + 1 + 1 + 9 + 14 + 7 + 16 + 16 + 32 + 32 + 1;
  localparam int EDITED_WIDTH = 512 + 2 + 4 + SLOTS + 1 + 7 + 1 + 7;
  localparam int PLACED_WIDTH = 1 + MD_MAX_BYTES * 8;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // port registers
  logic        core_rst_n;
  logic [63:0] core_time;
  logic        core_time_valid;
  logic [2:0]  core_pipe_id;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    core_time <= time_ns;
    core_time_valid <= time_valid;
    core_pipe_id <= pipe_id;
  end

  // statistics, marking, registers and memories
  logic        result_valid;
  logic        result_mark;
  logic        result_pop;
  logic        count_inserted;
  logic        count_too_long;
  logic        count_hop_limit;
  logic        count_other;
  logic        count_discarded;
  logic        insert_enable;
  logic [31:0] switch_id;
  logic [15:0] egress_port;
  logic [15:0] telemetry_port;
  logic        input_hold;

  pipe_stats u_stats (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pipe_id(core_pipe_id),
    .desc_ready(in_ready),
    .desc_valid(in_valid & in_ready & in_sop),
    .desc_queue(in_queue),
    .desc_qdepth(in_qdepth),
    .desc_len(in_len),
    .desc_ts(in_ts),
    .desc_header(in_data[191:96]),
    .time_ns(core_time),
    .time_valid(core_time_valid),
    .result_valid(result_valid),
    .result_mark(result_mark),
    .result_pop(result_pop),
    .count_inserted(count_inserted),
    .count_too_long(count_too_long),
    .count_hop_limit(count_hop_limit),
    .count_other(count_other),
    .count_discarded(count_discarded),
    .insert_enable(insert_enable),
    .switch_id(switch_id),
    .egress_port(egress_port),
    .telemetry_port(telemetry_port),
    .input_hold(input_hold),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_space(cfg_req_space),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_status(cfg_rsp_status),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data)
  );

  // stage 0, input
  logic         input_valid;
  logic [511:0] input_data;
  logic         input_sop;
  logic         input_eop;
  logic [13:0]  input_length;
  logic [6:0]   input_queue;
  logic [15:0]  input_qdepth;
  logic [15:0]  input_port;
  logic [31:0]  input_ts;
  logic [63:0]  input_start_time;
  logic         input_start_time_valid;
  logic         extra_beat;
  logic         stage_free [1:6];

  // in_ready and out_valid fall with the reset register, so that no transfer
  // is made while the logic behind the port is in reset
  pipe_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .next_rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_len(in_len),
    .in_queue(in_queue),
    .in_qdepth(in_qdepth),
    .in_port(in_port),
    .in_ts(in_ts),
    .time_ns(core_time),
    .time_valid(core_time_valid),
    .input_hold(input_hold),
    .extra_beat(extra_beat),
    .next_free(stage_free[1]),
    .valid(input_valid),
    .data(input_data),
    .sop(input_sop),
    .eop(input_eop),
    .length(input_length),
    .queue_number(input_queue),
    .qdepth(input_qdepth),
    .port(input_port),
    .ts(input_ts),
    .start_time(input_start_time),
    .start_time_valid(input_start_time_valid),
    .count_discarded(count_discarded)
  );

  // stage 1, parse
  logic        parsed_insert;
  logic [3:0]  parsed_words;
  logic [5:0]  parsed_last_bytes;
  logic        parsed_vlan;
  logic        parsed_telemetry;
  logic        parsed_hop_limit;
  logic        parsed_too_long;
  logic [15:7] parsed_bitmap;

  pipe_parse u_parse (
    .clk(clk),
    .scan_en(scan_en),
    .insert_enable(insert_enable),
    .telemetry_port(telemetry_port),
    .advance(input_valid & stage_free[1]),
    .data(input_data),
    .sop(input_sop),
    .length(input_length),
    .extra_beat(extra_beat),
    .insert(parsed_insert),
    .words(parsed_words),
    .last_bytes(parsed_last_bytes),
    .vlan(parsed_vlan),
    .telemetry(parsed_telemetry),
    .hop_limit(parsed_hop_limit),
    .too_long(parsed_too_long),
    .bitmap(parsed_bitmap)
  );

  // stage 1, ingress time window
  logic adjust_up;
  logic adjust_down;

  pipe_ingress_adjust u_ingress_adjust (
    .start_low(input_start_time[31:0]),
    .ts(input_ts),
    .up(adjust_up),
    .down(adjust_down)
  );

  // stage 1
  logic                   parsed_valid;
  logic [BEAT_WIDTH-1:0]  parsed_beat;
  logic [START_WIDTH-1:0] parsed_head;

  pipe_stage #(
    .BEAT_WIDTH(BEAT_WIDTH),
    .HEAD_WIDTH(START_WIDTH)
  ) u_stage1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .previous_valid(input_valid),
    .previous_sop(input_sop),
    .previous_beat({input_data, input_sop, input_eop, parsed_insert, parsed_words, parsed_last_bytes}),
    .previous_head({parsed_vlan, parsed_telemetry, parsed_hop_limit, parsed_too_long, parsed_bitmap,
                    input_length, input_queue, input_qdepth, input_port, input_ts,
                    input_start_time[63:32], adjust_up, adjust_down, input_start_time_valid}),
    .free(stage_free[1]),
    .next_free(stage_free[2]),
    .valid(parsed_valid),
    .beat(parsed_beat),
    .head(parsed_head)
  );

  // stage 2, ingress time
  logic [START_WIDTH-36:0] parsed_fields;
  logic [31:0]             start_high;
  logic                    start_up;
  logic                    start_down;
  logic                    start_time_valid;
  logic [31:0]             ingress_high;

  assign {parsed_fields, start_high, start_up, start_down, start_time_valid} = parsed_head;

  pipe_ingress u_ingress (
    .start_high(start_high),
    .up(start_up),
    .down(start_down),
    .ingress_high(ingress_high)
  );

  // stages 2 to 5
  logic                  stage_valid [1:5];
  logic                  stage_sop [1:5];
  logic [BEAT_WIDTH-1:0] stage_beat [1:5];
  logic [HEAD_WIDTH-1:0] stage_head [1:5];

  assign stage_valid[1] = parsed_valid;
  assign stage_beat[1] = parsed_beat;
  assign stage_head[1] = {parsed_fields, ingress_high, start_time_valid};

  for (genvar k = 1; k <= 5; k++) begin : g_sop
    assign stage_sop[k] = stage_beat[k][BEAT_WIDTH-513];
  end

  for (genvar k = 2; k <= 5; k++) begin : g_stage
    pipe_stage #(
      .BEAT_WIDTH(BEAT_WIDTH),
      .HEAD_WIDTH(HEAD_WIDTH)
    ) u_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .previous_valid(stage_valid[k-1]),
      .previous_sop(stage_sop[k-1]),
      .previous_beat(stage_beat[k-1]),
      .previous_head(stage_head[k-1]),
      .free(stage_free[k]),
      .next_free(stage_free[k+1]),
      .valid(stage_valid[k]),
      .beat(stage_beat[k]),
      .head(stage_head[k])
    );
  end

  // stage 6, edit and metadata
  logic [511:0]            delayed_data;
  logic                    delayed_sop;
  logic                    delayed_eop;
  logic                    delayed_insert;
  logic [3:0]              delayed_words;
  logic [5:0]              delayed_last_bytes;
  logic                    delayed_vlan;
  logic                    delayed_telemetry;
  logic                    delayed_hop_limit;
  logic                    delayed_too_long;
  logic [15:7]             delayed_bitmap;
  logic [13:0]             delayed_length;
  logic [6:0]              delayed_queue;
  logic [15:0]             delayed_qdepth;
  logic [15:0]             delayed_port;
  logic [31:0]             delayed_ts;
  logic [31:0]             delayed_ingress_high;
  logic                    delayed_ingress_valid;
  logic [511:0]            edited_data;
  logic [3:0]              edited_words;
  logic [SLOTS:0]          edited_rotate;
  logic [6:0]              edited_beat_bytes;
  logic                    edited_extra;
  logic [6:0]              edited_extra_bytes;
  logic [8*MD_MAX_BYTES-1:0] edited_metadata;

  assign {delayed_data, delayed_sop, delayed_eop, delayed_insert, delayed_words, delayed_last_bytes} = stage_beat[5];
  assign {delayed_vlan, delayed_telemetry, delayed_hop_limit, delayed_too_long, delayed_bitmap,
          delayed_length, delayed_queue, delayed_qdepth, delayed_port, delayed_ts,
          delayed_ingress_high, delayed_ingress_valid} = stage_head[5];

  pipe_edit u_edit (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(stage_valid[5] & stage_free[6]),
    .data(delayed_data),
    .sop(delayed_sop),
    .eop(delayed_eop),
    .insert(delayed_insert),
    .words(delayed_words),
    .last_bytes(delayed_last_bytes),
    .vlan(delayed_vlan),
    .telemetry(delayed_telemetry),
    .hop_limit(delayed_hop_limit),
    .too_long(delayed_too_long),
    .bitmap(delayed_bitmap),
    .length(delayed_length),
    .queue_number(delayed_queue),
    .qdepth(delayed_qdepth),
    .ingress_port(delayed_port),
    .ts(delayed_ts),
    .ingress_high(delayed_ingress_high),
    .ingress_valid(delayed_ingress_valid),
    .switch_id(switch_id),
    .egress_port(egress_port),
    .pipe_id(core_pipe_id),
    .time_ns(core_time),
    .time_valid(core_time_valid),
    .result_mark(result_mark),
    .result_pop(result_pop),
    .count_inserted(count_inserted),
    .count_too_long(count_too_long),
    .count_hop_limit(count_hop_limit),
    .count_other(count_other),
    .edited_data(edited_data),
    .inserted_words(edited_words),
    .rotate(edited_rotate),
    .beat_bytes(edited_beat_bytes),
    .extra(edited_extra),
    .extra_bytes(edited_extra_bytes),
    .metadata(edited_metadata)
  );

  logic                      insert_valid;
  logic [EDITED_WIDTH-1:0]   insert_beat;
  logic [PLACED_WIDTH-1:0]   insert_head;
  logic [511:0]              insert_data;
  logic                      insert_sop;
  logic                      insert_eop;
  logic [3:0]                insert_words;
  logic [SLOTS:0]            insert_rotate;
  logic [6:0]                insert_beat_bytes;
  logic                      insert_extra;
  logic [6:0]                insert_extra_bytes;
  logic                      insert_vlan;
  logic [8*MD_MAX_BYTES-1:0] insert_metadata;
  logic                      insert_accept;

  pipe_stage #(
    .BEAT_WIDTH(EDITED_WIDTH),
    .HEAD_WIDTH(PLACED_WIDTH)
  ) u_stage6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .previous_valid(stage_valid[5]),
    .previous_sop(delayed_sop),
    .previous_beat({edited_data, delayed_sop, delayed_eop, edited_words, edited_rotate,
                    edited_beat_bytes, edited_extra, edited_extra_bytes}),
    .previous_head({delayed_vlan, edited_metadata}),
    .free(stage_free[6]),
    .next_free(insert_accept),
    .valid(insert_valid),
    .beat(insert_beat),
    .head(insert_head)
  );

  assign {insert_data, insert_sop, insert_eop, insert_words, insert_rotate,
          insert_beat_bytes, insert_extra, insert_extra_bytes} = insert_beat;
  assign {insert_vlan, insert_metadata} = insert_head;

  // stage 7, insertion
  logic         shifted_valid;
  logic [511:0] shifted_data;
  logic         shifted_sop;
  logic         shifted_eop;
  logic [6:0]   shifted_bytes;
  logic         output_space;

  pipe_insert u_insert (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .previous_valid(insert_valid),
    .previous_data(insert_data),
    .previous_sop(insert_sop),
    .previous_eop(insert_eop),
    .vlan(insert_vlan),
    .words(insert_words),
    .rotate(insert_rotate),
    .beat_bytes(insert_beat_bytes),
    .extra(insert_extra),
    .extra_bytes(insert_extra_bytes),
    .metadata(insert_metadata),
    .accept(insert_accept),
    .space(output_space),
    .valid(shifted_valid),
    .data(shifted_data),
    .sop(shifted_sop),
    .eop(shifted_eop),
    .bytes(shifted_bytes)
  );

  // stage 8, output
  pipe_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .next_rst_n(rst_n),
    .scan_en(scan_en),
    .previous_valid(shifted_valid),
    .previous_data(shifted_data),
    .previous_sop(shifted_sop),
    .previous_eop(shifted_eop),
    .previous_bytes(shifted_bytes),
    .space(output_space),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_bytes(out_bytes)
  );

endmodule
