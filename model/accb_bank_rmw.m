-- ============================================================================
-- accb_bank_rmw.m : bank read-modify-write pipeline, forwarding and fold
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One lane and its SRAM stand for all eight, because the grant, the compare
-- and the live bits are shared by the partition. Words hold values modulo
-- MODULUS, and the fold injects the whole word (the shift by one limb and the
-- remainder file are left out). Classes 0, 1 and 3 use slots 0, 1 and 3, and
-- class 4 reuses slot 0 once the fold of class 0 is written.
const
  ROWS      : 2;
  SLOTS     : 4;
  MODULUS   : 4;
  UPDATES   : 4;
  STALE     : 3;
  ADDRESSES : 6;

type
  row_t     : 0..ROWS-1;
  row_end_t : 0..ROWS;
  slot_t    : 0..SLOTS-1;
  value_t   : 0..MODULUS-1;
  kind_t    : enum { UPDATE, INJECTION, FOLD_READ };

  operation_t : record
    kind     : kind_t;
    row      : row_t;
    slot     : slot_t;
    near     : boolean;
    middle   : boolean;
    far      : boolean;
    zero     : boolean;
    expected : value_t;
    data     : value_t;
  end;

  stage_t : record
    valid : boolean;
    op    : operation_t;
  end;

  state_t : record
    -- upstream
    budget       : 0..UPDATES;
    fold_phase   : 0..2;

    -- input register and skid
    s1           : stage_t;
    skid         : stage_t;
    in_ready     : boolean;
    forced       : boolean;

    -- pipeline and SRAM
    s2           : stage_t;
    s3           : stage_t;
    read_data    : value_t;
    s4           : stage_t;
    s5           : stage_t;
    written      : value_t;
    memory       : array [row_t] of array [slot_t] of value_t;
    live         : array [row_t] of array [slot_t] of boolean;

    -- merge engine
    fold_req     : boolean;
    fold_hold    : boolean;
    fold_active  : boolean;
    fold_done    : boolean;
    read_next    : row_end_t;
    inject_next  : row_end_t;
    age          : array [row_t] of 0..1;
    quotient     : array [row_t] of value_t;

    -- reference sums
    reference    : array [row_t] of array [slot_t] of value_t;
    fold_value   : array [row_t] of value_t;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function address_row(address : 0..ADDRESSES-1) : row_t;
begin
  return address / 3;
end;

function address_slot(address : 0..ADDRESSES-1) : slot_t;
begin
  if address % 3 = 2 then
    return 3;
  end;
  return address % 3;
end;

function writes(stage : stage_t) : boolean;
begin
  return stage.valid & stage.op.kind != FOLD_READ;
end;

function matches(stage : stage_t; row : row_t; slot : slot_t) : boolean;
begin
  return writes(stage) & stage.op.row = row & stage.op.slot = slot;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function idle() : boolean;
begin
  return !s.s1.valid & !s.skid.valid & !s.s2.valid & !s.s3.valid
         & !s.s4.valid & !s.s5.valid & !s.fold_active & !s.fold_done
         & !s.fold_req & s.fold_phase != 1;
end;

procedure start_scenario();
begin
  undefine s;
  s.budget := UPDATES;
  s.fold_phase := 0;
  clear_stage(s.s1);
  clear_stage(s.skid);
  s.in_ready := true;
  s.forced := false;
  clear_stage(s.s2);
  clear_stage(s.s3);
  clear_stage(s.s4);
  clear_stage(s.s5);
  for r : row_t do
    for k : slot_t do
      s.memory[r][k] := STALE;
      s.live[r][k] := false;
      s.reference[r][k] := 0;
    end;
  end;
  s.fold_req := false;
  s.fold_hold := false;
  s.fold_active := false;
  s.fold_done := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The SRAM holds a stale nonzero word at every address, so a read that the
-- live bits should have turned into zero shows up in the sums.
startstate "reset"
begin
  start_scenario();
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

