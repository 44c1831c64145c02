// ==============================================================
// ICGx1_ASAP7_75t_L.sv  Simulation model of the kit clock gate
// ==============================================================

// For the project's own simulations only. Synthesis and sign-off take the
// cell from the kit, so this file never joins the RTL file list.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
