module quad_cfg_decoder
  import telemetry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        next_rst_n,
  input  logic        scan_en,

  // CPU-port request stream
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_sop,
  input  logic        cfg_in_eop,

  // response stream
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_sop,
  output logic        cfg_out_eop,

  // top registers
  input  logic [15:0] cfg_timeout,
  output logic        reg_access,
  output logic [1:0]  reg_op,
  output logic [15:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [63:0] reg_rdata,
  input  logic        reg_unknown,
  output logic        error_event,

  // partitions
  output logic        req_valid,
  output logic [2:0]  req_target,
  output logic [1:0]  req_op,
  output logic [2:0]  req_space,
  output logic [7:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_rdata
);

  // The partitions leave reset in the same cycle as this decoder and end
  // their memory initialization 128 cycles later. Ready rises two cycles
  // later as a margin.
  localparam logic [7:0] INIT_CYCLES = 8'd130;

  typedef enum logic [2:0] {
    COLLECT,
    CHECK,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        in_open;
  logic        accept;
  logic        keep;
  logic        request_end;
  logic        word_valid;
  logic        word_sop;
  logic        word_eop;
  logic        word_cut;
  logic [63:0] word_data;
  logic        word_clk;
  logic [7:0]  init_count;
  logic        init_done;
  logic        init_done_next;
  logic        busy;
  logic        busy_next;
  logic        release_port;
  logic        out_fire;

  logic [59:0] head;
  logic [63:0] wdata;
  logic [1:0]  word_count;
  logic        pending;
  logic        load_head;
  logic        load_wdata;
  logic        head_clk;
  logic        wdata_clk;

  logic [3:0]  op_code;
  logic [3:0]  target;
  logic [3:0]  space;
  logic [15:0] address;
  logic        op_known;
  logic        count_ok;
  logic        malformed;
  logic        is_write;

  logic        late_pending;
  logic [15:0] wait_count;
  logic        drained;
  logic        issue;
  logic        timeout;

  logic        respond;
  logic [3:0]  respond_status;
  logic [63:0] respond_data;
  logic [63:0] second_word;
  logic        out_data_clk;
  logic        second_clk;

  // input framing on the raw stream
  assign accept = cfg_in_valid && cfg_in_ready;
  assign keep = accept && (cfg_in_sop || in_open);
  assign request_end = keep && (cfg_in_eop || (cfg_in_sop && in_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open <= 1'b0;
    end else if (accept) begin
      in_open <= (cfg_in_sop || in_open) && !cfg_in_eop;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= keep;
    end
  end

  // The gate opens on every accepted word, framed or not: every use of the
  // word registers is qualified by word_valid, which follows keep. With keep
  // as its enable, cfg_in_valid reached the gate 2.6 ps late at the top's
  // sign-off.
  clock_gate u_word_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= cfg_in_data;
    word_sop <= cfg_in_sop;
    word_eop <= cfg_in_eop;
    word_cut <= cfg_in_sop && in_open;
  end

  // ready, held low through initialization and while an operation is open
  assign out_fire = cfg_out_valid && cfg_out_ready;
  assign release_port = out_fire && cfg_out_eop && !pending;
  assign init_done_next = init_done || (init_count == INIT_CYCLES - 8'd1);
  assign busy_next = request_end || (busy && !release_port);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (!init_done) begin
        init_count <= init_count + 8'd1;
      end
      init_done <= init_done_next;
      busy <= busy_next;
    end
  end

  // Ready and the response valid take the reset a cycle ahead, so that they
  // are low from the sixth edge after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !next_rst_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= init_done_next && !busy_next;
    end
  end

  // request fields
  assign op_code = head[59:56];
  assign target = head[55:52];
  assign space = head[51:48];
  assign address = head[15:0];
  assign is_write = (op_code == 4'(OP_WRITE));
  assign op_known = (op_code == 4'(OP_READ)) || is_write || (op_code == 4'(OP_READ_CLEAR));
  assign count_ok = is_write ? (word_count == 2'd2) : (word_count == 2'd1);
  assign malformed = !op_known || !count_ok;

  assign reg_access = (state == CHECK) && !malformed && (target == 4'(TARGET_TOP)) && (space == 4'd0);
  assign reg_op = op_code[1:0];
  assign reg_addr = address;
  assign reg_wdata = wdata[15:0];

  assign req_target = target[2:0];
  assign req_op = op_code[1:0];
  assign req_space = space[2:0];
  assign req_addr = address[7:0];
  assign req_wdata = wdata;

  // A partition may still answer after its timeout. No new partition
  // request leaves until that answer has been discarded or 64 cycles have
  // passed, which is longer than any partition takes, so a late answer is
  // never taken for the next request.
  assign drained = |wait_count[15:6];
  assign issue = (state == ISSUE) && (!late_pending || drained);
  assign timeout = (state == WAIT) && !rsp_valid && (wait_count == cfg_timeout);

  // response selection
  always_comb begin
    respond = 1'b0;
    respond_status = {1'b0, STATUS_DONE};
    respond_data = '0;
    case (state)
      COLLECT: begin
        if (word_valid && word_cut) begin
          respond = 1'b1;
          respond_status = {1'b0, STATUS_MALFORMED};
        end
      end
      CHECK: begin
        if (malformed) begin
          respond = 1'b1;
          respond_status = {1'b0, STATUS_MALFORMED};
        end else if (target > 4'(TARGET_TOP)) begin
          respond = 1'b1;
          respond_status = {1'b0, STATUS_BAD_TARGET};
        end else if (target == 4'(TARGET_TOP)) begin
          respond = 1'b1;
          if (space != 4'd0 || reg_unknown) begin
            respond_status = {1'b0, STATUS_BAD_ADDRESS};
          end else if (!is_write) begin
            respond_data = reg_rdata;
          end
        end else if (space[3] || address[15:8] != 8'd0) begin
          respond = 1'b1;
          respond_status = {1'b0, STATUS_BAD_ADDRESS};
        end
      end
      WAIT: begin
        if (rsp_valid) begin
          respond = 1'b1;
          respond_status = {1'b0, rsp_status};
          if (rsp_status == STATUS_DONE && !is_write) begin
            respond_data = rsp_rdata;
          end
        end else if (timeout) begin
          respond = 1'b1;
          respond_status = {1'b0, STATUS_TIMEOUT};
        end
      end
      default: begin
      end
    endcase
  end

  assign error_event = respond
                    && (respond_status != {1'b0, STATUS_DONE})
                    && (respond_status != {1'b0, STATUS_TIMEOUT});

  // operation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      word_count <= '0;
      pending <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (word_valid && word_cut) begin
            state <= RESPOND;
            word_count <= 2'd1;
            pending <= word_eop;
          end else if (word_valid && word_sop) begin
            word_count <= 2'd1;
            if (word_eop) begin
              state <= CHECK;
            end
          end else if (word_valid) begin
            if (word_count != 2'd3) begin
              word_count <= word_count + 2'd1;
            end
            if (word_eop) begin
              state <= CHECK;
            end
          end
        end
        CHECK: begin
          if (respond) begin
            state <= RESPOND;
          end else begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (respond) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (out_fire && cfg_out_eop && pending) begin
            state <= CHECK;
            pending <= 1'b0;
          end else if (out_fire && cfg_out_eop) begin
            state <= COLLECT;
          end
        end
      endcase
    end
  end

  // request words, the first without its status field
  assign load_head = (state == COLLECT) && word_valid && word_sop;
  assign load_wdata = (state == COLLECT) && word_valid && !word_sop && (word_count == 2'd1);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= {word_data[63:52], word_data[47:0]};
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(load_wdata),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= word_data;
  end

  // partition request strobe and timeout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      wait_count <= '0;
      late_pending <= 1'b0;
    end else begin
      req_valid <= issue;
      if (issue) begin
        wait_count <= '0;
      end else if (wait_count != 16'hFFFF) begin
        wait_count <= wait_count + 16'd1;
      end
      if (timeout) begin
        late_pending <= 1'b1;
      end else if (drained || (rsp_valid && state != WAIT)) begin
        late_pending <= 1'b0;
      end
    end
  end

  // response words
  always_ff @(posedge clk) begin
    if (!rst_n || !next_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_sop <= 1'b0;
      cfg_out_eop <= 1'b0;
    end else if (respond) begin
      cfg_out_valid <= 1'b1;
      cfg_out_sop <= 1'b1;
      cfg_out_eop <= 1'b0;
    end else if (out_fire && cfg_out_sop) begin
      cfg_out_sop <= 1'b0;
      cfg_out_eop <= 1'b1;
    end else if (out_fire) begin
      cfg_out_valid <= 1'b0;
      cfg_out_eop <= 1'b0;
    end
  end

  // The gate stays open while the first word waits, and cfg_out_ready goes
  // to the data input only. As part of the gate's enable it came from the
  // port too late for the gate's early clock (45 ps short at global route).
  clock_gate u_out_data_gate (
    .clk(clk),
    .enable(respond || (cfg_out_valid && cfg_out_sop)),
    .scan_en(scan_en),
    .gclk(out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (respond) begin
      cfg_out_data <= {head[59:48], respond_status, head[47:0]};
    end else if (out_fire) begin
      cfg_out_data <= second_word;
    end
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(respond),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_word <= respond_data;
  end

endmodule
