-- ============================================================================
-- pipeline.m
-- Slice pipeline, scoreboard and tile table by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  -- Fault switch, set true by make model-faults. The FIFO head check then
  -- ignores the entry that the S1 fragment allocates in the same cycle.
  BUG_NO_S1_BYPASS : false;

  TILES            : 2;
  PIXELS           : 2;
  ENTRIES          : 2;
  FIFO_DEPTH       : 1;
  STALE            : 3;

type
  tile_t     : scalarset(TILES);
  pixel_t    : scalarset(PIXELS);
  mask_t     : array [pixel_t] of boolean;
  entry_t    : 0 .. ENTRIES - 1;
  vector_t   : array [entry_t] of boolean;
  fifo_pos_t : 0 .. FIFO_DEPTH - 1;

  -- A table value is kept as its lag: the number of updates of its tile,
  -- applied in fragment order, that it does not contain yet. STALE stands
  -- for STALE or more.
  lag_t : 0 .. STALE;

  -- ABSENT is no arrival. ONE covers pixel p and TWO pixels p and q, which
  -- with EMPTY and ALL lists every mask of a tile of up to three pixels.
  coverage_t : enum { ABSENT, EMPTY, ONE, TWO, ALL };

  -- Tile test outcome in S3
  outcome_t : enum { IDLE, CULL, UPDATE, KEEP };

  fragment_r : record
    tile : tile_t;
    mask : mask_t;
  end;

  fifo_r : record
    count : 0 .. FIFO_DEPTH;
    slot  : array [fifo_pos_t] of fragment_r;
  end;

  s1_r : record
    valid    : boolean;
    fragment : fragment_r;
    vector   : vector_t;
  end;

  s2_r : record
    valid    : boolean;
    fragment : fragment_r;
    entry    : entry_t;
  end;

  -- read is the macro output register, loaded at the end of S2
  s3_r : record
    valid    : boolean;
    fragment : fragment_r;
    entry    : entry_t;
    read     : lag_t;
  end;

  -- S4 write register, whose data is the newest value of its tile
  s4_r : record
    valid : boolean;
    entry : entry_t;
    cull  : boolean;
    write : boolean;
    tile  : tile_t;
  end;

  written_r : record
    valid : boolean;
    tile  : tile_t;
    data  : lag_t;
  end;

  -- PIPE is S2 to S4, DEPTH is at the depth stage
  place_t : enum { PIPE, DEPTH };

  board_r : record
    valid : boolean;
    tile  : tile_t;
    mask  : mask_t;
    place : place_t;
  end;

var
  fifo    : fifo_r;
  s1      : s1_r;
  s2      : s2_r;
  s3      : s3_r;
  s4      : s4_r;
  written : written_r;
  board   : array [entry_t] of board_r;
  table   : array [tile_t] of lag_t;

-- ----------------------------------------------------------------------------
-- Pixels and lags
-- ----------------------------------------------------------------------------
function common(a : mask_t; b : mask_t) : boolean;
begin
  return exists px : pixel_t do a[px] & b[px] end;
end;

function empty(a : mask_t) : boolean;
begin
  return forall px : pixel_t do !a[px] end;
end;

function aged(lag : lag_t; updates : 0 .. 1) : lag_t;
begin
  if lag + updates > STALE then
    return STALE;
  end;
  return lag + updates;
end;

-- ----------------------------------------------------------------------------
-- S1 exit and FIFO pop
-- ----------------------------------------------------------------------------
function free_entry() : boolean;
begin
  return exists e : entry_t do !board[e].valid end;
end;

