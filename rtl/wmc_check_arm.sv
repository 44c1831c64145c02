// ==============================================================
// wmc_check_arm.sv  Enable of a block's internal checks
// ==============================================================

module wmc_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Checks start after the block's own reset, because its flops hold their
  // power-up state until then. The reset loads a 32-bit pattern rather than
  // a flag, which a random start matches once in 2^32. Synthesis removes the
  // register, since only the checks read it.
  localparam logic [31:0] RESET_SEEN = 32'h5A3C_96E1;

  logic [31:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= RESET_SEEN;
    end
  end

  assign armed = rst_n && (reset_seen == RESET_SEEN);

endmodule
