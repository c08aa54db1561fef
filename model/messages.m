-- ============================================================================
-- messages.m      fill, drain and replay messages at one bank set
-- ============================================================================

-- Two pairs share one bank set. Bank h holds the half-h block of a pair in
-- its single way, so every fill into an occupied bank needs a victim.

const
  PAIRS          : 2;
  ENTRIES        : 2;
  REPLAY_SLOTS   : 2;
  QUEUE_SLOTS    : 2;
  FETCH_SLOTS    : 2;
  DRAIN_SLOTS    : 1;
  AGE_LIMIT      : 1;
  WAIT_LIMIT     : 6;

type
  pair_t         : 0..PAIRS-1;
  half_t         : 0..1;
  block_t        : 0..2*PAIRS-1;
  entry_t        : 0..ENTRIES-1;
  age_t          : 0..AGE_LIMIT;
  op_t           : enum { LOOKUP, UPDATE };
  half_state_t   : enum { PRESENT, PENDING, ARRIVED, WRITTEN, DROPPED };
  rslot_t        : 0..REPLAY_SLOTS-1;
  rcount_t       : 0..REPLAY_SLOTS;
  qslot_t        : 0..QUEUE_SLOTS-1;
  qcount_t       : 0..QUEUE_SLOTS;
  fslot_t        : 0..FETCH_SLOTS-1;
  fcount_t       : 0..FETCH_SLOTS;
  dslot_t        : 0..DRAIN_SLOTS-1;
  dcount_t       : 0..DRAIN_SLOTS;
  wcount_t       : 0..WAIT_LIMIT;

  -- Age counts the updates a copy is behind the newest value (0 is newest).
  way_r : record
    valid        : boolean;
    pair         : pair_t;
    age          : age_t;
    writing      : boolean;
  end;

  entry_r : record
    active       : boolean;
    pair         : pair_t;
    half         : array [half_t] of half_state_t;
    returned     : array [half_t] of boolean;
    data         : array [half_t] of age_t;
    fetched      : boolean;
  end;

  waiter_r : record
    entry        : entry_t;
    block        : block_t;
    op           : op_t;
    rank         : rcount_t;
    late         : boolean;
  end;

  fetch_r : record
    used         : boolean;
    entry        : entry_t;
    pair         : pair_t;
    barrier      : dcount_t;
    sent         : array [half_t] of boolean;
  end;

  drain_r : record
    block        : block_t;
    age          : age_t;
  end;

var
  way            : array [half_t] of way_r;
  dram           : array [block_t] of age_t;
  tracker        : array [entry_t] of entry_r;
  replay         : array [rslot_t] of waiter_r;
  replay_count   : rcount_t;
  queue          : array [qslot_t] of block_t;
  queue_count    : qcount_t;
  pick_valid     : boolean;
  pick           : block_t;
  drain_valid    : boolean;
  drain_reg      : drain_r;
  link           : array [dslot_t] of drain_r;
  link_count     : dcount_t;
  sched          : array [fslot_t] of fetch_r;
  guard          : boolean;
  wait_count     : wcount_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function block_of(p : pair_t; h : half_t) : block_t;
begin
  return p * 2 + h;
end;

function pair_of(b : block_t) : pair_t;
begin
  return b / 2;
end;

function half_of(b : block_t) : half_t;
begin
  return b % 2;
end;

function older(a : age_t) : age_t;
begin
  if a < AGE_LIMIT then return a + 1; end;
  return a;
end;

function resident(b : block_t) : boolean;
begin
  return way[half_of(b)].valid & way[half_of(b)].pair = pair_of(b);
end;

function queued(b : block_t) : boolean;
begin
  for i : qslot_t do
    if i < queue_count & queue[i] = b then return true; end;
  end;
  return false;
end;

function waiters(b : block_t) : rcount_t;
var n : rcount_t;
begin
  n := 0;
  for i : rslot_t do
    if i < replay_count & replay[i].block = b then n := n + 1; end;
  end;
  return n;
