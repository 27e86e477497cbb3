-- ============================================================================
-- ipsg_engine.m : update engine and lookup pipeline, cycle by cycle
-- ============================================================================

const
  BUCKETS      : 2;
  WAYS         : 4;
  STASH_DEPTH  : 2;
  KEYS         : 3;
  MAX_MOVES    : 8;
  MAX_BAD      : 2;
  SLOT_CYCLES  : 16;
  MAX_SLOTS    : MAX_MOVES + 2;
  PAIRED_KEYS  : false;

  -- Variant switches. Each true value selects a rule that the checks must
  -- reject, and the make target runs them to show that they do.
  STALL_ONE_LATE        : false;
  CLAIM_AT_ADDRESS_EDGE : false;
  STASH_COMPARE_EARLY   : false;
  MOVE_LOAD_LATE        : false;
  VICTIM_MAY_BE_BAD     : false;
  NO_REFUSAL            : false;

type
  bucket_t : 0..BUCKETS - 1;
  way_t    : 0..WAYS - 1;
  stash_t  : 0..STASH_DEPTH - 1;
  key_t    : 1..KEYS;
  cycle_t  : 0..SLOT_CYCLES - 1;
  moves_t  : 0..MAX_MOVES;
  drain_t  : 0..STASH_DEPTH;
  state_t  : enum { W_FREE, W_BAD, W_VALID };
  word_t   : record
               state  : state_t;
               key    : key_t;
               permit : boolean;
             end;
  command_t : enum { CMD_NONE, CMD_INSERT, CMD_DELETE };
  job_t     : enum { J_NONE, J_READ, J_UPDATE_WAY, J_UPDATE_STASH,
                     J_WRITE_FREE, J_STASH_OPERAND, J_MOVE, J_PLACE,
                     J_INFLIGHT_TO_STASH, J_DELETE, J_DRAIN_READ,
                     J_DRAIN_WRITE };
  stage_t   : enum { S_NONE, S_READ_ISSUED, S_DATA_REGISTERED };
  read_t    : enum { RD_OPERAND, RD_ALTERNATE, RD_DRAIN };
  addr_t    : enum { A_NONE, A_LOOKUP, A_ENGINE };
  result_t  : enum { INSERTED, STASHED, UPDATED, FULL, DELETED, NOT_FOUND };

var
  -- hashes, chosen at start
  hash0 : array [key_t] of bucket_t;
  hash1 : array [key_t] of bucket_t;

  -- searched places
  table    : array [way_t] of array [bucket_t] of word_t;
  stash    : array [stash_t] of word_t;
  inflight : word_t;
  bad_words : 0..MAX_BAD;

  -- lookup front end and slot
  cycle     : cycle_t;
  key_ready : boolean;
  accepted  : boolean;
  addr      : addr_t;
  claim     : boolean;

  -- engine
  command    : command_t;
  op_key     : key_t;
  op_permit  : boolean;
  job        : job_t;
  job_way    : way_t;
  job_bucket : bucket_t;
  job_stash  : stash_t;
  victim     : word_t;
  moves      : moves_t;
  drain      : drain_t;
  del_way    : array [way_t] of boolean;
  del_stash  : array [stash_t] of boolean;

  -- engine read pipeline
  read_stage  : stage_t;
  read_kind   : read_t;
  read_key    : key_t;
  read_way    : array [way_t] of boolean;
  read_data   : array [way_t] of word_t;
  stash_match : array [stash_t] of boolean;

  -- variant state
  prev_stash    : array [stash_t] of word_t;
  prev_inflight : word_t;
  late_inflight : word_t;

  -- ghost bindings
  bound        : array [key_t] of boolean;
  bound_permit : array [key_t] of boolean;
  old_bound    : boolean;
  old_permit   : boolean;
  op_new_seen  : boolean;
  slots_used   : 0..MAX_SLOTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Bucket(w : way_t; k : key_t) : bucket_t;
