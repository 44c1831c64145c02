// ==============================================================
// wmc_scoreboard.sv  Checks of accepted warps, requests and returns
// ==============================================================

module wmc_scoreboard
  import wmc_tb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [63:0]                  cycle,
  input  logic [TILES-1:0]             sm_req_valid,
  input  logic [TILES-1:0]             sm_req_ready,
  input  logic [TILES-1:0][1:0]        sm_req_beat,
  input  logic [TILES-1:0][319:0]      sm_req_addr,
  input  logic [TILES-1:0][7:0]        sm_req_mask,
  input  logic [TILES-1:0]             sm_req_write,
  input  logic [TILES-1:0][3:0]        sm_req_tag,
  input  logic [TILES-1:0]             sm_rsp_valid,
  input  logic [TILES-1:0][255:0]      sm_rsp_data,
  input  logic [TILES-1:0][7:0]        sm_rsp_mask,
  input  logic [TILES-1:0][1:0]        sm_rsp_group,
  input  logic [TILES-1:0][3:0]        sm_rsp_tag,
  input  logic [PORTS-1:0]             cache_req_valid,
  input  logic [PORTS-1:0][32:0]       cache_req_line,
  input  logic [PORTS-1:0][3:0]        cache_req_sectors,
  input  logic [PORTS-1:0]             cache_req_write,
  input  logic [PORTS-1:0][10:0]       cache_req_tag,
  input  logic [PORTS-1:0]             cache_rsp_valid,
  input  logic [PORTS-1:0][10:0]       cache_rsp_tag,
  input  logic [PORTS-1:0][1:0]        cache_rsp_sector
);

  // --------------------------------------------------------------
  // State of every tile as seen from the ports
  // --------------------------------------------------------------
  bit      synced        [TILES];
  int      expected_beat [TILES];
  wmc_warp partial       [TILES];
  wmc_warp open_warps    [TILES][$];
  wmc_warp load_by_tag   [TILES][SM_TAGS];
  wmc_warp accepted_log  [$];

  // sectors that reached a tile, in the order it must return them
  typedef struct {
    wmc_warp  warp;
    int       request;
    bit [1:0] sector;
    bit [3:0] groups;
    int       last_group;
    longint   last_cycle;
  } arrival_t;

  arrival_t arrivals    [TILES][$];
  wmc_warp  tag_warp    [2048];
  int       tag_request [2048] = '{default: 0};

  // counts since the last core reset
  int       warps    [TILES];
  int       dropped  [TILES];
  int       requests [PORTS];
  bit [7:0] dropped_bits;

  // measurements
  longint  port_valid_cycles [PORTS];
  bit      took_beat         [TILES];
  bit      width_eight       = 1'b0;
  int      reset_after_beat  [TILES][BEATS];
  int      serial            = 0;
  int      completed         = 0;
  longint  last_release      = 0;

  // settings from the tests
  bit [7:0] disabled_tiles = '0;
  bit [7:0] age_check      = '0;

  // last delivered group of each return port
  bit         group_held [TILES];
  bit [255:0] held_data  [TILES];
  bit [1:0]   held_group [TILES];
  bit [3:0]   held_tag   [TILES];
  int         idle_reports = 0;

  // reset tracking
  int      reset_age     = 0;
  longint  since_release = 0;
  bit      reset_seen    = 1'b0;

  initial begin
    for (int i = 0; i < TILES; i++) begin
      synced[i]          = 1'b0;
      expected_beat[i]   = 0;
      partial[i]         = null;
      warps[i]           = 0;
      dropped[i]         = 0;
      took_beat[i]       = 1'b0;
      group_held[i]      = 1'b0;
      for (int b = 0; b < BEATS; b++) reset_after_beat[i][b] = 0;
      for (int t = 0; t < SM_TAGS; t++) begin
        load_by_tag[i][t] = null;
        tag_busy[i][t]    = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      requests[p]          = 0;
      port_valid_cycles[p] = 0;
    end
    foreach (tag_warp[k]) tag_warp[k] = null;
    dropped_bits = '0;
  end

  // --------------------------------------------------------------
  // Queries for the tests
  // --------------------------------------------------------------
  function automatic int open_count();
    int count;
    count = 0;
    for (int i = 0; i < TILES; i++)
      count += open_warps[i].size();
    return count;
  endfunction

  function automatic int sort_width();
    return width_eight ? 8 : 4;
  endfunction

  function automatic void report_open();
    for (int i = 0; i < TILES; i++)
      for (int k = 0; k < open_warps[i].size(); k++) begin
        wmc_warp w;
        w = open_warps[i][k];
        $display("  open: %s accepted at %0d, %0d requests and %0d threads left",
                 w.describe(), w.accept_cycle, w.requests_left, w.threads_left);
        for (int r = 0; r < w.request_count; r++)
          if (!w.request_seen[r])
            $display("    missing request: line %09h sectors %04b pass %0d index %0d",
                     w.request_line[r], w.request_sectors[r], w.request_pass[r], w.request_index[r]);
      end
  endfunction

  // --------------------------------------------------------------
  // Warp bookkeeping
  // --------------------------------------------------------------
  function automatic void finish(wmc_warp w);
    for (int k = 0; k < open_warps[w.tile].size(); k++)
      if (open_warps[w.tile][k] == w) begin
        open_warps[w.tile].delete(k);
        break;
      end
    if (load_by_tag[w.tile][w.tag] == w) load_by_tag[w.tile][w.tag] = null;
    tag_busy[w.tile][w.tag] = 1'b0;
    w.done_cycle = cycle;
    completed++;
  endfunction

  // Warps not complete when the reset takes effect are lost.
  function automatic void void_all();
    for (int i = 0; i < TILES; i++) begin
      if (synced[i]) reset_after_beat[i][(expected_beat[i] + BEATS - 1) % BEATS]++;
      open_warps[i].delete();
      arrivals[i].delete();
      partial[i]       = null;
      synced[i]        = 1'b0;
      expected_beat[i] = 0;
      warps[i]         = 0;
      dropped[i]       = 0;
      took_beat[i]     = 1'b0;
      for (int t = 0; t < SM_TAGS; t++) begin
        load_by_tag[i][t] = null;
        tag_busy[i][t]    = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      requests[p] = 0;
    foreach (tag_warp[k]) tag_warp[k] = null;
    dropped_bits = '0;
  endfunction

  // A warp closes after beat 3, or early when a beat is dropped, with
  // the beats taken so far. Only the first kind counts in WARPS.
  function automatic void close_warp(int i, bit whole);
    wmc_warp w;
    w = partial[i];
    partial[i]     = null;
    w.accept_cycle = cycle;
    w.serial       = serial++;
    if (!whole) w.label = {w.label, w.label == "" ? "" : ", ", "cut short"};
    w.closed       = 1'b1;
    w.build_expectation(sort_width());
    if (whole) warps[i]++;
    accepted_log.push_back(w);
    if (w.done())
      finish(w);
    else
      open_warps[i].push_back(w);
  endfunction

  // --------------------------------------------------------------
  // SM request port
  // --------------------------------------------------------------
  function automatic void take_beat(int i);
    int b;
    b = sm_req_beat[i];
    for (int j = 0; j < THREADS; j++) begin
      partial[i].addr[THREADS*b + j]   = sm_req_addr[i][40*j +: 40];
      partial[i].active[THREADS*b + j] = sm_req_mask[i][j];
    end
    expected_beat[i] = (b + 1) % BEATS;
    if (b == BEATS - 1) close_warp(i, 1'b1);
  endfunction

  function automatic void drop_beat(int i);
    dropped[i]++;
    dropped_bits[i] = 1'b1;
    if (synced[i] && partial[i] != null) close_warp(i, 1'b0);
    synced[i] = 1'b0;
  endfunction

  function automatic void handshake(int i);
    int b;
    b = sm_req_beat[i];
    if (disabled_tiles[i])
      fail($sformatf("tile %0d took beat %0d while its enable bit was clear", i, b));

    if (b == 0 && (!synced[i] || expected_beat[i] == 0)) begin
      if (load_by_tag[i][sm_req_tag[i]] != null)
        fail($sformatf("testbench: tile %0d tag %0d reused while its load is outstanding", i, sm_req_tag[i]));
      partial[i]                  = new();
      partial[i].tile             = i;
      partial[i].tag              = sm_req_tag[i];
      partial[i].write            = sm_req_write[i];
      partial[i].first_beat_cycle = cycle;
      partial[i].label            = being_sent[i] == null ? "" : being_sent[i].label;
      partial[i].stimulus         = being_sent[i];
      synced[i]                   = 1'b1;
      tag_busy[i][sm_req_tag[i]]  = 1'b1;
      if (!sm_req_write[i]) load_by_tag[i][sm_req_tag[i]] = partial[i];
      take_beat(i);
    end
    else if (synced[i] && b == expected_beat[i])
      take_beat(i);
    else
      drop_beat(i);
  endfunction

  // --------------------------------------------------------------
  // SM return port
  // --------------------------------------------------------------
  function automatic void response(int i);
    wmc_warp  w;
    bit [7:0] mask;
    bit [7:0] expected;
    int       g;
    int       first;
    int       r;
    bit [1:0] sector;

    mask = sm_rsp_mask[i];
    g    = sm_rsp_group[i];
    w    = load_by_tag[i][sm_rsp_tag[i]];
    if (mask == '0) begin
      fail($sformatf("tile %0d: return with an empty lane mask (tag %0d group %0d)", i, sm_rsp_tag[i], g));
      return;
    end
    if (w == null) begin
      fail($sformatf("tile %0d: return for tag %0d group %0d mask %08b with no load outstanding",
             i, sm_rsp_tag[i], g, mask));
      return;
    end

    // lanes of one sector
    first = -1;
    for (int j = THREADS - 1; j >= 0; j--)
      if (mask[j]) first = j;
    if (!w.active[THREADS*g + first]) begin
      fail($sformatf("tile %0d: %s: return to inactive thread %0d", i, w.describe(), THREADS*g + first));
      return;
    end
    r      = w.thread_request[THREADS*g + first];
    sector = w.addr[THREADS*g + first][6:5];
    for (int j = 0; j < THREADS; j++) begin
      int t;
      t = THREADS*g + j;
      expected[j] = w.active[t] && w.thread_request[t] == r && w.addr[t][6:5] == sector;
    end
    if (mask != expected)
      fail($sformatf("tile %0d: %s: group %0d returned lanes %08b, the sector serves lanes %08b",
             i, w.describe(), g, mask, expected));

    // arrival order
    check_arrival(i, w, r, sector, g);

    // words
    for (int j = 0; j < THREADS; j++) begin
      int t;
      t = THREADS*g + j;
      if (!mask[j]) continue;
      if (!w.active[t]) begin
        fail($sformatf("tile %0d: %s: return to inactive thread %0d", i, w.describe(), t));
        continue;
      end
      if (w.delivered[t]) begin
        fail($sformatf("tile %0d: %s: thread %0d returned twice", i, w.describe(), t));
        continue;
      end
      if (sm_rsp_data[i][32*j +: 32] !== word_data(w.addr[t][39:2]))
        fail($sformatf("tile %0d: %s: thread %0d got %08h for address %010h, expected %08h", i,
               w.describe(), t, sm_rsp_data[i][32*j +: 32], w.addr[t], word_data(w.addr[t][39:2])));
      w.delivered[t] = 1'b1;
      w.threads_left--;
    end
    w.return_cycles++;
    if (w.done()) finish(w);
  endfunction

  // Sectors return one at a time in arrival order, port 0 first in a
  // cycle, each in ascending groups on consecutive cycles.
  function automatic void check_arrival(int i, wmc_warp w, int r, bit [1:0] sector, int g);
    int found;
    found = -1;
    foreach (arrivals[i][k])
      if (arrivals[i][k].warp == w && arrivals[i][k].request == r && arrivals[i][k].sector == sector) begin
        found = k;
        break;
      end
    if (found < 0) begin
      fail($sformatf("tile %0d: %s: return of sector %0d before it arrived", i, w.describe(), sector));
      return;
    end
    if (found != 0)
      fail($sformatf("tile %0d: %s: sector %0d returned ahead of %0d sectors that arrived before it",
             i, w.describe(), sector, found));
    else if (arrivals[i][0].last_group >= 0 && cycle != arrivals[i][0].last_cycle + 1)
      fail($sformatf("tile %0d: %s: groups of sector %0d not on consecutive cycles", i, w.describe(), sector));
    if (!arrivals[i][found].groups[g] || g <= arrivals[i][found].last_group)
      fail($sformatf("tile %0d: %s: group %0d of sector %0d out of order", i, w.describe(), g, sector));
    arrivals[i][found].groups[g]  = 1'b0;
    arrivals[i][found].last_group = g;
    arrivals[i][found].last_cycle = cycle;
    if (arrivals[i][found].groups == '0) arrivals[i].delete(found);
  endfunction

  function automatic void arrival(int p);
    arrival_t entry;
    int       i;
    entry.warp = tag_warp[cache_rsp_tag[p]];
    if (entry.warp == null) return;
    i                = cache_rsp_tag[p][10:8];
    entry.request    = tag_request[cache_rsp_tag[p]];
    entry.sector     = cache_rsp_sector[p];
    entry.groups     = entry.warp.waiting_groups(entry.request, entry.sector);
    entry.last_group = -1;
    entry.last_cycle = -1;
    foreach (arrivals[i][k])
      if (arrivals[i][k].warp == entry.warp && arrivals[i][k].request == entry.request &&
          arrivals[i][k].sector == entry.sector)
        entry.groups &= ~arrivals[i][k].groups;
    if (entry.groups != '0) arrivals[i].push_back(entry);
  endfunction

  // --------------------------------------------------------------
  // Cache request ports
  // --------------------------------------------------------------

  // Each port of a tile issues in allocation order, so a request may
  // not pass an older one of the same tile and port.
  function automatic void check_order(int p, wmc_warp w, int r);
    int i;
    i = w.tile;
    for (int k = 0; k < open_warps[i].size(); k++) begin
      wmc_warp older;
      older = open_warps[i][k];
      for (int q = 0; q < (older == w ? r : older.request_count); q++)
        if (!older.request_seen[q] && older.request_line[q][0] == p[0]) begin
          fail($sformatf("cache port %0d: %s request %0d passed request %0d of %s", p, w.describe(), r, q,
                 older.describe()));
          return;
        end
      if (older == w) return;
    end
  endfunction

  // A pass 0 closed by a 17th line issues before the warp's last beats
  // are taken. Its requests are final once the overflow step is seen.
  function automatic bit early_request(int p);
    wmc_warp   w;
    bit [10:0] tag;
    tag = cache_req_tag[p];
    w   = partial[tag[10:8]];
    if (w == null || tag[4] || w.write != cache_req_write[p]) return 1'b0;
    w.build_expectation(sort_width());
    if (!w.pass_closed()) return 1'b0;
    for (int r = 0; r < w.request_count; r++) begin
      if (w.request_seen[r] || w.request_pass[r] || w.request_index[r] != tag[3:0]) continue;
      if (w.request_line[r] != cache_req_line[p] || w.request_sectors[r] != cache_req_sectors[p]) continue;
      check_order(p, w, r);
      for (int q = 0; q < r; q++)
        if (!w.request_seen[q] && w.request_line[q][0] == p[0])
          fail($sformatf("cache port %0d: %s request %0d passed its request %0d", p, w.describe(), r, q));
      note_slot(w, tag);
      w.early_index.push_back(tag[3:0]);
      w.early_cycle.push_back(cycle);
      w.request_seen[r]  = 1'b1;
      w.request_cycle[r] = cycle;
      if (w.first_request_cycle < 0) w.first_request_cycle = cycle;
      if (!w.write) begin
        tag_warp[tag]    = w;
        tag_request[tag] = r;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_slot(wmc_warp w, bit [10:0] tag);
    w.slot = tag[7:5];
    if (w.stimulus != null) w.stimulus.slot = tag[7:5];
  endfunction

  // Reply entries are reserved by age across both ports, so no load of
  // a tile leaves ahead of its oldest waiting load. The test sets this
  // only for a lone tile of loads with spine and cache credits to
  // spare, where a request reaches the cache port a fixed time after
  // it leaves the tile.
  function automatic void check_age(int i);
    wmc_warp oldest;
    int      request;
    bit      load_sent;
    bit      oldest_sent;

    oldest  = null;
    request = -1;
    foreach (open_warps[i][k]) begin
      if (open_warps[i][k].write) continue;
      for (int r = 0; r < open_warps[i][k].request_count; r++)
        if (!open_warps[i][k].request_seen[r]) begin
          oldest  = open_warps[i][k];
          request = r;
          break;
        end
      if (oldest != null) break;
    end
    if (oldest == null) return;

    load_sent   = 1'b0;
    oldest_sent = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (cache_req_valid[p] !== 1'b1 || cache_req_write[p] || cache_req_tag[p][10:8] != i) continue;
      load_sent = 1'b1;
      if (cache_req_line[p] == oldest.request_line[request] &&
          cache_req_tag[p][4:0] == {oldest.request_pass[request], 4'(oldest.request_index[request])})
        oldest_sent = 1'b1;
    end
    if (load_sent && !oldest_sent)
      fail($sformatf("tile %0d: a younger load left ahead of the oldest waiting load, line %09h of %s",
             i, oldest.request_line[request], oldest.describe()));
  endfunction

  // While sm_rsp_valid is low the mask is 0 and the other fields hold
  // the last delivered group. An idle cache request port shows zeros.
  function automatic void idle_failure(string message);
    if (idle_reports < 8)
      fail(message);
    else
      failures++;
    idle_reports++;
  endfunction

  function automatic void check_idle_ports();
    for (int i = 0; i < TILES; i++) begin
      if (sm_rsp_valid[i] === 1'b1) begin
        group_held[i] = 1'b1;
        held_data[i]  = sm_rsp_data[i];
        held_group[i] = sm_rsp_group[i];
        held_tag[i]   = sm_rsp_tag[i];
        continue;
      end
      if (sm_rsp_mask[i] !== 8'h00)
        idle_failure($sformatf("tile %0d: sm_rsp_mask is %08b while sm_rsp_valid is low", i, sm_rsp_mask[i]));
      if (group_held[i] && (sm_rsp_data[i] !== held_data[i] || sm_rsp_group[i] !== held_group[i] ||
                            sm_rsp_tag[i] !== held_tag[i]))
        idle_failure($sformatf("tile %0d: return port changed while sm_rsp_valid is low (group %0d tag %0d, held %0d and %0d)",
               i, sm_rsp_group[i], sm_rsp_tag[i], held_group[i], held_tag[i]));
    end
    for (int p = 0; p < PORTS; p++)
      if (cache_req_valid[p] === 1'b0 && rst_n === 1'b1 &&
          {cache_req_line[p], cache_req_sectors[p], cache_req_write[p], cache_req_tag[p]} !== '0)
        idle_failure($sformatf("cache port %0d: line %09h sectors %04b write %b tag %03h while valid is low%s",
               p, cache_req_line[p], cache_req_sectors[p], cache_req_write[p], cache_req_tag[p],
               rst_n !== 1'b1 ? $sformatf(", %0d edges into a core reset", reset_age + 1) : ""));
  endfunction

  function automatic void request(int p);
    bit [32:0] line;
    bit [3:0]  sectors;
    bit        write;
    bit [10:0] tag;
    int        i;

    line    = cache_req_line[p];
    sectors = cache_req_sectors[p];
    write   = cache_req_write[p];
    tag     = cache_req_tag[p];
    i       = tag[10:8];
    requests[p]++;
    port_valid_cycles[p]++;
    if (line[0] != p[0])
      fail($sformatf("cache port %0d: line %09h belongs to port %0d", p, line, line[0]));

    for (int k = 0; k < open_warps[i].size(); k++) begin
      wmc_warp w;
      w = open_warps[i][k];
      for (int r = 0; r < w.request_count; r++) begin
        if (w.request_seen[r] || w.write != write || w.request_line[r] != line) continue;
        if (w.request_sectors[r] != sectors || w.request_pass[r] != tag[4]) continue;
        if (w.request_index[r] != tag[3:0]) continue;
        check_order(p, w, r);
        note_slot(w, tag);
        w.request_seen[r]  = 1'b1;
        w.request_cycle[r] = cycle;
        w.requests_left--;
        if (w.first_request_cycle < 0) w.first_request_cycle = cycle;
        if (!write) begin
          tag_warp[tag]    = w;
          tag_request[tag] = r;
        end
        if (w.done()) finish(w);
        return;
      end
    end

    if (early_request(p)) return;

    fail($sformatf("cache port %0d: request line %09h sectors %04b %s tag %03h (tile %0d pass %0d index %0d) matches no warp",
           p, line, sectors, write ? "store" : "load", tag, i, tag[4], tag[3:0]));
    for (int k = 0; k < open_warps[i].size(); k++)
      for (int r = 0; r < open_warps[i][k].request_count; r++)
        if (open_warps[i][k].request_line[r] == line)
          $display("  same line in %s: sectors %04b pass %0d index %0d%s", open_warps[i][k].describe(),
                   open_warps[i][k].request_sectors[r], open_warps[i][k].request_pass[r],
                   open_warps[i][k].request_index[r], open_warps[i][k].request_seen[r] ? " (seen)" : "");
  endfunction

  // --------------------------------------------------------------
  // Every cycle
  // --------------------------------------------------------------
  always @(posedge clk) begin
    bit drain_window;

    // unknown outputs
    if (reset_seen) begin
      for (int i = 0; i < TILES; i++) begin
        if ($isunknown(sm_req_ready[i]) || $isunknown(sm_rsp_valid[i]))
          fail($sformatf("tile %0d: sm_req_ready or sm_rsp_valid unknown after reset", i));
        if (sm_rsp_valid[i] === 1'b1 && $isunknown({sm_rsp_mask[i], sm_rsp_group[i], sm_rsp_tag[i]}))
          fail($sformatf("tile %0d: return fields unknown while sm_rsp_valid is high", i));
        for (int j = 0; j < THREADS; j++)
          if (sm_rsp_valid[i] === 1'b1 && sm_rsp_mask[i][j] === 1'b1 && $isunknown(sm_rsp_data[i][32*j +: 32]))
            fail($sformatf("tile %0d: lane %0d data unknown while returned", i, j));
      end
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(cache_req_valid[p]))
          fail($sformatf("cache port %0d: cache_req_valid unknown after reset", p));
        if (cache_req_valid[p] === 1'b1 &&
            $isunknown({cache_req_line[p], cache_req_sectors[p], cache_req_write[p], cache_req_tag[p]}))
          fail($sformatf("cache port %0d: request fields unknown while valid", p));
      end
    end

    // From the fifth edge after rst_n falls no beat is taken and no
    // request leaves, from the sixth no return, and neither happens
    // again before the drain window ends.
    drain_window = reset_seen && rst_n === 1'b1 && since_release < DRAIN_CYCLES;
    for (int i = 0; i < TILES; i++) begin
      if ((reset_age >= 4 || drain_window) && sm_req_ready[i] !== 1'b0)
        fail($sformatf("tile %0d: sm_req_ready high %s", i, reset_age > 0 ? "during core reset" : "in the drain window"));
      if ((reset_age >= 5 || drain_window) && sm_rsp_valid[i] !== 1'b0)
        fail($sformatf("tile %0d: return %s", i, reset_age > 0 ? "during core reset" : "in the drain window"));
    end
    for (int p = 0; p < PORTS; p++)
      if ((reset_age >= 4 || drain_window) && cache_req_valid[p] !== 1'b0)
        fail($sformatf("cache port %0d: request %s", p, reset_age > 0 ? "during core reset" : "in the drain window"));

    // traffic
    if (reset_seen) begin
      check_idle_ports();
      for (int i = 0; i < TILES; i++)
        if (age_check[i]) check_age(i);
      for (int p = 0; p < PORTS; p++)
        if (cache_rsp_valid[p] === 1'b1 && !drain_window)
          arrival(p);
      for (int i = 0; i < TILES; i++) begin
        if (took_beat[i] && sm_req_ready[i] === 1'b1)
          width_eight = 1'b1;
        took_beat[i] = sm_req_valid[i] === 1'b1 && sm_req_ready[i] === 1'b1;
        if (took_beat[i])
          handshake(i);
        if (sm_rsp_valid[i] === 1'b1)
          response(i);
      end
      for (int p = 0; p < PORTS; p++)
        if (cache_req_valid[p] === 1'b1)
          request(p);
    end

    // core reset
    if (rst_n !== 1'b1) begin
      foreach (group_held[i]) group_held[i] = 1'b0;
      reset_age++;
      since_release = 0;
      if (reset_age == 5) begin
        void_all();
        reset_seen = 1'b1;
      end
    end
    else begin
      if (reset_age > 0) last_release = cycle;
      reset_age = 0;
      since_release++;
    end
  end

endmodule
