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
  output logic [TILES+2*PORTS+1:0][31:0] counter,
  output logic [TILES+2*PORTS+1:0]       counter_carry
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

  // Each counter is two 16-bit halves. The carry out of the low half is
  // registered and added into the high half one cycle later, which halves
  // the adder depth. Until then counter_carry is set, and a reader takes
  // the high half plus that carry, so a read is exact in every cycle.
  logic [COUNTERS-1:0][15:0] low;
  logic [COUNTERS-1:0][15:0] high;
  logic [COUNTERS-1:0][16:0] low_sum;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_sum[index] = {1'b0, low[index]} + 17'(increment[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        low[index]           <= '0;
        high[index]          <= '0;
        counter_carry[index] <= 1'b0;
      end else begin
        low[index]           <= low_sum[index][15:0];
        high[index]          <= high[index] + 16'(counter_carry[index]);
        counter_carry[index] <= low_sum[index][16];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter[index] = {high[index], low[index]};
    end
  end

endmodule
