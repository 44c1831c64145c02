// ==============================================================
// wmc_drain_counter.sv  Drain window after a core reset
// ==============================================================

module wmc_drain_counter #(
  parameter int CYCLES = wmc_pkg::DRAIN_CYCLES
) (
  input  logic clk,
  input  logic rst_n,
  output logic draining
);

  localparam int COUNT_BITS = $clog2(CYCLES);

  logic [COUNT_BITS-1:0] elapsed;

  // draining is high in reset and for CYCLES cycles after it ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed  <= '0;
      draining <= 1'b1;
    end else if (draining) begin
      elapsed <= elapsed + 1'b1;
      if (elapsed == COUNT_BITS'(CYCLES - 1)) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