end;

function active_waiters(e : entry_t) : rcount_t;
var n : rcount_t;
begin
  n := 0;
  for i : rslot_t do
    if i < replay_count & replay[i].entry = e & !replay[i].late then n := n + 1; end;
  end;
  return n;
end;

function entry_waiters(e : entry_t) : rcount_t;
var n : rcount_t;
begin
  n := 0;
  for i : rslot_t do
    if i < replay_count & replay[i].entry = e then n := n + 1; end;
  end;
  return n;
end;

-- ENTRIES stands for no match
function match(p : pair_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if tracker[e].active & tracker[e].pair = p then return e; end;
  end;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if !tracker[e].active then return e; end;
  end;
  return ENTRIES;
end;

-- Every wanted half is settled and only late waiters remain.
function quiescent(e : entry_t) : boolean;
begin
  return tracker[e].returned[0] & tracker[e].returned[1]
       & tracker[e].half[0] != PENDING & tracker[e].half[0] != ARRIVED
       & tracker[e].half[1] != PENDING & tracker[e].half[1] != ARRIVED
       & active_waiters(e) = 0;
end;

function fetches_held() : fcount_t;
var n : fcount_t;
begin
  n := 0;
  for s : fslot_t do
    if sched[s].used then n := n + 1; end;
  end;
  return n;
end;

-- Rule 5 and the filled-half hold
function held(b : block_t) : boolean;
begin
  return queued(b)
       | way[half_of(b)].writing
       | (drain_valid & drain_reg.block = b)
       | waiters(b) > 0;
end;

function held_fill() : boolean;
var b : block_t;
begin
  for e : entry_t do
    for h : half_t do
      if tracker[e].active & tracker[e].half[h] = ARRIVED then
        b := block_of(tracker[e].pair, h);
        if waiters(b) > 0 & way[h].valid & held(block_of(way[h].pair, h)) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function starving() : boolean;
begin
  return held_fill() | (pick_valid & way[half_of(pick)].writing);
end;

-- ----------------------------------------------------------------------------
-- Data movement
-- ----------------------------------------------------------------------------

-- Every copy other than the pending write falls one update behind.
procedure age_copies(b : block_t);
begin
  dram[b] := older(dram[b]);
  if drain_valid & drain_reg.block = b then
    drain_reg.age := older(drain_reg.age);
  end;
  for i : dslot_t do
    if i < link_count & link[i].block = b then
      link[i].age := older(link[i].age);
    end;
  end;
  for e : entry_t do
    if tracker[e].active & tracker[e].pair = pair_of(b)
       & tracker[e].half[half_of(b)] = ARRIVED then
      tracker[e].data[half_of(b)] := older(tracker[e].data[half_of(b)]);
    end;
  end;
  way[half_of(b)].age := older(way[half_of(b)].age);
end;

procedure enqueue(b : block_t);
begin
  if !queued(b) then
    assert queue_count < QUEUE_SLOTS "coalescer overflow";
    queue[queue_count] := b;
    queue_count := queue_count + 1;
  end;
end;

procedure take_effect(b : block_t; o : op_t; r : rcount_t);
begin
  assert r = 0 "request passes an earlier request to its block";
  assert resident(b) "request takes effect on a block that is not on chip";
  if o = LOOKUP then
    assert way[half_of(b)].writing | way[half_of(b)].age = 0 "lookup reads a stale copy";
  else
    age_copies(b);
    way[half_of(b)].writing := true;
    enqueue(b);
  end;
  for i : rslot_t do
    if i < replay_count & replay[i].block = b & replay[i].rank > 0 then
      replay[i].rank := replay[i].rank - 1;
    end;
  end;
end;

procedure join(e : entry_t; b : block_t; o : op_t; r : rcount_t; l : boolean);
begin
  assert replay_count < REPLAY_SLOTS "replay queue overflow";
  replay[replay_count].entry := e;
  replay[replay_count].block := b;
  replay[replay_count].op := o;
  replay[replay_count].rank := r;
  replay[replay_count].late := l;
  replay_count := replay_count + 1;
end;

procedure remove_waiter(i : rslot_t);
begin
  for j : rslot_t do
    if j >= i & j + 1 < replay_count then
      replay[j] := replay[j + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure remove_queued(b : block_t);
var k : qcount_t;
begin
  k := 0;
  for i : qslot_t do
    if i < queue_count & queue[i] != b then
      queue[k] := queue[i];
      k := k + 1;
    end;
  end;
  queue_count := k;
  for i : qslot_t do
    if i >= queue_count then undefine queue[i]; end;
  end;
end;

procedure arm(e : entry_t; p : pair_t);
begin
  tracker[e].active := true;
  tracker[e].pair := p;
  tracker[e].fetched := false;
  for h : half_t do
    if resident(block_of(p, h)) then
      tracker[e].half[h] := PRESENT;
    else
      tracker[e].half[h] := PENDING;
    end;
    tracker[e].returned[h] := false;
    undefine tracker[e].data[h];
  end;
end;

procedure count_wait();
begin
  if starving() then
    assert wait_count < WAIT_LIMIT "held fill or drain starved";
    wait_count := wait_count + 1;
  else
    wait_count := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rule conditions
-- ----------------------------------------------------------------------------

function can_replay(i : rslot_t) : boolean;
begin
  return i < replay_count
       & !exists j : rslot_t do j < i & replay[j].block = replay[i].block endexists
       & (replay[i].late -> quiescent(replay[i].entry))
       & (!replay[i].late -> tracker[replay[i].entry].half[half_of(replay[i].block)] = WRITTEN);
end;

function can_fetch(e : entry_t) : boolean;
begin
  return tracker[e].active & !tracker[e].fetched & fetches_held() < FETCH_SLOTS
       & !(drain_valid & pair_of(drain_reg.block) = tracker[e].pair);
end;

function can_retire(e : entry_t) : boolean;
begin
  return tracker[e].active & quiescent(e) & entry_waiters(e) = 0;
end;

-- A held half with waiters stays in the pair buffer. One that nobody waits
-- for is dropped.
function can_install(e : entry_t; h : half_t) : boolean;
begin
  return tracker[e].active & tracker[e].half[h] = ARRIVED
       & (!way[h].valid
          | !held(block_of(way[h].pair, h))
          | waiters(block_of(tracker[e].pair, h)) = 0);
end;

function can_read_drain() : boolean;
begin
  return pick_valid & !drain_valid & !way[half_of(pick)].writing;
end;

function can_fill(s : fslot_t; h : half_t) : boolean;
begin
  return sched[s].used & !sched[s].sent[h] & sched[s].barrier = 0;
end;

-- Some step other than a new request can fire.
function internal_step() : boolean;
begin
  return (exists i : rslot_t do can_replay(i) endexists)
       | (exists h : half_t do way[h].writing endexists)
       | (exists e : entry_t do can_fetch(e) | can_retire(e) endexists)
       | (exists e : entry_t do exists h : half_t do can_install(e, h) endexists endexists)
       | (!pick_valid & queue_count > 0)
       | can_read_drain()
       | (drain_valid & link_count < DRAIN_SLOTS)
       | link_count > 0
       | (exists t : fslot_t do exists h : half_t do can_fill(t, h) endexists endexists);
end;

function quiet() : boolean;
begin
  return replay_count = 0 & queue_count = 0 & !pick_valid & !drain_valid & link_count = 0
       & (forall e : entry_t do !tracker[e].active endforall)
       & (forall t : fslot_t do !sched[t].used endforall)
       & (forall h : half_t do !way[h].writing endforall);
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

-- A request is taken only while a tracker entry and a replay slot are free.
ruleset b : block_t; o : op_t do
  rule "request"
    !guard & free_entry() < ENTRIES & replay_count < REPLAY_SLOTS
  ==>
  var e : 0..ENTRIES;
      s : half_state_t;
      r : rcount_t;
  begin
    count_wait();
    if starving() then guard := true; end;

    r := waiters(b);
    e := match(pair_of(b));
    if e < ENTRIES then
      s := tracker[e].half[half_of(b)];
      if s = PENDING | s = ARRIVED | r > 0 | !resident(b) then
        join(e, b, o, r, s != PENDING & s != ARRIVED & !resident(b));
      else
        take_effect(b, o, r);
      end;
    elsif resident(b) then
      take_effect(b, o, r);
    else
      e := free_entry();
      arm(e, pair_of(b));
      join(e, b, o, r, false);
    end;
  end;
end;

-- Replays leave in order per block. A late waiter found its half gone while
-- the entry was busy and restarts the entry's fetch once the entry is quiet.
ruleset i : rslot_t do
  rule "replay"
    can_replay(i)
  ==>
  var e : entry_t;
      b : block_t;
  begin
    count_wait();
    e := replay[i].entry;
    b := replay[i].block;
    if replay[i].late then
      assert !resident(b) "late waiter finds its block on chip";
      arm(e, pair_of(b));
      for j : rslot_t do
        if j < replay_count & replay[j].entry = e
           & tracker[e].half[half_of(replay[j].block)] = PENDING then
          replay[j].late := false;
        end;
      end;
    else
      assert resident(b) "filled half evicted under its waiters";
      take_effect(b, replay[i].op, replay[i].rank);
      remove_waiter(i);
    end;
  end;
end;

ruleset h : half_t do
  rule "row write"
    way[h].writing
  ==>
  begin
    way[h].age := 0;
    way[h].writing := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "fetch"
    can_fetch(e)
  ==>
  var s : 0..FETCH_SLOTS;
  begin
    s := FETCH_SLOTS;
    for k : fslot_t do
      if !sched[k].used & s = FETCH_SLOTS then s := k; end;
    end;
    assert s < FETCH_SLOTS "fetch without a scheduler slot";
    sched[s].used := true;
    sched[s].entry := e;
    sched[s].pair := tracker[e].pair;
    sched[s].barrier := 0;
    for k : dslot_t do
      if k < link_count & pair_of(link[k].block) = tracker[e].pair then
        sched[s].barrier := k + 1;
      end;
    end;
    sched[s].sent[0] := false;
    sched[s].sent[1] := false;
    tracker[e].fetched := true;
  end;

  rule "retire"
    can_retire(e)
  ==>
  begin
    undefine tracker[e];
    tracker[e].active := false;
  end;
end;

ruleset e : entry_t; h : half_t do
  rule "install"
    can_install(e, h)
  ==>
  begin
    if way[h].valid & held(block_of(way[h].pair, h)) then
      tracker[e].half[h] := DROPPED;
    else
      assert !resident(block_of(tracker[e].pair, h)) "block cached twice";
      assert tracker[e].data[h] = 0 "fill installs a stale block";
      way[h].valid := true;
      way[h].pair := tracker[e].pair;
      way[h].age := tracker[e].data[h];
      way[h].writing := false;
      tracker[e].half[h] := WRITTEN;
    end;
    undefine tracker[e].data[h];
  end;
end;

-- ----------------------------------------------------------------------------
-- Coalescer and drain register
-- ----------------------------------------------------------------------------

-- The timer, the watermark, a flush and the immediate drain of rule 5 can
-- each pick any queued block.
ruleset i : qslot_t do
  rule "drain pick"
    !pick_valid & i < queue_count
  ==>
  begin
    pick_valid := true;
    pick := queue[i];
  end;
end;

rule "drain read"
  can_read_drain()
==>
begin
  assert resident(pick) "drain reads a block that is not on chip";
  drain_valid := true;
  drain_reg.block := pick;
  drain_reg.age := way[half_of(pick)].age;
  remove_queued(pick);
  pick_valid := false;
  undefine pick;
end;

rule "drain send"
  drain_valid & link_count < DRAIN_SLOTS
==>
begin
  link[link_count] := drain_reg;
  link_count := link_count + 1;
  drain_valid := false;
  undefine drain_reg;
end;

rule "guard release"
  (guard | wait_count > 0) & !starving()
==>
begin
  guard := false;
  wait_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Scheduler and DRAM
-- ----------------------------------------------------------------------------

rule "DRAM write"
  link_count > 0
==>
begin
  dram[link[0].block] := link[0].age;
  for k : dslot_t do
    if k + 1 < link_count then link[k] := link[k + 1]; end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
  for s : fslot_t do
    if sched[s].used & sched[s].barrier > 0 then
      sched[s].barrier := sched[s].barrier - 1;
    end;
  end;
end;

-- A fill is taken into the pair buffer in the cycle it arrives.
ruleset s : fslot_t; h : half_t do
  rule "fill"
    can_fill(s, h)
  ==>
  var e : entry_t;
  begin
    e := sched[s].entry;
    if !tracker[e].active then
      error "fill for an idle entry";
    elsif tracker[e].returned[h] then
      error "fill for a half already returned";
    elsif tracker[e].pair != sched[s].pair then
      error "fill for an entry that now holds another pair";
    end;
    tracker[e].returned[h] := true;
    if tracker[e].half[h] = PENDING then
      tracker[e].half[h] := ARRIVED;
      tracker[e].data[h] := dram[block_of(sched[s].pair, h)];
    end;

    sched[s].sent[h] := true;
    if sched[s].sent[0] & sched[s].sent[1] then
      undefine sched[s];
      sched[s].used := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for h : half_t do
    undefine way[h];
    way[h].valid := false;
    way[h].writing := false;
  end;
  for b : block_t do
    dram[b] := 0;
  end;
  for e : entry_t do
    undefine tracker[e];
    tracker[e].active := false;
  end;
  undefine replay;
  replay_count := 0;
  undefine queue;
  queue_count := 0;
  pick_valid := false;
  undefine pick;
  drain_valid := false;
  undefine drain_reg;
  undefine link;
  link_count := 0;
  for s : fslot_t do
    undefine sched[s];
    sched[s].used := false;
  end;
  guard := false;
  wait_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one tracker entry per pair"
  forall e : entry_t do forall f : entry_t do
    (e != f & tracker[e].active & tracker[f].active) -> tracker[e].pair != tracker[f].pair
  endforall endforall;

invariant "wanted half is not on chip"
  forall e : entry_t do forall h : half_t do
    (tracker[e].active & (tracker[e].half[h] = PENDING | tracker[e].half[h] = ARRIVED))
      -> !resident(block_of(tracker[e].pair, h))
  endforall endforall;

invariant "cached copy is the newest"
  forall h : half_t do
    (way[h].valid & !way[h].writing) -> way[h].age = 0
  endforall;

-- The newest value of every block is in DRAM, on its way there, or on chip
-- and queued for a drain.
invariant "no lost update"
  forall b : block_t do
    dram[b] = 0
    | (drain_valid & drain_reg.block = b & drain_reg.age = 0)
    | (exists k : dslot_t do k < link_count & link[k].block = b & link[k].age = 0 endexists)
    | (resident(b) & queued(b))
  endforall;

invariant "waiters belong to active entries"
  forall i : rslot_t do
    i < replay_count -> (tracker[replay[i].entry].active
                         & tracker[replay[i].entry].pair = pair_of(replay[i].block))
  endforall;

-- Stopping traffic must always lead to the quiet state, where DRAM holds
-- every update.
invariant "no deadlock when traffic stops"
  quiet() | internal_step();

invariant "quiet state has every update in DRAM"
  quiet() -> forall b : block_t do dram[b] = 0 endforall;
