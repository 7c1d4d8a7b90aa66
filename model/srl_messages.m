-- ============================================================================
-- srl_messages.m : port-level message model of the store redo log
-- ============================================================================

const
  ADDRESSES      : 2;
  LOG_ENTRIES    : 4;
  TAGS           : 2;
  CHECKPOINTS    : 2;
  DATA_IDS       : 6;
  QUEUE          : 6;
  REWIND_DELAY   : 3;
  LOAD_LATENCY   : 3;
  CKPT_INTERVAL  : 2;
  STORE_KINDS    : 3;

  -- stores and rewinds in one run, to bound the state space
  STORE_BUDGET   : 4;

  -- cycles without a drain or an answer before a quiet run fails
  STALL_LIMIT    : 12;
  REWIND_BUDGET  : 2;

  -- proposed amendments, false for the rules as written
  REFUSE_TAKE_IN_REWIND   : false;
  REFUSE_COMMIT_IN_REWIND : false;

type
  address_t  : 0..ADDRESSES-1;
  position_t : 0..LOG_ENTRIES;
  entry_t    : 0..LOG_ENTRIES-1;
  tag_t      : 0..TAGS-1;
  data_t     : 0..DATA_IDS-1;
  count_t    : 0..QUEUE;
  stage_t    : 0..REWIND_DELAY-1;
  age_t      : 0..LOAD_LATENCY;
  kind_t     : 0..STORE_KINDS;
  status_t   : enum { MISS, FORWARD, REPLAY };
  cause_t    : enum { NONE, REWIND, PARTIAL };

  store_t : record
    address : address_t;
    full    : boolean;
    data    : data_t;
  end;

  block_checkpoint_t : record
    tag      : tag_t;
    position : position_t;
  end;

  rob_checkpoint_t : record
    tag   : tag_t;
    index : count_t;
  end;

  rewind_t : record
    valid   : boolean;
    tag     : tag_t;
    index   : count_t;
    refused : boolean;
  end;

  load_t : record
    valid          : boolean;
    age            : age_t;
    address        : address_t;
    status         : status_t;
    cause          : cause_t;
    data           : data_t;
    rewound        : boolean;
    expect_found   : boolean;
    expect_full    : boolean;
    expect_data    : data_t;
  end;

var
  -- block, positions counted from the head
  log          : array [entry_t] of store_t;
  tail         : position_t;
  checkpoint   : array [0..CHECKPOINTS-1] of block_checkpoint_t;
  live         : 0..CHECKPOINTS;
  rewind_pipe  : array [stage_t] of rewind_t;
  since_take   : 0..CKPT_INTERVAL;
  ckpt_req     : boolean;
  ret_ready    : boolean;
  load         : load_t;

  -- reorder buffer and load-store unit
  program      : array [0..QUEUE-1] of store_t;
  stores       : count_t;
  rob_ckpt     : array [0..CHECKPOINTS-1] of rob_checkpoint_t;
  rob_live     : 0..CHECKPOINTS;
  store_budget  : 0..STORE_BUDGET;
  rewind_budget : 0..REWIND_BUDGET;
  waiting      : boolean;
  quiet        : boolean;
  stall        : 0..STALL_LIMIT;
  wait_address : address_t;

-- ============================================================================
-- Functions
-- ============================================================================

function occupancy(): position_t;
begin
  return tail;
end;

function block_tag_live(t: tag_t): boolean;
begin
  for k: 0..CHECKPOINTS-1 do
    if k < live & checkpoint[k].tag = t then
      return true;
    end;
  end;
  return false;
end;

function rob_tag_live(t: tag_t): boolean;
begin
  for k: 0..CHECKPOINTS-1 do
    if k < rob_live & rob_ckpt[k].tag = t then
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

function data_used(d: data_t): boolean;
begin
  for k: 0..QUEUE-1 do
    if k < stores & program[k].data = d then
      return true;
    end;
  end;
  for k: 0..LOG_ENTRIES-1 do
    if k < tail & log[k].data = d then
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

function uncommitted_store(): boolean;
begin
  return live > 0 & checkpoint[0].position != tail;
