-- ============================================================================
-- messages.m
-- Fragment, ownership and retire messages across the unit
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  -- Fault switch, set true by make model-faults. The input crossbar then
  -- compares the heads of the raster ports only, instead of every skid entry.
  BUG_AGE_HEADS_ONLY : false;

  PORTS              : 2;
  SKID_DEPTH         : 2;
  SLICES             : 2;
  TILES_PER_SLICE    : 1;
  TILES              : 2;
  PIXELS             : 2;
  INPUT_DEPTH        : 2;
  OUTPUT_SPACE       : 2;
  ENTRIES            : 2;
  GENERATIONS        : 2;
  FRAGMENTS          : 3;

type
  port_t       : 0 .. PORTS - 1;
  slice_t      : 0 .. SLICES - 1;
  tile_t       : 0 .. TILES - 1;
  index_t      : 0 .. TILES_PER_SLICE - 1;
  tag_index_t  : 0 .. TILES_PER_SLICE;
  pixel_t      : 0 .. PIXELS - 1;
  coverage_t   : 0 .. (1 << PIXELS) - 1;
  mask_t       : array [pixel_t] of boolean;
  entry_t      : 0 .. ENTRIES - 1;
  tag_entry_t  : 0 .. ENTRIES;
  generation_t : 0 .. GENERATIONS - 1;
  fragment_t   : scalarset(FRAGMENTS);
  position_t   : 0 .. FRAGMENTS - 1;
  count_t      : 0 .. FRAGMENTS;

  -- SKID     in a skid buffer of the input crossbar
  -- INPUT    in a slice input FIFO, not yet allocated
  -- TESTING  allocated, in S2 to S4
  -- QUEUED   tested and passed, in the slice output queue
  -- OUTPUT   between the slice and the depth stage
  -- DEPTH    held by the depth stage until it retires the fragment
  phase_t : enum { FREE, SKID, INPUT, TESTING, QUEUED, OUTPUT, DEPTH };

  fragment_r : record
    phase      : phase_t;
    tile       : tile_t;
    mask       : mask_t;
    entry      : entry_t;
    generation : generation_t;
  end;

  queue_r : record
    count : count_t;
    slot  : array [position_t] of fragment_t;
  end;

  board_r : record
    valid      : boolean;
    index      : index_t;
    mask       : mask_t;
    generation : generation_t;
    owner      : fragment_t;
  end;

  tag_r : record
    slice      : slice_t;
    entry      : tag_entry_t;
    generation : generation_t;
    index      : tag_index_t;
  end;

var
  fragment : array [fragment_t] of fragment_r;
  skid     : array [port_t] of queue_r;
  input    : array [slice_t] of queue_r;
  testing  : array [slice_t] of queue_r;
  queued   : array [slice_t] of queue_r;
  board    : array [slice_t] of array [entry_t] of board_r;
  age      : queue_r;

-- ----------------------------------------------------------------------------
-- Tiles and pixels
-- ----------------------------------------------------------------------------
function slice_of(t : tile_t) : slice_t;
begin
  return t % SLICES;
end;

function index_of(t : tile_t) : index_t;
begin
  return t / SLICES;
end;

function common(a : mask_t; b : mask_t) : boolean;
begin
  return exists px : pixel_t do a[px] & b[px] end;
end;

function empty(a : mask_t) : boolean;
begin
  return forall px : pixel_t do !a[px] end;
end;

function overlap(f : fragment_t; g : fragment_t) : boolean;
begin
  return fragment[f].tile = fragment[g].tile
       & common(fragment[f].mask, fragment[g].mask);
end;

function owns(f : fragment_t) : boolean;
begin
  return fragment[f].phase = TESTING
       | fragment[f].phase = QUEUED
       | fragment[f].phase = OUTPUT
       | fragment[f].phase = DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Queues and age
-- ----------------------------------------------------------------------------
procedure push(var q : queue_r; f : fragment_t);
begin
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure remove(var q : queue_r; f : fragment_t);
var
  found : boolean;