begin
  if w < 2 then
    return hash0[k];
  else
    return hash1[k];
  end;
end;

function Holds(x : word_t; k : key_t) : boolean;
begin
  return x.state = W_VALID & x.key = k;
end;

procedure Empty(var x : word_t);
begin
  x.state := W_FREE;
  undefine x.key;
  undefine x.permit;
end;

procedure Fill(var x : word_t; k : key_t; permit : boolean);
begin
  x.state := W_VALID;
  x.key := k;
  x.permit := permit;
end;

function FreeStash() : drain_t;
begin
  for i : stash_t do
    if stash[i].state != W_VALID then
      return i;
    end;
  end;
  return STASH_DEPTH;
end;

-- The rotating pointer is not kept: the edge rule tries every value at each
-- pick, which covers any pointer history.
function PickVictim(pointer : way_t) : way_t;
var
  w : way_t;
begin
  for step : 0..WAYS - 1 do
    w := (pointer + step) % WAYS;
    if read_way[w] & (VICTIM_MAY_BE_BAD | read_data[w].state != W_BAD) then
      return w;
    end;
  end;
  error "no victim among the read ways";
end;

procedure IssueRead(kind : read_t; k : key_t; group_a : boolean; group_b : boolean);
begin
  read_stage := S_READ_ISSUED;
  read_kind := kind;
  read_key := k;
  for w : way_t do
    read_way[w] := (w < 2 & group_a) | (w >= 2 & group_b);
  end;
end;

procedure ClearRead();
begin
  read_stage := S_NONE;
  undefine read_kind;
  undefine read_key;
  undefine read_way;
  undefine read_data;
  undefine stash_match;
end;

procedure SetJob(next : job_t);
begin
  job := next;
  undefine job_way;
  undefine job_bucket;
  undefine job_stash;
end;

-- ----------------------------------------------------------------------------
-- Command completion
-- ----------------------------------------------------------------------------

procedure Finish(result : result_t);
begin
  switch result
  case INSERTED, STASHED:
    assert !old_bound "insert placed a second copy of a bound key";
  case UPDATED:
    assert old_bound "update of an unbound key";
  case FULL:
    assert !old_bound "bound key refused as full";
    assert FreeStash() = STASH_DEPTH "insert refused with a free stash entry";
  case DELETED:
    assert !bound[op_key] "delete left the key bound";
  case NOT_FOUND:
    assert !old_bound "delete missed a bound key";
  end;

  cover "insert placed after a move" result = INSERTED & moves > 0;
  cover "insert stashed after eight moves" result = STASHED & moves = MAX_MOVES;

  if result = INSERTED | result = STASHED | result = UPDATED then
    bound[op_key] := true;
    bound_permit[op_key] := op_permit;
  end;

  command := CMD_NONE;
  SetJob(J_NONE);
  undefine op_key;
  undefine op_permit;
  undefine victim;
  undefine moves;
  undefine drain;
  undefine del_way;
  undefine del_stash;
  undefine old_bound;
  undefine old_permit;
  undefine op_new_seen;
  undefine slots_used;
  ClearRead();
end;

procedure NextDrain();
begin
  while drain < STASH_DEPTH & stash[drain].state != W_VALID do
    drain := drain + 1;
  end;
  if drain = STASH_DEPTH then
    Finish(DELETED);
  else
    SetJob(J_DRAIN_READ);
  end;
end;

-- ----------------------------------------------------------------------------
-- Decision, one cycle after the read data is registered
-- ----------------------------------------------------------------------------

procedure Decide(pointer : way_t);
var
  found : boolean;
  all_bad : boolean;
  w : way_t;
  b : bucket_t;
