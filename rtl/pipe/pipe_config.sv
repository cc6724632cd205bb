module pipe_config
  import telemetry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  pipe_id,
  input  logic        time_valid,
  input  logic        cfg_req_valid,
  input  logic [1:0]  cfg_req_op,
  input  logic [2:0]  cfg_req_space,
  input  logic [7:0]  cfg_req_addr,
  input  logic [63:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [2:0]  cfg_rsp_status,
  output logic [63:0] cfg_rsp_rdata,
  input  logic        desc_valid,
  input  logic        test_busy,
  output logic        access_slot,
  output logic        access_waiting,
  output logic [3:0]  access_target,
  output logic        access_write,
  output logic        access_clear,
  output logic [6:0]  access_address,
  output logic [63:0] access_data,
  output logic        access_hold,
  input  logic        memory_response_valid,
  input  logic [63:0] memory_response_data,
  input  logic        count_inserted,
  input  logic        count_too_long,
  input  logic        count_hop_limit,
  input  logic        count_other,
  input  logic        count_discarded,
  input  logic        count_reports_sent,
  input  logic        count_reports_dropped,
  output logic        insert_enable,
  output logic [31:0] switch_id,
  output logic [15:0] egress_port,
  output logic [15:0] telemetry_port,
  output logic        seed_load,
  output logic [31:0] seed_value,
  output logic        test_start,
  input  logic        init_running,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [3:0]  bist_pass
);

  logic        request_valid;
  logic        request_clk;
  logic [1:0]  request_op;
  logic [2:0]  request_space;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  // request register
  // The fields stay in place until the next strobe, which cannot come before the
  // response, so the statistics pipeline reads the write data from here.
  clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req_valid),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_req_valid;
  end

  always_ff @(posedge request_clk) begin
    request_op <= cfg_req_op;
    request_space <= cfg_req_space;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // decode
  logic op_known;
  logic register_known;
  logic register_access;
  logic memory_access;
  logic memory_start;
  logic immediate;
  logic [2:0] immediate_status;

  assign op_known = request_op != 2'd0;
  assign register_known = (request_address[7:4] == 4'd0) & (request_address[2:0] != 3'd7);
  assign register_access = op_known & (request_space == SPACE_REGS) & register_known;
  assign memory_access = op_known & (access_target != 4'd0) & !request_address[7];
  assign memory_start = request_valid & memory_access & !test_busy;
  assign immediate = request_valid & !memory_start;

  always_comb begin
    if (!op_known)
      immediate_status = STATUS_MALFORMED;
    else if (register_access)
      immediate_status = STATUS_DONE;
    else if (memory_access)
      immediate_status = STATUS_BUSY;
    else
      immediate_status = STATUS_BAD_ADDRESS;
  end

  assign access_target[0] = request_space == SPACE_STAT_DEPTH;
  assign access_target[1] = request_space == SPACE_STAT_BYTES;
  assign access_target[2] = request_space == SPACE_STAT_COUNT;
  assign access_target[3] = request_space == SPACE_PROFILE;
  assign access_write = request_op == OP_WRITE;
  assign access_clear = request_op == OP_READ_CLEAR;
  assign access_address = request_address[6:0];
  assign access_data = request_data;

  // memory access slot
  logic       memory_waiting;
  logic       memory_pending;
  logic [4:0] wait_cycles;

  assign memory_waiting = memory_start | memory_pending;
  assign access_slot = memory_waiting & !desc_valid;
  assign access_waiting = memory_waiting;

  // after 16 cycles without a slot, in_ready is held low for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
      wait_cycles <= '0;
      access_hold <= 1'b0;
    end else begin
      memory_pending <= memory_waiting & desc_valid;
      access_hold <= memory_waiting & desc_valid & (wait_cycles == 5'd15);
      if (memory_waiting & desc_valid)
        wait_cycles <= wait_cycles + 5'd1;
      else
        wait_cycles <= '0;
    end
  end

  // register writes and clears
  logic register_write;
  logic register_clear;
  logic write_control;
  logic write_switch;
  logic write_ports;
  logic write_seed;
  logic [6:0] clear_counter;

  assign register_write = request_valid & register_access & access_write;
  assign register_clear = request_valid & register_access & access_clear;
  assign write_control = register_write & (request_address[3:0] == REG_CONTROL[3:0]);
  assign write_switch = register_write & (request_address[3:0] == REG_SWITCH_ID[3:0]);
  assign write_ports = register_write & (request_address[3:0] == REG_PORTS[3:0]);
  assign write_seed = register_write & (request_address[3:0] == REG_LFSR_SEED[3:0]);
  assign test_start = register_write & (request_address[3:0] == REG_BIST[3:0]) & request_data[0];

  always_comb begin
    for (int counter = 0; counter < 7; counter++)
      clear_counter[counter] = register_clear & (request_address[3:0] == 4'(counter + 8));
  end

  // control registers
  logic switch_clk;
  logic ports_clk;
  logic seed_clk;
  logic [31:0] seed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      insert_enable <= 1'b0;
    else if (write_control)
      insert_enable <= request_data[0];
  end

  clock_gate u_switch_gate (
    .clk(clk),
    .enable(write_switch | !rst_n),
    .scan_en(scan_en),
    .gclk(switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    if (!rst_n)
      switch_id <= '0;
    else
      switch_id <= request_data[31:0];
  end

  clock_gate u_ports_gate (
    .clk(clk),
    .enable(write_ports | !rst_n),
    .scan_en(scan_en),
    .gclk(ports_clk)
  );

  always_ff @(posedge ports_clk) begin
    if (!rst_n) begin
      egress_port <= '0;
      telemetry_port <= '0;
    end else begin
      egress_port <= request_data[15:0];
      telemetry_port <= request_data[31:16];
    end
  end

  // a zero seed would lock the lfsr, so it loads the reset value instead
  assign seed_load = write_seed;
  assign seed_value = (request_data[31:0] == 32'd0) ? LFSR_RESET : request_data[31:0];

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(write_seed | !rst_n),
    .scan_en(scan_en),
    .gclk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n)
      seed <= LFSR_RESET;
    else
      seed <= seed_value;
  end

  // event counters, addresses 0x08 to 0x0e
  logic [6:0]  counter_increment;
  logic [31:0] counter_value [7];

  assign counter_increment = {count_discarded, count_reports_dropped, count_reports_sent, count_other, count_hop_limit, count_too_long, count_inserted};

  for (genvar counter = 0; counter < 7; counter++) begin : g_counter
    pipe_event_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .increment(counter_increment[counter]),
      .clear(clear_counter[counter]),
      .value(counter_value[counter])
    );
  end

  // register read
  logic [63:0] register_data;

  always_comb begin
    register_data = '0;
    case (request_address[3:0])
      REG_INFO[3:0]: begin
        register_data[15:8] = 8'(MD_MAX_BYTES);
        register_data[2:0] = pipe_id;
      end
      REG_CONTROL[3:0]: register_data[0] = insert_enable;
      REG_SWITCH_ID[3:0]: register_data[31:0] = switch_id;
      REG_PORTS[3:0]: register_data[31:0] = {telemetry_port, egress_port};
      REG_LFSR_SEED[3:0]: register_data[31:0] = seed;
      REG_BIST[3:0]: register_data[7:0] = {bist_pass, 2'd0, bist_done, bist_running};
      REG_STATUS[3:0]: register_data[2:0] = {time_valid, bist_running, init_running};
      default: begin
        if (request_address[3] & (request_address[2:0] != 3'd7))
          register_data[31:0] = counter_value[request_address[2:0]];
      end
    endcase
  end

  // response
  logic response_load;
  logic response_clk;

  assign response_load = immediate | memory_response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_status <= STATUS_DONE;
    end else begin
      cfg_rsp_valid <= response_load;
      if (memory_response_valid)
        cfg_rsp_status <= STATUS_DONE;
      else if (immediate)
        cfg_rsp_status <= immediate_status;
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (memory_response_valid)
      cfg_rsp_rdata <= memory_response_data;
    else if (register_access & !access_write & (immediate_status == STATUS_DONE))
      cfg_rsp_rdata <= register_data;
    else
      cfg_rsp_rdata <= '0;
  end

endmodule
