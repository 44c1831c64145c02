// ==============================================================
// wmc_compare_exchange.sv  Compare and swap of two sort lanes
// ==============================================================

module wmc_compare_exchange #(
  parameter int BITS     = 44,
  parameter int KEY_BITS = 39
) (
  input  logic [BITS-1:0] in_a,
  input  logic [BITS-1:0] in_b,
  output logic [BITS-1:0] out_low,
  output logic [BITS-1:0] out_high
);

  logic a_inactive;
  logic b_inactive;
  logic swap;

  assign a_inactive = in_a[BITS-1];
  assign b_inactive = in_b[BITS-1];

  // The inactive bit selects on its own, so an unknown address on an
  // inactive lane cannot turn an active lane unknown in simulation.
  assign swap = (a_inactive != b_inactive) ? a_inactive
                                           : (in_a[BITS-2 -: KEY_BITS-1] > in_b[BITS-2 -: KEY_BITS-1]);

  assign out_low  = swap ? in_b : in_a;
  assign out_high = swap ? in_a : in_b;

endmodule