-- send: 0 for no update, else address send-1 (row, then slot 0, 1 or 3).
-- raise: the top raises fold_req. hold: fold_hold in the next cycle.
-- force: ECO forced merge grant in the next cycle.
ruleset send : 0..ADDRESSES; raise : boolean; hold : boolean; force : boolean do
rule "core edge"
  (send = 0 | (s.in_ready & s.budget > 0
               & (s.fold_phase != 1 | address_slot(send - 1) != 0)))
  & (!raise | s.fold_phase = 0)
  & (!hold | s.fold_phase = 1)
==>
var
  n          : state_t;
  granted    : stage_t;
  merge_kind : 0..2;
  from_s1    : boolean;
  arriving   : boolean;
  base       : value_t;
  row        : row_t;
  slot       : slot_t;
  pending    : 0..ROWS;
  writers    : 0..2;
begin
  n := s;

  -- S6: SRAM write and the distance-3 register

  undefine n.written;
  writers := 0;
  if writes(s.s5) then
    writers := writers + 1;
  end;
  assert writers <= 1 "write port used twice";
  if writes(s.s5) then
    n.memory[s.s5.op.row][s.s5.op.slot] := s.s5.op.data;
    n.written := s.s5.op.data;
    if s.s5.op.kind = INJECTION & s.s5.op.row = ROWS - 1 then
      n.fold_done := true;
      n.fold_active := false;
    end;
  elsif s.s5.valid then
    -- second resolve stage of a fold read
    assert s.s5.op.data = s.s5.op.expected "fold read misses an earlier write";
    n.quotient[s.s5.op.row] := s.s5.op.data;
  end;

  -- S5: limb sum, distance-1 forward ahead of the adder

  if s.s4.valid then
    if s.s4.op.near then
      assert matches(s.s5, s.s4.op.row, s.s4.op.slot) "distance-1 source gone";
      base := s.s5.op.data;
    else
      base := s.s4.op.data;
    end;
    n.s5 := s.s4;
    switch s.s4.op.kind
    case UPDATE:
      n.s5.op.data := (base + 1) % MODULUS;
    case INJECTION:
      assert !isundefined(s.quotient[s.s4.op.row]) "injection adds an unresolved fold";
      n.s5.op.data := (base + s.quotient[s.s4.op.row]) % MODULUS;
    case FOLD_READ:
      n.s5.op.data := base;
    end;
  else
    clear_stage(n.s5);
  end;

  -- S4: read data register, distance-2 and distance-3 forwards

  if s.s3.valid then
    n.s4 := s.s3;
    if s.s3.op.middle then
      assert matches(s.s5, s.s3.op.row, s.s3.op.slot) "distance-2 source gone";
      n.s4.op.data := s.s5.op.data;
    elsif s.s3.op.far then
      n.s4.op.data := s.written;
    elsif s.s3.op.zero then
      n.s4.op.data := 0;
    else
      n.s4.op.data := s.read_data;
    end;
  else
    clear_stage(n.s4);
  end;

  -- S3: SRAM read, which sees the old word when the same edge writes it

  n.s3 := s.s2;
  if s.s2.valid then
    n.read_data := s.memory[s.s2.op.row][s.s2.op.slot];
  else
    undefine n.read_data;
  end;

  -- Merge request

  pending := 0;
  for r : row_t do
    if !isundefined(s.age[r]) & r >= s.inject_next then
      pending := pending + 1;
    end;
  end;
  -- An injection is granted two cycles after its fold read at the earliest,
  -- which is the first cycle its quotient is ready for the adder.
  merge_kind := 0;
  if s.fold_active then
    if s.inject_next < ROWS & !isundefined(s.age[s.inject_next]) then
      if s.age[s.inject_next] = 1 then
        merge_kind := 2;
      end;
    end;
    if merge_kind = 0 & s.read_next < ROWS
       & (s.read_next = s.inject_next | (s.fold_hold & pending < 2)) then
      merge_kind := 1;
    end;
  end;

  -- S2: grant, slot lookup and hazard compare

  -- The compare takes the granted address, S1 or merge, because a fold read
  -- and an injection need the same forwards as an update. Live bits change
  -- here at the grant. Set at the write instead, an update four cycles behind
  -- another would read zero.

  from_s1 := s.s1.valid & !s.forced;
  if from_s1 then
    granted := s.s1;
  elsif merge_kind = 1 then
    granted.valid := true;
    undefine granted.op;
    granted.op.kind := FOLD_READ;
    granted.op.row := s.read_next;
    granted.op.slot := 0;
  elsif merge_kind = 2 then
    granted.valid := true;
    undefine granted.op;
    granted.op.kind := INJECTION;
    granted.op.row := s.inject_next;
    granted.op.slot := 1;
  else
    clear_stage(granted);
  end;

  if granted.valid then
    row := granted.op.row;
    slot := granted.op.slot;
    granted.op.near := matches(s.s2, row, slot);
    granted.op.middle := matches(s.s3, row, slot);
    granted.op.far := matches(s.s4, row, slot);
    granted.op.zero := !s.live[row][slot];
    switch granted.op.kind
    case UPDATE:
      n.live[row][slot] := true;
      n.reference[row][slot] := (s.reference[row][slot] + 1) % MODULUS;
    case INJECTION:
      n.live[row][slot] := true;
      n.reference[row][slot] := (s.reference[row][slot] + s.fold_value[row]) % MODULUS;
      n.inject_next := s.inject_next + 1;
      undefine n.age[row];
    case FOLD_READ:
      n.live[row][slot] := false;
      granted.op.expected := s.reference[row][slot];
      n.fold_value[row] := s.reference[row][slot];
      n.reference[row][slot] := 0;
      n.read_next := s.read_next + 1;
      n.age[row] := 0;
    end;
  end;
  n.s2 := granted;

  for r : row_t do
    if !isundefined(s.age[r]) & !isundefined(n.age[r]) then
      n.age[r] := 1;
    end;
  end;

  -- S1 and skid

  arriving := send != 0;
  if from_s1 | !s.s1.valid then
    if s.skid.valid then
      n.s1 := s.skid;
      assert !arriving "skid overflow";
      clear_stage(n.skid);
    elsif arriving then
      n.s1.valid := true;
      undefine n.s1.op;
      n.s1.op.kind := UPDATE;
      n.s1.op.row := address_row(send - 1);
      n.s1.op.slot := address_slot(send - 1);
    else
      clear_stage(n.s1);
    end;
  elsif arriving then
    assert !s.skid.valid "skid overflow";
    n.skid.valid := true;
    undefine n.skid.op;
    n.skid.op.kind := UPDATE;
    n.skid.op.row := address_row(send - 1);
    n.skid.op.slot := address_slot(send - 1);
  end;
  if arriving then
    n.budget := s.budget - 1;
  end;

  -- ECO forced grant, taken only by a merge request that has just lost
  n.forced := force & from_s1 & merge_kind != 0 & !s.forced;
  n.in_ready := !n.skid.valid & !n.forced;

  -- Merge engine control

  n.fold_req := s.fold_phase = 1;
  n.fold_hold := hold;
  if s.fold_req & !s.fold_active & !s.fold_done then
    n.fold_active := true;
    n.read_next := 0;
    n.inject_next := 0;
  end;
  if s.fold_done & !s.fold_req then
    n.fold_done := false;
    undefine n.read_next;
    undefine n.inject_next;
    undefine n.quotient;
    undefine n.fold_value;
    undefine n.age;
  end;

  -- Top side of the fold handshake

  if raise then
    n.fold_phase := 1;
  elsif s.fold_phase = 1 & s.fold_done then
    n.fold_phase := 2;
  end;

  s := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Drain and restart
-- ----------------------------------------------------------------------------

-- Stands for the drain, which reads every live word, and the drain end, which
-- clears the live bits.
rule "drain"
  idle() & (s.budget < UPDATES | s.fold_phase = 2)
==>
begin
  for r : row_t do
    for k : slot_t do
      if s.live[r][k] then
        assert s.memory[r][k] = s.reference[r][k] "accumulator differs from its updates";
      else
        assert s.reference[r][k] = 0 "accumulator lost with its live bit";
      end;
    end;
  end;
  start_scenario();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "every scenario drains"
  idle() & s.budget = UPDATES & s.fold_phase = 0;