begin
  switch read_kind
  case RD_OPERAND:
    if command = CMD_DELETE then
      found := false;
      for v : way_t do
        del_way[v] := Holds(read_data[v], op_key);
        found := found | del_way[v];
      end;
      for i : stash_t do
        del_stash[i] := stash_match[i];
        found := found | del_stash[i];
      end;
      ClearRead();
      if found then
        SetJob(J_DELETE);
      else
        Finish(NOT_FOUND);
      end;
      return;
    end;

    -- equal entry in a way, then in the stash
    for v : way_t do
      if Holds(read_data[v], op_key) then
        ClearRead();
        SetJob(J_UPDATE_WAY);
        job_way := v;
        return;
      end;
    end;
    for i : stash_t do
      if stash_match[i] then
        ClearRead();
        SetJob(J_UPDATE_STASH);
        job_stash := i;
        return;
      end;
    end;

    -- free candidate
    for v : way_t do
      if read_data[v].state = W_FREE then
        ClearRead();
        SetJob(J_WRITE_FREE);
        job_way := v;
        return;
      end;
    end;

    if FreeStash() = STASH_DEPTH & !NO_REFUSAL then
      Finish(FULL);
      return;
    end;

    all_bad := true;
    for v : way_t do
      all_bad := all_bad & read_data[v].state = W_BAD;
    end;
    if all_bad & !VICTIM_MAY_BE_BAD then
      ClearRead();
      SetJob(J_STASH_OPERAND);
      assert FreeStash() < STASH_DEPTH "no free stash entry for the operand";
      job_stash := FreeStash();
      return;
    end;

    w := PickVictim(pointer);
    victim := read_data[w];
    b := Bucket(w, read_key);
    ClearRead();
    SetJob(J_MOVE);
    job_way := w;
    job_bucket := b;

  case RD_ALTERNATE:
    for v : way_t do
      if read_way[v] & read_data[v].state = W_FREE then
        ClearRead();
        SetJob(J_PLACE);
        job_way := v;
        return;
      end;
    end;

    all_bad := true;
    for v : way_t do
      if read_way[v] then
        all_bad := all_bad & read_data[v].state = W_BAD;
      end;
    end;
    if moves < MAX_MOVES & (!all_bad | VICTIM_MAY_BE_BAD) then
      w := PickVictim(pointer);
      victim := read_data[w];
      b := Bucket(w, read_key);
      ClearRead();
      SetJob(J_MOVE);
      job_way := w;
      job_bucket := b;
    else
      ClearRead();
      SetJob(J_INFLIGHT_TO_STASH);
      assert FreeStash() < STASH_DEPTH "no free stash entry for the in-flight entry";
      job_stash := FreeStash();
    end;

  case RD_DRAIN:
    for v : way_t do
      if read_data[v].state = W_FREE then
        ClearRead();
        SetJob(J_DRAIN_WRITE);
        job_way := v;
        return;
      end;
    end;
    ClearRead();
    drain := drain + 1;
    NextDrain();
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine macro edge
-- ----------------------------------------------------------------------------

procedure LoadInflight(x : word_t);
begin
  assert x.state != W_BAD "a bad word left the macros";
  if MOVE_LOAD_LATE then
    late_inflight := x;
  else
    inflight := x;
  end;
end;

procedure EngineSlot();
var
  b : bucket_t;
  k : key_t;
  group_a : boolean;
  mover : word_t;
