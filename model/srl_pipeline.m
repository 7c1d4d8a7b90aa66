-- ============================================================================
-- srl_pipeline.m : cycle model of the store window, index and load pipeline
-- ============================================================================

const
  ADDRESSES      : 2;
  LOG_ENTRIES    : 4;
  POSITIONS      : 8;
  WINDOW_SLOTS   : 2;
  TAGS           : 2;
  CHECKPOINTS    : 2;
  DATA_IDS       : 10;
  QUEUE          : 6;
  REWIND_DELAY   : 2;
  LOAD_LATENCY   : 4;
  CKPT_INTERVAL  : 2;
  STORE_KINDS    : 3;

  -- stores and rewinds in one run, to bound the state space
  STORE_BUDGET   : 4;

  -- cycles without a drain or an answer before a quiet run fails
  STALL_LIMIT    : 16;
  REWIND_BUDGET  : 1;

  -- one index RAM, address 0 in row 0 and address 1 in row 1
  COMMON_BUCKET  : false;

  -- proposed amendments, false for the rules as written
  SKIP_SAME_EPOCH      : false;
  DROP_UNTIL_VISIBLE   : false;
  RECORD_AFTER_REWIND  : false;
  WINDOW_LIVE_ONLY     : false;
  ENTRY_HOLDS_LAP      : false;
  RECORD_PAST_DRAIN    : false;
  HIGH_AT_REQUEST      : false;

type
  address_t  : 0..ADDRESSES-1;
  position_t : 0..POSITIONS-1;
  row_t      : 0..LOG_ENTRIES-1;
  slot_t     : 0..WINDOW_SLOTS-1;
  lane_t     : 0..1;
  bucket_t   : 0..1;
  tag_t      : 0..TAGS;
  data_t     : 0..DATA_IDS-1;
  count_t    : 0..QUEUE;
  stage_t    : 0..REWIND_DELAY-1;
  age_t      : 0..LOAD_LATENCY;
  kind_t     : 0..STORE_KINDS;
  status_t   : enum { MISS, FORWARD, REPLAY, VERIFY };
  cause_t    : enum { NONE, REWIND, PARTIAL, DISCARDED, PENDING, MISMATCH, CONFLICT };
  index_t    : enum { WAIT, SKIP, WRITTEN, VISIBLE };

  store_t : record
    address : address_t;
    full    : boolean;
    data    : data_t;
  end;

  row_entry_t : record
    written  : boolean;
    position : position_t;
    store    : store_t;
  end;

  slot_entry_t : record
    valid    : boolean;
    position : position_t;
    store    : store_t;
    tag      : tag_t;
    open     : boolean;
    in_log   : boolean;
    index    : index_t;
  end;

  accepted_t : record
    valid    : boolean;
    position : position_t;
    store    : store_t;
    tag      : tag_t;
    open     : boolean;
  end;

  bucket_entry_t : record
    valid    : boolean;
    position : position_t;
  end;

  checkpoint_t : record
    tag      : tag_t;
    position : position_t;
  end;

  rewind_t : record
    valid : boolean;
    tag   : tag_t;
    index : count_t;
  end;

  load_t : record
    valid        : boolean;
    age          : age_t;
    address      : address_t;
    head         : position_t;
    high         : position_t;
    rewound      : boolean;
    bucket       : bucket_entry_t;
    dropped      : bucket_entry_t;
    status       : status_t;
    cause        : cause_t;
    data         : data_t;
    expect_found : boolean;
    expect_full  : boolean;
    expect_data  : data_t;
  end;

var
  -- block, positions rotated so that the head is 0
  log          : array [row_t] of row_entry_t;
  window       : array [slot_t] of slot_entry_t;
  accepted     : array [lane_t] of accepted_t;
  bucket       : array [bucket_t] of bucket_entry_t;
  dropped      : bucket_entry_t;
  dropped_age  : 0..LOAD_LATENCY;
  tail         : position_t;
  high         : position_t;
  checkpoint   : array [0..CHECKPOINTS-1] of checkpoint_t;
  live         : 0..CHECKPOINTS;
  rewind_pipe  : array [stage_t] of rewind_t;
  since_take   : 0..CKPT_INTERVAL;
  ckpt_req     : boolean;
  ret_ready    : boolean;
  load         : load_t;

  -- reorder buffer and load-store unit
  program      : array [0..QUEUE-1] of store_t;
  stores       : count_t;
  rob_live     : 0..CHECKPOINTS;
  rob_index    : array [0..CHECKPOINTS-1] of count_t;
  store_budget  : 0..STORE_BUDGET;
  rewind_budget : 0..REWIND_BUDGET;
  waiting      : boolean;
  quiet        : boolean;
  stall        : 0..STALL_LIMIT;
  wait_address : address_t;

