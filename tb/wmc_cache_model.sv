// ==============================================================
// wmc_cache_model.sv  Cluster cache port with credits and replies
// ==============================================================

module wmc_cache_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         req_valid,
  input  logic [32:0]  req_line,
  input  logic [3:0]   req_sectors,
  input  logic         req_write,
  input  logic [10:0]  req_tag,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [10:0]  rsp_tag,
  output logic [1:0]   rsp_sector,
  output logic [255:0] rsp_data
);

  import wmc_tb_pkg::*;

  // --------------------------------------------------------------
  // Settings, changed by the tests
  // --------------------------------------------------------------
  int latency_min        = 4;
  int latency_max        = 16;
  bit in_order           = 1'b0;
  int idle_percent       = 0;
  int cross_percent      = 0;
  int credit_delay_min   = 0;
  int credit_delay_max   = 4;
  int credit_interval    = 0;
  bit hold_credits       = 1'b0;
  bit spread_after_reset = 1'b0;

  // Sectors of index late_sector come late_latency cycles after their
  // request. With early_credits a credit need not wait for the sectors
  // of its request, which the contract allows.
  int late_sector        = -1;
  int late_latency       = 0;
  bit early_credits      = 1'b0;
  bit earliest_first     = 1'b0;

  // one-off injections
  bit        inject_reply   = 1'b0;
  bit [10:0] inject_tag     = '0;
  bit [1:0]  inject_sector  = '0;
  int        inject_credits = 0;

  // --------------------------------------------------------------
  // Counts since the last core reset
  // --------------------------------------------------------------
  int     requests          = 0;
  int     replies           = 0;
  int     credits_free      = CACHE_CREDITS;
  longint last_credit_cycle = 0;

  // --------------------------------------------------------------
  // Outstanding sectors and credits
  // --------------------------------------------------------------
  typedef struct {
    longint due;
    longint requested;
    bit     stale;
  } credit_item_t;

  bit           reset_seen        = 1'b0;
  bit           last_cycle_placed = 1'b0;
  sector_item_t sectors [$];
  credit_item_t credits [$];

  initial begin
    req_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_tag    = 'x;
    rsp_sector = 'x;
    rsp_data   = 'x;
  end

  function automatic int outstanding();
    return sectors.size() + credits.size() + handed_over[PORT].size();
  endfunction

  // Items from before a core reset must be back within the drain
  // window, counted from their request.
  function automatic longint stale_deadline(longint requested);
    return requested + DRAIN_CYCLES - 48;
  endfunction

  // Requests of one line are served in the order received.
  function automatic bit line_blocked(int k);
    for (int j = 0; j < k; j++)
      if (sectors[j].line == sectors[k].line && sectors[j].requested < sectors[k].requested)
        return 1'b1;
    return 1'b0;
  endfunction

  // Requests are taken at the edge, and the outputs for the next
  // cycle are set DRIVE_DELAY after it.
  always @(posedge clk) begin
    sector_item_t item;
    credit_item_t credit;
    int           choice;
    int           due_list [$];
    longint       now;

    now = cycle;
    due_list.delete();

    // sectors handed over by the other port
    while (handed_over[PORT].size() > 0)
      sectors.push_back(handed_over[PORT].pop_front());

    // core reset
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      foreach (sectors[k]) begin
        if (!sectors[k].stale) begin
          tag_pending[sectors[k].tag]--;
          sectors[k].stale = 1'b1;
          if (spread_after_reset)
            sectors[k].due = random_range(now + 8, stale_deadline(sectors[k].requested));
        end
      end
      foreach (credits[k]) begin
        if (!credits[k].stale) begin
          credits[k].stale = 1'b1;
          if (spread_after_reset)
            credits[k].due = random_range(now + 8, stale_deadline(credits[k].requested));
        end
      end
      // The newest credit from before the reset comes back in the last
      // cycle that the contract allows.
      if (spread_after_reset && credits.size() > 0 && !last_cycle_placed) begin
        credits[$].due    = credits[$].requested + DRAIN_CYCLES - 1;
        last_cycle_placed = 1'b1;
      end
      requests     = 0;
      replies      = 0;
      credits_free = CACHE_CREDITS;
    end
    else
      last_cycle_placed = 1'b0;

    // request
    if (req_valid === 1'b1 && reset_seen) begin
      longint last_due;
      bit     stale;
      stale    = (rst_n !== 1'b1);
      last_due = now;
      if (!stale) begin
        requests++;
        if (credits_free == 0)
          fail($sformatf("cache port %0d: request (tag %03h) with no credit left", PORT, req_tag));
        else
          credits_free--;
      end
      if (!req_write) begin
        for (int s = 0; s < 4; s++) begin
          if (!req_sectors[s]) continue;
          item.tag       = req_tag;
          item.sector    = s[1:0];
          item.line      = req_line;
          item.requested = now;
          item.stale     = stale;
          item.due       = now + random_range(latency_min, latency_max);
          if (s == late_sector)
            item.due = now + late_latency;
          if (in_order && sectors.size() > 0 && sectors[$].due >= item.due)
            item.due = sectors[$].due + 1;
          if (item.due > last_due) last_due = item.due;
          if (chance(cross_percent))
            handed_over[1 - PORT].push_back(item);
          else
            sectors.push_back(item);
        end
        if (!stale) begin
          if (tag_pending[req_tag] != 0)
            fail($sformatf("cache port %0d: load tag %03h sent again while its sectors are outstanding",
                   PORT, req_tag));
          tag_pending[req_tag] += $countones(req_sectors);
        end
      end
      credit.requested = now;
      credit.stale     = stale;
      credit.due       = (early_credits ? now : last_due) + random_range(credit_delay_min, credit_delay_max);
      credits.push_back(credit);
    end

    // reply
    #(DRIVE_DELAY);
    rsp_valid   = 1'b0;
    rsp_tag     = 'x;
    rsp_sector  = 'x;
    rsp_data    = 'x;
    choice = -1;
    foreach (sectors[k])
      if (sectors[k].due <= now && !line_blocked(k)) begin
        due_list.push_back(k);
        if (in_order) break;
      end
    if (due_list.size() > 0 && !chance(idle_percent))
      choice = due_list[random_range(0, due_list.size() - 1)];
    if (earliest_first && choice >= 0)
      foreach (due_list[k])
        if (sectors[due_list[k]].due < sectors[choice].due) choice = due_list[k];

    // sectors from before a core reset go first, oldest first
    foreach (due_list[k])
      if (sectors[due_list[k]].stale && (choice < 0 || !sectors[choice].stale ||
                                         sectors[due_list[k]].requested < sectors[choice].requested))
        choice = due_list[k];
    if (inject_reply) begin
      rsp_valid     = 1'b1;
      rsp_tag       = inject_tag;
      rsp_sector    = inject_sector;
      rsp_data      = sector_data(33'h0_dead_beef, inject_sector);
      inject_reply  = 1'b0;
      if (rst_n === 1'b1) replies++;
    end
    else if (choice >= 0) begin
      item = sectors[choice];
      sectors.delete(choice);
      rsp_valid   = 1'b1;
      rsp_tag     = item.tag;
      rsp_sector  = item.sector;
      rsp_data    = sector_data(item.line, item.sector);
      if (!item.stale) begin
        replies++;
        tag_pending[item.tag]--;
      end
    end

    // credit
    req_credit  = 1'b0;
    choice = -1;
    foreach (credits[k])
      if (credits[k].due <= now && (credits[k].stale || !hold_credits) &&
          (choice < 0 || credits[k].due < credits[choice].due))
        choice = k;
    if (inject_credits > 0) begin
      req_credit  = 1'b1;
      inject_credits--;
    end
    else if (choice >= 0 && (credits[choice].stale || now >= last_credit_cycle + credit_interval)) begin
      credit = credits[choice];
      credits.delete(choice);
      req_credit  = 1'b1;
      if (!credit.stale) begin
        credits_free++;
        last_credit_cycle = now;
      end
    end
  end

  // --------------------------------------------------------------
  // Contract of the cache after a core reset
  // --------------------------------------------------------------
  always @(posedge clk) begin
    foreach (sectors[k])
      if (sectors[k].stale && cycle >= sectors[k].requested + DRAIN_CYCLES)
        fail($sformatf("testbench: cache port %0d missed the drain window for tag %03h", PORT, sectors[k].tag));
    foreach (credits[k])
      if (credits[k].stale && cycle >= credits[k].requested + DRAIN_CYCLES)
        fail($sformatf("testbench: cache port %0d missed the drain window for a credit", PORT));
  end

endmodule
