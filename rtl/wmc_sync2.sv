// ==============================================================
// wmc_sync2.sv  Two-flop synchronizer
// ==============================================================

module wmc_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset, so a reset of the receiving domain alone cannot make a false
  // edge on the synchronized signal
  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
