// ==============================================================
// wmc_reset_sync.sv  Reset synchronizer with test bypass
// ==============================================================

module wmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic rst_n_sync;

  // Both edges of the reset pass two flops, because no kit scan flop has an
  // asynchronous clear
  always_ff @(posedge clk) begin
    stage      <= rst_n_in;
    rst_n_sync <= stage;
  end

  // --------------------------------------------------------------
  // Scan bypass
  // --------------------------------------------------------------

  // The bypass term is a kit cell so that synthesis cannot fold the raw
  // reset into a multiplexer with a consensus term. With test_mode low the
  // gate is closed, and the raw reset reaches only the first stage.
  logic bypass;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .Y (bypass)
  );

  assign rst_n_out = bypass || (!test_mode && rst_n_sync);

endmodule