begin
  switch job
  case J_READ:
    IssueRead(RD_OPERAND, op_key, true, true);
    for i : stash_t do
      stash_match[i] := Holds(stash[i], op_key);
    end;
    SetJob(J_NONE);

  case J_UPDATE_WAY:
    b := Bucket(job_way, op_key);
    assert Holds(table[job_way][b], op_key) "update target changed";
    table[job_way][b].permit := op_permit;
    Finish(UPDATED);

  case J_UPDATE_STASH:
    cover "update in the stash" true;
    assert Holds(stash[job_stash], op_key) "update target changed";
    stash[job_stash].permit := op_permit;
    Finish(UPDATED);

  case J_WRITE_FREE:
    b := Bucket(job_way, op_key);
    assert table[job_way][b].state = W_FREE "free word changed";
    Fill(table[job_way][b], op_key, op_permit);
    moves := 0;
    Finish(INSERTED);

  case J_STASH_OPERAND:
    assert stash[job_stash].state = W_FREE "free stash entry changed";
    Fill(stash[job_stash], op_key, op_permit);
    Finish(STASHED);

  case J_MOVE:
    mover := inflight;
    LoadInflight(victim);
    k := victim.key;
    assert Holds(table[job_way][job_bucket], k) "victim changed";
    if moves = 0 then
      Fill(table[job_way][job_bucket], op_key, op_permit);
    else
      assert Bucket(job_way, mover.key) = job_bucket "entry moved outside its candidate bucket";
      table[job_way][job_bucket] := mover;
    end;
    moves := moves + 1;
    group_a := job_way >= 2;
    IssueRead(RD_ALTERNATE, k, group_a, !group_a);
    undefine victim;
    SetJob(J_NONE);

  case J_PLACE:
    b := Bucket(job_way, inflight.key);
    assert table[job_way][b].state = W_FREE "free word changed";
    table[job_way][b] := inflight;
    Empty(inflight);
    Finish(INSERTED);

  case J_INFLIGHT_TO_STASH:
    assert stash[job_stash].state = W_FREE "free stash entry changed";
    stash[job_stash] := inflight;
    Empty(inflight);
    Finish(STASHED);

  case J_DELETE:
    for w : way_t do
      if del_way[w] then
        Empty(table[w][Bucket(w, op_key)]);
      end;
    end;
    for i : stash_t do
      if del_stash[i] then
        cover "delete of a stash entry" true;
        Empty(stash[i]);
      end;
    end;
    bound[op_key] := false;
    undefine bound_permit[op_key];
    undefine del_way;
    undefine del_stash;
    drain := 0;
    NextDrain();

  case J_DRAIN_READ:
    IssueRead(RD_DRAIN, stash[drain].key, true, true);
    SetJob(J_NONE);

  case J_DRAIN_WRITE:
    cover "drain placed a stash entry" true;
    k := stash[drain].key;
    b := Bucket(job_way, k);
    assert table[job_way][b].state = W_FREE "drain target changed";
    table[job_way][b] := stash[drain];
    Empty(stash[drain]);
    drain := drain + 1;
    NextDrain();

  else
    error "engine slot claimed with no work";
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookup macro edge
-- ----------------------------------------------------------------------------

-- Lookups never change the table, so every lookup macro edge checks all keys
-- against the table as it then stands, which is what both the stash compare
-- and the macro read of that lookup see. Stages 3 to 5 only carry registered
-- results and are not modelled.

procedure LookupEdge();
var
  places : array [key_t] of 0..WAYS + STASH_DEPTH + 1;
  permit : array [key_t] of boolean;
  hit    : boolean;
  is_old : boolean;
  is_new : boolean;
  x      : word_t;
begin
  for k : key_t do
    places[k] := 0;
  end;

  -- stash and in-flight register
  for i : stash_t do
    if STASH_COMPARE_EARLY then
      x := prev_stash[i];
    else
      x := stash[i];
    end;
    assert x.state != W_BAD "a bad word is searched without parity";
    if x.state = W_VALID then
      places[x.key] := places[x.key] + 1;
      permit[x.key] := x.permit;
    end;
  end;
  if STASH_COMPARE_EARLY then
    x := prev_inflight;
  else
    x := inflight;
  end;
  assert x.state != W_BAD "a bad word is searched without parity";
  if x.state = W_VALID then
    cover "lookup hit in the in-flight register" true;
    places[x.key] := places[x.key] + 1;
    permit[x.key] := x.permit;
  end;

  -- ways, each entry at the bucket its key hashes to
  for w : way_t do
    for b : bucket_t do
      x := table[w][b];
      if x.state = W_VALID then
        if Bucket(w, x.key) = b then
          places[x.key] := places[x.key] + 1;
          permit[x.key] := x.permit;
        end;
      end;
    end;
  end;

  for k : key_t do
    assert places[k] <= 1 "entry in more than one searched place";
    hit := places[k] = 1;

    if command != CMD_NONE & k = op_key then
      -- operand: old or new binding, never old after new
      is_old := (hit = old_bound) & (!hit | permit[k] = old_permit);
      if command = CMD_INSERT then
        is_new := hit & permit[k] = op_permit;
      else
        is_new := !hit;
      end;
      assert is_old | is_new "operand lookup matches neither binding";
      if is_new then
        op_new_seen := true;
      else
        assert !op_new_seen "operand lookup went back to the old binding";
      end;
    elsif bound[k] then
      assert hit "lookup of a bound key missed";
      assert permit[k] = bound_permit[k] "lookup of a bound key gave the wrong action";
    else
      assert !hit "lookup of an unbound key hit";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clk edge
