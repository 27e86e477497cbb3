-- ============================================================================
-- ipsg_handshake.m : register port, clock crossing and resets
-- ============================================================================

const
  REQUESTS    : 4;
  REG_RESETS  : 3;
  CORE_RESETS : 3;

  -- Variant switches. Each true value selects a rule that the checks must
  -- reject, and the make target runs them to show that they do.
  ACK_IF_STILL_HIGH    : false;
  RESET_CROSSING_DATA  : false;
  REG_RESET_SHORT      : false;
  CLEAR_SHORT          : false;
  REQUEST_FOLLOWS_PORT : false;
  LITERAL_HELD_RULE    : false;
  LITERAL_NO_OPERANDS  : false;

type
  id_t     : 1..REQUESTS;
  next_t   : 1..REQUESTS + 1;
  tag_t    : 0..REQUESTS;
  count_t  : 0..2;
  kind_t   : enum { OPERAND_WRITE, REGISTER_READ, INSERT, READ_WAY };
  result_t : enum { R_DONE, R_INSERTED, R_NO_OPERANDS };
  inner_t  : enum { I_IDLE, I_WAIT, I_ACKED, I_WAIT_LOW };
  core_t   : enum { C_RESET, C_CLEAR, C_IDLE, C_EXEC, C_WAIT, C_ACK };
  engine_t : enum { E_RESET, E_CLEAR, E_IDLE, E_BUSY };

var
  -- master on reg_clk
  u_req   : boolean;
  u_id    : id_t;
  u_kind  : kind_t;
  next_id : next_t;

  -- register side
  reg_in_reset : boolean;
  inner        : inner_t;
  req_level    : boolean;
  reg_ack      : boolean;
  ack_f1       : boolean;
  ack_f2       : boolean;
  hold_id      : tag_t;
  hold_kind    : kind_t;
  rdata        : tag_t;

  -- core side
  core_state : core_t;
  req_f1     : boolean;
  req_f2     : boolean;
  core_ack   : boolean;
  cap_id     : tag_t;
  cap_kind   : kind_t;
  dropped    : boolean;
  rd         : tag_t;
  operands   : boolean;

  -- engine
  engine      : engine_t;
  engine_done : boolean;

  -- reset budget
  reg_resets  : 0..REG_RESETS;
  core_resets : 0..CORE_RESETS;

  -- ghost state for the checks
  exec_count    : array [id_t] of count_t;
  executed_ever : array [id_t] of boolean;
  acked_by_core : array [id_t] of boolean;
  pending       : array [id_t] of boolean;
  first_after   : boolean;
  core_edges    : 0..3;
  reg_restarted : boolean;

-- ----------------------------------------------------------------------------
-- Core execution
-- ----------------------------------------------------------------------------

procedure Finish(result : result_t; still_high : boolean);
begin
  assert cap_id != 0 "core finished a request with cleared data";
  exec_count[cap_id] := exec_count[cap_id] + 1;
  assert exec_count[cap_id] <= 1 "request executed twice";
  executed_ever[cap_id] := true;

  if (cap_kind = INSERT | (LITERAL_NO_OPERANDS & cap_kind = READ_WAY)) & first_after then
    assert result = R_NO_OPERANDS "first command after rst_n ran with operands";
    cover "first INSERT after rst_n refused" core_resets > 0;
  end;
  if result = R_INSERTED then
    assert operands "command ran without operands written since rst_n";
  end;
  first_after := false;

  rd := cap_id;
  if ACK_IF_STILL_HIGH then
    core_ack := still_high;
  else
    core_ack := still_high & !dropped;
  end;

  cover "captured request finished without acknowledge" !core_ack;
  cover "engine command acknowledged" core_ack & result = R_INSERTED;

  if core_ack then
    acked_by_core[cap_id] := true;
    assert engine = E_IDLE "acknowledge while the engine is busy";
    core_state := C_ACK;
  else
    core_state := C_IDLE;
    undefine rd;
    undefine dropped;
  end;
  undefine cap_id;
  undefine cap_kind;
end;

procedure StartEngine();
begin
  if engine != E_IDLE then
    error "command start while the engine is busy";
  end;
  engine := E_BUSY;
  core_state := C_WAIT;
