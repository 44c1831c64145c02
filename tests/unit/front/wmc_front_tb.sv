// ==============================================================
// wmc_front_tb.sv  Sort and beat merge against a reference
// ==============================================================

module wmc_front_tb #(
  parameter int WIDTH = 8,
  parameter int STEPS = 4000
);

  localparam int LANE_BITS = $clog2(WIDTH);
  localparam int SIDE_BITS = 8;
  localparam int LATENCY   = (WIDTH == 8) ? 3 : 2;
  localparam int DEPTH     = LATENCY + 1;

  // --------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------

  logic                                clk = 1'b0;
  logic                                rst_n;
  logic                                in_valid;
  logic [SIDE_BITS-1:0]                in_side;
  logic [WIDTH-1:0]                    in_active;
  logic [WIDTH-1:0][39:0]              in_addr;

  logic                                sort_valid;
  logic [SIDE_BITS-1:0]                sort_side;
  logic [WIDTH-1:0]                    sort_active;
  logic [WIDTH-1:0][32:0]              sort_line;
  logic [WIDTH-1:0][4:0]               sort_word;
  logic [WIDTH-1:0][LANE_BITS-1:0]     sort_lane;
  logic [WIDTH-1:0][6:0]               sort_offset;

  logic                                merged_valid;
  logic [SIDE_BITS-1:0]                merged_side;
  logic [LANE_BITS:0]                  merged_count;
  logic [WIDTH-1:0][32:0]              merged_line;
  logic [WIDTH-1:0][3:0]               merged_sectors;
  logic [WIDTH-1:0]                    merged_active;
  logic [WIDTH-1:0][LANE_BITS-1:0]     merged_index;
  logic [WIDTH-1:0][6:0]               merged_offset;

  always #5 clk = ~clk;

  wmc_sort #(
    .WIDTH      (WIDTH),
    .SIDE_BITS  (SIDE_BITS)
  ) u_sort (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_side    (in_side),
    .in_active  (in_active),
    .in_addr    (in_addr),
    .out_valid  (sort_valid),
    .out_side   (sort_side),
    .out_active (sort_active),
    .out_line   (sort_line),
    .out_word   (sort_word),
    .out_lane   (sort_lane),
    .out_offset (sort_offset)
  );

  wmc_beat_merge #(
    .WIDTH          (WIDTH),
    .SIDE_BITS      (SIDE_BITS)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (sort_valid),
    .in_side        (sort_side),
    .in_active      (sort_active),
    .in_line        (sort_line),
    .in_word        (sort_word),
    .in_lane        (sort_lane),
    .in_offset      (sort_offset),
    .merged_valid   (merged_valid),
    .merged_side    (merged_side),
    .merged_count   (merged_count),
    .merged_line    (merged_line),
    .merged_sectors (merged_sectors),
    .merged_active  (merged_active),
    .merged_index   (merged_index),
    .merged_offset  (merged_offset)
  );

  // --------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------

  logic [SIDE_BITS-1:0]   step_side   [STEPS];
  logic [WIDTH-1:0]       step_active [STEPS];
  logic [WIDTH-1:0][39:0] step_addr   [STEPS];
  int                     kind_count  [10];

  function automatic logic [32:0] random_line();
    return 33'({$urandom(), $urandom()});
  endfunction

  // Lines that differ from a base in one bit, to load the comparators
  function automatic logic [32:0] near_line(input logic [32:0] base);
    return base ^ (33'd1 << ($urandom() % 33));
  endfunction

  task automatic make_step(input int number);
    int               kind;
    logic [32:0]      pool [4];
    logic [6:0]       offset;
    logic [WIDTH-1:0] mask;

    kind = (number < 40) ? number % 10 : $urandom() % 10;
    kind_count[kind]++;
    pool[0] = random_line();
    pool[1] = near_line(pool[0]);
    pool[2] = near_line(pool[0]);
    pool[3] = ($urandom() % 2 == 1) ? 33'h1_ffff_ffff : 33'h0;
    offset  = 7'($urandom());
    mask    = '1;
    step_side[number] = 8'($urandom());

    for (int lane = 0; lane < WIDTH; lane++) begin
      case (kind)
        // broadcast
        0: step_addr[number][lane] = {pool[0], offset};
        // distinct lines
        1, 9: step_addr[number][lane] = {random_line(), 7'($urandom())};
        // one line, different words
        2: step_addr[number][lane] = {pool[0], 5'(lane * 3 + number), 2'($urandom())};
        // equal words in two lines
        3: step_addr[number][lane] = {pool[lane % 2], offset[6:2], 2'($urandom())};
        // neighbouring lines
        4: step_addr[number][lane] = {pool[$urandom() % 3], 7'($urandom())};
        // neighbouring and extreme lines
        default: step_addr[number][lane] = {pool[$urandom() % 4], 7'($urandom())};
      endcase
    end

    case (kind)
      6: mask = WIDTH'($urandom());
      7: mask = '0;
      8: mask = WIDTH'($urandom()) & WIDTH'($urandom());
      9: mask = WIDTH'($urandom());
      default: mask = '1;
    endcase

    step_active[number] = mask;
  endtask

  // --------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------

  int errors = 0;

  function automatic logic [38:0] key_of(input int number, input int lane);
    return {~step_active[number][lane], step_addr[number][lane][39:2]};
  endfunction

  task automatic check_sort(input int number);
    logic [38:0]      keys [WIDTH];
    logic [38:0]      held;
    logic [WIDTH-1:0] seen;
    int               source;

    for (int lane = 0; lane < WIDTH; lane++) begin
      keys[lane] = key_of(number, lane);
    end
    for (int i = 1; i < WIDTH; i++) begin
      for (int j = i; j > 0 && keys[j-1] > keys[j]; j--) begin
        held      = keys[j];
        keys[j]   = keys[j-1];
        keys[j-1] = held;
      end
    end

    if (sort_side !== step_side[number]) begin
      $display("step %0d: sort side %h, expected %h", number, sort_side, step_side[number]);
      errors++;
    end

    seen = '0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      source = int'(sort_lane[lane]);
      if ({~sort_active[lane], sort_line[lane], sort_word[lane]} !== keys[lane]) begin
        $display("step %0d: sorted lane %0d key %h, expected %h", number, lane,
                 {~sort_active[lane], sort_line[lane], sort_word[lane]}, keys[lane]);
        errors++;
      end
      if (seen[source]) begin
        $display("step %0d: lane %0d appears twice", number, source);
        errors++;
      end
      seen[source] = 1'b1;
      if ({sort_line[lane], sort_offset[lane]} !== step_addr[number][source] ||
          sort_active[lane] !== step_active[number][source]) begin
        $display("step %0d: sorted lane %0d carries wrong payload for lane %0d", number, lane, source);
        errors++;
      end
    end
  endtask

  task automatic check_merge(input int number);
    logic [32:0]                     lines   [WIDTH];
    logic [3:0]                      sectors [WIDTH];
    logic [WIDTH-1:0][LANE_BITS-1:0] index;
    logic [WIDTH-1:0][6:0]           offset;
    logic [32:0]                     line;
    int                              count;
    int                              place;

    count = 0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      lines[lane]   = '0;
      sectors[lane] = '0;
    end

    // distinct lines in ascending order
    for (int lane = 0; lane < WIDTH; lane++) begin
      if (step_active[number][lane]) begin
        line  = step_addr[number][lane][39:7];
        place = 0;
        while (place < count && lines[place] < line) begin
          place++;
        end
        if (place == count || lines[place] != line) begin
          for (int move = count; move > place; move--) begin
            lines[move] = lines[move-1];
          end
          lines[place] = line;
          count++;
        end
      end
    end

    // sectors and thread indices
    for (int lane = 0; lane < WIDTH; lane++) begin
      index[lane]  = '0;
      offset[lane] = '0;
      if (step_active[number][lane]) begin
        for (int k = 0; k < count; k++) begin
          if (lines[k] == step_addr[number][lane][39:7]) begin
            index[lane] = LANE_BITS'(k);
            sectors[k][step_addr[number][lane][6:5]] = 1'b1;
          end
        end
        offset[lane] = step_addr[number][lane][6:0];
      end
    end

    if (merged_side !== step_side[number] || int'(merged_count) !== count ||
        merged_active !== step_active[number] || merged_index !== index ||
        merged_offset !== offset) begin
      $display("step %0d: merge count %0d index %h offset %h active %b, expected %0d %h %h %b", number,
               merged_count, merged_index, merged_offset, merged_active, count, index, offset,
               step_active[number]);
      errors++;
    end
    for (int k = 0; k < WIDTH; k++) begin
      if (merged_line[k] !== lines[k] || merged_sectors[k] !== sectors[k]) begin
        $display("step %0d: line %0d is %h/%b, expected %h/%b", number, k, merged_line[k],
                 merged_sectors[k], lines[k], sectors[k]);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------
  // Expected pipeline
  // --------------------------------------------------------------

  // Step number held by each stage, or -1 where the stage is empty
  int expected [DEPTH];
  int sent     = 0;
  int checked  = 0;
  int cycle    = 0;
  int in_step  = 0;

  initial begin
    for (int stage = 0; stage < DEPTH; stage++) begin
      expected[stage] = -1;
    end
  end

  always @(posedge clk) begin
    for (int stage = DEPTH - 1; stage > 0; stage--) begin
      expected[stage] <= rst_n ? expected[stage-1] : -1;
    end
    expected[0] <= (rst_n && in_valid) ? in_step : -1;
  end

  always @(negedge clk) begin
    if (sort_valid !== (expected[LATENCY-1] >= 0)) begin
      $display("cycle %0t: sort valid %b, expected step %0d", $time, sort_valid, expected[LATENCY-1]);
      errors++;
    end
    else if (sort_valid) begin
      check_sort(expected[LATENCY-1]);
    end

    if (merged_valid !== (expected[LATENCY] >= 0)) begin
      $display("cycle %0t: merge valid %b, expected step %0d", $time, merged_valid, expected[LATENCY]);
      errors++;
    end
    else if (merged_valid) begin
      check_merge(expected[LATENCY]);
      checked++;
    end
  end

  // --------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------

  initial begin
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_side   = '0;
    in_active = '0;
    in_addr   = '0;
    for (int number = 0; number < STEPS; number++) begin
      make_step(number);
    end

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while (sent < STEPS) begin
      @(posedge clk);
      #1;

      // reset in mid-traffic
      cycle++;
      rst_n = !(cycle == STEPS / 2 || cycle == STEPS / 2 + 1);

      in_valid = (sent < 60) || ($urandom() % 8 != 0);
      if (in_valid) begin
        in_step   = sent;
        in_side   = step_side[sent];
        in_active = step_active[sent];
        in_addr   = step_addr[sent];
      end
      else begin
        in_side   = 8'($urandom());
        in_active = WIDTH'($urandom());
        in_addr   = {WIDTH{40'($urandom())}};
      end
      @(negedge clk);
      if (in_valid) begin
        sent++;
      end
    end

    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (DEPTH + 2) @(posedge clk);

    for (int kind = 0; kind < 10; kind++) begin
      if (kind_count[kind] == 0) begin
        $display("step kind %0d never driven", kind);
        errors++;
      end
    end

    if (errors == 0 && checked > STEPS / 2) begin
      $display("FRONT PASS width %0d: %0d steps sent, %0d checked", WIDTH, sent, checked);
      $finish;
    end
    else begin
      $display("FRONT FAIL width %0d: %0d errors, %0d steps sent, %0d checked", WIDTH, errors, sent, checked);
      $fatal(1, "front bench failed");
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FRONT FAIL watchdog");
  end

endmodule
