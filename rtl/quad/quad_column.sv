module quad_column #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        scan_en,

  // reset and time toward the partitions, and the reset of this column's
  // spine units, which they take in the same cycle as the partitions
  input  logic        core_reset_n,
  input  logic [63:0] time_ns,
  input  logic        time_valid,
  output logic        pipe_rst_n,
  output logic        spine_rst_n,
  output logic [63:0] pipe_time_ns,
  output logic        pipe_time_valid,

  // requests from the west
  input  logic        req_valid,
  input  logic [2:0]  req_target,
  input  logic [1:0]  req_op,
  input  logic [2:0]  req_space,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,

  // requests to this column and on east
  output logic        north_req_valid,
  output logic        south_req_valid,
  output logic        east_req_valid,
  output logic [2:0]  col_req_target,
  output logic [1:0]  col_req_op,
  output logic [2:0]  col_req_space,
  output logic [7:0]  col_req_addr,
  output logic [63:0] col_req_wdata,

  // responses from this column and from the east
  input  logic        north_rsp_valid,
  input  logic [2:0]  north_rsp_status,
  input  logic [63:0] north_rsp_rdata,
  input  logic        south_rsp_valid,
  input  logic [2:0]  south_rsp_status,
  input  logic [63:0] south_rsp_rdata,
  input  logic        east_rsp_valid,
  input  logic [2:0]  east_rsp_status,
  input  logic [63:0] east_rsp_rdata,

  // response to the west
  output logic        rsp_valid,
  output logic [2:0]  rsp_status,
  output logic [63:0] rsp_rdata
);

  localparam logic [1:0] COLUMN_INDEX = 2'(COLUMN);
  localparam logic [3:0] EAST_COLUMNS = 4'(4'b1110 << COLUMN);

  logic req_clk;
  logic rsp_clk;
  logic rsp_any;

  // reset and time, one register stage in every column
  // keep each column's own registers, which synthesis would otherwise merge
  // into one set driving all eight partitions from one place
  (* keep *) always_ff @(posedge clk) begin
    pipe_rst_n <= core_reset_n;
    pipe_time_ns <= time_ns;
  end

  // the spine's copy, one register after the partitions' (each partition
  // registers its reset port once more)
  (* keep *) always_ff @(posedge clk) begin
    spine_rst_n <= pipe_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      pipe_time_valid <= 1'b0;
    end else begin
      pipe_time_valid <= time_valid;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      north_req_valid <= 1'b0;
      south_req_valid <= 1'b0;
      east_req_valid <= 1'b0;
    end else begin
      north_req_valid <= req_valid && (req_target == {1'b0, COLUMN_INDEX});
      south_req_valid <= req_valid && (req_target == {1'b1, COLUMN_INDEX});
      east_req_valid <= req_valid && EAST_COLUMNS[req_target[1:0]];
    end
  end

  clock_gate u_req_gate (
    .clk(clk),
    .enable(req_valid),
    .scan_en(scan_en),
    .gclk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    col_req_target <= req_target;
    col_req_op <= req_op;
    col_req_space <= req_space;
    col_req_addr <= req_addr;
    col_req_wdata <= req_wdata;
  end

  // Only one request is outstanding on the spine, so at most one of the
  // three responses is valid and they can be merged by OR.
  assign rsp_any = north_rsp_valid || south_rsp_valid || east_rsp_valid;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_any;
    end
  end

  clock_gate u_rsp_gate (
    .clk(clk),
    .enable(rsp_any),
    .scan_en(scan_en),
    .gclk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_status <= ({3{north_rsp_valid}} & north_rsp_status)
                | ({3{south_rsp_valid}} & south_rsp_status)
                | ({3{east_rsp_valid}} & east_rsp_status);
    rsp_rdata <= ({64{north_rsp_valid}} & north_rsp_rdata)
               | ({64{south_rsp_valid}} & south_rsp_rdata)
               | ({64{east_rsp_valid}} & east_rsp_rdata);
  end

endmodule
