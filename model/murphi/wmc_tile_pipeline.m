-- ==============================================================
-- wmc_tile_pipeline.m  One tile from beat buffer to scatter
-- ==============================================================

-- --------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------
const
  THREADS       : 2;
  BEATS         : 2;
  LINES         : 2;
  SECTORS       : 2;
  BUFFER_DEPTH  : 2;
  MERGE_LINES   : 2;
  QUEUE_DEPTH   : 2;
  WARP_SLOTS    : 2;
  REPLY_ENTRIES : 2;
  PORTS         : 2;
  PASS_BOUND    : 1;
  STORES        : true;

-- --------------------------------------------------------------
-- Review fixes
-- --------------------------------------------------------------
-- Each switch is true in the design. run.sh sets one of them to
-- false at a time and expects a counterexample.
  COMPARE_EVERY_CYCLE : true;   -- stalled beat compared again each cycle
  CLEARED_QUALIFIER   : true;   -- no hit used the cycle after a clear
  ALLOCATION_BYPASS   : true;   -- hits on last cycle's allocations
  SLOT_CLEAR          : true;   -- beat 0 clears the slot, stores record no thread
  FREE_AFTER_CLOSE    : true;   -- a slot frees only after its warp closed
  OLDEST_LOAD_FIRST   : true;   -- no load passes a blocked oldest load
  RESERVE_SUM         : true;   -- loads issued in one cycle fit together

-- --------------------------------------------------------------
-- Types
-- --------------------------------------------------------------
type
  thread_t  : 0..THREADS-1;
  beat_t    : 0..BEATS-1;
  line_t    : 0..LINES-1;
  sector_t  : 0..SECTORS-1;
  index_t   : 0..MERGE_LINES-1;
  fill_t    : 0..MERGE_LINES;
  queue_t   : 0..QUEUE_DEPTH-1;
  slot_t    : 0..WARP_SLOTS-1;
  pass_t    : 0..1;
  port_t    : 0..PORTS-1;
  entry_t   : 0..REPLY_ENTRIES-1;
  count_t   : 0..REPLY_ENTRIES;
  place_t   : 0..BUFFER_DEPTH-1;
  depth_t   : 0..BUFFER_DEPTH;
  passes_t  : 0..PASS_BOUND+1;
  option_t  : 0..LINES;   -- 0 inactive, else line + 1
  sectors_t : array [sector_t] of boolean;

  lane_t : record
    active : boolean;
    line   : line_t;
    sector : sector_t;
  end;

  beat_rec_t : record
    number : beat_t;
    write  : boolean;
    lane   : array [thread_t] of lane_t;
  end;

  hit_t : record
    valid : boolean;
    index : index_t;
  end;
  hits_t : array [thread_t] of hit_t;   -- by distinct line of the beat
  flags_t : array [index_t] of boolean;
  queue_flags_t : array [queue_t] of boolean;

  queue_choice_t : record
    valid : boolean;
    index : queue_t;
  end;

  slot_choice_t : record
    valid : boolean;
    index : slot_t;
  end;

  merge_t : record
    line  : line_t;
    queue : queue_t;
  end;

  request_t : record
    valid    : boolean;
    eligible : boolean;
    line     : line_t;
    sectors  : sectors_t;
    write    : boolean;
    slot     : slot_t;
    pass     : pass_t;
    index    : index_t;
    rank     : queue_t;
  end;

  -- waiting and line are the checker's own copy of what the SM asked for
  thread_rec_t : record
    active  : boolean;
    pass    : pass_t;
    index   : index_t;
    sector  : sector_t;
    waiting : boolean;
    line    : line_t;
  end;

  warp_t : record
    busy   : boolean;
    closed : boolean;
    write  : boolean;
  end;

  sector_rec_t : record
    valid  : boolean;
    slot   : slot_t;
    pass   : pass_t;
    index  : index_t;
    sector : sector_t;
    line   : line_t;
  end;

  distinct_t : record
    count   : 0..THREADS;
    line    : array [thread_t] of line_t;
    sectors : array [thread_t] of sectors_t;
    of_lane : array [thread_t] of thread_t;
  end;

