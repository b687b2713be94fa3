// Reset synchronisers of both clock domains and the opening of the engine's input ports.
module cqe_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic pb_clk,
  input  logic pb_rst_n,
  output logic engine_reset_n,
  output logic ports_reset_n,
  output logic ports_open,
  output logic pb_north_reset_n,
  output logic pb_south_reset_n
);

  logic engine_sync_n;
  logic [1:0] warmup;

  // ENGINE DOMAIN
  cqe_sync u_engine_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (engine_sync_n)
  );

  // The extra stage feeds the slices and every top register
  always_ff @(posedge clk) begin
    engine_reset_n <= engine_sync_n;
  end

  // The port readies are reset one edge ahead of the logic behind them, so
  // that no transfer is taken at the edge at which that logic enters reset.
  assign ports_reset_n = engine_sync_n;

  // Two cycles of warm-up let the slices leave their own reset register
  // and report park_has_free before any port ready rises
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      warmup <= '0;
    end else begin
      warmup <= {warmup[0], 1'b1};
    end
  end

  assign ports_open = warmup[1];

  // PASS-THROUGH DOMAIN
  // Each stage strip has its own synchroniser, because one reset net
  // spanning both strips, about 250 um apart, did not close at pb_clk. A
  // copy behind one synchroniser would add an edge to the reset's latency.
  // The two may resolve an edge apart, which only moves pb_out between
  // zero and its sampled value at the edges next to the reset's limits.
  cqe_sync u_pb_north_sync (
    .clk      (pb_clk),
    .async_in (pb_rst_n),
    .sync_out (pb_north_reset_n)
  );

  cqe_sync u_pb_south_sync (
    .clk      (pb_clk),
    .async_in (pb_rst_n),
    .sync_out (pb_south_reset_n)
  );

endmodule
