-- ============================================================================
-- pipeline.m      request pipeline, tracker and queues by cycle
-- ============================================================================

-- Every block belongs to its own pair, and all share the single way of one
-- bank set, so every fill evicts the resident block. One rule firing is one
-- clock edge. Versions count updates modulo VERSIONS.

const
  BLOCKS         : 2;
  ENTRIES        : 2;
  REPLAY_SLOTS   : 2;
  WQ_ROWS        : 2;
  QUEUE_SLOTS    : 2;
  VERSIONS       : 4;
  WAIT_LIMIT     : 2;
  REQUESTS       : 4;

type
  block_t        : 0..BLOCKS-1;
  entry_t        : 0..ENTRIES-1;
  ver_t          : 0..VERSIONS-1;
  op_t           : enum { LOOKUP, UPDATE };
  phase_t        : enum { FETCHING, ARRIVED, TAGREAD, TAGGED, WRITTEN };
  rslot_t        : 0..REPLAY_SLOTS-1;
  rcount_t       : 0..REPLAY_SLOTS;
  wslot_t        : 0..WQ_ROWS-1;
  wcount_t       : 0..WQ_ROWS;
  qslot_t        : 0..QUEUE_SLOTS-1;
  qcount_t       : 0..QUEUE_SLOTS;
  wait_t         : 0..WAIT_LIMIT;
  input_t        : 0..REQUESTS;

  stage_r : record
    valid        : boolean;
    block        : block_t;
    op           : op_t;
    replay       : boolean;
    entry        : entry_t;
    expect       : ver_t;
    hit          : boolean;
    data         : ver_t;
  end;

  entry_r : record
    active       : boolean;
    block        : block_t;
    phase        : phase_t;
    data         : ver_t;
  end;

  waiter_r : record
    entry        : entry_t;
    block        : block_t;
    op           : op_t;
    expect       : ver_t;
  end;

  row_r : record
    block        : block_t;
    data         : ver_t;
  end;

var
  ready          : boolean;
  reserved       : stage_r;
  s1             : stage_r;
  s2             : stage_r;
  s3             : stage_r;
  s4             : stage_r;
  tag_valid      : boolean;
  tag_block      : block_t;
  row            : ver_t;
  tracker        : array [entry_t] of entry_r;
  replay         : array [rslot_t] of waiter_r;
  replay_count   : rcount_t;
  wq             : array [wslot_t] of row_r;
  wq_count       : wcount_t;
  queue          : array [qslot_t] of block_t;
  queue_count    : qcount_t;
  pick_valid     : boolean;
  pick           : block_t;
  drain_valid    : boolean;
  drain_reg      : row_r;
  dram           : array [block_t] of ver_t;
  issued         : array [block_t] of ver_t;
  slot_wait      : wait_t;
  hold_wait      : wait_t;
  guard          : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_ver(v : ver_t) : ver_t;
begin
  return (v + 1) % VERSIONS;
end;

procedure empty(var s : stage_r);
begin
  undefine s;
  s.valid := false;
end;

function queued(b : block_t) : boolean;
begin
  for i : qslot_t do
    if i < queue_count & queue[i] = b then return true; end;
  end;
  return false;
end;

function waiting_on(e : entry_t) : boolean;
begin
  for i : rslot_t do
    if i < replay_count & replay[i].entry = e then return true; end;
  end;
  return false;
end;

function replaying(e : entry_t) : boolean;
begin
  return (reserved.valid & reserved.entry = e)
       | (s1.valid & s1.replay & s1.entry = e)
       | (s2.valid & s2.replay & s2.entry = e);
end;