begin
  found := false;
  for i : position_t do
    if i < q.count then
      if !found & q.slot[i] = f then
        found := true;
      end;
      if found & i + 1 < q.count then
        q.slot[i] := q.slot[i + 1];
      end;
    end;
  end;
  assert found "fragment missing from its queue";
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- The age list holds accepted fragments in acceptance order until each one
-- reaches the depth stage or is culled.
function older(g : fragment_t; f : fragment_t) : boolean;
var
  seen : boolean;
begin
  seen := false;
  for i : position_t do
    if i < age.count & !seen then
      if age.slot[i] = f then
        return false;
      end;
      if age.slot[i] = g then
        seen := true;
      end;
    end;
  end;
  return seen;
end;

function older_overlap_pending(f : fragment_t) : boolean;
begin
  return exists g : fragment_t do
    g != f & fragment[g].phase != FREE & older(g, f) & overlap(g, f)
  end;
end;

-- ----------------------------------------------------------------------------
-- Retire tags
-- ----------------------------------------------------------------------------
function tag_of(f : fragment_t) : tag_r;
var
  tag : tag_r;
begin
  tag.slice := slice_of(fragment[f].tile);
  tag.entry := fragment[f].entry;
  tag.generation := fragment[f].generation;
  tag.index := index_of(fragment[f].tile);
  return tag;
end;

function retire_matches(s : slice_t; tag : tag_r) : boolean;
begin
  if tag.slice != s | tag.entry >= ENTRIES then
    return false;
  end;
  return board[s][tag.entry].valid
       & board[s][tag.entry].index = tag.index
       & board[s][tag.entry].generation = tag.generation;
end;

function tag_live(s : slice_t; tag : tag_r) : boolean;
begin
  return exists g : fragment_t do
    owns(g) & slice_of(fragment[g].tile) = s & tag_of(g) = tag
  end;
end;

procedure release(s : slice_t; e : entry_t);
begin
  board[s][e].valid := false;
  undefine board[s][e].index;
  undefine board[s][e].mask;
  undefine board[s][e].owner;
end;

procedure free_fragment(f : fragment_t);
begin
  fragment[f].phase := FREE;
  undefine fragment[f].tile;
  undefine fragment[f].mask;
  undefine fragment[f].entry;
  undefine fragment[f].generation;
end;

-- ----------------------------------------------------------------------------
-- Guards of the unit's own steps
-- ----------------------------------------------------------------------------
-- Slice s takes the oldest skid entry that names it, and only when that entry
-- is at the head of its port.
function oldest_for_slice(f : fragment_t) : boolean;
var
  s : slice_t;
begin
  s := slice_of(fragment[f].tile);
  if BUG_AGE_HEADS_ONLY then
    return forall q : port_t do
      skid[q].count = 0
      | skid[q].slot[0] = f
      | slice_of(fragment[skid[q].slot[0]].tile) != s
      | !older(skid[q].slot[0], f)
    end;
  end;
  return forall g : fragment_t do
    fragment[g].phase != SKID
    | slice_of(fragment[g].tile) != s
    | !older(g, f)
  end;
end;

function can_grant(p : port_t) : boolean;
begin
  return skid[p].count > 0
       & input[slice_of(fragment[skid[p].slot[0]].tile)].count < INPUT_DEPTH
       & oldest_for_slice(skid[p].slot[0]);
end;

function held(s : slice_t; f : fragment_t) : boolean;
begin
  return exists e : entry_t do
    board[s][e].valid
    & board[s][e].index = index_of(fragment[f].tile)
    & common(board[s][e].mask, fragment[f].mask)
  end;
end;

function bank_full(s : slice_t) : boolean;
begin
  return forall e : entry_t do board[s][e].valid end;
end;