end;

-- ----------------------------------------------------------------------------
-- Master
-- ----------------------------------------------------------------------------

ruleset kind : kind_t do
  rule "master raises a request"
    !reg_in_reset & !u_req & !reg_ack & next_id <= REQUESTS
  ==>
  begin
    u_req := true;
    u_id := next_id;
    u_kind := kind;
    next_id := next_id + 1;
  end;
end;

rule "master drops its request"
  u_req & reg_ack
==>
begin
  u_req := false;
  undefine u_id;
  undefine u_kind;
end;

-- ----------------------------------------------------------------------------
-- Register side, one reg_clk edge
-- ----------------------------------------------------------------------------

-- Edges of reg_clk and clk interleave freely, so every clock ratio is covered.
-- Each two-flop synchronizer is a delay line clocked by its receiver. The
-- request towards the core falls as soon as the acknowledge is taken, while
-- reg_ack stays high on its own until reg_req falls.

rule "reg_clk edge"
  !reg_in_reset
==>
var
  seen_ack : boolean;
  old_ack  : boolean;
begin
  seen_ack := ack_f2;
  old_ack := reg_ack;
  ack_f2 := ack_f1;
  ack_f1 := core_ack;

  if old_ack & !u_req then
    reg_ack := false;
    undefine rdata;
  end;

  switch inner
  case I_IDLE:
    if seen_ack & !reg_restarted then
      error "acknowledge with no request outstanding";
    end;
    if u_req & !old_ack & !seen_ack then
      reg_restarted := false;
      hold_id := u_id;
      hold_kind := u_kind;
      req_level := true;
      inner := I_WAIT;
    end;

  case I_WAIT:
    if seen_ack then
      assert hold_id = u_id "held request differs from the master's";
      assert !isundefined(rd) "acknowledge with no read data";
      assert rd = hold_id "acknowledged with another request's result";
      assert executed_ever[hold_id] "acknowledged a request never executed";
      if pending[hold_id] then
        assert exec_count[hold_id] = 1 "request held over rst_n not executed after the clear";
        cover "request executed again after the clear" true;
      end;
      cover "acknowledge from before rst_n taken after it" exec_count[hold_id] = 0;
      rdata := rd;
      reg_ack := true;
      if REQUEST_FOLLOWS_PORT then
        inner := I_ACKED;
      else
        req_level := false;
        inner := I_WAIT_LOW;
      end;
    end;

  case I_ACKED:
    if old_ack & !u_req then
      req_level := false;
      inner := I_WAIT_LOW;
    end;

  case I_WAIT_LOW:
    if !seen_ack then
      inner := I_IDLE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core side, one clk edge
-- ----------------------------------------------------------------------------

rule "clk edge"
  core_state != C_RESET
==>
var
  seen_req : boolean;
begin
  seen_req := req_f2;
  req_f2 := req_f1;
  req_f1 := req_level;
  if core_edges < 3 then
    core_edges := core_edges + 1;
  end;

  switch core_state
  case C_CLEAR:

  case C_IDLE:
    if seen_req then
      if isundefined(hold_id) then
        error "core captured a request with no data";
      end;
      cap_id := hold_id;
      cap_kind := hold_kind;
      dropped := false;
      core_state := C_EXEC;
    end;

  case C_EXEC:
    if !seen_req then
      assert dropped | reg_restarted "request withdrawn before its acknowledge";
      dropped := true;
    end;
    switch cap_kind
    case OPERAND_WRITE:
      operands := true;
      Finish(R_DONE, seen_req);
    case REGISTER_READ:
      Finish(R_DONE, seen_req);
    case INSERT:
      if operands then
        StartEngine();
      else
        Finish(R_NO_OPERANDS, seen_req);
      end;
    case READ_WAY:
      StartEngine();
    end;

  case C_WAIT:
    if !seen_req then
      assert dropped | reg_restarted "request withdrawn before its acknowledge";
      dropped := true;
    end;
    if engine_done then
      engine_done := false;
      if cap_kind = INSERT then
        Finish(R_INSERTED, seen_req);
      else
        Finish(R_DONE, seen_req);
      end;
    end;

  case C_ACK:
    if !seen_req then
      core_ack := false;
      core_state := C_IDLE;
      undefine rd;
      undefine dropped;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

