// ==============================================================
// wmc_reply_fanout.sv  Reply port register and tile decode
// ==============================================================

module wmc_reply_fanout #(
  parameter int TILES     = wmc_pkg::TILES,
  parameter int TAG_BITS  = wmc_pkg::CACHE_TAG_BITS,
  parameter int DATA_BITS = wmc_pkg::SECTOR_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              draining,
  input  logic                              rsp_valid,
  input  logic [TAG_BITS-1:0]               rsp_tag,
  input  logic [1:0]                        rsp_sector,
  input  logic [DATA_BITS-1:0]              rsp_data,
  output logic [TILES-1:0]                  reply_valid,
  output logic [TAG_BITS-$clog2(TILES)-1:0] reply_tag,
  output logic [1:0]                        reply_sector,
  output logic [DATA_BITS-1:0]              reply_data,
  output logic                              received
);

  localparam int TILE_BITS     = $clog2(TILES);
  localparam int TILE_TAG_BITS = TAG_BITS - TILE_BITS;

  // --------------------------------------------------------------
  // Tile decode
  // --------------------------------------------------------------

  // The tile number is decoded ahead of the port register, so every valid
  // on the reply bus leaves a flop. Replies in the drain window are
  // dropped here.
  logic                 accepted;
  logic [TILES-1:0]     tile_select;
  logic [TILE_BITS-1:0] tile;

  assign accepted = rsp_valid && !draining;
  assign tile     = rsp_tag[TAG_BITS-1:TILE_TAG_BITS];

  always_comb begin
    for (int index = 0; index < TILES; index++) begin
      tile_select[index] = accepted && (tile == TILE_BITS'(index));
    end
  end

  // --------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= '0;
      received    <= 1'b0;
    end else begin
      reply_valid <= tile_select;
      received    <= accepted;
    end
  end

  // Reply bus
  always_ff @(posedge clk) begin
    reply_tag    <= rsp_tag[TILE_TAG_BITS-1:0];
    reply_sector <= rsp_sector;
    reply_data   <= rsp_data;
  end

endmodule