-- ----------------------------------------------------------------------------

-- The engine's macro edge S is the one at which the slot counter wraps to 0.
--   S-3  slot claimed from the work known now, key_ready set low
--   S-2  acceptance stalled
--   S-1  address registers take the engine's addresses
--   S    engine's macro edge, stash and in-flight register loaded with it
--   S+1  read data registered
--   S+2  decision registered, carried out in the next slot

ruleset pointer : way_t do
  rule "clk edge"
    pointer = 0 | (read_stage = S_DATA_REGISTERED & read_kind != RD_DRAIN)
  ==>
  var
    next : cycle_t;
    stage : stage_t;
    has_work : boolean;
  begin
    next := (cycle + 1) % SLOT_CYCLES;
    stage := read_stage;
    has_work := job != J_NONE;

    -- macro edge of a lookup or of the engine
    if addr = A_LOOKUP then
      LookupEdge();
    end;
    if STASH_COMPARE_EARLY then
      prev_stash := stash;
      prev_inflight := inflight;
    end;
    if MOVE_LOAD_LATE & late_inflight.state != W_FREE then
      inflight := late_inflight;
      Empty(late_inflight);
    end;

    -- engine read pipeline
    if stage = S_DATA_REGISTERED then
      Decide(pointer);
    elsif stage = S_READ_ISSUED then
      for w : way_t do
        if read_way[w] then
          read_data[w] := table[w][Bucket(w, read_key)];
        end;
      end;
      read_stage := S_DATA_REGISTERED;
    end;
    if addr = A_ENGINE then
      assert next = 0 "engine macro edge off its slot";
      assert slots_used < MAX_SLOTS "command needs too many slots";
      slots_used := slots_used + 1;
      EngineSlot();
    end;

    -- slot claim, key_ready and address registers
    if next = 0 then
      addr := accepted ? A_LOOKUP : A_NONE;
      claim := false;
    elsif next = SLOT_CYCLES - 1 then
      if (CLAIM_AT_ADDRESS_EDGE & has_work) | (!CLAIM_AT_ADDRESS_EDGE & claim) then
        if accepted then
          error "lookup lost: the engine took its address registers";
        end;
        addr := A_ENGINE;
      else
        addr := accepted ? A_LOOKUP : A_NONE;
      end;
    else
      addr := accepted ? A_LOOKUP : A_NONE;
    end;
    -- the parser offers a key in every cycle
    accepted := key_ready;

    if next = SLOT_CYCLES - 3 then
      assert command = CMD_NONE | has_work "engine left a slot idle during a command";
      claim := has_work;
      key_ready := STALL_ONE_LATE | !has_work;
    elsif next = SLOT_CYCLES - 2 then
      key_ready := !STALL_ONE_LATE | !claim;
    else
      key_ready := true;
    end;

    cycle := next;
  end;
end;

-- ----------------------------------------------------------------------------
-- Commands and parity upsets
-- ----------------------------------------------------------------------------

-- Commands arrive in any cycle while the engine is idle. Upsets strike macro
-- words between commands only, and the stash and in-flight flops never.

