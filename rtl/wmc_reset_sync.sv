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

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
