module pipe_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_rst_n,
  input  logic         scan_en,
  input  logic         previous_valid,
  input  logic [511:0] previous_data,
  input  logic         previous_sop,
  input  logic         previous_eop,
  input  logic [6:0]   previous_bytes,
  output logic         space,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes
);

  localparam int FIELDS = 512 + 2 + 7;

  logic              push;
  logic              drain;
  logic              skid_valid;
  logic              output_load;
  logic              skid_load;
  logic [FIELDS-1:0] previous_fields;
  logic [FIELDS-1:0] skid_fields;
  logic [FIELDS-1:0] next_fields;
  logic [FIELDS-3:0] output_fields;
  logic              output_clk;
  logic              skid_clk;

  // out_ready steers only this stage. The stages behind it see the skid state.
  assign space = !skid_valid;
  assign push = previous_valid & space;
  assign drain = !out_valid | out_ready;
  assign output_load = drain & (skid_valid | push);
  assign skid_load = push & !drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!next_rst_n) begin
        out_valid <= 1'b0;
      end else if (drain) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid ? !drain : skid_load;
    end
  end

  assign previous_fields = {previous_data, previous_sop, previous_eop, previous_bytes};

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= previous_fields;
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  assign next_fields = skid_valid ? skid_fields : previous_fields;

  always_ff @(posedge output_clk) begin
    output_fields <= {next_fields[FIELDS-1:9], next_fields[6:0]};
  end

  // sop and eop are reset and left off the gated register, so that neither
  // is unknown while out_valid is low after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else if (output_load) begin
      out_sop <= next_fields[8];
      out_eop <= next_fields[7];
    end
  end

  assign {out_data, out_bytes} = output_fields;

endmodule
