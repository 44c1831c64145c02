// ==============================================================
// wmc_issue_queue.sv  Line requests waiting for the cache ports
// ==============================================================

module wmc_issue_queue #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                rec_valid,
  input  logic                                rec_close,
  input  logic [2:0]                          rec_slot,
  input  logic                                rec_pass,
  input  logic                                rec_write,
  input  logic [WIDTH-1:0]                    rec_alloc,
  input  logic [WIDTH-1:0]                    rec_hit,
  input  logic [WIDTH-1:0][3:0]               rec_merge,
  input  logic [WIDTH-1:0][3:0]               rec_queue,
  input  logic [WIDTH-1:0][32:0]              rec_line,
  input  logic [WIDTH-1:0][3:0]               rec_sectors,

  input  logic [3:0]                          reserve_free,
  output logic [1:0]                          reserve_take,
  output logic [1:0][2:0]                     reserve_sectors,

  output logic [1:0]                          release_valid,
  output logic [1:0][3:0]                     release_entry,
  output logic [7:0]                          slot_pending,

  output logic [1:0]                          issue_valid,
  output logic [1:0][32:0]                    issue_line,
  output logic [1:0][3:0]                     issue_sectors,
  output logic [1:0]                          issue_write,
  output logic [1:0][7:0]                     issue_tag,
  input  logic [1:0]                          issue_credit
);

  localparam int ENTRIES     = wmc_pkg::QUEUE_DEPTH;
  localparam int CREDIT_BITS = $clog2(wmc_pkg::SPINE_DEPTH + 1);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       eligible;
  logic [ENTRIES-1:0][32:0] line;
  logic [ENTRIES-1:0][3:0]  sectors;
  logic [ENTRIES-1:0]       write;
  logic [ENTRIES-1:0][2:0]  slot;
  logic [ENTRIES-1:0][4:0]  tag;

  logic [ENTRIES-1:0]       written;
  logic [ENTRIES-1:0][2:0]  writer;
  logic [ENTRIES-1:0]       issued;

  // --------------------------------------------------------------
  // Entry writes from the record
  // --------------------------------------------------------------

  for (genvar q = 0; q < ENTRIES; q++) begin : g_entry
    logic [WIDTH-1:0] alloc_select;
    logic [WIDTH-1:0] hit_select;
    logic             alloc_clk;
    logic             sector_clk;
    logic [32:0]      line_d;
    logic [3:0]       merge_d;
    logic [3:0]       sectors_d;
    logic [3:0]       sectors_hit;
    logic [32:0]      line_q;
    logic             write_q;
    logic [2:0]       slot_q;
    logic [4:0]       tag_q;
    logic [3:0]       sectors_q;

    always_comb begin
      line_d      = '0;
      merge_d     = '0;
      sectors_d   = '0;
      sectors_hit = '0;
      for (int k = 0; k < WIDTH; k++) begin
        alloc_select[k] = rec_valid & rec_alloc[k] & (rec_queue[k] == 4'(q));
        hit_select[k]   = rec_valid & rec_hit[k] & (rec_queue[k] == 4'(q));
        if (alloc_select[k]) begin
          line_d    = line_d | rec_line[k];
          merge_d   = merge_d | rec_merge[k];
          sectors_d = sectors_d | rec_sectors[k];
        end
        if (hit_select[k]) begin
          sectors_hit = sectors_hit | rec_sectors[k];
        end
      end
    end

    assign written[q] = |alloc_select;

    always_comb begin
      writer[q] = '0;
      for (int k = 0; k < WIDTH; k++) begin
        if (alloc_select[k]) begin
          writer[q] = writer[q] | 3'(k);
        end
      end
    end

    wmc_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (written[q]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      line_q  <= line_d;
      write_q <= rec_write;
      slot_q  <= rec_slot;
      tag_q   <= {rec_pass, merge_d};
    end

    assign line[q]  = line_q;
    assign write[q] = write_q;
    assign slot[q]  = slot_q;
    assign tag[q]   = tag_q;

    wmc_clock_gate u_sector_gate (
      .clk         (clk),
      .enable      (written[q] | (|hit_select)),
      .test_enable (scan_en),
      .gated_clk   (sector_clk)
    );

    always_ff @(posedge sector_clk) begin
      sectors_q <= written[q] ? sectors_d : (sectors_q | sectors_hit);
    end

    assign sectors[q] = sectors_q;
  end

  // --------------------------------------------------------------
  // Valid and eligible
  // --------------------------------------------------------------

  logic [ENTRIES-1:0] closing;

  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      closing[q] = rec_close & ((valid[q] & (slot[q] == rec_slot)) | written[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      eligible <= '0;
    end
    else begin
      valid    <= (valid | written) & ~issued;
      eligible <= (eligible | closing) & ~issued;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_pending[s] = 1'b0;
      for (int q = 0; q < ENTRIES; q++) begin
        slot_pending[s] = slot_pending[s] | (valid[q] & (slot[q] == 3'(s)));
      end
    end
  end

  // --------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------

  // older[i][j] for i < j is set when entry i was written before entry j.
  // Entries written together are ordered by their lines.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] age_order;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (written[i] && written[j]) begin
          older[i][j] <= writer[i] < writer[j];
        end
        else if (written[j]) begin
          older[i][j] <= 1'b1;
        end
        else if (written[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          age_order[i][j] = older[i][j];
        end
        else if (i > j) begin
          age_order[i][j] = ~older[j][i];
        end
        else begin
          age_order[i][j] = 1'b0;
        end
      end
    end
  end

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] candidate,
                                                input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (candidate[j] && order[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [2:0] sector_count(input logic [3:0] mask);
    sector_count = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // --------------------------------------------------------------
  // Selection per port
  // --------------------------------------------------------------

  logic [1:0][ENTRIES-1:0] head;
  logic [ENTRIES-1:0]      first_load;
  logic [1:0]              head_valid;
  logic [1:0]              head_load;
  logic [1:0][2:0]         head_sectors;
  logic [1:0][32:0]        head_line;
  logic [1:0][3:0]         head_mask;
  logic [1:0][7:0]         head_tag;
  logic [2:0]              first_sectors;
  logic                    first_port;
  logic                    loads_allowed;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [ENTRIES-1:0] candidate;
      for (int q = 0; q < ENTRIES; q++) begin
        candidate[q] = eligible[q] & (line[q][0] == p[0]);
      end
      head[p]       = oldest(candidate, age_order);
      head_valid[p] = |candidate;
      head_line[p]  = '0;
      head_mask[p]  = '0;
      head_tag[p]   = '0;
      head_load[p]  = 1'b0;
      for (int q = 0; q < ENTRIES; q++) begin
        if (head[p][q]) begin
          head_line[p] = head_line[p] | line[q];
          head_mask[p] = head_mask[p] | sectors[q];
          head_tag[p]  = head_tag[p] | {slot[q], tag[q]};
          head_load[p] = head_load[p] | ~write[q];
        end
      end
      head_sectors[p] = sector_count(head_mask[p]);
    end
  end

  // The oldest eligible load must fit before any load issues, so a load of
  // four sectors is never starved by a stream of smaller ones.
  always_comb begin
    first_load    = oldest(eligible & ~write, age_order);
    first_sectors = '0;
    first_port    = 1'b0;
    for (int q = 0; q < ENTRIES; q++) begin
      if (first_load[q]) begin
        first_sectors = first_sectors | sector_count(sectors[q]);
        first_port    = first_port | line[q][0];
      end
    end
    loads_allowed = (|first_load) & (4'(first_sectors) <= reserve_free);
  end

  // --------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------

  logic [1:0][CREDIT_BITS-1:0] credits;
  logic [1:0]                  want;
  logic [1:0]                  fits;
  logic                        both_fit;
  logic [1:0]                  go;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      want[p] = head_valid[p] & (credits[p] != '0);
      fits[p] = 4'(head_sectors[p]) <= reserve_free;
    end
    both_fit = 4'(head_sectors[0]) + 4'(head_sectors[1]) <= reserve_free;
    for (int p = 0; p < 2; p++) begin
      go[p] = want[p] & (~head_load[p] |
                         (loads_allowed & fits[p] &
                          (~(want[1-p] & head_load[1-p]) | both_fit | (first_port == p[0]))));
    end
    for (int p = 0; p < 2; p++) begin
      reserve_take[p]    = go[p] & head_load[p];
      reserve_sectors[p] = head_sectors[p];
    end
    issued = '0;
    for (int p = 0; p < 2; p++) begin
      if (go[p]) begin
        issued = issued | head[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      release_valid[p] = go[p];
      release_entry[p] = '0;
      for (int q = 0; q < ENTRIES; q++) begin
        if (head[p][q]) begin
          release_entry[p] = release_entry[p] | 4'(q);
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Tile credits and issue registers
  // --------------------------------------------------------------

  // The credit pulse goes straight into the counter. A register ahead of it
  // would make the loop five cycles, more than the spine's four entries cover.
  logic [1:0][CREDIT_BITS-1:0] credit_sum;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      credit_sum[p] = credits[p] + CREDIT_BITS'(issue_credit[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        credits[p] <= CREDIT_BITS'(wmc_pkg::SPINE_DEPTH);
      end
      issue_valid <= '0;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        credits[p] <= go[p] ? credit_sum[p] - 1'b1 : credit_sum[p];
      end
      issue_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (go[p]) begin
        issue_line[p]    <= head_line[p];
        issue_sectors[p] <= head_mask[p];
        issue_write[p]   <= ~head_load[p];
        issue_tag[p]     <= head_tag[p];
      end
    end
  end

endmodule
