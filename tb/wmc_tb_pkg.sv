// ==============================================================
// wmc_tb_pkg.sv  Testbench sizes, random numbers and warp records
// ==============================================================

package wmc_tb_pkg;

  // --------------------------------------------------------------
  // Sizes from the specification
  // --------------------------------------------------------------
  localparam int TILES              = 8;
  localparam int PORTS              = 2;
  localparam int THREADS            = 8;
  localparam int BEATS              = 4;
  localparam int WARP_THREADS       = THREADS * BEATS;
  localparam int MERGE_LINES        = 16;
  localparam int SM_TAGS            = 16;
  localparam int CACHE_CREDITS      = 16;
  localparam int DRAIN_CYCLES       = 1024;
  localparam int CORE_RESET_MIN     = 8;
  localparam int REGISTER_RESET_MIN = 5;

  // Every input changes this long (ns) after its clock edge. Verilator
  // runs the nonblocking assignments of an initial block as blocking
  // ones, and a register behind a clock gate would otherwise take an
  // input that changed at its own edge.
  localparam real DRIVE_DELAY = 0.1;

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------
  localparam bit [5:0] REG_ENABLE    = 6'h00;
  localparam bit [5:0] REG_STATUS    = 6'h01;
  localparam bit [5:0] REG_ERROR     = 6'h02;
  localparam bit [5:0] REG_WARPS     = 6'h10;
  localparam bit [5:0] REG_REQUESTS  = 6'h18;
  localparam bit [5:0] REG_REPLIES   = 6'h1A;
  localparam bit [5:0] REG_UNMATCHED = 6'h1C;
  localparam bit [5:0] REG_DROPPED   = 6'h1D;

  // --------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------

  // A generator of its own keeps the stimulus the same in every
  // simulator and independent of how $urandom is seeded.
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    bit [63:0] x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    x = x * 64'h2545_f491_4f6c_dd1d;
    return x[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic bit [32:0] random_line(bit parity);
    bit [32:0] line;
    line = {random32(), 1'b0};
    line[0] = parity;
    return line;
  endfunction

  // --------------------------------------------------------------
  // Cache data
  // --------------------------------------------------------------
  function automatic bit [31:0] word_data(bit [37:0] word_address);
    bit [63:0] x;
    x = {26'h2a5_5a5a, word_address} ^ 64'h6a09_e667_f3bc_c908;
    x = x ^ (x >> 29);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  function automatic bit [255:0] sector_data(bit [32:0] line, bit [1:0] sector);
    bit [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = word_data({line, sector, w[2:0]});
    return data;
  endfunction

  // --------------------------------------------------------------
  // Warp record
  // --------------------------------------------------------------

  // Thread t of a warp is lane t % 8 of beat t / 8. The driver uses
  // the stimulus fields, the scoreboard fills the expectation from
  // the beats it saw accepted.
  class wmc_warp;
    int        tile;
    int        serial;
    bit [3:0]  tag;
    bit        write;
    bit [39:0] addr   [WARP_THREADS];
    bit        active [WARP_THREADS];

    // stimulus
    int        beat_order [$];
    int        gap [BEATS];
    string     label;
    int        target;

    // warp slot, from the tag of its first request
    int        slot;
    wmc_warp   stimulus;

    // expectation
    int        request_count;
    bit [32:0] request_line    [WARP_THREADS];
    bit [3:0]  request_sectors [WARP_THREADS];
    bit        request_pass    [WARP_THREADS];
    int        request_index   [WARP_THREADS];
    bit        request_seen    [WARP_THREADS];
    longint    request_cycle   [WARP_THREADS];
    int        thread_request  [WARP_THREADS];
    bit        delivered       [WARP_THREADS];
    int        requests_left;
    int        threads_left;
    bit        closed;
    int        early_index [$];
    longint    early_cycle [$];
    int        return_cycles;
    longint    first_beat_cycle;
    longint    accept_cycle;
    longint    first_request_cycle;
    longint    done_cycle;

    function new();
      for (int t = 0; t < WARP_THREADS; t++) begin
        addr[t]           = '0;
        active[t]         = 1'b0;
        delivered[t]      = 1'b0;
        thread_request[t] = -1;
      end
      for (int b = 0; b < BEATS; b++) begin
        beat_order.push_back(b);
        gap[b] = 0;
      end
      label               = "";
      target              = -1;
      slot                = -1;
      stimulus            = null;
      closed              = 1'b0;
      request_count       = 0;
      requests_left       = 0;
      threads_left        = 0;
      return_cycles       = 0;
      first_beat_cycle    = -1;
      accept_cycle        = -1;
      first_request_cycle = -1;
      done_cycle          = -1;
    endfunction

    function automatic bit [32:0] line_of(int t);
      return addr[t][39:7];
    endfunction

    function automatic bit [7:0] beat_mask(int b);
      bit [7:0] mask;
      for (int j = 0; j < THREADS; j++)
        mask[j] = active[THREADS*b + j];
      return mask;
    endfunction

    function automatic bit [319:0] beat_addr(int b);
      bit [319:0] bus;
      for (int j = 0; j < THREADS; j++)
        bus[40*j +: 40] = addr[THREADS*b + j];
      return bus;
    endfunction

    // Merge table of one warp, one step at a time (a beat at sort
    // width 8, a half-beat at width 4). Misses of a step are numbered
    // in ascending line order after the lines already held, and a
    // step that needs a 17th line is replayed whole as pass 1.
    function automatic void build_expectation(int width);
      bit [32:0] table_line [MERGE_LINES];
      int        table_request [MERGE_LINES];
      int        fill;
      bit        pass;

      fill = 0;
      pass = 1'b0;
      request_count = 0;
      for (int t = 0; t < WARP_THREADS; t++)
        thread_request[t] = -1;

      for (int step = 0; step < WARP_THREADS / width; step++) begin
        bit [32:0] lines [$];
        int        misses;

        // distinct lines of the step
        for (int t = step*width; t < (step + 1)*width; t++) begin
          bit found;
          if (!active[t]) continue;
          found = 1'b0;
          foreach (lines[k])
            if (lines[k] == line_of(t)) found = 1'b1;
          if (!found) lines.push_back(line_of(t));
        end
        lines.sort();

        // overflow into pass 1
        misses = 0;
        foreach (lines[k]) begin
          bit hit;
          hit = 1'b0;
          for (int e = 0; e < fill; e++)
            if (table_line[e] == lines[k]) hit = 1'b1;
          if (!hit) misses++;
        end
        if (fill + misses > MERGE_LINES) begin
          pass = 1'b1;
          fill = 0;
        end

        // allocation
        foreach (lines[k]) begin
          bit hit;
          hit = 1'b0;
          for (int e = 0; e < fill; e++)
            if (table_line[e] == lines[k]) hit = 1'b1;
          if (!hit) begin
            table_line[fill]    = lines[k];
            table_request[fill] = request_count;
            request_line[request_count]    = lines[k];
            request_sectors[request_count] = 4'b0000;
            request_pass[request_count]    = pass;
            request_index[request_count]   = fill;
            request_seen[request_count]    = 1'b0;
            request_cycle[request_count]   = -1;
            request_count++;
            fill++;
          end
        end

        // thread records
        for (int t = step*width; t < (step + 1)*width; t++) begin
          if (!active[t]) continue;
          for (int e = 0; e < fill; e++)
            if (table_line[e] == line_of(t)) thread_request[t] = table_request[e];
          request_sectors[thread_request[t]][addr[t][6:5]] = 1'b1;
        end
      end

      // pass-0 requests that left before the warp closed
      requests_left = request_count;
      foreach (early_index[k])
        for (int r = 0; r < request_count; r++)
          if (!request_pass[r] && request_index[r] == early_index[k]) begin
            request_seen[r]  = 1'b1;
            request_cycle[r] = early_cycle[k];
            requests_left--;
          end

      threads_left = 0;
      if (!write)
        for (int t = 0; t < WARP_THREADS; t++)
          if (active[t] && !delivered[t]) threads_left++;
    endfunction

    function automatic bit pass_closed();
      for (int r = 0; r < request_count; r++)
        if (request_pass[r]) return 1'b1;
      return 1'b0;
    endfunction

    // groups with a thread waiting for one sector of one request
    function automatic bit [3:0] waiting_groups(int request, bit [1:0] sector);
      bit [3:0] groups;
      groups = '0;
      if (write) return groups;
      for (int t = 0; t < WARP_THREADS; t++)
        if (active[t] && !delivered[t] && thread_request[t] == request && addr[t][6:5] == sector)
          groups[t / THREADS] = 1'b1;
      return groups;
    endfunction

    function automatic bit done();
      return closed && requests_left == 0 && threads_left == 0;
    endfunction

    function automatic string describe();
      return $sformatf("tile %0d warp %0d (tag %0d, %s, %0d requests%s%s)", tile, serial, tag,
                       write ? "store" : "load", request_count,
                       label == "" ? "" : ", ", label);
    endfunction
  endclass

  // --------------------------------------------------------------
  // Sectors owed by the cache
  // --------------------------------------------------------------

  // A sector may return on either reply port, so the two port models
  // share the count of sectors owed for each tag and can hand a
  // sector over to each other.
  typedef struct {
    bit [10:0] tag;
    bit [1:0]  sector;
    bit [32:0] line;
    longint    due;
    longint    requested;
    bit        stale;
  } sector_item_t;

  sector_item_t handed_over [PORTS][$];
  int           tag_pending [2048] = '{default: 0};

  // --------------------------------------------------------------
  // Stimulus queues and tags in use
  // --------------------------------------------------------------
  wmc_warp  send_queue [TILES][$];
  wmc_warp  being_sent [TILES];
  bit       tag_busy   [TILES][SM_TAGS];

  // --------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

endpackage