function can_allocate(s : slice_t) : boolean;
begin
  return input[s].count > 0
       & testing[s].count + queued[s].count < OUTPUT_SPACE
       & !bank_full(s)
       & !held(s, input[s].slot[0]);
end;

function can_test(s : slice_t) : boolean;
begin
  return testing[s].count > 0;
end;

function can_send(s : slice_t) : boolean;
begin
  return queued[s].count > 0;
end;

function unit_can_step() : boolean;
begin
  return (exists p : port_t do can_grant(p) end)
       | (exists s : slice_t do can_allocate(s) | can_test(s) | can_send(s) end)
       | (exists f : fragment_t do
            fragment[f].phase = OUTPUT | fragment[f].phase = DEPTH
          end);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for f : fragment_t do
    free_fragment(f);
  end;
  for p : port_t do
    skid[p].count := 0;
    undefine skid[p].slot;
  end;
  for s : slice_t do
    input[s].count := 0;
    undefine input[s].slot;
    testing[s].count := 0;
    undefine testing[s].slot;
    queued[s].count := 0;
    undefine queued[s].slot;
    for e : entry_t do
      board[s][e].generation := 0;
      release(s, e);
    end;
  end;
  age.count := 0;
  undefine age.slot;
end;

-- ----------------------------------------------------------------------------
-- Raster ports
-- ----------------------------------------------------------------------------
ruleset p : port_t; t : tile_t; c : coverage_t; f : fragment_t do
  rule "raster port accepts"
    fragment[f].phase = FREE & skid[p].count < SKID_DEPTH
  ==>
  begin
    fragment[f].phase := SKID;
    fragment[f].tile := t;
    for px : pixel_t do
      fragment[f].mask[px] := (c >> px) % 2 = 1;
    end;
    push(skid[p], f);
    push(age, f);
  end;
end;

-- ----------------------------------------------------------------------------
-- Input crossbar
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "input crossbar grants"
    can_grant(p)
  ==>
  var
    f : fragment_t;
    s : slice_t;
  begin
    f := skid[p].slot[0];
    s := slice_of(fragment[f].tile);
    if fragment[f].phase != SKID then
      error "crossbar grants a fragment that is not in a skid buffer";
    end;
    if input[s].count >= INPUT_DEPTH then
      error "slice receives a fragment without a credit";
    end;

    -- per slice, arrival order is acceptance order
    assert forall g : fragment_t do
      fragment[g].phase != SKID
      | g = f
      | slice_of(fragment[g].tile) != s
      | !older(g, f)
    end "slice receives a fragment ahead of an older one";

    remove(skid[p], f);
    push(input[s], f);
    fragment[f].phase := INPUT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------
ruleset s : slice_t do
  rule "slice allocates"
    can_allocate(s)
  ==>
  var
    f     : fragment_t;
    e     : entry_t;
    found : boolean;
  begin
    f := input[s].slot[0];
    if fragment[f].phase != INPUT then
      error "slice allocates a fragment that it has not received";
    end;

    -- lowest free entry
    found := false;
    for i : entry_t do
      if !found & !board[s][i].valid then
        e := i;
        found := true;
      end;
    end;

    board[s][e].valid := true;
    board[s][e].index := index_of(fragment[f].tile);
    board[s][e].mask := fragment[f].mask;
    board[s][e].generation := (board[s][e].generation + 1) % GENERATIONS;
    board[s][e].owner := f;

    fragment[f].entry := e;
    fragment[f].generation := board[s][e].generation;
    fragment[f].phase := TESTING;
    remove(input[s], f);
    push(testing[s], f);
  end;
end;

-- Zero coverage always culls, and its entry is released like any cull.
ruleset s : slice_t; cull : boolean do
  rule "slice tests"
    can_test(s) & (cull | !empty(fragment[testing[s].slot[0]].mask))
  ==>
  var
    f : fragment_t;
    e : entry_t;
  begin
    f := testing[s].slot[0];
    e := fragment[f].entry;
    if fragment[f].phase != TESTING | !board[s][e].valid | board[s][e].owner != f then
      error "slice tests a fragment that owns no entry";
    end;
    assert !older_overlap_pending(f) "pixel tested ahead of an older fragment";

    remove(testing[s], f);
    if cull then
      release(s, e);
      remove(age, f);
      free_fragment(f);
    else
      push(queued[s], f);
      fragment[f].phase := QUEUED;
    end;
  end;