-- ============================================================================
-- Functions
-- ============================================================================

function bucket_of(a: address_t): bucket_t;
begin
  return COMMON_BUCKET ? 0 : a;
end;

function youngest_tag(): tag_t;
begin
  return live = 0 ? TAGS : checkpoint[live - 1].tag;
end;

function tag_live(t: tag_t): boolean;
begin
  for k: 0..CHECKPOINTS-1 do
    if k < live & checkpoint[k].tag = t then
      return true;
    end;
  end;
  return false;
end;

function rewind_pending(): boolean;
begin
  for s: stage_t do
    if rewind_pipe[s].valid then
      return true;
    end;
  end;
  return false;
end;

function committed_end(): position_t;
begin
  return live = 0 ? tail : checkpoint[0].position;
end;

-- distance of a position from a reference position
function distance(p: position_t; base: position_t): position_t;
begin
  return (p + POSITIONS - base) % POSITIONS;
end;

function in_window(p: position_t): boolean;
begin
  for s: slot_t do
    if window[s].valid & window[s].position = p then
      return true;
    end;
  end;
  for l: lane_t do
    if accepted[l].valid & accepted[l].position = p then
      return true;
    end;
  end;
  return false;
end;

function data_used(d: data_t): boolean;
begin
  for k: 0..QUEUE-1 do
    if k < stores & program[k].data = d then
      return true;
    end;
  end;
  for r: row_t do
    if log[r].written & log[r].store.data = d then
      return true;
    end;
  end;
  for s: slot_t do
    if window[s].valid & window[s].store.data = d then
      return true;
    end;
  end;
  for l: lane_t do
    if accepted[l].valid & accepted[l].store.data = d then
      return true;
    end;
  end;
  if load.valid & load.status = FORWARD & load.data = d then
    return true;
  end;
  if load.valid & load.expect_found & load.expect_data = d then
    return true;
  end;
  return false;
end;

function free_data(): data_t;
begin
  for d: data_t do
    if !data_used(d) then
      return d;
    end;
  end;
  error "data identifiers exhausted";
  return 0;
end;

function store_of(kind: kind_t; d: data_t): store_t;
var
  s : store_t;
begin
  s.address := (kind = 3) ? 1 : 0;
  s.full := kind != 2;
  s.data := d;
  return s;
end;

-- ============================================================================
-- State canonical form
-- ============================================================================

procedure rename(var d: data_t; var map: array [data_t] of 0..DATA_IDS; var next: 0..DATA_IDS);
begin
  if map[d] = DATA_IDS then
    map[d] := next;
    next := next + 1;
  end;
  d := map[d];
end;

procedure canonical_data();
var
  map  : array [data_t] of 0..DATA_IDS;
  next : 0..DATA_IDS;
begin
  for d: data_t do
    map[d] := DATA_IDS;
  end;
  next := 0;
  for k: 0..QUEUE-1 do
    if k < stores then
      rename(program[k].data, map, next);
    end;
  end;
  for r: row_t do
    if log[r].written then
      rename(log[r].store.data, map, next);
    end;
  end;
  for s: slot_t do
    if window[s].valid then
      rename(window[s].store.data, map, next);
    end;
  end;
  for l: lane_t do
    if accepted[l].valid then
      rename(accepted[l].store.data, map, next);
    end;
  end;
  if load.valid & load.status = FORWARD then
    rename(load.data, map, next);
  end;
  if load.valid & load.expect_found then
    rename(load.expect_data, map, next);
  end;
end;

-- move every position down by one after a drain, so that the head stays 0
procedure rotate();
var
  saved_log    : array [row_t] of row_entry_t;
  saved_window : array [slot_t] of slot_entry_t;
