// ==============================================================
// wmc_merge_compare.sv  Line lookup of one step in the merge table
// ==============================================================

module wmc_merge_compare #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
) (
  input  logic [$clog2(WIDTH):0]                        head_count,
  input  logic [WIDTH-1:0][32:0]                        head_line,

  input  logic [wmc_pkg::MERGE_LINES-1:0][32:0]         table_line,
  input  logic [wmc_pkg::MERGE_LINES-1:0]               table_valid,

  input  logic [$clog2(WIDTH):0]                        step_count,
  input  logic [WIDTH-1:0][32:0]                        step_line,

  output logic [WIDTH-1:0]                              hit,
  output logic [WIDTH-1:0][3:0]                         hit_merge,
  output logic [WIDTH-1:0][WIDTH-1:0]                   same
);

  localparam int LINES = wmc_pkg::MERGE_LINES;

  // --------------------------------------------------------------
  // Registered table
  // --------------------------------------------------------------

  logic [WIDTH-1:0][LINES-1:0] table_match;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      for (int e = 0; e < LINES; e++) begin
        table_match[k][e] = table_valid[e] & (table_line[e] == head_line[k]);
      end
    end
  end

  // --------------------------------------------------------------
  // Lines of the step in the merge stage
  // --------------------------------------------------------------

  // Lines that the merge stage allocates now reach the table only at the end
  // of this cycle. The merge stage resolves them next cycle from this match.
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      for (int j = 0; j < WIDTH; j++) begin
        same[k][j] = (k < int'(head_count)) & (j < int'(step_count)) & (step_line[j] == head_line[k]);
      end
    end
  end

  // --------------------------------------------------------------
  // Hit and merge index of each line
  // --------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      hit[k]       = (k < int'(head_count)) & (|table_match[k]);
      hit_merge[k] = '0;
      for (int e = 0; e < LINES; e++) begin
        if (table_match[k][e]) begin
          hit_merge[k] = hit_merge[k] | 4'(e);
        end
      end
    end
  end

endmodule