end;

ruleset s : slice_t do
  rule "slice sends to the depth stage"
    can_send(s)
  ==>
  var
    f : fragment_t;
    e : entry_t;
  begin
    f := queued[s].slot[0];
    e := fragment[f].entry;
    if fragment[f].phase != QUEUED | !board[s][e].valid | board[s][e].owner != f then
      error "slice sends a fragment that owns no entry";
    end;
    remove(queued[s], f);
    fragment[f].phase := OUTPUT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Depth stage and retire ports
-- ----------------------------------------------------------------------------
-- The merge crossbar, the landing buffers and the depth ports may deliver
-- fragments in any order, and the depth stage retires them in any order. A
-- retire is taken by the slice as it is sent, since the entry stays valid
-- while the retire travels and nothing else can use it.
ruleset f : fragment_t do
  rule "depth stage receives"
    fragment[f].phase = OUTPUT
  ==>
  begin
    assert !older_overlap_pending(f) "pixel reaches the depth stage out of order";
    if exists g : fragment_t do
         g != f & fragment[g].phase = DEPTH & tag_of(g) = tag_of(f)
       end then
      error "depth stage receives a tag that it already holds";
    end;
    remove(age, f);
    fragment[f].phase := DEPTH;
  end;

  rule "depth stage retires"
    fragment[f].phase = DEPTH
  ==>
  var
    s   : slice_t;
    tag : tag_r;
  begin
    s := slice_of(fragment[f].tile);
    tag := tag_of(f);
    if !retire_matches(s, tag) then
      error "retire of a received fragment counted as an error";
    end;
    if board[s][tag.entry].owner != f then
      error "retire releases another fragment's entry";
    end;
    release(s, tag.entry);
    free_fragment(f);
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
invariant "no two owned fragments share a pixel"
  forall f : fragment_t do
    forall g : fragment_t do
      f = g | !owns(f) | !owns(g) | !overlap(f, g)
    end
  end;

invariant "every owned fragment holds its own entry"
  forall f : fragment_t do
    !owns(f)
    | (board[slice_of(fragment[f].tile)][fragment[f].entry].valid
       & board[slice_of(fragment[f].tile)][fragment[f].entry].owner = f)
  end;

invariant "every valid entry has an owner in flight"
  forall s : slice_t do
    forall e : entry_t do
      !board[s][e].valid | owns(board[s][e].owner)
    end
  end;

-- A retire whose tag names no fragment in flight (a free entry, an older
-- generation, another slice or index, an entry past the bank) must take the
-- error path in every state. Such a retire changes no state, so checking every
-- one of them here equals delivering it at any time.
function forged_ignored(s : slice_t; ts : slice_t; te : tag_entry_t;
                        tg : generation_t; ti : tag_index_t) : boolean;
var
  tag : tag_r;
begin
  tag.slice := ts;
  tag.entry := te;
  tag.generation := tg;
  tag.index := ti;
  return !retire_matches(s, tag) | tag_live(s, tag);
end;

invariant "every forged retire is counted and ignored"
  forall s : slice_t do
    forall ts : slice_t do
      forall te : tag_entry_t do
        forall tg : generation_t do
          forall ti : tag_index_t do
            forged_ignored(s, ts, te, tg, ti)
          end
        end
      end
    end
  end;

-- Every step of the unit moves one fragment forward, so a state in which
-- fragments remain and no step is enabled is the only way not to drain.
invariant "a fragment in flight can always move"
  (forall f : fragment_t do fragment[f].phase = FREE end) | unit_can_step();