begin
  saved_log := log;
  saved_window := window;
  for r: row_t do
    log[r] := saved_log[(r + 1) % LOG_ENTRIES];
    if log[r].written then
      log[r].position := (log[r].position + POSITIONS - 1) % POSITIONS;
    end;
  end;
  for s: slot_t do
    window[s] := saved_window[(s + 1) % WINDOW_SLOTS];
    if window[s].valid then
      window[s].position := (window[s].position + POSITIONS - 1) % POSITIONS;
    end;
  end;
  for l: lane_t do
    if accepted[l].valid then
      accepted[l].position := (accepted[l].position + POSITIONS - 1) % POSITIONS;
    end;
  end;
  for b: bucket_t do
    if bucket[b].valid then
      bucket[b].position := (bucket[b].position + POSITIONS - 1) % POSITIONS;
    end;
  end;
  if dropped.valid then
    dropped.position := (dropped.position + POSITIONS - 1) % POSITIONS;
  end;
  tail := (tail + POSITIONS - 1) % POSITIONS;
  high := (high + POSITIONS - 1) % POSITIONS;
  for k: 0..CHECKPOINTS-1 do
    if k < live then
      checkpoint[k].position := checkpoint[k].position - 1;
    end;
  end;
  if load.valid then
    load.head := (load.head + POSITIONS - 1) % POSITIONS;
    load.high := (load.high + POSITIONS - 1) % POSITIONS;
    if load.bucket.valid then
      load.bucket.position := (load.bucket.position + POSITIONS - 1) % POSITIONS;
    end;
    if load.dropped.valid then
      load.dropped.position := (load.dropped.position + POSITIONS - 1) % POSITIONS;
    end;
  end;
end;

-- forget log rows that nothing can read any more
procedure prune_rows();
var
  needed : boolean;
begin
  for r: row_t do
    if log[r].written then
      needed := log[r].position < tail;
      for b: bucket_t do
        if bucket[b].valid & bucket[b].position % LOG_ENTRIES = r then
          needed := true;
        end;
      end;
      if load.valid & load.bucket.valid & load.bucket.position % LOG_ENTRIES = r then
        needed := true;
      end;
      if !needed then
        undefine log[r];
        log[r].written := false;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reference side
-- ============================================================================

procedure expect(a: address_t);
var
  found : boolean;
begin
  found := false;
  load.expect_found := false;
  undefine load.expect_full;
  undefine load.expect_data;
  for k := QUEUE-1 to 0 by -1 do
    if !found & k < stores & program[k].address = a then
      found := true;
      load.expect_found := true;
      load.expect_full := program[k].full;
      load.expect_data := program[k].data;
    end;
  end;
end;

procedure program_pop();
begin
  for k: 0..QUEUE-2 do
    program[k] := program[k + 1];
  end;
  undefine program[QUEUE-1];
  stores := stores - 1;
  for k: 0..CHECKPOINTS-1 do
    if k < rob_live then
      rob_index[k] := rob_index[k] - 1;
    end;
  end;
  for s: stage_t do
    if rewind_pipe[s].valid then
      rewind_pipe[s].index := rewind_pipe[s].index - 1;
    end;
  end;
end;

-- ============================================================================
-- Block steps
-- ============================================================================

procedure rewind_effect(t: tag_t; index: count_t);
var
  found    : boolean;
  old_tail : position_t;
begin
  found := false;
  old_tail := tail;
  for k: 0..CHECKPOINTS-1 do
    if !found & k < live & checkpoint[k].tag = t then
      found := true;
      tail := checkpoint[k].position;
      for j: 0..CHECKPOINTS-1 do
        if j > k & j < live then
          undefine checkpoint[j];
        end;
      end;
      live := k + 1;
    end;
  end;
  if !found then
    error "rewind to a live tag refused";
  end;

  -- window slots at and above the new tail
  for s: slot_t do
    if window[s].valid & window[s].position >= tail & window[s].position < old_tail then
      undefine window[s];
      window[s].valid := false;
    end;
  end;
  for l: lane_t do
    undefine accepted[l];
    accepted[l].valid := false;
  end;

  -- drop record of a discarded store
  if dropped.valid & dropped.position >= tail & dropped.position < old_tail then
    if RECORD_AFTER_REWIND & tail != 0 then
      dropped.position := tail - 1;
    else
      undefine dropped;
      dropped.valid := false;
      dropped_age := 0;
    end;
  end;

  -- reference program
  for k: 0..QUEUE-1 do
    if k >= index & k < stores then
      undefine program[k];
    end;
  end;
  if index < stores then
    stores := index;
  end;
  if load.valid & load.age > 0 then
    load.rewound := true;
  end;