-- --------------------------------------------------------------
-- State
-- --------------------------------------------------------------
var
  -- SM
  sm_beat      : beat_t;
  sm_write     : boolean;

  -- beat buffer and compare register
  buffer       : array [place_t] of beat_rec_t;
  buffer_count : depth_t;
  hit_valid    : boolean;
  hit          : hits_t;
  cleared_last : boolean;
  alloc_last   : flags_t;

  -- merge table
  merge        : array [index_t] of merge_t;
  fill         : fill_t;
  pass         : pass_t;
  exact_test   : boolean;
  warp_open    : boolean;
  warp_slot    : slot_t;

  -- issue queue
  queue        : array [queue_t] of request_t;

  -- warp slots and thread table
  warp         : array [slot_t] of warp_t;
  thread       : array [slot_t] of array [beat_t] of array [thread_t] of thread_rec_t;

  -- reply buffer
  reply        : array [entry_t] of sector_rec_t;
  reply_count  : count_t;
  reserved     : count_t;

  -- cache
  cache        : array [entry_t] of sector_rec_t;

  -- checker
  passes       : passes_t;

-- --------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------
function port_of(l : line_t) : port_t;
begin
  return l % PORTS;
end;

function sector_count(s : sectors_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : sector_t do
    if s[i] then n := n + 1; end;
  end;
  return n;
end;

-- Sort and beat merge
function distinct(b : beat_rec_t) : distinct_t;
var d : distinct_t;
    found : boolean;
begin
  d.count := 0;
  undefine d.line;
  undefine d.of_lane;
  for k : thread_t do
    for s : sector_t do
      d.sectors[k][s] := false;
    end;
  end;
  for l : line_t do
    found := false;
    for j : thread_t do
      if b.lane[j].active & b.lane[j].line = l then
        if !found then
          found := true;
          d.line[d.count] := l;
          d.count := d.count + 1;
        end;
        d.sectors[d.count - 1][b.lane[j].sector] := true;
        d.of_lane[j] := d.count - 1;
      end;
    end;
  end;
  for k : thread_t do
    if k >= d.count then
      for s : sector_t do
        undefine d.sectors[k][s];
      end;
    end;
  end;
  return d;
end;

-- Compare stage
function compare(b : beat_rec_t) : hits_t;
var d : distinct_t;
    h : hits_t;
begin
  d := distinct(b);
  for k : thread_t do
    h[k].valid := false;
    undefine h[k].index;
    if k < d.count then
      for i : index_t do
        if i < fill & merge[i].line = d.line[k] then
          h[k].valid := true;
          h[k].index := i;
        end;
      end;
    end;
  end;
  return h;
end;

function queue_used() : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for q : queue_t do
    if queue[q].valid then n := n + 1; end;
  end;
  return n;
end;

function slot_idle(s : slot_t) : boolean;
begin
  if warp[s].write then
    return (warp[s].closed | !FREE_AFTER_CLOSE)
      & !(exists q : queue_t do queue[q].valid & queue[q].slot = s end);
  else
    return (warp[s].closed | !FREE_AFTER_CLOSE)
      & !(exists b : beat_t do exists j : thread_t do thread[s][b][j].active end end);
  end;
end;

procedure clear_thread(s : slot_t; b : beat_t; j : thread_t);
begin
  thread[s][b][j].active := false;
  undefine thread[s][b][j].pass;
  undefine thread[s][b][j].index;
  undefine thread[s][b][j].sector;
end;

procedure clear_request(q : queue_t);
begin
  queue[q].valid := false;
  queue[q].eligible := false;
  undefine queue[q].line;
  undefine queue[q].sectors;
  undefine queue[q].write;
  undefine queue[q].slot;
  undefine queue[q].pass;
  undefine queue[q].index;
  undefine queue[q].rank;
end;

procedure clear_table();
begin
  fill := 0;
  undefine merge;
end;

-- --------------------------------------------------------------
-- Scatter
-- --------------------------------------------------------------
-- One group of the oldest buffered sector goes out per cycle. The
-- sector leaves the buffer in the cycle of its last group.
procedure scatter();
var r : sector_rec_t;
    delivered : boolean;
    matched : boolean;
begin
  if reply_count = 0 then return; end;
  r := reply[0];
  delivered := false;
  for b : beat_t do
    if !delivered then
      for j : thread_t do
        if thread[r.slot][b][j].active
           & thread[r.slot][b][j].pass = r.pass
           & thread[r.slot][b][j].index = r.index
           & thread[r.slot][b][j].sector = r.sector then
          delivered := true;
          assert thread[r.slot][b][j].waiting "delivery to a thread that is not waiting";
          assert thread[r.slot][b][j].line = r.line "thread received another line's data";
          thread[r.slot][b][j].waiting := false;
          undefine thread[r.slot][b][j].line;
          clear_thread(r.slot, b, j);
        end;
      end;
    end;
  end;
  assert delivered "reply sector matched no waiting thread";
  matched := exists b : beat_t do exists j : thread_t do
               thread[r.slot][b][j].active
               & thread[r.slot][b][j].pass = r.pass
               & thread[r.slot][b][j].index = r.index
               & thread[r.slot][b][j].sector = r.sector end end;
  if !matched then
    for e : entry_t do
      if e + 1 < reply_count then
        reply[e] := reply[e + 1];
      end;
    end;
    reply_count := reply_count - 1;
    reply[reply_count].valid := false;
    undefine reply[reply_count].slot;
    undefine reply[reply_count].pass;
    undefine reply[reply_count].index;
    undefine reply[reply_count].sector;
    undefine reply[reply_count].line;
    reserved := reserved - 1;
  end;
end;

-- --------------------------------------------------------------
-- Issue
-- --------------------------------------------------------------
procedure send(q : queue_t);
var k : count_t;
    placed : boolean;
begin
  -- per-line order
  for o : queue_t do
    if queue[o].valid & o != q & queue[o].line = queue[q].line then
      assert queue[o].rank > queue[q].rank "request overtook an older one of its line";
    end;
  end;

  if !queue[q].write then
    k := sector_count(queue[q].sectors);
    assert reserved + k <= REPLY_ENTRIES "reservations above REPLY_ENTRIES";
    reserved := reserved + k;
    for s : sector_t do
      if queue[q].sectors[s] then
        placed := false;
        for e : entry_t do
          if !cache[e].valid & !placed then
            placed := true;
            cache[e].valid := true;
            cache[e].slot := queue[q].slot;
            cache[e].pass := queue[q].pass;
            cache[e].index := queue[q].index;
            cache[e].sector := s;
            cache[e].line := queue[q].line;
          end;
        end;
      end;
    end;
  end;

  for o : queue_t do
    if queue[o].valid & queue[o].rank > queue[q].rank then
      queue[o].rank := queue[o].rank - 1;
    end;
  end;
  clear_request(q);
end;

procedure issue();
var candidate : array [port_t] of queue_choice_t;
    oldest : queue_choice_t;
    free : count_t;
    blocked : boolean;
    loads_sent : boolean;
    oldest_waits : boolean;
    first : port_t;
    p : port_t;
    q : queue_t;
    k : count_t;
begin
  -- oldest eligible entry of each port, oldest eligible load
  oldest.valid := false;
  undefine oldest.index;
  for pp : port_t do
    candidate[pp].valid := false;
    undefine candidate[pp].index;
  end;
  for qq : queue_t do
    if queue[qq].valid & queue[qq].eligible then
      p := port_of(queue[qq].line);
      if !candidate[p].valid then
        candidate[p].valid := true;
        candidate[p].index := qq;
      elsif queue[qq].rank < queue[candidate[p].index].rank then
        candidate[p].index := qq;
      end;
      if !queue[qq].write then
        if !oldest.valid then
          oldest.valid := true;
          oldest.index := qq;
        elsif queue[qq].rank < queue[oldest.index].rank then
          oldest.index := qq;
        end;
      end;
    end;
  end;

  free := REPLY_ENTRIES - reserved;
  blocked := false;
  oldest_waits := false;
  if oldest.valid then
    q := oldest.index;
    if sector_count(queue[q].sectors) > free then
      blocked := OLDEST_LOAD_FIRST;
      oldest_waits := candidate[port_of(queue[q].line)].index = q;
    end;
  end;

  -- older candidate first, so the sum test favours age
  first := 0;
  if candidate[0].valid & candidate[1].valid then
    if queue[candidate[1].index].rank < queue[candidate[0].index].rank then
      first := 1;
    end;
  end;
  loads_sent := false;
  for n : port_t do
    p := (first + n) % PORTS;
    if candidate[p].valid then
      q := candidate[p].index;
      if queue[q].write then
        send(q);
      else
        k := sector_count(queue[q].sectors);
        if !blocked & k <= free then
          if oldest.valid then
            if q = oldest.index then
              passes := 0;
            else
              loads_sent := true;
            end;
          end;
          if RESERVE_SUM then
            free := free - k;
          end;
          send(q);
        end;
      end;
    end;
  end;

  if oldest_waits & loads_sent & passes <= PASS_BOUND then
    passes := passes + 1;
  end;
end;

-- --------------------------------------------------------------
-- Merge stage S5
-- --------------------------------------------------------------
function free_slot() : slot_choice_t;
var h : slot_choice_t;
begin
  h.valid := false;
  undefine h.index;
  for s : slot_t do
    if !warp[s].busy & !h.valid then
      h.valid := true;
      h.index := s;
    end;
  end;
  return h;
end;

procedure merge_stage(var taken : boolean; var cleared : boolean;
                      var allocated : flags_t; var queue_free : queue_flags_t);
var b : beat_rec_t;
    d : distinct_t;
    used : hits_t;
    misses : 0..THREADS;
    free : 0..QUEUE_DEPTH;
    slot : slot_choice_t;
    s : slot_t;
    i : index_t;
    q : queue_t;
    rank : 0..QUEUE_DEPTH;
    placed : boolean;
    slot_index : array [thread_t] of index_t;
begin
  taken := false;
  cleared := false;
  for x : index_t do allocated[x] := false; end;
  if buffer_count = 0 | !hit_valid then return; end;
  b := buffer[0];
  d := distinct(b);

  -- warp slot at beat 0
  if b.number = 0 & !warp_open then
    slot := free_slot();
    if !slot.valid then return; end;
  end;

  -- hits after the qualifier and the bypass
  for k : thread_t do
    used[k].valid := false;
    undefine used[k].index;
    if k < d.count then
      if hit[k].valid & !(cleared_last & CLEARED_QUALIFIER) then
        used[k] := hit[k];
      end;
      if !used[k].valid & ALLOCATION_BYPASS then
        for x : index_t do
          if alloc_last[x] & x < fill then
            if merge[x].line = d.line[k] then
              used[k].valid := true;
              used[k].index := x;
            end;
          end;
        end;
      end;
    end;
  end;
  misses := 0;
  for k : thread_t do
    if k < d.count then
      if used[k].valid then
        assert used[k].index < fill "hit on a cleared merge entry";
        assert merge[used[k].index].line = d.line[k] "hit on an entry of another line";
      else
        misses := misses + 1;
      end;
    end;
  end;

  -- overflow cycle, then close pass 0 and replay
  if fill + d.count > MERGE_LINES & !exact_test then
    exact_test := true;
    return;
  end;
  if exact_test & fill + misses > MERGE_LINES then
    assert pass = 0 "warp needs a third pass";
    for x : queue_t do
      if queue[x].valid & !queue[x].eligible & queue[x].slot = warp_slot then
        queue[x].eligible := true;
      end;
    end;
    clear_table();
    cleared := true;
    pass := 1;
    exact_test := false;
    return;
  end;

  -- issue-queue space
  free := 0;
  for x : queue_t do
    if queue_free[x] then free := free + 1; end;
  end;
  if free < misses then return; end;

  exact_test := false;

  -- beat 0 takes the slot
  if b.number = 0 & !warp_open then
    s := slot.index;
    for bb : beat_t do
      for j : thread_t do
        assert !thread[s][bb][j].waiting "slot reused while a thread still waits";
        if SLOT_CLEAR then
          clear_thread(s, bb, j);
        end;
      end;
    end;
    warp[s].busy := true;
    warp[s].closed := false;
    warp[s].write := b.write;
    warp_open := true;
    warp_slot := s;
  end;
  s := warp_slot;

  -- hits widen their request, misses allocate in order
  rank := queue_used();
  for k : thread_t do
    if k < d.count then
      if used[k].valid then
        i := used[k].index;
        for ss : sector_t do
          if d.sectors[k][ss] then
            queue[merge[i].queue].sectors[ss] := true;
          end;
        end;
        slot_index[k] := i;
      else
        i := fill;
        placed := false;
        for x : queue_t do
          if queue_free[x] & !placed then
            placed := true;
            queue_free[x] := false;
            q := x;
          end;
        end;
        merge[i].line := d.line[k];
        merge[i].queue := q;
        fill := fill + 1;
        allocated[i] := true;
        queue[q].valid := true;
        queue[q].eligible := false;
        queue[q].line := d.line[k];
        queue[q].sectors := d.sectors[k];
        queue[q].write := b.write;
        queue[q].slot := s;
        queue[q].pass := pass;
        queue[q].index := i;
        queue[q].rank := rank;
        rank := rank + 1;
        slot_index[k] := i;
      end;
    end;
  end;

  -- thread records
  for j : thread_t do
    if b.lane[j].active & (!b.write | !SLOT_CLEAR) then
      thread[s][b.number][j].active := true;
      thread[s][b.number][j].pass := pass;
      thread[s][b.number][j].index := slot_index[d.of_lane[j]];
      thread[s][b.number][j].sector := b.lane[j].sector;
    else
      clear_thread(s, b.number, j);
    end;
    assert !thread[s][b.number][j].waiting "thread record overwritten while waiting";
    if b.lane[j].active & !b.write then
      thread[s][b.number][j].waiting := true;
      thread[s][b.number][j].line := b.lane[j].line;
    end;
  end;

  -- close after the last beat
  if b.number = BEATS - 1 then
    for x : queue_t do
      if queue[x].valid & !queue[x].eligible & queue[x].slot = s then
        queue[x].eligible := true;
      end;
    end;
    clear_table();
    cleared := true;
    pass := 0;
    warp_open := false;
    warp[s].closed := true;
    undefine warp_slot;
  end;

  -- pop the beat buffer
  for x : place_t do
    if x + 1 < buffer_count then
      buffer[x] := buffer[x + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  taken := true;
end;

-- --------------------------------------------------------------
-- Start
-- --------------------------------------------------------------
startstate "reset"
begin
  sm_beat := 0;
  sm_write := false;
  undefine buffer;
  buffer_count := 0;
  hit_valid := false;
  undefine hit;
  cleared_last := false;
  for x : index_t do alloc_last[x] := false; end;
  undefine merge;
  fill := 0;
  pass := 0;
  exact_test := false;
  warp_open := false;
  undefine warp_slot;
  for q : queue_t do clear_request(q); end;
  for s : slot_t do
    warp[s].busy := false;
    warp[s].closed := false;
    warp[s].write := false;
    for b : beat_t do
      for j : thread_t do
        clear_thread(s, b, j);
        thread[s][b][j].waiting := false;
        undefine thread[s][b][j].line;
      end;
    end;
  end;
  undefine reply;
  for e : entry_t do
    reply[e].valid := false;
    cache[e].valid := false;
    undefine cache[e].slot;
    undefine cache[e].pass;
    undefine cache[e].index;
    undefine cache[e].sector;
    undefine cache[e].line;
  end;
  reply_count := 0;
  reserved := 0;
  passes := 0;
end;

-- --------------------------------------------------------------
-- Clock
-- --------------------------------------------------------------
-- The inputs of a cycle are the SM beat and at most one cache sector a
-- port. To keep the run short, lane j reads sector j of its line, lane 1
-- is active only beside lane 0 (with one sector lane 0 <= lane 1), the
-- SM pauses only between warps and each port returns its sectors in
-- issue order. Spine credits are always present here.
ruleset offer : boolean; o0 : option_t; o1 : option_t; w : boolean;
        r0 : boolean; r1 : boolean do
  rule "clock"
    (offer -> (buffer_count < BUFFER_DEPTH & (SECTORS = 1 -> o0 <= o1)))
    & (!offer -> (o0 = 0 & o1 = 0 & !w))
    & (!offer & buffer_count < BUFFER_DEPTH -> sm_beat = 0)
    & (w -> (sm_beat = 0 & STORES))
    & (offer & SECTORS > 1 & o0 = 0 -> o1 = 0)
    & (r0 -> exists e : entry_t do cache[e].valid & port_of(cache[e].line) = 0 end)
    & (r1 -> exists e : entry_t do cache[e].valid & port_of(cache[e].line) = 1 end)
  ==>
  var queue_free : queue_flags_t;
      next_head : hits_t;
      next_second : hits_t;
      taken : boolean;
      cleared : boolean;
      allocated : flags_t;
      b : beat_rec_t;
      picks : array [port_t] of boolean;
      found : boolean;
  begin
    for q : queue_t do queue_free[q] := !queue[q].valid; end;

    -- compare stage reads the table as it stands this cycle
    undefine next_head;
    undefine next_second;
    if buffer_count > 0 then next_head := compare(buffer[0]); end;
    if buffer_count > 1 then next_second := compare(buffer[1]); end;

    scatter();
    issue();

    -- cache returns, oldest sector of a port, port 0 first
    picks[0] := r0;
    picks[1] := r1;
    for p : port_t do
      if picks[p] then
        found := false;
        for e : entry_t do
          if !found & cache[e].valid then
            if port_of(cache[e].line) = p then
              found := true;
              assert reply_count < REPLY_ENTRIES "reply buffer full";
              reply[reply_count] := cache[e];
              reply_count := reply_count + 1;
              for f : entry_t do
                if f >= e & f + 1 < REPLY_ENTRIES then
                  cache[f] := cache[f + 1];
                end;
              end;
              cache[REPLY_ENTRIES - 1].valid := false;
              undefine cache[REPLY_ENTRIES - 1].slot;
              undefine cache[REPLY_ENTRIES - 1].pass;
              undefine cache[REPLY_ENTRIES - 1].index;
              undefine cache[REPLY_ENTRIES - 1].sector;
              undefine cache[REPLY_ENTRIES - 1].line;
            end;
          end;
        end;
      end;
    end;

    merge_stage(taken, cleared, allocated, queue_free);

    -- compare register
    if taken then
      hit_valid := buffer_count > 0;
      if buffer_count > 0 then hit := next_second; else undefine hit; end;
    elsif buffer_count > 0 then
      if COMPARE_EVERY_CYCLE | !hit_valid then
        hit := next_head;
      end;
      hit_valid := true;
    end;
    cleared_last := cleared;
    alloc_last := allocated;

    -- SM port
    if offer then
      b.number := sm_beat;
      if sm_beat = 0 then
        sm_write := w;
      end;
      b.write := sm_write;
      for j : thread_t do
        b.lane[j].active := (j = 0 ? o0 : o1) > 0;
        if b.lane[j].active then
          b.lane[j].line := (j = 0 ? o0 : o1) - 1;
          b.lane[j].sector := j % SECTORS;
        else
          undefine b.lane[j].line;
          undefine b.lane[j].sector;
        end;
      end;
      buffer[buffer_count] := b;
      buffer_count := buffer_count + 1;
      sm_beat := (sm_beat + 1) % BEATS;
      if sm_beat = 0 then sm_write := false; end;
    end;

    -- slots free at the end of the cycle
    for s : slot_t do
      if warp[s].busy then
        if slot_idle(s) then
          warp[s].busy := false;
          warp[s].closed := false;
          warp[s].write := false;
        end;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------
invariant "merge table holds distinct lines"
  forall x : index_t do forall y : index_t do
    (x < fill & y < fill & x != y) -> merge[x].line != merge[y].line
  end end;

function cache_sectors() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if cache[e].valid then n := n + 1; end;
  end;
  return n;
end;

invariant "one request per line and pass of a warp"
  forall x : queue_t do forall y : queue_t do
    (queue[x].valid & queue[y].valid & x != y & queue[x].line = queue[y].line)
      -> (queue[x].slot != queue[y].slot | queue[x].pass != queue[y].pass)
  end end;

invariant "every buffered or awaited sector holds a reservation"
  reserved = reply_count + cache_sectors();

invariant "oldest load never passed while it waits for reply entries"
  OLDEST_LOAD_FIRST -> passes = 0;

invariant "oldest load passed at most PASS_BOUND times"
  passes <= PASS_BOUND;

-- No liveness property: a thread that is never served holds its warp
-- slot for good, so the pipeline backs up to the SM port and the
-- checker reports a deadlock instead.
