module pipe_edit
  import telemetry_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic [511:0]                data,
  input  logic                        sop,
  input  logic                        eop,
  input  logic                        insert,
  input  logic [3:0]                  words,
  input  logic [5:0]                  last_bytes,
  input  logic                        vlan,
  input  logic                        telemetry,
  input  logic                        hop_limit,
  input  logic                        too_long,
  input  logic [15:7]                 bitmap,
  input  logic [13:0]                 length,
  input  logic [6:0]                  queue_number,
  input  logic [15:0]                 qdepth,
  input  logic [15:0]                 ingress_port,
  input  logic [31:0]                 ts,
  input  logic [31:0]                 ingress_high,
  input  logic                        ingress_valid,
  input  logic [31:0]                 switch_id,
  input  logic [15:0]                 egress_port,
  input  logic [2:0]                  pipe_id,
  input  logic [63:0]                 time_ns,
  input  logic                        time_valid,
  input  logic                        result_mark,
  output logic                        result_pop,
  output logic                        count_inserted,
  output logic                        count_too_long,
  output logic                        count_hop_limit,
  output logic                        count_other,
  output logic [511:0]                edited_data,
  output logic [3:0]                  inserted_words,
  output logic [MD_MAX_BYTES/4:0]     rotate,
  output logic [6:0]                  beat_bytes,
  output logic                        extra,
  output logic [6:0]                  extra_bytes,
  output logic [MD_MAX_BYTES*8-1:0]   metadata
);

  localparam int SLOTS = MD_MAX_BYTES / 4;

  logic [7:0] bytes [64];

  for (genvar i = 0; i < 64; i++) begin : g_bytes
    assign bytes[i] = data[8*i +: 8];
  end

  // old header fields
  logic [7:0]  tos;
  logic [15:0] total_length;
  logic [15:0] checksum;
  logic [15:0] udp_length;
  logic [7:0]  shim_length;
  logic [7:0]  flags;
  logic [7:0]  hop_count;

  assign tos = vlan ? bytes[19] : bytes[15];
  assign total_length = vlan ? {bytes[20], bytes[21]} : {bytes[16], bytes[17]};
  assign checksum = vlan ? {bytes[28], bytes[29]} : {bytes[24], bytes[25]};
  assign udp_length = vlan ? {bytes[42], bytes[43]} : {bytes[38], bytes[39]};
  assign shim_length = vlan ? bytes[48] : bytes[44];
  assign flags = vlan ? bytes[50] : bytes[46];
  assign hop_count = vlan ? bytes[53] : bytes[49];

  // new header fields
  logic [5:0]  growth;
  logic        length_wraps;
  logic [5:0]  length_delta;
  logic [5:0]  ce_delta;
  logic [5:0]  marked_growth;
  logic        plain_carry;
  logic        marked_carry;
  logic [15:0] plain_sum;
  logic [15:0] marked_sum;
  logic [15:0] checksum_plain;
  logic [15:0] checksum_marked;
  logic [7:0]  new_tos;
  logic [15:0] new_total_length;
  logic [15:0] new_checksum;
  logic [15:0] new_udp_length;
  logic [7:0]  new_shim_length;
  logic [7:0]  new_flags;
  logic [7:0]  new_hop_count;

  assign growth = insert ? {words, 2'b00} : 6'd0;

  // RFC 1624 with both 16-bit edits folded into one small addend. Setting CE
  // raises ECT(1) by 2 and ECT(0) by 1. The total-length word changes by the
  // growth, or, when the 16-bit field wraps, by the growth less 0x10000, which
  // is the growth less 1 in one's complement. The marked and unmarked sums are
  // both formed so that the late mark decision only selects.
  assign length_wraps = total_length > (16'hFFFF - {10'd0, growth});
  assign length_delta = growth - {5'd0, length_wraps};
  assign ce_delta = {4'd0, ~tos[1:0]};
  assign marked_growth = length_delta + ce_delta;

  // end-around carry
  pipe_carry_out #(
    .WIDTH(16)
  ) u_plain_carry (
    .a(~checksum),
    .b({10'd0, length_delta}),
    .carry_in(1'b0),
    .carry_out(plain_carry)
  );

  pipe_adder #(
    .WIDTH(16)
  ) u_plain_sum (
    .a(~checksum),
    .b({10'd0, length_delta}),
    .carry_in(plain_carry),
    .sum(plain_sum)
  );

  pipe_carry_out #(
    .WIDTH(16)
  ) u_marked_carry (
    .a(~checksum),
    .b({10'd0, marked_growth}),
    .carry_in(1'b0),
    .carry_out(marked_carry)
  );

  pipe_adder #(
    .WIDTH(16)
  ) u_marked_sum (
    .a(~checksum),
    .b({10'd0, marked_growth}),
    .carry_in(marked_carry),
    .sum(marked_sum)
  );

  assign checksum_plain = growth == 6'd0 ? checksum : ~plain_sum;
  assign checksum_marked = ~marked_sum;

  // lengths
  pipe_adder #(
    .WIDTH(16)
  ) u_total_length (
    .a(total_length),
    .b({10'd0, growth}),
    .carry_in(1'b0),
    .sum(new_total_length)
  );

  pipe_adder #(
    .WIDTH(16)
  ) u_udp_length (
    .a(udp_length),
    .b({10'd0, growth}),
    .carry_in(1'b0),
    .sum(new_udp_length)
  );

  assign new_tos = result_mark ? {tos[7:2], 2'b11} : tos;
  assign new_checksum = result_mark ? checksum_marked : checksum_plain;
  assign new_shim_length = shim_length + {4'd0, inserted_words};
  assign new_flags = telemetry && !insert ? flags | 8'h04 : flags;
  assign new_hop_count = insert ? hop_count - 8'd1 : hop_count;

  // write back at the header position
  logic [7:0] edited [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      edited[i] = bytes[i];
    end
    if (sop) begin
      for (int v = 0; v < 2; v++) begin
        if (vlan == v[0]) begin
          edited[14 + 4*v + 1] = new_tos;
          edited[14 + 4*v + 2] = new_total_length[15:8];
          edited[14 + 4*v + 3] = new_total_length[7:0];
          edited[14 + 4*v + 10] = new_checksum[15:8];
          edited[14 + 4*v + 11] = new_checksum[7:0];
          edited[14 + 4*v + 24] = new_udp_length[15:8];
          edited[14 + 4*v + 25] = new_udp_length[7:0];
          if (telemetry) begin
            edited[14 + 4*v + 26] = 8'd0;
            edited[14 + 4*v + 27] = 8'd0;
          end
          edited[14 + 4*v + 30] = new_shim_length;
          edited[14 + 4*v + 32] = new_flags;
          edited[14 + 4*v + 35] = new_hop_count;
        end
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_edited
    assign edited_data[8*i +: 8] = edited[i];
  end

  // metadata
  pipe_metadata u_metadata (
    .bitmap(bitmap),
    .switch_id(switch_id),
    .ingress_port(ingress_port),
    .egress_port(egress_port),
    .queue_number(queue_number),
    .qdepth(qdepth),
    .length(length),
    .pipe_id(pipe_id),
    .ts(ts),
    .ingress_high(ingress_high),
    .ingress_valid(ingress_valid),
    .time_ns(time_ns),
    .time_valid(time_valid),
    .metadata(metadata)
  );

  // insertion controls
  logic [6:0] output_bytes;

  assign inserted_words = insert ? words : 4'd0;
  assign output_bytes = {1'b0, last_bytes} + 7'd1 + {1'b0, growth};
  assign extra = eop && output_bytes > 7'd64;
  assign beat_bytes = eop && !extra ? output_bytes : 7'd64;
  assign extra_bytes = output_bytes - 7'd64;

  for (genvar n = 0; n <= SLOTS; n++) begin : g_rotate
    assign rotate[n] = inserted_words == 4'(n);
  end

  // results and counters
  assign result_pop = advance & sop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_inserted <= 1'b0;
      count_too_long <= 1'b0;
      count_hop_limit <= 1'b0;
      count_other <= 1'b0;
    end else begin
      count_inserted <= result_pop & insert;
      count_too_long <= result_pop & too_long;
      count_hop_limit <= result_pop & hop_limit;
      count_other <= result_pop & !telemetry & !result_mark;
    end
  end

endmodule
