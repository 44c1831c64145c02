// ==============================================================
// AND2x2_ASAP7_75t_L.sv  Simulation model of the kit AND gate
// ==============================================================

// For the project's own simulations only. Synthesis and sign-off take the
// cell from the kit, so this file never joins the RTL file list.
module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
