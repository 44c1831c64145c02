// ==============================================================
// wmc_sort.sv  Batcher odd-even merge sort of one step
// ==============================================================

module wmc_sort #(
  parameter int WIDTH     = wmc_pkg::SORT_WIDTH,
  parameter int SIDE_BITS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [SIDE_BITS-1:0]                in_side,
  input  logic [WIDTH-1:0]                    in_active,
  input  logic [WIDTH-1:0][39:0]              in_addr,
  output logic                                out_valid,
  output logic [SIDE_BITS-1:0]                out_side,
  output logic [WIDTH-1:0]                    out_active,
  output logic [WIDTH-1:0][32:0]              out_line,
  output logic [WIDTH-1:0][4:0]               out_word,
  output logic [WIDTH-1:0][$clog2(WIDTH)-1:0] out_lane,
  output logic [WIDTH-1:0][6:0]               out_offset
);

  // --------------------------------------------------------------
  // Network shape
  // --------------------------------------------------------------

  localparam int LANE_BITS        = $clog2(WIDTH);
  localparam int LAYERS           = LANE_BITS * (LANE_BITS + 1) / 2;
  localparam int LAYERS_PER_STAGE = 2;
  localparam int LATENCY          = (LAYERS + LAYERS_PER_STAGE - 1) / LAYERS_PER_STAGE;

  // Lane element is {inactive, addr[39:0], lane}, sorted on its top 39 bits
  localparam int BITS     = 1 + 40 + LANE_BITS;
  localparam int KEY_BITS = 39;

  // Merge of a layer, as log2 of the sorted run length p that it merges
  function automatic int merge_order(input int layer);
    merge_order = 0;
    while ((merge_order + 1) * (merge_order + 2) / 2 <= layer) begin
      merge_order++;
    end
  endfunction

  // Lane compared with this one in a layer, or -1 where it passes
  function automatic int partner(input int layer, input int lane);
    int p;
    int k;
    p = 1 << merge_order(layer);
    k = p >> (layer - merge_order(layer) * (merge_order(layer) + 1) / 2);
    partner = -1;
    for (int j = k % p; j + k < WIDTH; j = j + 2 * k) begin
      for (int i = 0; i < k && i + j + k < WIDTH; i++) begin
        if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
          if (lane == i + j) begin
            partner = i + j + k;
          end
          if (lane == i + j + k) begin
            partner = i + j;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------
  // Lane elements
  // --------------------------------------------------------------

  logic [BITS-1:0] lane_in [WIDTH];

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_pack
    assign lane_in[lane] = {~in_active[lane], in_addr[lane], LANE_BITS'(lane)};
  end

  // --------------------------------------------------------------
  // Compare-exchange layers
  // --------------------------------------------------------------

  // Entry 0 is the step at the input
  logic [LATENCY:0]     valid_q;
  logic [SIDE_BITS-1:0] side_q  [LATENCY+1];

  assign valid_q[0] = in_valid;
  assign side_q[0]  = in_side;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [BITS-1:0] value  [WIDTH];
    logic [BITS-1:0] result [WIDTH];
    logic [BITS-1:0] next   [WIDTH];

    if (layer == 0) begin : g_head
      assign value = lane_in;
    end
    else begin : g_chain
      assign value = g_layer[layer-1].next;
    end

    // Cells and pass-through lanes
    for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
      if (partner(layer, lane) < 0) begin : g_pass
        assign result[lane] = value[lane];
      end
      else if (partner(layer, lane) > lane) begin : g_cell
        wmc_compare_exchange #(
          .BITS     (BITS),
          .KEY_BITS (KEY_BITS)
        ) u_cell (
          .in_a     (value[lane]),
          .in_b     (value[partner(layer, lane)]),
          .out_low  (result[lane]),
          .out_high (result[partner(layer, lane)])
        );
      end
    end

    // Stage register after every second layer and after the last
    if (layer % LAYERS_PER_STAGE == LAYERS_PER_STAGE - 1 || layer == LAYERS - 1) begin : g_stage
      localparam int STAGE = layer / LAYERS_PER_STAGE;

      always_ff @(posedge clk) begin
        next <= result;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q[STAGE+1] <= 1'b0;
        end
        else begin
          valid_q[STAGE+1] <= valid_q[STAGE];
        end
      end

      always_ff @(posedge clk) begin
        side_q[STAGE+1] <= side_q[STAGE];
      end
    end
    else begin : g_through
      assign next = result;
    end
  end

  // --------------------------------------------------------------
  // Sorted outputs
  // --------------------------------------------------------------

  assign out_valid = valid_q[LATENCY];
  assign out_side  = side_q[LATENCY];

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_unpack
    logic [BITS-1:0] sorted;

    assign sorted           = g_layer[LAYERS-1].next[lane];
    assign out_active[lane] = ~sorted[BITS-1];
    assign out_line[lane]   = sorted[LANE_BITS+7 +: 33];
    assign out_word[lane]   = sorted[LANE_BITS+2 +: 5];
    assign out_offset[lane] = sorted[LANE_BITS +: 7];
    assign out_lane[lane]   = sorted[0 +: LANE_BITS];
  end

endmodule
