-- ==============================================================
-- wmc_messages.m  Requests, credits and replies across the spine
-- ==============================================================

-- --------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------
const
  TILES         : 2;
  PORTS         : 1;
  LINES         : 2;
  TAGS          : 1;
  SECTORS       : 2;
  SPINE_DEPTH   : 2;
  CACHE_CREDITS : 2;

-- --------------------------------------------------------------
-- Review fixes
-- --------------------------------------------------------------
-- Each switch is true in the design. run.sh sets one of them to
-- false at a time and expects a counterexample.
  CREDIT_ISSUE  : true;   -- tile issues against credits, not a registered ready
  DRAIN_WINDOW  : true;   -- replies and credits ignored after a core reset
  DRAIN_SECTORS : true;   -- the cache returns old sectors inside the window
  DRAIN_CREDITS : true;   -- the cache returns old credits inside the window

-- --------------------------------------------------------------
-- Types
-- --------------------------------------------------------------
type
  tile_t   : 0..TILES-1;
  port_t   : 0..PORTS-1;
  line_t   : 0..LINES-1;
  tag_t    : 0..TAGS-1;
  sector_t : 0..SECTORS-1;
  slot_t   : 0..SPINE_DEPTH-1;
  depth_t  : 0..SPINE_DEPTH;
  credit_t : 0..CACHE_CREDITS;
  age_t    : 0..1;   -- 0 issued since the last core reset, 1 before it
  sectors_t : array [sector_t] of boolean;

  request_t : record
    tag   : tag_t;
    line  : line_t;
    write : boolean;
    older : depth_t;   -- same tile and line, still ahead in the spine
  end;

  load_t : record
    busy    : boolean;
    line    : line_t;
    pending : sectors_t;
  end;

  buffer_t : record
    count : depth_t;
    entry : array [slot_t] of request_t;
  end;

  port_register_t : record
    valid   : boolean;
    tile    : tile_t;
    request : request_t;
  end;

  cache_load_t : record
    busy    : boolean;
    line    : line_t;
    pending : sectors_t;
  end;

-- --------------------------------------------------------------
-- State
-- --------------------------------------------------------------
var
  -- tiles
  tile_credit  : array [tile_t] of array [port_t] of depth_t;
  credit_wire  : array [tile_t] of array [port_t] of depth_t;
  ready_seen   : array [tile_t] of array [port_t] of boolean;
  tile_load    : array [tile_t] of array [tag_t] of load_t;

  -- spine
  buffer       : array [tile_t] of array [port_t] of buffer_t;
  pointer      : array [port_t] of tile_t;
  port_reg     : array [port_t] of port_register_t;
  cache_credit : array [port_t] of credit_t;
  draining     : boolean;

  -- cache
  cache_load   : array [tile_t] of array [tag_t] of array [age_t] of cache_load_t;
  credit_owed  : array [port_t] of array [age_t] of credit_t;

  -- environment
  resets_allowed : boolean;

-- --------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------
function port_of(line : line_t) : port_t;
begin
  return line % PORTS;
end;

function any_sector(s : sectors_t) : boolean;
begin
  return exists i : sector_t do s[i] end;
end;