end;

-- renumber data identifiers in order of first use, to merge equal states
procedure rename(var d: data_t; var map: array [data_t] of 0..DATA_IDS; var next: 0..DATA_IDS);
begin
  if map[d] = DATA_IDS then
    map[d] := next;
    next := next + 1;
  end;
  d := map[d];
end;

procedure canonical();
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
  for k: entry_t do
    if k < tail then
      rename(log[k].data, map, next);
    end;
  end;
  if load.valid & load.status = FORWARD then
    rename(load.data, map, next);
  end;
  if load.valid & load.expect_found then
    rename(load.expect_data, map, next);
  end;
end;

-- ============================================================================
-- Block actions
-- ============================================================================

procedure block_rewind_effect(t: tag_t; expect_refused: boolean);
var
  found : boolean;
begin
  found := false;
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
  if found = expect_refused then
    error "rewind report differs from the reorder buffer's view";
  end;
end;

procedure block_commit(expect_refused: boolean);
var
  refused : boolean;
begin
  refused := live = 0 | (REFUSE_COMMIT_IN_REWIND & rewind_pending());
  if refused != expect_refused then
    error "commit report differs from the reorder buffer's view";
  end;
  if !refused then
    for k: 0..CHECKPOINTS-2 do
      checkpoint[k] := checkpoint[k + 1];
    end;
    undefine checkpoint[CHECKPOINTS-1];
    live := live - 1;
  end;
end;

procedure block_take(t: tag_t; rewind_now: boolean; expect_refused: boolean);
var
  refused : boolean;
begin
  refused := block_tag_live(t) | live = CHECKPOINTS | rewind_now;
  if REFUSE_TAKE_IN_REWIND & rewind_pending() then
    refused := true;
  end;
  if refused != expect_refused then
    error "take report differs from the reorder buffer's view";
  end;
  if !refused then
    checkpoint[live].tag := t;
    checkpoint[live].position := tail;
    live := live + 1;
    since_take := 0;
    ckpt_req := false;
  end;
end;

procedure block_store(s: store_t);
begin
  if occupancy() >= LOG_ENTRIES then
    error "store accepted into a full log";
  end;
  log[tail] := s;
  tail := tail + 1;
  if since_take < CKPT_INTERVAL then
    since_take := since_take + 1;
  end;
end;

-- youngest entry with the address, from the block's own log
procedure block_answer(a: address_t);
var
  found : boolean;
begin
  found := false;
  load.status := MISS;
  load.cause := NONE;
  undefine load.data;
  for k := LOG_ENTRIES-1 to 0 by -1 do
    if !found & k < tail & log[k].address = a then
      found := true;
      if log[k].full then
        load.status := FORWARD;
        load.data := log[k].data;
      else
        load.status := REPLAY;
        load.cause := PARTIAL;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reference side
-- ============================================================================

procedure rob_expect(a: address_t);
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

procedure rob_truncate(index: count_t);
begin
  for k: 0..QUEUE-1 do
    if k >= index & k < stores then
      undefine program[k];
    end;
  end;
  if index < stores then
    stores := index;
  end;
end;

procedure rob_pop();
begin
  for k: 0..QUEUE-2 do
    program[k] := program[k + 1];
  end;
  undefine program[QUEUE-1];
  stores := stores - 1;
  for k: 0..CHECKPOINTS-1 do
    if k < rob_live then
      rob_ckpt[k].index := rob_ckpt[k].index - 1;
    end;
  end;
  for s: stage_t do
    if rewind_pipe[s].valid & !rewind_pipe[s].refused then
      rewind_pipe[s].index := rewind_pipe[s].index - 1;
    end;
  end;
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
-- Quiet run: no new work, the reorder buffer commits and takes when it can
-- ============================================================================

function idle(): boolean;
begin
  return stores = 0 & tail = 0 & !waiting & !load.valid;
end;

function quiet_commit(): boolean;
begin
  return rob_live > 0 & (rob_live > 1 | !waiting) & !(REFUSE_COMMIT_IN_REWIND & rewind_pending());
