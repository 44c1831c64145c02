// ==============================================================
// wmc_clock_gate.sv  Integrated clock gate of the kit
// ==============================================================

module wmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated so that synthesis keeps it and the
  // simulators take its latch from the cell model, not from an always_latch.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
