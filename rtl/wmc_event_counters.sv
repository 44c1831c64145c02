// ==============================================================
// wmc_event_counters.sv  Warp, request, reply and error counters
// ==============================================================

module wmc_event_counters #(
  parameter int TILES = wmc_pkg::TILES,
  parameter int PORTS = wmc_pkg::PORTS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [TILES-1:0]               warp,
  input  logic [TILES-1:0]               dropped,
  input  logic [TILES-1:0]               unmatched,
  input  logic [PORTS-1:0]               request,
  input  logic [PORTS-1:0]               reply,
  output logic [TILES+2*PORTS+1:0][31:0] counter
);

  // Counter order follows the register map from address 0x10: warps of
  // each tile, requests and replies of each port, unmatched, dropped
  localparam int COUNTERS  = TILES + 2 * PORTS + 2;
  localparam int SUM_BITS  = $clog2(TILES + 1);
  localparam int UNMATCHED = TILES + 2 * PORTS;
  localparam int DROPPED   = UNMATCHED + 1;

  // --------------------------------------------------------------
  // Events summed over the tiles
  // --------------------------------------------------------------

  // The two sums take a cycle of their own to keep the popcount out of
  // the 32-bit adder's path.
  logic [SUM_BITS-1:0] unmatched_ones;
  logic [SUM_BITS-1:0] dropped_ones;
  logic [SUM_BITS-1:0] unmatched_sum;
  logic [SUM_BITS-1:0] dropped_sum;

  always_comb begin
    unmatched_ones = '0;
    dropped_ones   = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      unmatched_ones = unmatched_ones + SUM_BITS'(unmatched[tile]);
      dropped_ones   = dropped_ones + SUM_BITS'(dropped[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_sum <= '0;
      dropped_sum   <= '0;
    end else begin
      unmatched_sum <= unmatched_ones;
      dropped_sum   <= dropped_ones;
    end
  end

  // --------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------

  logic [COUNTERS-1:0][SUM_BITS-1:0] increment;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      increment[tile] = SUM_BITS'(warp[tile]);
    end
    for (int port = 0; port < PORTS; port++) begin
      increment[TILES + port]         = SUM_BITS'(request[port]);
      increment[TILES + PORTS + port] = SUM_BITS'(reply[port]);
    end
    increment[UNMATCHED] = unmatched_sum;
    increment[DROPPED]   = dropped_sum;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

endmodule