end;

function quiet_take(): 0..TAGS;
begin
  if !ckpt_req | quiet_commit() | rob_live = CHECKPOINTS | (REFUSE_TAKE_IN_REWIND & rewind_pending()) then
    return TAGS;
  end;
  for t: tag_t do
    if !rob_tag_live(t) then
      return t;
    end;
  end;
  return TAGS;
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
-- One clock cycle at the pins
-- ============================================================================

ruleset commit : boolean;
        rewind : 0..TAGS;
        take   : 0..TAGS;
        lane0  : kind_t;
        lane1  : kind_t;
        request : 0..ADDRESSES;
        drain  : boolean do
rule "cycle"
  (lane1 = 0 | lane0 != 0)
  & lane1 != 2
  & store_budget >= (lane0 != 0 ? 1 : 0) + (lane1 != 0 ? 1 : 0)
  & ((lane0 = 0) | (ret_ready & !waiting))
  & (take = TAGS | ckpt_req)
  & (!drain | (tail != 0 & (live = 0 | checkpoint[0].position != 0)))
  & (rewind = TAGS | rewind_budget > 0)
  & (request = ADDRESSES | !load.valid | load.age = LOAD_LATENCY)
  & (!waiting | request = ADDRESSES | request = wait_address)
  & (!commit | rob_live != 1 | !waiting)
  & (!commit | rewind = TAGS | rob_live = 0 | rob_ckpt[0].tag != rewind)
  & (!quiet | (lane0 = 0 & rewind = TAGS & commit = quiet_commit() & take = quiet_take() & request = quiet_request()
               & drain = (tail != 0 & (live = 0 | checkpoint[0].position != 0))))
  & !(quiet & idle())
==>
var
  s             : store_t;
  found         : boolean;
  bad           : boolean;
  index         : count_t;
  last          : stage_t;
  entry         : store_t;
  pending       : boolean;
  restart_index : count_t;
  presented     : boolean;
  progress      : boolean;