end;

-- the youngest window store with the load's address
procedure load_search();
var
  best  : position_t;
  found : boolean;
  slot  : slot_t;
  limit : position_t;
begin
  found := false;
  best := 0;
  for s: slot_t do
    if window[s].valid & window[s].store.address = load.address then
      if !WINDOW_LIVE_ONLY | distance(window[s].position, load.head) < distance(tail, load.head) then
        if !found | distance(tail, window[s].position) < distance(tail, best) then
          found := true;
          best := window[s].position;
          slot := s;
        end;
      end;
    end;
  end;

  if found then
    if window[slot].store.full then
      load.status := FORWARD;
      load.data := window[slot].store.data;
    else
      load.status := REPLAY;
      load.cause := PARTIAL;
    end;
    return;
  end;

  if HIGH_AT_REQUEST & distance(load.high, load.head) > distance(high, load.head) then
    limit := load.high;
  else
    limit := high;
  end;

  -- drop record
  if dropped.valid then
    load.dropped := dropped;
  end;
  if load.dropped.valid & distance(load.dropped.position, load.head) < distance(limit, load.head) then
    if !load.bucket.valid | distance(load.bucket.position, load.head) < distance(load.dropped.position, load.head) | distance(load.bucket.position, load.head) >= distance(limit, load.head) then
      load.status := REPLAY;
      load.cause := PENDING;
      return;
    end;
  end;

  -- bucket
  if !load.bucket.valid | distance(load.bucket.position, load.head) >= distance(limit, load.head) then
    load.status := MISS;
    return;
  end;
  if distance(load.bucket.position, load.head) >= distance(tail, load.head) & distance(load.bucket.position, load.head) < distance(limit, load.head) then
    load.status := REPLAY;
    load.cause := DISCARDED;
    return;
  end;
  if in_window(load.bucket.position) then
    load.status := REPLAY;
    load.cause := PENDING;
    return;
  end;
  load.status := VERIFY;
end;

procedure load_verify();
var
  entry : row_entry_t;
begin
  entry := log[load.bucket.position % LOG_ENTRIES];
  if !ENTRY_HOLDS_LAP & entry.written & entry.store.address = load.address & entry.position != load.bucket.position then
    error "log row reused while a load still needs it";
  end;
  if !entry.written | entry.store.address != load.address then
    load.status := REPLAY;
    load.cause := MISMATCH;
  elsif ENTRY_HOLDS_LAP & entry.position != load.bucket.position then
    load.status := REPLAY;
    load.cause := MISMATCH;
  elsif entry.store.full then
    load.status := FORWARD;
    load.data := entry.store.data;
  else
    load.status := REPLAY;
    load.cause := PARTIAL;
  end;
end;

-- bucket write, one row a cycle, oldest waiting store first
procedure index_write();
var
  found : boolean;
  best  : position_t;
  slot  : slot_t;
  b     : bucket_t;
begin
  found := false;
  best := 0;
  for s: slot_t do
    if window[s].valid & window[s].index = WAIT then
      if !found | distance(tail, window[s].position) > distance(tail, best) then
        found := true;
        best := window[s].position;
        slot := s;
      end;
    end;
  end;
  if !found then
    return;
  end;
  b := bucket_of(window[slot].store.address);

  -- masked write of the row, youngest waiting store of the bucket
  found := false;
  for s: slot_t do
    if window[s].valid & window[s].index = WAIT & bucket_of(window[s].store.address) = b then
      if !found | distance(tail, window[s].position) < distance(tail, best) then
        found := true;
        best := window[s].position;
      end;
      window[s].index := WRITTEN;
    end;
  end;
  bucket[b].valid := true;
  bucket[b].position := best;
end;

procedure log_write(s: slot_t);
var
  r : row_t;
begin
  r := window[s].position % LOG_ENTRIES;
  log[r].written := true;
  log[r].position := window[s].position;
  log[r].store := window[s].store;
  window[s].in_log := true;
end;

-- ============================================================================
-- Quiet run: no new work, the reorder buffer commits and takes when it can
-- ============================================================================

function idle(): boolean;
begin
  return stores = 0 & tail = 0 & !waiting & !load.valid;
end;