rule "engine finishes a command"
  engine = E_BUSY
==>
begin
  if core_state != C_WAIT then
    error "engine done with no command waiting";
  end;
  engine := E_IDLE;
  engine_done := true;
end;

-- The clear (256 cycles, 1.8 us) outlasts both synchronizers and the reg
-- side's reaction (three reg_clk cycles), so it ends only once they have
-- settled.
rule "table clear ends"
  engine = E_CLEAR
  & (CLEAR_SHORT | (!ack_f1 & !ack_f2 & req_f1 = req_level & req_f2 = req_level))
==>
begin
  assert core_state = C_CLEAR "clear ended outside the clear state";
  engine := E_IDLE;
  core_state := C_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "rst_n asserts"
  core_state != C_RESET & core_resets < CORE_RESETS
==>
begin
  for i : id_t do
    pending[i] := false;
    exec_count[i] := 0;
  end;
  if inner = I_WAIT & hold_id != 0 then
    if LITERAL_HELD_RULE | !acked_by_core[hold_id] then
      pending[hold_id] := true;
    end;
  end;

  core_state := C_RESET;
  req_f1 := false;
  req_f2 := false;
  core_ack := false;
  operands := false;
  undefine cap_id;
  undefine cap_kind;
  undefine dropped;
  engine := E_RESET;
  engine_done := false;
  first_after := true;
  core_edges := 3;
  core_resets := core_resets + 1;
end;

rule "rst_n releases"
  core_state = C_RESET
==>
begin
  core_state := C_CLEAR;
  engine := E_CLEAR;
end;

-- The master is in the reg_rst_n domain, so its request is dropped too.
rule "reg_rst_n asserts"
  !reg_in_reset & reg_resets < REG_RESETS
==>
begin
  reg_in_reset := true;
  inner := I_IDLE;
  req_level := false;
  reg_ack := false;
  ack_f1 := false;
  ack_f2 := false;
  undefine rdata;
  if RESET_CROSSING_DATA then
    hold_id := 0;
  end;

  u_req := false;
  undefine u_id;
  undefine u_kind;

  reg_restarted := true;
  if core_state = C_RESET then
    core_edges := 3;
  else
    core_edges := 0;
  end;
  reg_resets := reg_resets + 1;
end;

-- The request stays low after reg_rst_n for two reg_clk cycles or more
-- (40 ns), longer than the core needs to see the fall (four clk cycles,
-- 29 ns), so the reg side leaves reset only after three core edges.
rule "reg_rst_n releases"
  reg_in_reset & (REG_RESET_SHORT | core_edges = 3)
==>
begin
  reg_in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "both resets released, clear done"
begin
  u_req := false;
  undefine u_id;
  undefine u_kind;
  next_id := 1;

  reg_in_reset := false;
  inner := I_IDLE;
  req_level := false;
  reg_ack := false;
  ack_f1 := false;
  ack_f2 := false;
  undefine hold_id;
  undefine hold_kind;
  undefine rdata;

  core_state := C_IDLE;
  req_f1 := false;
  req_f2 := false;
  core_ack := false;
  undefine cap_id;
  undefine cap_kind;
  undefine dropped;
  undefine rd;
  operands := false;

  engine := E_IDLE;
  engine_done := false;
  reg_resets := 0;
  core_resets := 0;

  for i : id_t do
    exec_count[i] := 0;
    executed_ever[i] := false;
    acked_by_core[i] := false;
    pending[i] := false;
  end;
  first_after := true;
  core_edges := 3;
  reg_restarted := false;
end;

invariant "read data held while reg_ack is high"
  reg_ack -> !isundefined(rdata);

invariant "core acknowledges only a captured request"
  core_ack -> (core_state = C_ACK & !isundefined(rd));

invariant "no port transfer while the core is in reset or clearing"
  (core_state = C_RESET | core_state = C_CLEAR) -> !core_ack;

liveness "every request finishes"
  next_id > REQUESTS & !u_req & !reg_ack & inner = I_IDLE
  & core_state = C_IDLE & engine = E_IDLE;
