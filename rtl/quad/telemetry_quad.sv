module telemetry_quad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tod_clk,
  input  logic         tod_rst_n,
  input  logic [63:0]  tod_ns,

  // pipeline 0
  input  logic         tm0_valid,
  output logic         tm0_ready,
  input  logic [511:0] tm0_data,
  input  logic         tm0_sop,
  input  logic         tm0_eop,
  input  logic [13:0]  tm0_len,
  input  logic [6:0]   tm0_queue,
  input  logic [15:0]  tm0_qdepth,
  input  logic [15:0]  tm0_port,
  input  logic [31:0]  tm0_ts,
  output logic         mac0_valid,
  input  logic         mac0_ready,
  output logic [511:0] mac0_data,
  output logic         mac0_sop,
  output logic         mac0_eop,
  output logic [6:0]   mac0_bytes,

  // pipeline 1
  input  logic         tm1_valid,
  output logic         tm1_ready,
  input  logic [511:0] tm1_data,
  input  logic         tm1_sop,
  input  logic         tm1_eop,
  input  logic [13:0]  tm1_len,
  input  logic [6:0]   tm1_queue,
  input  logic [15:0]  tm1_qdepth,
  input  logic [15:0]  tm1_port,
  input  logic [31:0]  tm1_ts,
  output logic         mac1_valid,
  input  logic         mac1_ready,
  output logic [511:0] mac1_data,
  output logic         mac1_sop,
  output logic         mac1_eop,
  output logic [6:0]   mac1_bytes,

  // pipeline 2
  input  logic         tm2_valid,
  output logic         tm2_ready,
  input  logic [511:0] tm2_data,
  input  logic         tm2_sop,
  input  logic         tm2_eop,
  input  logic [13:0]  tm2_len,
  input  logic [6:0]   tm2_queue,
  input  logic [15:0]  tm2_qdepth,
  input  logic [15:0]  tm2_port,
  input  logic [31:0]  tm2_ts,
  output logic         mac2_valid,
  input  logic         mac2_ready,
  output logic [511:0] mac2_data,
  output logic         mac2_sop,
  output logic         mac2_eop,
  output logic [6:0]   mac2_bytes,

  // pipeline 3
  input  logic         tm3_valid,
  output logic         tm3_ready,
  input  logic [511:0] tm3_data,
  input  logic         tm3_sop,
  input  logic         tm3_eop,
  input  logic [13:0]  tm3_len,
  input  logic [6:0]   tm3_queue,
  input  logic [15:0]  tm3_qdepth,
  input  logic [15:0]  tm3_port,
  input  logic [31:0]  tm3_ts,
  output logic         mac3_valid,
  input  logic         mac3_ready,
  output logic [511:0] mac3_data,
  output logic         mac3_sop,
  output logic         mac3_eop,
  output logic [6:0]   mac3_bytes,

  // pipeline 4
  input  logic         tm4_valid,
  output logic         tm4_ready,
  input  logic [511:0] tm4_data,
  input  logic         tm4_sop,
  input  logic         tm4_eop,
  input  logic [13:0]  tm4_len,
  input  logic [6:0]   tm4_queue,
  input  logic [15:0]  tm4_qdepth,
  input  logic [15:0]  tm4_port,
  input  logic [31:0]  tm4_ts,
  output logic         mac4_valid,
  input  logic         mac4_ready,
  output logic [511:0] mac4_data,
  output logic         mac4_sop,
  output logic         mac4_eop,
  output logic [6:0]   mac4_bytes,

  // pipeline 5
  input  logic         tm5_valid,
  output logic         tm5_ready,
  input  logic [511:0] tm5_data,
  input  logic         tm5_sop,
  input  logic         tm5_eop,
  input  logic [13:0]  tm5_len,
  input  logic [6:0]   tm5_queue,
  input  logic [15:0]  tm5_qdepth,
  input  logic [15:0]  tm5_port,
  input  logic [31:0]  tm5_ts,
  output logic         mac5_valid,
  input  logic         mac5_ready,
  output logic [511:0] mac5_data,
  output logic         mac5_sop,
  output logic         mac5_eop,
  output logic [6:0]   mac5_bytes,

  // pipeline 6
  input  logic         tm6_valid,
  output logic         tm6_ready,
  input  logic [511:0] tm6_data,
  input  logic         tm6_sop,
  input  logic         tm6_eop,
  input  logic [13:0]  tm6_len,
  input  logic [6:0]   tm6_queue,
  input  logic [15:0]  tm6_qdepth,
  input  logic [15:0]  tm6_port,
  input  logic [31:0]  tm6_ts,
  output logic         mac6_valid,
  input  logic         mac6_ready,
  output logic [511:0] mac6_data,
  output logic         mac6_sop,
  output logic         mac6_eop,
  output logic [6:0]   mac6_bytes,

  // pipeline 7
  input  logic         tm7_valid,
  output logic         tm7_ready,
  input  logic [511:0] tm7_data,
  input  logic         tm7_sop,
  input  logic         tm7_eop,
  input  logic [13:0]  tm7_len,
  input  logic [6:0]   tm7_queue,
  input  logic [15:0]  tm7_qdepth,
  input  logic [15:0]  tm7_port,
  input  logic [31:0]  tm7_ts,
  output logic         mac7_valid,
  input  logic         mac7_ready,
  output logic [511:0] mac7_data,
  output logic         mac7_sop,
  output logic         mac7_eop,
  output logic [6:0]   mac7_bytes,

  // configuration
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_sop,
  input  logic         cfg_in_eop,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_sop,
  output logic         cfg_out_eop,

  // export
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [511:0] exp_data,
  output logic         exp_sop,
  output logic         exp_eop,
  output logic [2:0]   exp_count,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  logic         core_reset_n;
  logic         next_reset_n;
  logic [3:0]   column_core_reset_n;
  logic         tod_reset_n;

  // time
  logic         sample_toggle;
  logic [63:0]  sample_ns;
  logic         ack_toggle;
  logic [63:0]  time_ns;
  logic         time_valid;

  // columns, index c for column c
  logic [3:0]   column_rst_n;
  logic [3:0]   column_spine_rst_n;
  logic [63:0]  column_time_ns [4];
  logic [3:0]   column_time_valid;

  // configuration
  logic         reg_access;
  logic [1:0]   reg_op;
  logic [15:0]  reg_addr;
  logic [15:0]  reg_wdata;
  logic [63:0]  reg_rdata;
  logic         reg_unknown;
  logic         error_event;
  logic [15:0]  export_flush;
  logic [15:0]  cfg_timeout;

  logic         req_valid;
  logic [2:0]   req_target;
  logic [1:0]   req_op;
  logic [2:0]   req_space;
  logic [7:0]   req_addr;
  logic [63:0]  req_wdata;
  logic [3:0]   north_req_valid;
  logic [3:0]   south_req_valid;
  logic [2:0]   east_req_valid;
  logic         unused_east_req_valid;
  logic [2:0]   column_req_target [3];
  logic [2:0]   unused_column_req_target;
  logic [1:0]   column_req_op [4];
  logic [2:0]   column_req_space [4];
  logic [7:0]   column_req_addr [4];
  logic [63:0]  column_req_wdata [4];

  logic [7:0]   rsp_valid;
  logic [2:0]   rsp_status [8];
  logic [63:0]  rsp_rdata [8];
  logic [3:0]   column_rsp_valid;
  logic [2:0]   column_rsp_status [4];
  logic [63:0]  column_rsp_rdata [4];

  // reports
  logic [7:0]   rpt_valid;
  logic [7:0]   rpt_ready;
  logic [127:0] rpt_data [8];
  logic [3:0]   node_valid;
  logic [3:0]   node_ready;
  logic [127:0] node_data [4];
  logic         unused_upstream_ready;
  logic         report_valid;
  logic         report_ready;
  logic [127:0] report_data;
  logic         beat_sent;

  logic [2:0]   unused_scan_in;

  // resets
  quad_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .tod_clk(tod_clk),
    .tod_rst_n(tod_rst_n),
    .core_reset_n(core_reset_n),
    .next_reset_n(next_reset_n),
    .column_reset_n(column_core_reset_n),
    .tod_reset_n(tod_reset_n)
  );

  // time of day
  quad_tod_sample u_tod_sample (
    .tod_clk(tod_clk),
    .tod_reset_n(tod_reset_n),
    .scan_en(scan_en),
    .tod_ns(tod_ns),
    .ack_toggle(ack_toggle),
    .sample_toggle(sample_toggle),
    .sample_ns(sample_ns)
  );

  quad_time u_time (
    .clk(clk),
    .rst_n(core_reset_n),
    .tod_reset_n(tod_reset_n),
    .sample_toggle(sample_toggle),
    .sample_ns(sample_ns),
    .ack_toggle(ack_toggle),
    .time_ns(time_ns),
    .time_valid(time_valid)
  );

  // configuration decoder and top registers
  quad_cfg_decoder u_cfg_decoder (
    .clk(clk),
    .rst_n(core_reset_n),
    .next_rst_n(next_reset_n),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_sop(cfg_in_sop),
    .cfg_in_eop(cfg_in_eop),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_sop(cfg_out_sop),
    .cfg_out_eop(cfg_out_eop),
    .cfg_timeout(cfg_timeout),
    .reg_access(reg_access),
    .reg_op(reg_op),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_unknown(reg_unknown),
    .error_event(error_event),
    .req_valid(req_valid),
    .req_target(req_target),
    .req_op(req_op),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(column_rsp_valid[0]),
    .rsp_status(column_rsp_status[0]),
    .rsp_rdata(column_rsp_rdata[0])
  );

  quad_registers u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access(reg_access),
    .op(reg_op),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .rdata(reg_rdata),
    .unknown(reg_unknown),
    .error_event(error_event),
    .beat_sent(beat_sent),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .export_flush(export_flush),
    .cfg_timeout(cfg_timeout)
  );

  // spine columns, west to east
  quad_column #(.COLUMN(0)) u_column0 (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(column_core_reset_n[0]),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .pipe_rst_n(column_rst_n[0]),
    .spine_rst_n(column_spine_rst_n[0]),
    .pipe_time_ns(column_time_ns[0]),
    .pipe_time_valid(column_time_valid[0]),
    .req_valid(req_valid),
    .req_target(req_target),
    .req_op(req_op),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .north_req_valid(north_req_valid[0]),
    .south_req_valid(south_req_valid[0]),
    .east_req_valid(east_req_valid[0]),
    .col_req_target(column_req_target[0]),
    .col_req_op(column_req_op[0]),
    .col_req_space(column_req_space[0]),
    .col_req_addr(column_req_addr[0]),
    .col_req_wdata(column_req_wdata[0]),
    .north_rsp_valid(rsp_valid[0]),
    .north_rsp_status(rsp_status[0]),
    .north_rsp_rdata(rsp_rdata[0]),
    .south_rsp_valid(rsp_valid[4]),
    .south_rsp_status(rsp_status[4]),
    .south_rsp_rdata(rsp_rdata[4]),
    .east_rsp_valid(column_rsp_valid[1]),
    .east_rsp_status(column_rsp_status[1]),
    .east_rsp_rdata(column_rsp_rdata[1]),
    .rsp_valid(column_rsp_valid[0]),
    .rsp_status(column_rsp_status[0]),
    .rsp_rdata(column_rsp_rdata[0])
  );

  quad_column #(.COLUMN(1)) u_column1 (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(column_core_reset_n[1]),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .pipe_rst_n(column_rst_n[1]),
    .spine_rst_n(column_spine_rst_n[1]),
    .pipe_time_ns(column_time_ns[1]),
    .pipe_time_valid(column_time_valid[1]),
    .req_valid(east_req_valid[0]),
    .req_target(column_req_target[0]),
    .req_op(column_req_op[0]),
    .req_space(column_req_space[0]),
    .req_addr(column_req_addr[0]),
    .req_wdata(column_req_wdata[0]),
    .north_req_valid(north_req_valid[1]),
    .south_req_valid(south_req_valid[1]),
    .east_req_valid(east_req_valid[1]),
    .col_req_target(column_req_target[1]),
    .col_req_op(column_req_op[1]),
    .col_req_space(column_req_space[1]),
    .col_req_addr(column_req_addr[1]),
    .col_req_wdata(column_req_wdata[1]),
    .north_rsp_valid(rsp_valid[1]),
    .north_rsp_status(rsp_status[1]),
    .north_rsp_rdata(rsp_rdata[1]),
    .south_rsp_valid(rsp_valid[5]),
    .south_rsp_status(rsp_status[5]),
    .south_rsp_rdata(rsp_rdata[5]),
    .east_rsp_valid(column_rsp_valid[2]),
    .east_rsp_status(column_rsp_status[2]),
    .east_rsp_rdata(column_rsp_rdata[2]),
    .rsp_valid(column_rsp_valid[1]),
    .rsp_status(column_rsp_status[1]),
    .rsp_rdata(column_rsp_rdata[1])
  );

  quad_column #(.COLUMN(2)) u_column2 (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(column_core_reset_n[2]),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .pipe_rst_n(column_rst_n[2]),
    .spine_rst_n(column_spine_rst_n[2]),
    .pipe_time_ns(column_time_ns[2]),
    .pipe_time_valid(column_time_valid[2]),
    .req_valid(east_req_valid[1]),
    .req_target(column_req_target[1]),
    .req_op(column_req_op[1]),
    .req_space(column_req_space[1]),
    .req_addr(column_req_addr[1]),
    .req_wdata(column_req_wdata[1]),
    .north_req_valid(north_req_valid[2]),
    .south_req_valid(south_req_valid[2]),
    .east_req_valid(east_req_valid[2]),
    .col_req_target(column_req_target[2]),
    .col_req_op(column_req_op[2]),
    .col_req_space(column_req_space[2]),
    .col_req_addr(column_req_addr[2]),
    .col_req_wdata(column_req_wdata[2]),
    .north_rsp_valid(rsp_valid[2]),
    .north_rsp_status(rsp_status[2]),
    .north_rsp_rdata(rsp_rdata[2]),
    .south_rsp_valid(rsp_valid[6]),
    .south_rsp_status(rsp_status[6]),
    .south_rsp_rdata(rsp_rdata[6]),
    .east_rsp_valid(column_rsp_valid[3]),
    .east_rsp_status(column_rsp_status[3]),
    .east_rsp_rdata(column_rsp_rdata[3]),
    .rsp_valid(column_rsp_valid[2]),
    .rsp_status(column_rsp_status[2]),
    .rsp_rdata(column_rsp_rdata[2])
  );

  quad_column #(.COLUMN(3)) u_column3 (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(column_core_reset_n[3]),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .pipe_rst_n(column_rst_n[3]),
    .spine_rst_n(column_spine_rst_n[3]),
    .pipe_time_ns(column_time_ns[3]),
    .pipe_time_valid(column_time_valid[3]),
    .req_valid(east_req_valid[2]),
    .req_target(column_req_target[2]),
    .req_op(column_req_op[2]),
    .req_space(column_req_space[2]),
    .req_addr(column_req_addr[2]),
    .req_wdata(column_req_wdata[2]),
    .north_req_valid(north_req_valid[3]),
    .south_req_valid(south_req_valid[3]),
    .east_req_valid(unused_east_req_valid),
    .col_req_target(unused_column_req_target),
    .col_req_op(column_req_op[3]),
    .col_req_space(column_req_space[3]),
    .col_req_addr(column_req_addr[3]),
    .col_req_wdata(column_req_wdata[3]),
    .north_rsp_valid(rsp_valid[3]),
    .north_rsp_status(rsp_status[3]),
    .north_rsp_rdata(rsp_rdata[3]),
    .south_rsp_valid(rsp_valid[7]),
    .south_rsp_status(rsp_status[7]),
    .south_rsp_rdata(rsp_rdata[7]),
    .east_rsp_valid(1'b0),
    .east_rsp_status(3'd0),
    .east_rsp_rdata(64'd0),
    .rsp_valid(column_rsp_valid[3]),
    .rsp_status(column_rsp_status[3]),
    .rsp_rdata(column_rsp_rdata[3])
  );

  // report spine, east to west
  quad_report_node #(.COLUMN(3)) u_node3 (
    .clk(clk),
    .rst_n(column_spine_rst_n[3]),
    .scan_en(scan_en),
    .north_valid(rpt_valid[3]),
    .north_ready(rpt_ready[3]),
    .north_data(rpt_data[3]),
    .south_valid(rpt_valid[7]),
    .south_ready(rpt_ready[7]),
    .south_data(rpt_data[7]),
    .upstream_valid(1'b0),
    .upstream_ready(unused_upstream_ready),
    .upstream_data(128'd0),
    .out_valid(node_valid[3]),
    .out_ready(node_ready[3]),
    .out_data(node_data[3])
  );

  quad_report_node #(.COLUMN(2)) u_node2 (
    .clk(clk),
    .rst_n(column_spine_rst_n[2]),
    .scan_en(scan_en),
    .north_valid(rpt_valid[2]),
    .north_ready(rpt_ready[2]),
    .north_data(rpt_data[2]),
    .south_valid(rpt_valid[6]),
    .south_ready(rpt_ready[6]),
    .south_data(rpt_data[6]),
    .upstream_valid(node_valid[3]),
    .upstream_ready(node_ready[3]),
    .upstream_data(node_data[3]),
    .out_valid(node_valid[2]),
    .out_ready(node_ready[2]),
    .out_data(node_data[2])
  );

  quad_report_node #(.COLUMN(1)) u_node1 (
    .clk(clk),
    .rst_n(column_spine_rst_n[1]),
    .scan_en(scan_en),
    .north_valid(rpt_valid[1]),
    .north_ready(rpt_ready[1]),
    .north_data(rpt_data[1]),
    .south_valid(rpt_valid[5]),
    .south_ready(rpt_ready[5]),
    .south_data(rpt_data[5]),
    .upstream_valid(node_valid[2]),
    .upstream_ready(node_ready[2]),
    .upstream_data(node_data[2]),
    .out_valid(node_valid[1]),
    .out_ready(node_ready[1]),
    .out_data(node_data[1])
  );

  quad_report_node #(.COLUMN(0)) u_node0 (
    .clk(clk),
    .rst_n(column_spine_rst_n[0]),
    .scan_en(scan_en),
    .north_valid(rpt_valid[0]),
    .north_ready(rpt_ready[0]),
    .north_data(rpt_data[0]),
    .south_valid(rpt_valid[4]),
    .south_ready(rpt_ready[4]),
    .south_data(rpt_data[4]),
    .upstream_valid(node_valid[1]),
    .upstream_ready(node_ready[1]),
    .upstream_data(node_data[1]),
    .out_valid(node_valid[0]),
    .out_ready(node_ready[0]),
    .out_data(node_data[0])
  );

  quad_report_queue u_report_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push_valid(node_valid[0]),
    .push_ready(node_ready[0]),
    .push_data(node_data[0]),
    .pop_valid(report_valid),
    .pop_ready(report_ready),
    .pop_data(report_data)
  );

  quad_export_packer u_export_packer (
    .clk(clk),
    .rst_n(core_reset_n),
    .next_rst_n(next_reset_n),
    .scan_en(scan_en),
    .flush_cycles(export_flush),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .exp_sop(exp_sop),
    .exp_eop(exp_eop),
    .exp_count(exp_count),
    .beat_sent(beat_sent)
  );

  // partitions, north row 0 to 3 and south row 4 to 7, west to east
  telemetry_pipe u_pipe0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .pipe_id(3'd0),
    .in_valid(tm0_valid),
    .in_ready(tm0_ready),
    .in_data(tm0_data),
    .in_sop(tm0_sop),
    .in_eop(tm0_eop),
    .in_len(tm0_len),
    .in_queue(tm0_queue),
    .in_qdepth(tm0_qdepth),
    .in_port(tm0_port),
    .in_ts(tm0_ts),
    .out_valid(mac0_valid),
    .out_ready(mac0_ready),
    .out_data(mac0_data),
    .out_sop(mac0_sop),
    .out_eop(mac0_eop),
    .out_bytes(mac0_bytes),
    .rpt_valid(rpt_valid[0]),
    .rpt_ready(rpt_ready[0]),
    .rpt_data(rpt_data[0]),
    .cfg_req_valid(north_req_valid[0]),
    .cfg_req_op(column_req_op[0]),
    .cfg_req_space(column_req_space[0]),
    .cfg_req_addr(column_req_addr[0]),
    .cfg_req_wdata(column_req_wdata[0]),
    .cfg_rsp_valid(rsp_valid[0]),
    .cfg_rsp_status(rsp_status[0]),
    .cfg_rsp_rdata(rsp_rdata[0]),
    .time_ns(column_time_ns[0]),
    .time_valid(column_time_valid[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  telemetry_pipe u_pipe1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .pipe_id(3'd1),
    .in_valid(tm1_valid),
    .in_ready(tm1_ready),
    .in_data(tm1_data),
    .in_sop(tm1_sop),
    .in_eop(tm1_eop),
    .in_len(tm1_len),
    .in_queue(tm1_queue),
    .in_qdepth(tm1_qdepth),
    .in_port(tm1_port),
    .in_ts(tm1_ts),
    .out_valid(mac1_valid),
    .out_ready(mac1_ready),
    .out_data(mac1_data),
    .out_sop(mac1_sop),
    .out_eop(mac1_eop),
    .out_bytes(mac1_bytes),
    .rpt_valid(rpt_valid[1]),
    .rpt_ready(rpt_ready[1]),
    .rpt_data(rpt_data[1]),
    .cfg_req_valid(north_req_valid[1]),
    .cfg_req_op(column_req_op[1]),
    .cfg_req_space(column_req_space[1]),
    .cfg_req_addr(column_req_addr[1]),
    .cfg_req_wdata(column_req_wdata[1]),
    .cfg_rsp_valid(rsp_valid[1]),
    .cfg_rsp_status(rsp_status[1]),
    .cfg_rsp_rdata(rsp_rdata[1]),
    .time_ns(column_time_ns[1]),
    .time_valid(column_time_valid[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  telemetry_pipe u_pipe2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .pipe_id(3'd2),
    .in_valid(tm2_valid),
    .in_ready(tm2_ready),
    .in_data(tm2_data),
    .in_sop(tm2_sop),
    .in_eop(tm2_eop),
    .in_len(tm2_len),
    .in_queue(tm2_queue),
    .in_qdepth(tm2_qdepth),
    .in_port(tm2_port),
    .in_ts(tm2_ts),
    .out_valid(mac2_valid),
    .out_ready(mac2_ready),
    .out_data(mac2_data),
    .out_sop(mac2_sop),
    .out_eop(mac2_eop),
    .out_bytes(mac2_bytes),
    .rpt_valid(rpt_valid[2]),
    .rpt_ready(rpt_ready[2]),
    .rpt_data(rpt_data[2]),
    .cfg_req_valid(north_req_valid[2]),
    .cfg_req_op(column_req_op[2]),
    .cfg_req_space(column_req_space[2]),
    .cfg_req_addr(column_req_addr[2]),
    .cfg_req_wdata(column_req_wdata[2]),
    .cfg_rsp_valid(rsp_valid[2]),
    .cfg_rsp_status(rsp_status[2]),
    .cfg_rsp_rdata(rsp_rdata[2]),
    .time_ns(column_time_ns[2]),
    .time_valid(column_time_valid[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  telemetry_pipe u_pipe3 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .pipe_id(3'd3),
    .in_valid(tm3_valid),
    .in_ready(tm3_ready),
    .in_data(tm3_data),
    .in_sop(tm3_sop),
    .in_eop(tm3_eop),
    .in_len(tm3_len),
    .in_queue(tm3_queue),
    .in_qdepth(tm3_qdepth),
    .in_port(tm3_port),
    .in_ts(tm3_ts),
    .out_valid(mac3_valid),
    .out_ready(mac3_ready),
    .out_data(mac3_data),
    .out_sop(mac3_sop),
    .out_eop(mac3_eop),
    .out_bytes(mac3_bytes),
    .rpt_valid(rpt_valid[3]),
    .rpt_ready(rpt_ready[3]),
    .rpt_data(rpt_data[3]),
    .cfg_req_valid(north_req_valid[3]),
    .cfg_req_op(column_req_op[3]),
    .cfg_req_space(column_req_space[3]),
    .cfg_req_addr(column_req_addr[3]),
    .cfg_req_wdata(column_req_wdata[3]),
    .cfg_rsp_valid(rsp_valid[3]),
    .cfg_rsp_status(rsp_status[3]),
    .cfg_rsp_rdata(rsp_rdata[3]),
    .time_ns(column_time_ns[3]),
    .time_valid(column_time_valid[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  telemetry_pipe u_pipe4 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .pipe_id(3'd4),
    .in_valid(tm4_valid),
    .in_ready(tm4_ready),
    .in_data(tm4_data),
    .in_sop(tm4_sop),
    .in_eop(tm4_eop),
    .in_len(tm4_len),
    .in_queue(tm4_queue),
    .in_qdepth(tm4_qdepth),
    .in_port(tm4_port),
    .in_ts(tm4_ts),
    .out_valid(mac4_valid),
    .out_ready(mac4_ready),
    .out_data(mac4_data),
    .out_sop(mac4_sop),
    .out_eop(mac4_eop),
    .out_bytes(mac4_bytes),
    .rpt_valid(rpt_valid[4]),
    .rpt_ready(rpt_ready[4]),
    .rpt_data(rpt_data[4]),
    .cfg_req_valid(south_req_valid[0]),
    .cfg_req_op(column_req_op[0]),
    .cfg_req_space(column_req_space[0]),
    .cfg_req_addr(column_req_addr[0]),
    .cfg_req_wdata(column_req_wdata[0]),
    .cfg_rsp_valid(rsp_valid[4]),
    .cfg_rsp_status(rsp_status[4]),
    .cfg_rsp_rdata(rsp_rdata[4]),
    .time_ns(column_time_ns[0]),
    .time_valid(column_time_valid[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  telemetry_pipe u_pipe5 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .pipe_id(3'd5),
    .in_valid(tm5_valid),
    .in_ready(tm5_ready),
    .in_data(tm5_data),
    .in_sop(tm5_sop),
    .in_eop(tm5_eop),
    .in_len(tm5_len),
    .in_queue(tm5_queue),
    .in_qdepth(tm5_qdepth),
    .in_port(tm5_port),
    .in_ts(tm5_ts),
    .out_valid(mac5_valid),
    .out_ready(mac5_ready),
    .out_data(mac5_data),
    .out_sop(mac5_sop),
    .out_eop(mac5_eop),
    .out_bytes(mac5_bytes),
    .rpt_valid(rpt_valid[5]),
    .rpt_ready(rpt_ready[5]),
    .rpt_data(rpt_data[5]),
    .cfg_req_valid(south_req_valid[1]),
    .cfg_req_op(column_req_op[1]),
    .cfg_req_space(column_req_space[1]),
    .cfg_req_addr(column_req_addr[1]),
    .cfg_req_wdata(column_req_wdata[1]),
    .cfg_rsp_valid(rsp_valid[5]),
    .cfg_rsp_status(rsp_status[5]),
    .cfg_rsp_rdata(rsp_rdata[5]),
    .time_ns(column_time_ns[1]),
    .time_valid(column_time_valid[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  telemetry_pipe u_pipe6 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .pipe_id(3'd6),
    .in_valid(tm6_valid),
    .in_ready(tm6_ready),
    .in_data(tm6_data),
    .in_sop(tm6_sop),
    .in_eop(tm6_eop),
    .in_len(tm6_len),
    .in_queue(tm6_queue),
    .in_qdepth(tm6_qdepth),
    .in_port(tm6_port),
    .in_ts(tm6_ts),
    .out_valid(mac6_valid),
    .out_ready(mac6_ready),
    .out_data(mac6_data),
    .out_sop(mac6_sop),
    .out_eop(mac6_eop),
    .out_bytes(mac6_bytes),
    .rpt_valid(rpt_valid[6]),
    .rpt_ready(rpt_ready[6]),
    .rpt_data(rpt_data[6]),
    .cfg_req_valid(south_req_valid[2]),
    .cfg_req_op(column_req_op[2]),
    .cfg_req_space(column_req_space[2]),
    .cfg_req_addr(column_req_addr[2]),
    .cfg_req_wdata(column_req_wdata[2]),
    .cfg_rsp_valid(rsp_valid[6]),
    .cfg_rsp_status(rsp_status[6]),
    .cfg_rsp_rdata(rsp_rdata[6]),
    .time_ns(column_time_ns[2]),
    .time_valid(column_time_valid[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  telemetry_pipe u_pipe7 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .pipe_id(3'd7),
    .in_valid(tm7_valid),
    .in_ready(tm7_ready),
    .in_data(tm7_data),
    .in_sop(tm7_sop),
    .in_eop(tm7_eop),
    .in_len(tm7_len),
    .in_queue(tm7_queue),
    .in_qdepth(tm7_qdepth),
    .in_port(tm7_port),
    .in_ts(tm7_ts),
    .out_valid(mac7_valid),
    .out_ready(mac7_ready),
    .out_data(mac7_data),
    .out_sop(mac7_sop),
    .out_eop(mac7_eop),
    .out_bytes(mac7_bytes),
    .rpt_valid(rpt_valid[7]),
    .rpt_ready(rpt_ready[7]),
    .rpt_data(rpt_data[7]),
    .cfg_req_valid(south_req_valid[3]),
    .cfg_req_op(column_req_op[3]),
    .cfg_req_space(column_req_space[3]),
    .cfg_req_addr(column_req_addr[3]),
    .cfg_req_wdata(column_req_wdata[3]),
    .cfg_rsp_valid(rsp_valid[7]),
    .cfg_rsp_status(rsp_status[7]),
    .cfg_rsp_rdata(rsp_rdata[7]),
    .time_ns(column_time_ns[3]),
    .time_valid(column_time_valid[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // chains 32 to 34 are stitched after placement
  assign unused_scan_in = scan_in[34:32];
  assign scan_out[34:32] = 3'd0;

endmodule