function presented(): boolean;
begin
  if tail = 0 | committed_end() = 0 then
    return false;
  end;
  for l: lane_t do
    if accepted[l].valid & accepted[l].position = 0 then
      return false;
    end;
  end;
  for w: slot_t do
    if window[w].valid & window[w].position = 0 then
      return true;
    end;
  end;
  return log[0].written & log[0].position = 0;
end;

function quiet_control(): 0..5;
begin
  if rewind_pending() then
    return 0;
  end;
  if ckpt_req & live < CHECKPOINTS & !(rob_live > 1 | !waiting) then
    for t: 0..TAGS-1 do
      if !tag_live(t) then
        return 4 + t;
      end;
    end;
  end;
  if rob_live > 0 & (rob_live > 1 | !waiting) then
    return 1;
  end;
  return 0;
end;

function quiet_request(): 0..ADDRESSES;
begin
  if waiting & (!load.valid | load.age = LOAD_LATENCY) then
    return wait_address;
  end;
  return ADDRESSES;
end;

rule "quiet"
  !quiet & !idle()
==>
begin
  quiet := true;
  stall := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset control : 0..5;
        lane0   : kind_t;
        lane1   : kind_t;
        request : 0..ADDRESSES;
        drain   : boolean do
rule "cycle"
  (lane1 = 0 | lane0 != 0)
  & lane1 != 2
  & (request = ADDRESSES | request = 0)
  & store_budget >= (lane0 != 0 ? 1 : 0) + (lane1 != 0 ? 1 : 0)
  & (lane0 = 0 | (ret_ready & !waiting))
  & (request = ADDRESSES | !load.valid | load.age = LOAD_LATENCY)
  & (!drain | presented())
  & (!waiting | request = ADDRESSES | request = wait_address)
  -- 1 commit, 2 and 3 rewind, 4 and 5 take
  & (control != 1 | (rob_live > 0 & !rewind_pending() & (rob_live > 1 | !waiting)))
  & (control < 2 | control > 3 | (rob_live > control - 2 & rewind_budget > 0))
  & (control < 4 | (ckpt_req & !rewind_pending() & live < CHECKPOINTS & !tag_live(control - 4)))
  & (!quiet | (lane0 = 0 & control = quiet_control() & request = quiet_request() & drain = presented()))
  & !(quiet & idle())
==>
var
  s          : store_t;
  last       : stage_t;
  bank_taken : array [0..1] of boolean;
  needed     : array [slot_t] of boolean;
  slot       : slot_t;
  best       : position_t;
  found      : boolean;
  entry      : row_entry_t;
  drained    : boolean;
  kinds      : array [lane_t] of kind_t;
  created    : array [lane_t] of store_t;
  target     : 0..CHECKPOINTS;
  progress   : boolean;