-- ENTRIES stands for none
function match(b : block_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if tracker[e].active & tracker[e].block = b then return e; end;
  end;
  return ENTRIES;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !tracker[e].active then n := n + 1; end;
  end;
  return n;
end;

function update_in(s : stage_r; b : block_t) : boolean;
begin
  return s.valid & s.op = UPDATE & s.block = b;
end;

-- Updates between S2 and their row write
function writing(b : block_t) : boolean;
begin
  if update_in(s2, b) | update_in(s3, b) | update_in(s4, b) then return true; end;
  for i : wslot_t do
    if i < wq_count & wq[i].block = b then return true; end;
  end;
  return false;
end;

-- Rule 5 and the filled-half hold
function held(b : block_t) : boolean;
var e : 0..ENTRIES;
begin
  e := match(b);
  return queued(b)
       | (pick_valid & pick = b)
       | (drain_valid & drain_reg.block = b)
       | writing(b)
       | (e < ENTRIES & (waiting_on(e) | replaying(e)));
end;

function victim_held() : boolean;
begin
  return tag_valid & held(tag_block);
end;

function update_pending(b : block_t) : boolean;
begin
  if writing(b) | update_in(reserved, b) | update_in(s1, b) then return true; end;
  for i : rslot_t do
    if i < replay_count & replay[i].block = b & replay[i].op = UPDATE then return true; end;
  end;
  return false;
end;

-- Rows reserved for updates from acceptance to their SRAM write
function updates_reserved() : 0..8;
var n : 0..8;
begin
  n := wq_count;
  if reserved.valid & reserved.op = UPDATE then n := n + 1; end;
  if s1.valid & s1.op = UPDATE then n := n + 1; end;
  if s2.valid & s2.op = UPDATE then n := n + 1; end;
  if s3.valid & s3.op = UPDATE then n := n + 1; end;
  if s4.valid & s4.op = UPDATE then n := n + 1; end;
  for i : rslot_t do
    if i < replay_count & replay[i].op = UPDATE then n := n + 1; end;
  end;
  return n;
end;

procedure join(e : entry_t; s : stage_r);
begin
  assert replay_count < REPLAY_SLOTS "replay list overflow";
  replay[replay_count].entry := e;
  replay[replay_count].block := s.block;
  replay[replay_count].op := s.op;
  replay[replay_count].expect := s.expect;
  replay_count := replay_count + 1;
end;

procedure enqueue(b : block_t);
begin
  if !queued(b) then
    assert queue_count < QUEUE_SLOTS "coalescer overflow";
    queue[queue_count] := b;
    queue_count := queue_count + 1;
  end;
end;

procedure dequeue(b : block_t);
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

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Inputs: request (0 none, else block and op), fill for an entry (ENTRIES
-- none) and a drain event (timer expiry, or a credit for the drain register).
ruleset request : input_t; fill : 0..ENTRIES; drain_event : boolean do
  rule "clock"
    (request = 0 | ready)
    & (fill = ENTRIES | (tracker[fill].active & tracker[fill].phase = FETCHING))
    & (!drain_event | drain_valid | (queue_count > 0 & !pick_valid))
  ==>
  var next1        : stage_r;
      next2        : stage_r;
      next3        : stage_r;
      next4        : stage_r;
      e            : 0..ENTRIES;
      v            : ver_t;
      data_busy    : boolean;
      proceed      : boolean;
      installing   : 0..ENTRIES;
      tag_busy     : boolean;
      waiting_fill : boolean;
      drain_blocked: boolean;
      next_bubble  : boolean;
      pending      : 0..3;
  begin
    empty(next1);
    empty(next2);
    empty(next3);
    empty(next4);

    -- S3: bypass from S4, else the newest write queue row
    if s3.valid then
      next4 := s3;
      v := s3.data;
      for i : wslot_t do
        if i < wq_count & wq[i].block = s3.block then v := wq[i].data; end;
      end;
      if update_in(s4, s3.block) then v := next_ver(s4.data); end;
      assert v = s3.expect "request sees a version out of acceptance order";
      next4.data := v;
    end;

    -- S4: update row into the write queue, block into the coalescer
    if s4.valid & s4.op = UPDATE then
      enqueue(s4.block);
      assert wq_count < WQ_ROWS "write queue overflow";
      wq[wq_count].block := s4.block;
      wq[wq_count].data := next_ver(s4.data);
      wq_count := wq_count + 1;
    end;

    -- S2: block-tag compare, tracker match and allocation
    proceed := false;
    if s2.valid then
      e := match(s2.block);
      if s2.replay & e = s2.entry then e := ENTRIES; end;
      if e < ENTRIES then
        join(e, s2);
      elsif s2.hit then
        proceed := true;
        next3 := s2;
        next3.data := row;
        undefine next3.hit;
      else
        assert !s2.replay "replayed request misses";
        assert match(s2.block) = ENTRIES "second tracker entry for a block";
        e := ENTRIES;
        for f : entry_t do
          if !tracker[f].active & e = ENTRIES then e := f; end;
        end;
        assert e < ENTRIES "tracker overflow";
        tracker[e].active := true;
        tracker[e].block := s2.block;
        tracker[e].phase := FETCHING;
        undefine tracker[e].data;
        join(e, s2);
      end;
    end;

    -- S1: block-tag read
    if s1.valid then
      next2 := s1;
      next2.hit := tag_valid & tag_block = s1.block;
    end;

    -- Accept a request or issue the reserved replay
    if reserved.valid then
      next1 := reserved;
    elsif request > 0 then
      next1.valid := true;
      next1.block := (request - 1) / 2;
      if (request - 1) % 2 = 0 then next1.op := LOOKUP; else next1.op := UPDATE; end;
      next1.replay := false;
      next1.expect := issued[next1.block];
      if next1.op = UPDATE then
        issued[next1.block] := next_ver(issued[next1.block]);
      end;
    end;

    -- Fill arrival
    if fill < ENTRIES then
      tracker[fill].phase := ARRIVED;
      tracker[fill].data := dram[tracker[fill].block];
    end;

    -- Data SRAM: fill rows, then the write queue, then a drain read
    data_busy := proceed;
    for f : entry_t do
      if tracker[f].active & tracker[f].phase = TAGGED then
        assert !data_busy "fill row write meets a request read";
        row := tracker[f].data;
        tracker[f].phase := WRITTEN;
        undefine tracker[f].data;
        data_busy := true;
      end;
    end;
    if !data_busy & wq_count > 0 then
      assert tag_valid & tag_block = wq[0].block "write queue row for an evicted block";
      row := wq[0].data;
      for i : wslot_t do
        if i + 1 < wq_count then wq[i] := wq[i + 1]; end;
      end;
      wq_count := wq_count - 1;
      undefine wq[wq_count];
      data_busy := true;
    end;
    drain_blocked := false;
    if pick_valid & !drain_valid then
      if update_in(s2, pick) | writing(pick) then
        drain_blocked := true;
      elsif !data_busy then
        assert tag_valid & tag_block = pick "drain reads an evicted block";
        drain_valid := true;
        drain_reg.block := pick;
        drain_reg.data := row;
        dequeue(pick);
        pick_valid := false;
        undefine pick;
        data_busy := true;
      end;
    end;

    -- Block-tag SRAM: an install reads the row, then writes it, each in a
    -- cycle that S1 leaves free. The holds are checked again at the write
    -- because an update can hit the victim between the two.
    installing := ENTRIES;
    tag_busy := false;
    waiting_fill := false;
    for f : entry_t do
      if tracker[f].active & tracker[f].phase = TAGREAD & !tag_busy then
        if victim_held() | s1.valid then
          waiting_fill := true;
        else
          installing := f;
          tag_busy := true;
        end;
      end;
    end;
    for f : entry_t do
      if tracker[f].active & tracker[f].phase = ARRIVED & fill != f & !tag_busy then
        if victim_held() | s1.valid then
          waiting_fill := true;
        else
          tracker[f].phase := TAGREAD;
          tag_busy := true;
        end;
      end;
    end;
    if installing < ENTRIES then
      if tag_valid then
        assert dram[tag_block] = row "evicted block is newer than DRAM";
      end;
      tag_valid := true;
      tag_block := tracker[installing].block;
      tracker[installing].phase := TAGGED;
    end;

    -- Drain event: credit for the drain register, else a timer expiry
    if drain_event then
      if drain_valid then
        dram[drain_reg.block] := drain_reg.data;
        drain_valid := false;
        undefine drain_reg;
      else
        pick_valid := true;
        pick := queue[0];
      end;
    end;

    -- A held fill asks for the drain of its victim at once.
    if victim_held() & !pick_valid & queued(tag_block)
       & exists f : entry_t do tracker[f].active & (tracker[f].phase = ARRIVED | tracker[f].phase = TAGREAD) endexists then
      pick_valid := true;
      pick := tag_block;
    end;

    s1 := next1;
    s2 := next2;
    s3 := next3;
    s4 := next4;

    -- Retire entries whose waiters have all left S2
    for f : entry_t do
      if tracker[f].active & tracker[f].phase = WRITTEN & !waiting_on(f) & !replaying(f) then
        undefine tracker[f];
        tracker[f].active := false;
      end;
    end;

    -- Sixteen-cycle bubble and rule 6, scaled to WAIT_LIMIT
    next_bubble := false;
    if waiting_fill & !victim_held() then
      if slot_wait + 1 = WAIT_LIMIT then
        next_bubble := true;
        slot_wait := 0;
      else
        slot_wait := slot_wait + 1;
      end;
    else
      slot_wait := 0;
    end;
    if (waiting_fill & victim_held()) | drain_blocked then
      if hold_wait + 1 = WAIT_LIMIT then guard := true; else hold_wait := hold_wait + 1; end;
    else
      hold_wait := 0;
      guard := false;
    end;

    -- Reserve the next cycle for the oldest replay whose half is written
    empty(reserved);
    if !next_bubble then
      for i : rslot_t do
        if !reserved.valid & i < replay_count
           & tracker[replay[i].entry].phase = WRITTEN then
          reserved.valid := true;
          reserved.block := replay[i].block;
          reserved.op := replay[i].op;
          reserved.replay := true;
          reserved.entry := replay[i].entry;
          reserved.expect := replay[i].expect;
          for j : rslot_t do
            if j >= i & j + 1 < replay_count then replay[j] := replay[j + 1]; end;
          end;
          replay_count := replay_count - 1;
          undefine replay[replay_count];
        end;
      end;
    end;

    -- req_ready for the next cycle
    pending := 1;
    if s1.valid then pending := pending + 1; end;
    if s2.valid then pending := pending + 1; end;
    ready := !next_bubble & !reserved.valid & !guard
           & free_entries() >= pending
           & REPLAY_SLOTS - replay_count >= pending
           & updates_reserved() + 1 <= WQ_ROWS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  ready := true;
  empty(reserved);
  empty(s1);
  empty(s2);
  empty(s3);
  empty(s4);
  tag_valid := false;
  undefine tag_block;
  undefine row;
  for e : entry_t do
    undefine tracker[e];
    tracker[e].active := false;
  end;
  undefine replay;
  replay_count := 0;
  undefine wq;
  wq_count := 0;
  undefine queue;
  queue_count := 0;
  pick_valid := false;
  undefine pick;
  drain_valid := false;
  undefine drain_reg;
  for b : block_t do
    dram[b] := 0;
    issued[b] := 0;
  end;
  slot_wait := 0;
  hold_wait := 0;
  guard := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one tracker entry per block"
  forall e : entry_t do forall f : entry_t do
    (e != f & tracker[e].active & tracker[f].active) -> tracker[e].block != tracker[f].block
  endforall endforall;

invariant "resident block is newest or queued for its drain"
  tag_valid & !update_pending(tag_block) & !queued(tag_block) & !(pick_valid & pick = tag_block)
  & !(drain_valid & drain_reg.block = tag_block)
  & !exists f : entry_t do tracker[f].active & tracker[f].phase = TAGGED endexists
    -> dram[tag_block] = row;

liveness "every accepted request is answered"
  !s1.valid & !s2.valid & !s3.valid & !s4.valid & !reserved.valid & replay_count = 0;
