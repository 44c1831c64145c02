// ==============================================================
// wmc_merge_table.sv  Merge table, line allocation and passes
// ==============================================================

module wmc_merge_table #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         head_valid,
  input  logic [7:0]                                   head_side,
  input  logic [$clog2(WIDTH):0]                       head_count,
  input  logic [WIDTH-1:0][32:0]                       head_line,
  input  logic [WIDTH-1:0][3:0]                        head_sectors,
  input  logic [WIDTH-1:0]                             head_active,
  input  logic [WIDTH-1:0][$clog2(WIDTH)-1:0]          head_index,
  input  logic [WIDTH-1:0][6:0]                        head_offset,
  input  logic [WIDTH-1:0]                             head_hit,
  input  logic [WIDTH-1:0][3:0]                        head_merge,
  input  logic [WIDTH-1:0][WIDTH-1:0]                  head_same,
  output logic                                         head_pop,

  output logic [wmc_pkg::MERGE_LINES-1:0][32:0]        table_line,
  output logic [wmc_pkg::MERGE_LINES-1:0]              table_valid,
  output logic [$clog2(WIDTH):0]                       step_count,
  output logic [WIDTH-1:0][32:0]                       step_line,

  input  logic [1:0]                                   release_valid,
  input  logic [1:0][3:0]                              release_entry,

  input  logic                                         slot_available,
  input  logic [2:0]                                   slot_free,
  output logic                                         slot_take,
  output logic [3:0]                                   slot_tag,

  output logic                                         rec_valid,
  output logic                                         rec_close,
  output logic                                         rec_close_warp,
  output logic [2:0]                                   rec_slot,
  output logic [1:0]                                   rec_beat,
  output logic                                         rec_half,
  output logic                                         rec_pass,
  output logic                                         rec_write,
  output logic                                         rec_first,
  output logic [WIDTH-1:0][32:0]                       rec_line,
  output logic [WIDTH-1:0][3:0]                        rec_sectors,
  output logic [WIDTH-1:0]                             rec_alloc,
  output logic [WIDTH-1:0]                             rec_hit,
  output logic [WIDTH-1:0][3:0]                        rec_merge,
  output logic [WIDTH-1:0][3:0]                        rec_queue,
  output logic [WIDTH-1:0]                             rec_active,
  output logic [WIDTH-1:0][$clog2(WIDTH)-1:0]          rec_index,
  output logic [WIDTH-1:0][6:0]                        rec_offset,

  output logic                                         busy
);

  localparam int LANE_BITS = $clog2(WIDTH);
  localparam int STEPS     = wmc_pkg::THREADS / WIDTH;
  localparam int LINES     = wmc_pkg::MERGE_LINES;
  localparam int ENTRIES   = wmc_pkg::QUEUE_DEPTH;

  // --------------------------------------------------------------
  // S5 step register
  // --------------------------------------------------------------

  logic                            step_valid;
  logic [7:0]                      step_side;
  logic [WIDTH-1:0][3:0]           step_sectors;
  logic [WIDTH-1:0]                step_active;
  logic [WIDTH-1:0][LANE_BITS-1:0] step_index;
  logic [WIDTH-1:0][6:0]           step_offset;
  logic [WIDTH-1:0]                step_hit;
  logic [WIDTH-1:0][3:0]           step_merge;
  logic [WIDTH-1:0][WIDTH-1:0]     step_same;

  logic                            go;
  logic                            take;
  logic                            step_load;
  logic                            step_clk;
  logic [WIDTH-1:0]                hit;

  assign take      = ~step_valid | go;
  assign head_pop  = take & head_valid;
  assign step_load = head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end
    else if (take) begin
      step_valid <= head_valid;
    end
  end

  wmc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_side    <= head_side;
    step_count   <= head_count;
    step_line    <= head_line;
    step_sectors <= head_sectors;
    step_active  <= head_active;
    step_index   <= head_index;
    step_offset  <= head_offset;
    step_same    <= head_same;
  end

  // A held step keeps the hits resolved in this cycle. Nothing is allocated
  // while it is held, so no later hit can appear.
  logic [WIDTH-1:0][3:0] hit_merge;

  always_ff @(posedge clk) begin
    step_hit   <= take ? head_hit : hit;
    step_merge <= take ? head_merge : hit_merge;
  end

  // --------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------

  logic [LINES-1:0]   valid_q;
  logic [4:0]         fill;
  logic               cleared;
  logic               checked;
  logic               overflow_q;
  logic               shortage_q;
  logic               in_warp;
  logic [2:0]         warp_slot;
  logic               pass;

  assign table_valid = valid_q;

  // --------------------------------------------------------------
  // Hits, misses and ranks
  // --------------------------------------------------------------

  // Lines allocated in the previous cycle, for the step that followed
  logic [WIDTH-1:0]                last_alloc;
  logic [WIDTH-1:0][3:0]           last_merge;

  logic [WIDTH-1:0]                miss;
  logic [WIDTH-1:0][LANE_BITS-1:0] rank;
  logic [LANE_BITS:0]              misses;

  // A hit counts only if the table was not cleared in the previous cycle
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      hit_merge[k] = step_merge[k];
      for (int j = 0; j < WIDTH; j++) begin
        if (step_same[k][j] && last_alloc[j]) begin
          hit_merge[k] = hit_merge[k] | last_merge[j];
        end
      end
      hit[k]  = ~cleared & (step_hit[k] | (|(step_same[k] & last_alloc)));
      miss[k] = (k < int'(step_count)) & ~hit[k];
    end
    misses = '0;
    for (int k = 0; k < WIDTH; k++) begin
      rank[k] = misses[LANE_BITS-1:0];
      misses  = misses + (LANE_BITS+1)'(miss[k]);
    end
  end

  // --------------------------------------------------------------
  // Free issue-queue entries
  // --------------------------------------------------------------

  // Free entries are kept in a circular list in the order they were
  // released, so the entries for this step are read from registers.
  logic [ENTRIES-1:0][3:0] free_list;
  logic [3:0]              free_head;
  logic [4:0]              free_count;
  logic [WIDTH-1:0][3:0]   nth_free;

  always_comb begin
    for (int r = 0; r < WIDTH; r++) begin
      nth_free[r] = free_list[free_head + 4'(r)];
    end
  end

  // --------------------------------------------------------------
  // Stall and close decisions
  // --------------------------------------------------------------

  logic [1:0] step_beat;
  logic       step_half;
  logic       first_step;
  logic       last_step;
  logic       orphan;
  logic       need_slot;
  logic       may_stall;
  logic       exact_overflow;
  logic       exact_shortage;
  logic       close_pass;
  logic       close_warp;
  logic       clear;

  assign step_beat  = step_side[1:0];
  assign step_half  = step_side[7];
  assign first_step = (step_beat == 2'd0) & ((STEPS == 1) | ~step_half);
  assign last_step  = (step_beat == 2'd3) & ((STEPS == 1) | step_half);

  // A warp cut short by a dropped beat is closed before the next one starts
  assign orphan    = step_valid & first_step & in_warp;
  assign need_slot = step_valid & first_step & ~in_warp & ~slot_available;

  // Screen from registers only, so the exact test stays out of the loop
  assign may_stall       = (6'(fill) + 6'(step_count) > 6'(LINES)) | (free_count < 5'(step_count));
  assign exact_overflow  = 6'(fill) + 6'(misses) > 6'(LINES);
  assign exact_shortage = free_count < 5'(misses);

  assign go = step_valid & ~orphan & ~need_slot & (checked ? (~overflow_q & ~shortage_q) : ~may_stall);

  assign close_pass = step_valid & ~orphan & ~need_slot & checked & overflow_q;
  assign close_warp = orphan | (go & last_step);
  assign clear      = close_pass | close_warp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
      overflow_q  <= 1'b0;
      shortage_q <= 1'b0;
    end
    else if (!step_valid || orphan || need_slot || go || close_pass) begin
      checked <= 1'b0;
      overflow_q  <= 1'b0;
      shortage_q <= 1'b0;
    end
    else begin
      checked <= 1'b1;
      overflow_q  <= exact_overflow;
      shortage_q <= exact_shortage;
    end
  end

  // --------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------

  // A line that hits was in the table by the end of the previous cycle, and
  // its entry cannot change before a clear, so its queue entry is read here
  logic [LINES-1:0][3:0]  table_queue;
  logic [WIDTH-1:0]       alloc;
  logic [WIDTH-1:0][3:0]  merge;
  logic [WIDTH-1:0][3:0]  queue;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      alloc[k] = miss[k] & go;
      merge[k] = hit[k] ? hit_merge[k] : fill[3:0] + 4'(rank[k]);
      queue[k] = hit[k] ? table_queue[hit_merge[k]] : nth_free[rank[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_alloc <= '0;
    end
    else begin
      last_alloc <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    last_merge <= merge;
  end

  // Issued entries return to the list a cycle late, to keep the issue
  // decision out of the free count
  logic [1:0]      returned;
  logic [1:0][3:0] returned_entry;
  logic [3:0]      free_tail;
  logic [3:0]      second_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end
    else begin
      returned <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_entry <= release_entry;
  end

  assign free_tail   = free_head + free_count[3:0];
  assign second_tail = free_tail + 4'(returned[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head  <= '0;
      free_count <= 5'(ENTRIES);
      for (int i = 0; i < ENTRIES; i++) begin
        free_list[i] <= 4'(i);
      end
    end
    else begin
      free_head  <= free_head + (go ? 4'(misses) : 4'd0);
      free_count <= free_count - (go ? 5'(misses) : 5'd0) +
                    5'(returned[0]) + 5'(returned[1]);
      if (returned[0]) begin
        free_list[free_tail] <= returned_entry[0];
      end
      if (returned[1]) begin
        free_list[second_tail] <= returned_entry[1];
      end
    end
  end

  // --------------------------------------------------------------
  // Table entries
  // --------------------------------------------------------------

  for (genvar e = 0; e < LINES; e++) begin : g_line
    logic [WIDTH-1:0] select;
    logic             load;
    logic             gated_clk;
    logic [32:0]      line_d;
    logic [3:0]       queue_d;
    logic [32:0]      line_q;
    logic [3:0]       queue_q;

    always_comb begin
      line_d  = '0;
      queue_d = '0;
      for (int k = 0; k < WIDTH; k++) begin
        select[k] = alloc[k] & (5'(e) >= fill) & (5'(e) - fill == 5'(rank[k]));
        if (select[k]) begin
          line_d  = line_d | step_line[k];
          queue_d = queue_d | nth_free[rank[k]];
        end
      end
    end

    // Misses take the entries from fill upwards in order, so the enable
    // needs only the miss count and not the rank of each line
    assign load = go & (5'(e) >= fill) & (5'(e) - fill < 5'(misses));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
      end
      else if (clear) begin
        valid_q[e] <= 1'b0;
      end
      else if (load) begin
        valid_q[e] <= 1'b1;
      end
    end

    wmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_q  <= line_d;
      queue_q <= queue_d;
    end

    assign table_line[e]  = line_q;
    assign table_queue[e] = queue_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill    <= '0;
      cleared <= 1'b0;
    end
    else begin
      cleared <= clear;
      if (clear) begin
        fill <= '0;
      end
      else if (go) begin
        fill <= fill + 5'(misses);
      end
    end
  end

  // --------------------------------------------------------------
  // Warp state
  // --------------------------------------------------------------

  logic [2:0] step_slot;
  logic       step_pass;

  assign step_slot = first_step ? slot_free : warp_slot;
  assign step_pass = first_step ? 1'b0 : pass;

  assign slot_take = go & first_step;
  assign slot_tag  = step_side[6:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_warp <= 1'b0;
      pass    <= 1'b0;
    end
    else if (close_warp) begin
      in_warp <= 1'b0;
      pass    <= 1'b0;
    end
    else if (close_pass) begin
      pass    <= 1'b1;
    end
    else if (slot_take) begin
      in_warp <= 1'b1;
      pass    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      warp_slot <= slot_free;
    end
  end

  // --------------------------------------------------------------
  // S6 record
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid      <= 1'b0;
      rec_close      <= 1'b0;
      rec_close_warp <= 1'b0;
    end
    else begin
      rec_valid      <= go;
      rec_close      <= clear;
      rec_close_warp <= close_warp;
    end
  end

  always_ff @(posedge clk) begin
    rec_slot    <= orphan ? warp_slot : step_slot;
    rec_beat    <= step_beat;
    rec_half    <= step_half;
    rec_pass    <= step_pass;
    rec_write   <= step_side[2];
    rec_first   <= first_step;
    rec_line    <= step_line;
    rec_sectors <= step_sectors;
    rec_alloc   <= alloc;
    rec_hit     <= hit;
    rec_merge   <= merge;
    rec_queue   <= queue;
    rec_active  <= step_active;
    rec_index   <= step_index;
    rec_offset  <= step_offset;
  end

  assign busy = step_valid | rec_valid;

  // --------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------

  logic checks_armed;

  wmc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(close_pass && pass));
    end
  end

endmodule
