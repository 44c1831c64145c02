// ==============================================================
// wmc_beat_merge.sv  Distinct lines and thread indices of a step
// ==============================================================

module wmc_beat_merge #(
  parameter int WIDTH     = wmc_pkg::SORT_WIDTH,
  parameter int SIDE_BITS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [SIDE_BITS-1:0]                in_side,
  input  logic [WIDTH-1:0]                    in_active,
  input  logic [WIDTH-1:0][32:0]              in_line,
  input  logic [WIDTH-1:0][4:0]               in_word,
  input  logic [WIDTH-1:0][$clog2(WIDTH)-1:0] in_lane,
  input  logic [WIDTH-1:0][6:0]               in_offset,
  output logic                                merged_valid,
  output logic [SIDE_BITS-1:0]                merged_side,
  output logic [$clog2(WIDTH):0]              merged_count,
  output logic [WIDTH-1:0][32:0]              merged_line,
  output logic [WIDTH-1:0][3:0]               merged_sectors,
  output logic [WIDTH-1:0]                    merged_active,
  output logic [WIDTH-1:0][$clog2(WIDTH)-1:0] merged_index,
  output logic [WIDTH-1:0][6:0]               merged_offset
);

  localparam int LANE_BITS = $clog2(WIDTH);

  // --------------------------------------------------------------
  // First of each line
  // --------------------------------------------------------------

  // Active lanes come first after the sort, so a lane that differs from
  // its lower neighbour starts a new distinct line.
  logic [WIDTH-1:0] first_line;

  always_comb begin
    first_line[0] = in_active[0];
    for (int lane = 1; lane < WIDTH; lane++) begin
      first_line[lane] = in_active[lane] && (in_line[lane] != in_line[lane-1]);
    end
  end

  // --------------------------------------------------------------
  // Distinct-line index of each sorted lane
  // --------------------------------------------------------------

  logic [WIDTH-1:0][LANE_BITS-1:0] rank;
  logic [LANE_BITS:0]              count;

  always_comb begin
    for (int lane = 0; lane < WIDTH; lane++) begin
      rank[lane] = '0;
      for (int lower = 1; lower <= lane; lower++) begin
        rank[lane] = rank[lane] + LANE_BITS'(first_line[lower]);
      end
    end
    count = '0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      count = count + (LANE_BITS+1)'(first_line[lane]);
    end
  end

  // --------------------------------------------------------------
  // Compacted lines and sector masks
  // --------------------------------------------------------------

  logic [WIDTH-1:0][32:0] line_d;
  logic [WIDTH-1:0][3:0]  sectors_d;

  always_comb begin
    line_d    = '0;
    sectors_d = '0;
    for (int slot = 0; slot < WIDTH; slot++) begin
      for (int lane = slot; lane < WIDTH; lane++) begin
        if (first_line[lane] && rank[lane] == LANE_BITS'(slot)) begin
          line_d[slot] = line_d[slot] | in_line[lane];
        end
        if (in_active[lane] && rank[lane] == LANE_BITS'(slot)) begin
          sectors_d[slot][in_word[lane][4:3]] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Index and offset by original lane
  // --------------------------------------------------------------

  logic [WIDTH-1:0]                active_d;
  logic [WIDTH-1:0][LANE_BITS-1:0] index_d;
  logic [WIDTH-1:0][6:0]           offset_d;

  always_comb begin
    active_d = '0;
    index_d  = '0;
    offset_d = '0;
    for (int thread = 0; thread < WIDTH; thread++) begin
      for (int lane = 0; lane < WIDTH; lane++) begin
        if (in_active[lane] && in_lane[lane] == LANE_BITS'(thread)) begin
          active_d[thread] = 1'b1;
          index_d[thread]  = index_d[thread] | rank[lane];
          offset_d[thread] = offset_d[thread] | {in_word[lane], in_offset[lane][1:0]};
        end
      end
    end
  end

  // --------------------------------------------------------------
  // S4 register
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end
    else begin
      merged_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_side    <= in_side;
    merged_count   <= count;
    merged_line    <= line_d;
    merged_sectors <= sectors_d;
    merged_active  <= active_d;
    merged_index   <= index_d;
    merged_offset  <= offset_d;
  end

endmodule