function same_line_ahead(t : tile_t; line : line_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for i : slot_t do
    if i < buffer[t][port_of(line)].count then
      if buffer[t][port_of(line)].entry[i].line = line then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Round-robin choice, with tile extra counted as requesting when it
-- passes through an empty buffer
function winner(p : port_t; extra : tile_t; use_extra : boolean) : tile_t;
var t : tile_t;
begin
  for k : 0..TILES-1 do
    t := (pointer[p] + k) % TILES;
    if buffer[t][p].count > 0 | (use_extra & t = extra) then
      return t;
    end;
  end;
  return pointer[p];
end;

function has_request(p : port_t) : boolean;
begin
  return exists t : tile_t do buffer[t][p].count > 0 end;
end;

procedure clear_buffer(t : tile_t; p : port_t);
begin
  buffer[t][p].count := 0;
  undefine buffer[t][p].entry;
end;

procedure pop(t : tile_t; p : port_t);
begin
  for i : slot_t do
    if i + 1 < buffer[t][p].count then
      buffer[t][p].entry[i] := buffer[t][p].entry[i + 1];
    end;
  end;
  undefine buffer[t][p].entry[buffer[t][p].count - 1];
  buffer[t][p].count := buffer[t][p].count - 1;
  if CREDIT_ISSUE then
    credit_wire[t][p] := credit_wire[t][p] + 1;
  end;
end;

procedure load_port(p : port_t; t : tile_t; r : request_t);
begin
  port_reg[p].valid := true;
  port_reg[p].tile := t;
  port_reg[p].request := r;
  cache_credit[p] := cache_credit[p] - 1;
  pointer[p] := (t + 1) % TILES;
end;

-- Tile side of an issue
procedure tile_issue(t : tile_t; g : tag_t; l : line_t; w : boolean;
                     s : sectors_t; var r : request_t);
begin
  if CREDIT_ISSUE then
    tile_credit[t][port_of(l)] := tile_credit[t][port_of(l)] - 1;
  end;
  if !w then
    tile_load[t][g].busy := true;
    tile_load[t][g].line := l;
    tile_load[t][g].pending := s;
  end;
  r.tag := g;
  r.line := l;
  r.write := w;
  r.older := same_line_ahead(t, l);
  if port_reg[port_of(l)].valid & port_reg[port_of(l)].tile = t then
    if port_reg[port_of(l)].request.line = l then
      r.older := r.older + 1;
    end;
  end;
end;

function may_issue(t : tile_t; p : port_t) : boolean;
begin
  if draining then
    return false;
  elsif CREDIT_ISSUE then
    return tile_credit[t][p] > 0;
  else
    return ready_seen[t][p];
  end;
end;

function quiet() : boolean;
begin
  return !draining
    & (forall t : tile_t do forall p : port_t do
         buffer[t][p].count = 0 & credit_wire[t][p] = 0
         & (CREDIT_ISSUE -> tile_credit[t][p] = SPINE_DEPTH) end end)
    & (forall t : tile_t do forall g : tag_t do
         !tile_load[t][g].busy
         & (forall a : age_t do !cache_load[t][g][a].busy end) end end)
    & (forall p : port_t do
         !port_reg[p].valid & cache_credit[p] = CACHE_CREDITS
         & credit_owed[p][0] = 0 & credit_owed[p][1] = 0 end);
end;

-- --------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------
procedure core_reset();
begin
  for t : tile_t do
    for p : port_t do
      tile_credit[t][p] := SPINE_DEPTH;
      credit_wire[t][p] := 0;
      ready_seen[t][p] := false;
      clear_buffer(t, p);
    end;
    for g : tag_t do
      tile_load[t][g].busy := false;
      undefine tile_load[t][g].line;
      undefine tile_load[t][g].pending;
    end;
  end;
  for p : port_t do
    pointer[p] := 0;
    port_reg[p].valid := false;
    undefine port_reg[p].tile;
    undefine port_reg[p].request;
    cache_credit[p] := CACHE_CREDITS;
  end;
end;

startstate "idle"
begin
  core_reset();
  draining := false;
  for t : tile_t do
    for g : tag_t do
      for a : age_t do
        cache_load[t][g][a].busy := false;
        undefine cache_load[t][g][a].line;
        undefine cache_load[t][g][a].pending;
      end;
    end;
  end;
  for p : port_t do
    credit_owed[p][0] := 0;
    credit_owed[p][1] := 0;
  end;
  resets_allowed := true;
end;

-- A core reset moves everything at the cache to age 1. It is left out
-- only where two generations of one tag would share a record, which
-- the drain window rules out in the design.
rule "core reset"
  resets_allowed
  & (forall t : tile_t do forall g : tag_t do
       !(cache_load[t][g][0].busy & cache_load[t][g][1].busy) end end)
  & (forall p : port_t do credit_owed[p][0] + credit_owed[p][1] <= CACHE_CREDITS end)
==>
begin
  core_reset();
  draining := DRAIN_WINDOW;
  for t : tile_t do
    for g : tag_t do
      if cache_load[t][g][0].busy then
        cache_load[t][g][1] := cache_load[t][g][0];
        cache_load[t][g][0].busy := false;
        undefine cache_load[t][g][0].line;
        undefine cache_load[t][g][0].pending;
      end;
    end;
  end;
  for p : port_t do
    credit_owed[p][1] := credit_owed[p][1] + credit_owed[p][0];
    credit_owed[p][0] := 0;
  end;
end;

-- The window is DRAIN_CYCLES long in the design. Here it ends once the
-- cache has returned everything from before the reset, which is the
-- cache's side of the contract.
rule "drain window ends"
  draining
  & (DRAIN_SECTORS ->
       forall t : tile_t do forall g : tag_t do !cache_load[t][g][1].busy end end)
  & (DRAIN_CREDITS -> forall p : port_t do credit_owed[p][1] = 0 end)
==>
begin
  draining := false;
end;

-- Taking away further resets lets the liveness check ask for
-- progress without the help of a reset.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- --------------------------------------------------------------
-- Tile issue
-- --------------------------------------------------------------
ruleset t : tile_t; g : tag_t; l : line_t; w : boolean; s0 : boolean; s1 : boolean do
  rule "tile issues into the spine buffer"
    may_issue(t, port_of(l))
    & (!w -> !tile_load[t][g].busy)
    & (w -> (!s0 & !s1 & g = 0))
    & (!w -> (s0 | s1))
  ==>
  var r : request_t;
      s : sectors_t;
      p : port_t;
  begin
    p := port_of(l);
    s[0] := s0;
    s[1] := s1;
    tile_issue(t, g, l, w, s, r);
    assert buffer[t][p].count < SPINE_DEPTH "spine buffer overflow, request lost";
    buffer[t][p].entry[buffer[t][p].count] := r;
    buffer[t][p].count := buffer[t][p].count + 1;
  end;

  rule "tile issues through an empty buffer"
    may_issue(t, port_of(l))
    & (!w -> !tile_load[t][g].busy)
    & (w -> (!s0 & !s1 & g = 0))
    & (!w -> (s0 | s1))
    & buffer[t][port_of(l)].count = 0
    & !port_reg[port_of(l)].valid
    & cache_credit[port_of(l)] > 0
    & winner(port_of(l), t, true) = t
  ==>
  var r : request_t;
      s : sectors_t;
      p : port_t;
  begin
    p := port_of(l);
    s[0] := s0;
    s[1] := s1;
    tile_issue(t, g, l, w, s, r);
    load_port(p, t, r);
    if CREDIT_ISSUE then
      credit_wire[t][p] := credit_wire[t][p] + 1;
    end;
  end;
end;

ruleset t : tile_t; p : port_t do
  rule "credit pulse reaches the tile"
    credit_wire[t][p] > 0
  ==>
  begin
    credit_wire[t][p] := credit_wire[t][p] - 1;
    assert tile_credit[t][p] < SPINE_DEPTH "tile credit above SPINE_DEPTH";
    tile_credit[t][p] := tile_credit[t][p] + 1;
  end;

  -- registered ready, used before the credit interface
  rule "tile samples ready"
    !CREDIT_ISSUE
    & ready_seen[t][p] != (buffer[t][p].count < SPINE_DEPTH)
  ==>
  begin
    ready_seen[t][p] := buffer[t][p].count < SPINE_DEPTH;
  end;
end;

-- --------------------------------------------------------------
-- Spine arbiter
-- --------------------------------------------------------------
ruleset p : port_t do
  rule "arbiter grants a buffer head"
    has_request(p) & !port_reg[p].valid & cache_credit[p] > 0
  ==>
  var t : tile_t;
  begin
    t := winner(p, 0, false);
    load_port(p, t, buffer[t][p].entry[0]);
    pop(t, p);
  end;
end;

-- --------------------------------------------------------------
-- Cache
-- --------------------------------------------------------------
ruleset p : port_t do
  rule "cache takes the port register"
    port_reg[p].valid
  ==>
  var t : tile_t;
      r : request_t;
  begin
    t := port_reg[p].tile;
    r := port_reg[p].request;
    assert r.older = 0 "request overtook an older one of the same line";
    assert credit_owed[p][0] + credit_owed[p][1] < CACHE_CREDITS "cache overrun";
    credit_owed[p][0] := credit_owed[p][0] + 1;
    if !r.write then
      assert !cache_load[t][r.tag][0].busy "duplicate request at the cache";
      assert tile_load[t][r.tag].busy "load with no owner at the cache";
      cache_load[t][r.tag][0].busy := true;
      cache_load[t][r.tag][0].line := r.line;
      cache_load[t][r.tag][0].pending := tile_load[t][r.tag].pending;
    end;
    for i : slot_t do
      if i < buffer[t][p].count then
        if buffer[t][p].entry[i].line = r.line then
          buffer[t][p].entry[i].older := buffer[t][p].entry[i].older - 1;
        end;
      end;
    end;
    port_reg[p].valid := false;
    undefine port_reg[p].tile;
    undefine port_reg[p].request;
  end;

  ruleset a : age_t do
    rule "cache returns a credit"
      credit_owed[p][a] > 0
    ==>
    begin
      credit_owed[p][a] := credit_owed[p][a] - 1;
      if !draining then
        assert cache_credit[p] < CACHE_CREDITS "credit above CACHE_CREDITS";
        cache_credit[p] := cache_credit[p] + 1;
      end;
    end;
  end;
end;

ruleset t : tile_t; g : tag_t; a : age_t; s : sector_t do
  rule "cache returns a sector"
    cache_load[t][g][a].busy & cache_load[t][g][a].pending[s]
  ==>
  var l : line_t;
  begin
    l := cache_load[t][g][a].line;
    cache_load[t][g][a].pending[s] := false;
    if !any_sector(cache_load[t][g][a].pending) then
      cache_load[t][g][a].busy := false;
      undefine cache_load[t][g][a].line;
      undefine cache_load[t][g][a].pending;
    end;

    -- fan-out to the tile named by the tag
    if !draining then
      assert tile_load[t][g].busy "reply for a tag with nothing outstanding";
      assert tile_load[t][g].pending[s] "reply for a sector not outstanding";
      assert a = 0 "reply from before the reset reached a reused tag";
      assert tile_load[t][g].line = l "reply data of another line";
      tile_load[t][g].pending[s] := false;
      if !any_sector(tile_load[t][g].pending) then
        tile_load[t][g].busy := false;
        undefine tile_load[t][g].line;
        undefine tile_load[t][g].pending;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------
invariant "tile credits in range"
  forall t : tile_t do forall p : port_t do
    CREDIT_ISSUE ->
      tile_credit[t][p] + credit_wire[t][p] + buffer[t][p].count = SPINE_DEPTH
  end end;

invariant "cache credits conserved outside the drain window"
  draining | forall p : port_t do
    cache_credit[p] + credit_owed[p][0]
      + (port_reg[p].valid ? 1 : 0) = CACHE_CREDITS
  end;

invariant "requests wait on their own port"
  forall t : tile_t do forall p : port_t do forall i : slot_t do
    i < buffer[t][p].count -> port_of(buffer[t][p].entry[i].line) = p
  end end end;

liveness "every request and credit completes"
  quiet();
