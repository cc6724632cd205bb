module quad_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic tod_clk,
  input  logic tod_rst_n,
  output logic core_reset_n,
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

  // the synchronized reset, one copy for the top's own units and one for
  // each spine column and its report node, all loaded from the same stage,
  // so every copy leaves reset in the same cycle. One register driving the
  // whole spine missed setup by 147 ps at SS across the 560 um from column 0
  // to column 3; each copy is placed beside its own loads. Each copy is a
  // register of its own, kept, so that synthesis does not merge the equal
  // registers again.
  (* keep *) always_ff @(posedge clk) begin
    core_reset_n <= core_sync;
  end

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