ruleset k : key_t; permit : boolean do
  rule "INSERT arrives"
    command = CMD_NONE
  ==>
  begin
    command := CMD_INSERT;
    op_key := k;
    op_permit := permit;
    moves := 0;
    old_bound := bound[k];
    if bound[k] then
      old_permit := bound_permit[k];
    end;
    op_new_seen := false;
    slots_used := 0;
    SetJob(J_READ);
  end;
end;

ruleset k : key_t do
  rule "DELETE arrives"
    command = CMD_NONE
  ==>
  begin
    command := CMD_DELETE;
    op_key := k;
    undefine op_permit;
    old_bound := bound[k];
    if bound[k] then
      old_permit := bound_permit[k];
    end;
    op_new_seen := false;
    slots_used := 0;
    SetJob(J_READ);
  end;
end;

ruleset w : way_t; b : bucket_t do
  rule "parity upset"
    command = CMD_NONE & bad_words < MAX_BAD & table[w][b].state != W_BAD
  ==>
  begin
    if table[w][b].state = W_VALID then
      bound[table[w][b].key] := false;
      undefine bound_permit[table[w][b].key];
    end;
    table[w][b].state := W_BAD;
    undefine table[w][b].key;
    undefine table[w][b].permit;
    bad_words := bad_words + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: empty table, idle engine, hashes chosen
-- ----------------------------------------------------------------------------

-- Bucket labels are symmetric within each group, so the first key takes
-- bucket 0 in both. The other two keys are ordered to drop their mirror.
ruleset b0 : bucket_t; b1 : bucket_t; c0 : bucket_t; c1 : bucket_t do
  startstate "hashes"
  begin
    hash0[1] := 0;
    hash1[1] := 0;
    if PAIRED_KEYS then
      hash0[2] := 0;
      hash1[2] := 0;
      hash0[3] := c0;
      hash1[3] := c1;
    elsif b0 * 2 + b1 <= c0 * 2 + c1 then
      hash0[2] := b0;
      hash1[2] := b1;
      hash0[3] := c0;
      hash1[3] := c1;
    else
      hash0[2] := c0;
      hash1[2] := c1;
      hash0[3] := b0;
      hash1[3] := b1;
    end;

    for w : way_t do
      for b : bucket_t do
        Empty(table[w][b]);
      end;
    end;
    for i : stash_t do
      Empty(stash[i]);
    end;
    Empty(inflight);
    bad_words := 0;

    cycle := 0;
    key_ready := true;
    accepted := false;
    addr := A_NONE;
    claim := false;

    command := CMD_NONE;
    undefine op_key;
    undefine op_permit;
    job := J_NONE;
    undefine job_way;
    undefine job_bucket;
    undefine job_stash;
    undefine victim;
    undefine moves;
    undefine drain;
    undefine del_way;
    undefine del_stash;
    read_stage := S_NONE;
    undefine read_kind;
    undefine read_key;
    undefine read_way;
    undefine read_data;
    undefine stash_match;

    if STASH_COMPARE_EARLY then
      for i : stash_t do
        Empty(prev_stash[i]);
      end;
      Empty(prev_inflight);
    else
      undefine prev_stash;
      undefine prev_inflight;
    end;
    Empty(late_inflight);

    for k : key_t do
      bound[k] := false;
      undefine bound_permit[k];
    end;
    undefine old_bound;
    undefine old_permit;
    undefine op_new_seen;
    undefine slots_used;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "key_ready low only for a claimed slot"
  !key_ready -> (claim & cycle = SLOT_CYCLES - 3 + (STALL_ONE_LATE ? 1 : 0));

invariant "in-flight register used only by an insert in motion"
  inflight.state = W_VALID -> (command = CMD_INSERT & moves > 0);

invariant "command uses only the slots it needs"
  command = CMD_NONE | slots_used <= (command = CMD_INSERT ? MAX_MOVES + 2 : 2 + 2 * STASH_DEPTH);