begin
  last := REWIND_DELAY - 1;
  progress := false;

  -- rewind taking effect
  if rewind_pipe[last].valid then
    rewind_effect(rewind_pipe[last].tag, rewind_pipe[last].index);
  end;
  for k := REWIND_DELAY-1 to 1 by -1 do
    rewind_pipe[k] := rewind_pipe[k - 1];
  end;
  undefine rewind_pipe[0];
  rewind_pipe[0].valid := false;

  -- bucket writes of the last edge become visible
  for w: slot_t do
    if window[w].valid & window[w].index = WRITTEN then
      window[w].index := VISIBLE;
    end;
  end;

  -- commit
  if control = 1 then
    for k: 0..CHECKPOINTS-2 do
      if k + 1 < live then
        checkpoint[k] := checkpoint[k + 1];
        rob_index[k] := rob_index[k + 1];
      end;
    end;
    undefine checkpoint[CHECKPOINTS-1];
    undefine rob_index[CHECKPOINTS-1];
    live := live - 1;
    rob_live := rob_live - 1;
  end;

  -- rewind at the pins, to the checkpoint at depth control - 2
  if control = 2 | control = 3 then
    target := control - 2;
    rewind_budget := rewind_budget - 1;
    rewind_pipe[0].valid := true;
    rewind_pipe[0].tag := checkpoint[target].tag;
    rewind_pipe[0].index := rob_index[target];
    for k: 0..CHECKPOINTS-1 do
      if k > target & k < rob_live then
        undefine rob_index[k];
      end;
    end;
    rob_live := target + 1;
    waiting := false;
    undefine wait_address;
  end;

  -- take, older than this cycle's stores
  if control >= 4 then
    checkpoint[live].tag := control - 4;
    checkpoint[live].position := tail;
    rob_index[rob_live] := stores;
    live := live + 1;
    rob_live := rob_live + 1;
    since_take := 0;
    ckpt_req := false;
    for w: slot_t do
      if window[w].valid then
        window[w].open := false;
      end;
    end;
    for l: lane_t do
      if accepted[l].valid then
        accepted[l].open := false;
      end;
    end;
  end;

  -- retire, lane 0 then lane 1
  kinds[0] := lane0;
  kinds[1] := lane1;
  for l: lane_t do
    if kinds[l] != 0 then
      store_budget := store_budget - 1;
      s := store_of(kinds[l], free_data());
      created[l] := s;
      if stores = QUEUE then
        error "reference queue overflow";
      end;
      program[stores] := s;
      stores := stores + 1;
      if since_take < CKPT_INTERVAL then
        since_take := since_take + 1;
      end;
    end;
  end;

  -- load response
  if load.valid & load.age = LOAD_LATENCY then
    if load.rewound then
      load.status := REPLAY;
      load.cause := REWIND;
      undefine load.data;
    end;
    if load.status = FORWARD then
      if !load.expect_found then
        error "forward with no live store";
      end;
      if !load.expect_full | load.data != load.expect_data then
        error "forward of a store that is not the youngest live one";
      end;
    end;
    if load.status = MISS & load.expect_found then
      error "miss while a live store writes the bytes";
    end;
    if load.status = REPLAY & load.cause != REWIND & load.cause != CONFLICT then
      if live > 0 & committed_end() != tail then
        ckpt_req := true;
      end;
    end;
    if load.status != REPLAY then
      progress := true;
    end;
    if load.status = REPLAY & load.cause != REWIND then
      waiting := true;
      wait_address := load.address;
    else
      waiting := false;
      undefine wait_address;
    end;
    undefine load;
    load.valid := false;
  end;

  -- load pipeline, before this edge's writes
  for b: 0..1 do
    bank_taken[b] := false;
  end;
  if load.valid then
    if load.age = 1 then
      load.bucket := bucket[bucket_of(load.address)];
    end;
    if load.age = 2 then
      load_search();
    end;
    if load.age = 3 & load.status = VERIFY then
      bank_taken[load.bucket.position % 2] := true;
    end;
  end;

  -- load request, which sees this cycle's stores
  if request != ADDRESSES then
    load.valid := true;
    load.age := 0;
    load.address := request;
    load.head := 0;
    load.high := high;
    load.rewound := false;
    undefine load.bucket;
    load.bucket.valid := false;
    load.dropped := dropped;
    load.status := MISS;
    load.cause := NONE;
    undefine load.data;
    expect(request);
  end;

  -- drain transfer, visible to later loads only
  drained := false;
  if drain then
    entry := log[0];
    for w: slot_t do
      if window[w].valid & window[w].position = 0 then
        entry.store := window[w].store;
      end;
    end;
    if stores = 0 then
      error "drain of a store the program does not hold";
    end;
    if entry.store.data != program[0].data then
      error "drain out of order or of a discarded store";
    end;
    if rob_live > 0 & rob_index[0] = 0 then
      error "drain of an uncommitted store";
    end;
    if dropped.valid & dropped.position = 0 then
      if RECORD_PAST_DRAIN then
        dropped_age := 1;
      else
        undefine dropped;
        dropped.valid := false;
      end;
    end;
    program_pop();
    drained := true;
    progress := true;
  end;

  -- index write
  index_write();

  -- slots that this edge's accepted stores need
  for w: slot_t do
    needed[w] := false;
  end;
  for l: lane_t do
    if accepted[l].valid then
      needed[accepted[l].position % WINDOW_SLOTS] := true;
    end;
  end;

  -- log writes, forced first
  for w: slot_t do
    if needed[w] & window[w].valid & !window[w].in_log then
      if bank_taken[window[w].position % 2] & load.valid & load.status = VERIFY then
        load.status := REPLAY;
        load.cause := CONFLICT;
      end;
      bank_taken[window[w].position % 2] := true;
      log_write(w);
    end;
  end;
  for b: 0..1 do
    if !bank_taken[b] then
      found := false;
      best := 0;
      for w: slot_t do
        if window[w].valid & !window[w].in_log & window[w].position % 2 = b then
          if !found | distance(tail, window[w].position) > distance(tail, best) then
            found := true;
            best := window[w].position;
            slot := w;
          end;
        end;
      end;
      if found then
        log_write(slot);
      end;
    end;
  end;

  -- load log read
  if load.valid & load.age = 3 & load.status = VERIFY then
    load_verify();
  end;

  -- stores leave the window
  for w: slot_t do
    if window[w].valid & window[w].in_log & (window[w].index = VISIBLE | window[w].index = SKIP) then
      undefine window[w];
      window[w].valid := false;
    end;
  end;

  -- slot reuse: an unwritten bucket is dropped and recorded
  for w: slot_t do
    if needed[w] & window[w].valid then
      if window[w].index = WAIT | (DROP_UNTIL_VISIBLE & window[w].index = WRITTEN) then
        if !dropped.valid | distance(tail, window[w].position) < distance(tail, dropped.position) then
          dropped.valid := true;
          dropped.position := window[w].position;
          dropped_age := 0;
        end;
      end;
      undefine window[w];
      window[w].valid := false;
    end;
  end;

  -- accepted stores enter the window, with the skip rule
  for l: lane_t do
    if accepted[l].valid then
      slot := accepted[l].position % WINDOW_SLOTS;
      for w: slot_t do
        if window[w].valid & window[w].index = WAIT & bucket_of(window[w].store.address) = bucket_of(accepted[l].store.address) & window[w].tag = accepted[l].tag then
          if !SKIP_SAME_EPOCH | window[w].open then
            window[w].index := SKIP;
          end;
        end;
      end;
      window[slot].valid := true;
      window[slot].position := accepted[l].position;
      window[slot].store := accepted[l].store;
      window[slot].tag := accepted[l].tag;
      window[slot].open := accepted[l].open;
      window[slot].in_log := false;
      window[slot].index := WAIT;
      undefine accepted[l];
      accepted[l].valid := false;
    end;
  end;

  -- this cycle's stores, accepted at the tail
  for l: lane_t do
    if kinds[l] != 0 then
      accepted[l].valid := true;
      accepted[l].position := tail;
      accepted[l].store := created[l];
      accepted[l].tag := youngest_tag();
      accepted[l].open := true;
      tail := (tail + 1) % POSITIONS;
    end;
  end;

  -- head, high mark and registered outputs
  if dropped.valid & dropped_age > 0 & !drained then
    if dropped_age = 2 then
      undefine dropped;
      dropped.valid := false;
      dropped_age := 0;
    else
      dropped_age := dropped_age + 1;
    end;
  end;
  if drained then
    rotate();
  end;
  if tail = 0 then
    high := 0;
  elsif distance(tail, 0) > distance(high, 0) then
    high := tail;
  end;
  if load.valid then
    load.age := load.age + 1;
  end;
  ret_ready := tail + 2 <= LOG_ENTRIES;
  if since_take = CKPT_INTERVAL then
    ckpt_req := true;
  end;
  if quiet then
    stall := progress ? 0 : stall + 1;
  end;
  prune_rows();
  canonical_data();
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for r: row_t do
    undefine log[r];
    log[r].written := false;
  end;
  for w: slot_t do
    undefine window[w];
    window[w].valid := false;
  end;
  for l: lane_t do
    undefine accepted[l];
    accepted[l].valid := false;
  end;
  for b: bucket_t do
    undefine bucket[b];
    bucket[b].valid := false;
  end;
  undefine dropped;
  dropped.valid := false;
  dropped_age := 0;
  tail := 0;
  high := 0;
  undefine checkpoint;
  live := 0;
  for s: stage_t do
    undefine rewind_pipe[s];
    rewind_pipe[s].valid := false;
  end;
  since_take := 0;
  ckpt_req := false;
  ret_ready := true;
  undefine load;
  load.valid := false;
  undefine program;
  stores := 0;
  rob_live := 0;
  undefine rob_index;
  waiting := false;
  undefine wait_address;
  store_budget := STORE_BUDGET;
  rewind_budget := REWIND_BUDGET;
  quiet := false;
  undefine stall;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "log and program hold the same stores"
  !rewind_pending() -> tail = stores;


invariant "a quiet run reaches an empty log with every load answered"
  quiet -> stall < STALL_LIMIT;