begin
  progress := false;
  last := REWIND_DELAY - 1;

  -- drn_valid is registered, so only a store committed last cycle can go
  presented := tail != 0 & (live = 0 | checkpoint[0].position != 0);

  -- rewind taking effect
  if rewind_pipe[last].valid then
    block_rewind_effect(rewind_pipe[last].tag, rewind_pipe[last].refused);
    if !rewind_pipe[last].refused then
      rob_truncate(rewind_pipe[last].index);
    end;
    if load.valid & load.age > 0 then
      load.rewound := true;
    end;
  end;
  for k := REWIND_DELAY-1 to 1 by -1 do
    rewind_pipe[k] := rewind_pipe[k - 1];
  end;
  undefine rewind_pipe[0];
  rewind_pipe[0].valid := false;

  -- checkpoint commit
  if commit then
    bad := rob_live = 0 | (REFUSE_COMMIT_IN_REWIND & rewind_pending());
    block_commit(bad);
    if !bad then
      for k: 0..CHECKPOINTS-2 do
        rob_ckpt[k] := rob_ckpt[k + 1];
      end;
      undefine rob_ckpt[CHECKPOINTS-1];
      rob_live := rob_live - 1;
    end;
  end;

  -- rewind at the pins
  if rewind != TAGS then
    rewind_budget := rewind_budget - 1;
    rewind_pipe[0].valid := true;
    rewind_pipe[0].tag := rewind;
    bad := !rob_tag_live(rewind);
    rewind_pipe[0].refused := bad;
    if !bad then
      found := false;
      for k: 0..CHECKPOINTS-1 do
        if !found & k < rob_live & rob_ckpt[k].tag = rewind then
          found := true;
          rewind_pipe[0].index := rob_ckpt[k].index;
          for j: 0..CHECKPOINTS-1 do
            if j > k & j < rob_live then
              undefine rob_ckpt[j];
            end;
          end;
          rob_live := k + 1;
        end;
      end;
      waiting := false;
      undefine wait_address;
    else
      undefine rewind_pipe[0].index;
    end;
  end;

  -- checkpoint take, older than this cycle's stores
  if take != TAGS then
    pending := false;
    restart_index := stores;
    for k: stage_t do
      if rewind_pipe[k].valid & !rewind_pipe[k].refused then
        pending := true;
        restart_index := rewind_pipe[k].index;
      end;
    end;
    bad := rob_tag_live(take) | rob_live = CHECKPOINTS | rewind != TAGS;
    if REFUSE_TAKE_IN_REWIND & rewind_pending() then
      bad := true;
    end;
    block_take(take, rewind != TAGS, bad);
    if !bad then
      rob_ckpt[rob_live].tag := take;
      rob_ckpt[rob_live].index := restart_index;
      rob_live := rob_live + 1;
    end;
  end;

  -- retire, lane 0 then lane 1
  if lane0 != 0 then
    store_budget := store_budget - 1;
    s := store_of(lane0, free_data());
    block_store(s);
    if stores = QUEUE then
      error "reference queue overflow";
    end;
    program[stores] := s;
    stores := stores + 1;
  end;
  if lane1 != 0 then
    store_budget := store_budget - 1;
    s := store_of(lane1, free_data());
    block_store(s);
    if stores = QUEUE then
      error "reference queue overflow";
    end;
    program[stores] := s;
    stores := stores + 1;
  end;

  -- load response
  if load.valid & load.age = LOAD_LATENCY then
    if load.rewound then
      load.status := REPLAY;
      load.cause := REWIND;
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
    if load.status != REPLAY then
      progress := true;
    end;
    if load.status = REPLAY & load.cause != REWIND then
      waiting := true;
      wait_address := load.address;
      if uncommitted_store() then
        ckpt_req := true;
      end;
    else
      waiting := false;
      undefine wait_address;
    end;
    undefine load;
    load.valid := false;
  end;

  -- load request
  if request != ADDRESSES then
    load.valid := true;
    load.age := 0;
    load.address := request;
    load.rewound := false;
    block_answer(request);
    rob_expect(request);
  end;

  -- drain transfer, visible to later loads only
  if drain & presented then
    if live = 0 | checkpoint[0].position != 0 then
      entry := log[0];
      if stores = 0 then
        error "drain of a store the program does not hold";
      end;
      if entry.data != program[0].data | entry.address != program[0].address then
        error "drain out of order or of a discarded store";
      end;
      if rob_live > 0 & rob_ckpt[0].index = 0 then
        error "drain of an uncommitted store";
      end;
      for k: stage_t do
        if rewind_pipe[k].valid & !rewind_pipe[k].refused & rewind_pipe[k].index = 0 then
          error "drain of a store that a pending rewind discards";
        end;
      end;
      for k: 0..LOG_ENTRIES-2 do
        log[k] := log[k + 1];
      end;
      undefine log[LOG_ENTRIES-1];
      tail := tail - 1;
      for k: 0..CHECKPOINTS-1 do
        if k < live then
          checkpoint[k].position := checkpoint[k].position - 1;
        end;
      end;
      rob_pop();
      progress := true;
    end;
  end;

  -- registered outputs
  if load.valid then
    load.age := load.age + 1;
  end;
  if quiet then
    stall := progress ? 0 : stall + 1;
  end;
  canonical();
  ret_ready := occupancy() + 2 <= LOG_ENTRIES;
  if since_take = CKPT_INTERVAL then
    ckpt_req := true;
  end;
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine log;
  tail := 0;
  undefine checkpoint;
  live := 0;
  undefine rewind_pipe;
  for s: stage_t do
    rewind_pipe[s].valid := false;
  end;
  since_take := 0;
  ckpt_req := false;
  ret_ready := true;
  undefine load;
  load.valid := false;
  undefine program;
  stores := 0;
  undefine rob_ckpt;
  rob_live := 0;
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

invariant "block and program hold the same number of stores"
  !rewind_pending() -> occupancy() = stores;

invariant "block and reorder buffer hold the same checkpoints"
  !rewind_pending() -> live = rob_live;


invariant "a quiet run reaches an empty log with every load answered"
  quiet -> stall < STALL_LIMIT;
