module quad_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic tod_clk,
  input  logic tod_rst_n,
  output logic core_reset_n,
  output logic next_reset_n,
  output logic [3:0] column_reset_n,
  output logic tod_reset_n
);

  logic core_sync;
  logic tod_sync;

  // core domain
  synchronizer u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(core_sync)
  );

  // The synchronized reset reaches each partition through a column copy, the
  // column's register toward its partitions (quad_column) and the partition's
  // own port register, and its registers take it on the sixth rising edge of
  // clk after rst_n falls. Every spine unit takes it on the same edge, so that
  // nothing a partition held before a reset is taken after it: the copy for
  // the top's own units is loaded two stages after the synchronizer, and each
  // column makes its spine copy from its partitions' register. One register
  // driving the whole spine missed setup by 147 ps at SS across the 560 um
  // from column 0 to column 3; each copy is placed beside its own loads. Each
  // copy is a register of its own, kept, so that synthesis does not merge the
  // equal registers again.
  logic [1:0] core_delay;

  (* keep *) always_ff @(posedge clk) begin
    core_delay <= {core_delay[0], core_sync};
  end

  (* keep *) always_ff @(posedge clk) begin
    core_reset_n <= core_delay[1];
  end

  // the same reset one cycle ahead, for the port registers that must be
  // low from the sixth edge
  assign next_reset_n = core_delay[1];

  for (genvar column = 0; column < 4; column++) begin : g_column
    (* keep *) logic reset_n;

    (* keep *) always_ff @(posedge clk) begin
      reset_n <= core_sync;
    end

    assign column_reset_n[column] = reset_n;
  end

  // time-sync domain
  synchronizer u_tod_sync (
    .clk(tod_clk),
    .rst_n(1'b1),
    .async_in(tod_rst_n),
    .sync_out(tod_sync)
  );

  always_ff @(posedge tod_clk) begin
    tod_reset_n <= tod_sync;
  end

endmodule