function lowest_free() : entry_t;
begin
  for e : entry_t do
    if !board[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function s1_leaves() : boolean;
begin
  return s1.valid & (forall e : entry_t do !s1.vector[e] end) & free_entry();
end;

function head_moves() : boolean;
begin
  return fifo.count > 0 & (!s1.valid | s1_leaves());
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------
function arrival_allowed(coverage : coverage_t; p : pixel_t; q : pixel_t) : boolean;
begin
  if (coverage = TWO) != (p != q) | (coverage = TWO & PIXELS < 3) then
    return false;
  end;
  return coverage = ABSENT | fifo.count < FIFO_DEPTH | head_moves();
end;

-- retire_choice ENTRIES is none, else the entry that the depth stage retires
function retire_allowed(retire_choice : 0 .. ENTRIES) : boolean;
begin
  return retire_choice = ENTRIES
       | (board[retire_choice].valid & board[retire_choice].place = DEPTH);
end;

-- zero coverage always culls
function outcome_allowed(outcome : outcome_t) : boolean;
begin
  if !s3.valid then
    return outcome = IDLE;
  end;
  return outcome = CULL | (outcome != IDLE & !empty(s3.fragment.mask));
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset and table clear"
begin
  fifo.count := 0;
  undefine fifo.slot;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine written;
  written.valid := false;
  for e : entry_t do
    undefine board[e];
    board[e].valid := false;
  end;
  for t : tile_t do
    table[t] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------
ruleset tile : tile_t; coverage : coverage_t; p : pixel_t; q : pixel_t;
        retire_choice : 0 .. ENTRIES; outcome : outcome_t do
  rule "clock"
    retire_allowed(retire_choice)
    & outcome_allowed(outcome)
    & arrival_allowed(coverage, p, q)
  ==>
  var
    released : vector_t;
    leaves   : boolean;
    moves    : boolean;
    entry    : entry_t;
    head     : fragment_r;
    vector   : vector_t;
    base     : lag_t;
    source   : tile_t;
    updates  : array [tile_t] of 0 .. 1;
    next_s1  : s1_r;
    next_s2  : s2_r;
    next_s3  : s3_r;
    next_s4  : s4_r;
  begin
    -- releases of this cycle: retire, and cull in S4
    for e : entry_t do
      released[e] := retire_choice = e | (s4.valid & s4.cull & s4.entry = e);
    end;

    -- S1 exit, allocation of the lowest free entry
    leaves := s1_leaves();
    if leaves then
      entry := lowest_free();
    end;

    -- FIFO head check against the bank and the S1 allocation
    moves := head_moves();
    if moves then
      head := fifo.slot[0];
      for e : entry_t do
        vector[e] := board[e].valid
                   & board[e].tile = head.tile
                   & common(board[e].mask, head.mask)
                   & !released[e];
      end;
      if !BUG_NO_S1_BYPASS & leaves then
        if s1.fragment.tile = head.tile & common(s1.fragment.mask, head.mask) then
          vector[entry] := true;
        end;
      end;
    end;

    -- S3 forwarding from the S4 write register and the last written entry
    for t : tile_t do
      updates[t] := 0;
    end;
    if s3.valid then
      base := s3.read;
      source := s3.fragment.tile;
      if written.valid & written.tile = s3.fragment.tile then
        base := written.data;
        source := written.tile;
      end;
      if s4.valid & s4.write & s4.tile = s3.fragment.tile then
        base := 0;
        source := s4.tile;
      end;
      assert source = s3.fragment.tile & base = 0 "S3 updates a stale table entry";
      if outcome = UPDATE then
        updates[s3.fragment.tile] := 1;
      end;
    end;

    -- S2 read, which returns the old word when S4 writes the same row
    undefine next_s3;
    next_s3.valid := s2.valid;
    if s2.valid then
      next_s3.fragment := s2.fragment;
      next_s3.entry := s2.entry;
      next_s3.read := aged(table[s2.fragment.tile], updates[s2.fragment.tile]);
    end;

    undefine next_s4;
    next_s4.valid := s3.valid;
    if s3.valid then
      next_s4.entry := s3.entry;
      next_s4.cull := outcome = CULL;
      next_s4.write := outcome = UPDATE;
      if outcome = UPDATE then
        next_s4.tile := s3.fragment.tile;
      end;
    end;

    undefine next_s2;
    next_s2.valid := leaves;
    if leaves then
      next_s2.fragment := s1.fragment;
      next_s2.entry := entry;
    end;

    undefine next_s1;
    next_s1.valid := false;
    if moves then
      next_s1.valid := true;
      next_s1.fragment := head;
      next_s1.vector := vector;
    elsif s1.valid & !leaves then
      next_s1 := s1;
      for e : entry_t do
        next_s1.vector[e] := s1.vector[e] & !released[e];
      end;
    end;

    -- edge: macro write in S4, last written entry
    for t : tile_t do
      if s4.valid & s4.write & s4.tile = t then
        table[t] := updates[t];
      else
        table[t] := aged(table[t], updates[t]);
      end;
    end;
    if s4.valid & s4.write then
      written.valid := true;
      written.tile := s4.tile;
      written.data := updates[s4.tile];
    else
      undefine written;
      written.valid := false;
    end;

    -- edge: scoreboard
    if s4.valid & !s4.cull then
      board[s4.entry].place := DEPTH;
    end;
    for e : entry_t do
      if released[e] then
        undefine board[e];
        board[e].valid := false;
      end;
    end;
    if leaves then
      board[entry].valid := true;
      board[entry].tile := s1.fragment.tile;
      board[entry].mask := s1.fragment.mask;
      board[entry].place := PIPE;
    end;

    -- edge: input FIFO
    if moves then
      for i : fifo_pos_t do
        if i + 1 < fifo.count then
          fifo.slot[i] := fifo.slot[i + 1];
        end;
      end;
      fifo.count := fifo.count - 1;
      undefine fifo.slot[fifo.count];
    end;
    if coverage != ABSENT then
      fifo.slot[fifo.count].tile := tile;
      for px : pixel_t do
        fifo.slot[fifo.count].mask[px] := coverage = ALL
                                        | ((coverage = ONE | coverage = TWO) & px = p)
                                        | (coverage = TWO & px = q);
      end;
      fifo.count := fifo.count + 1;
    end;

    s1 := next_s1;
    s2 := next_s2;
    s3 := next_s3;
    s4 := next_s4;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
invariant "no two valid entries share a pixel"
  forall e : entry_t do
    forall f : entry_t do
      e = f | !board[e].valid | !board[f].valid
      | board[e].tile != board[f].tile
      | !common(board[e].mask, board[f].mask)
    end
  end;

-- The macro row holds every update of its tile, except the one still in the
-- S4 write register.
invariant "table equals the sequential update"
  forall t : tile_t do
    (s4.valid & s4.write & s4.tile = t & table[t] = 1)
    | (!(s4.valid & s4.write & s4.tile = t) & table[t] = 0)
  end;

-- A hold bit always names a valid entry on a common pixel, so a held fragment
-- waits only on an owner that will be culled or retired.
invariant "every hold bit names an owner"
  !s1.valid
  | forall e : entry_t do
      !s1.vector[e]
      | (board[e].valid
         & board[e].tile = s1.fragment.tile
         & common(board[e].mask, s1.fragment.mask))
    end;

-- Each valid entry is in exactly one of S2 to S4 or at the depth stage, so
-- every one of them is released within three cycles or by a retire.
function in_stage(e : entry_t) : boolean;
begin
  return (s2.valid & s2.entry = e) | (s3.valid & s3.entry = e) | (s4.valid & s4.entry = e);
end;

invariant "every valid entry is in flight once"
  forall e : entry_t do
    (in_stage(e) -> (board[e].valid & board[e].place = PIPE))
    & ((board[e].valid & board[e].place = PIPE) -> in_stage(e))
  end
  & !(s2.valid & s3.valid & s2.entry = s3.entry)
  & !(s2.valid & s4.valid & s2.entry = s4.entry)
  & !(s3.valid & s4.valid & s3.entry = s4.entry);

liveness "the slice can always drain"
  fifo.count = 0 & !s1.valid & !s2.valid & !s3.valid & !s4.valid
  & forall e : entry_t do !board[e].valid end;
