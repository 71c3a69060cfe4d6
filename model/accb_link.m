-- ============================================================================
-- accb_link.m : row, fold, tile and drain handshakes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Row ROWS-1 of a chunk stands for row 31, and the last fold is of class
-- CLASSES-5, as class 8 is at full size. A drain group gives two result
-- pairs and the element queue holds three, as 8 elements against 12.
const
  BANKS           : 2;
  ROWS            : 2;
  CLASSES         : 6;
  CHUNKS          : 2;
  SEQUENCE        : 8;
  INDEXES         : 2;
  GROUPS          : 5;
  SLOTS           : 2;
  PAIRS_PER_GROUP : 2;
  PAIRS           : GROUPS * PAIRS_PER_GROUP;
  QUEUE_PAIRS     : 3;
  BUFFER          : 6;
  BUFFER_LOW      : 2;
  FOLD_SLOTS      : 2 * ROWS;
  BEAT_DEPTH      : 4;
  MARKER_DEPTH    : 4;

type
  bank_t       : 0..BANKS-1;
  class_t      : 0..CLASSES-1;
  row_t        : 0..ROWS-1;
  sequence_t   : 0..SEQUENCE-1;
  index_t      : 0..INDEXES-1;
  group_t      : 0..GROUPS-1;
  group_end_t  : 0..GROUPS;
  pair_t       : 0..PAIRS-1;
  pair_end_t   : 0..PAIRS;
  slot_t       : 0..SLOTS-1;
  fold_count_t : 0..CLASSES-4;

  operation_t : record
    marker   : boolean;
    class    : class_t;
    sequence : sequence_t;
  end;

  beat_t : record
    valid : boolean;
    group : group_t;
    slot  : slot_t;
  end;

  fold_state_t : enum { FOLD_IDLE, FOLD_ACTIVE, FOLD_DONE };

  bank_state_t : record
    -- input register and skid
    s1_valid      : boolean;
    s1            : operation_t;
    skid_valid    : boolean;
    skid          : operation_t;
    in_ready      : boolean;
    forced        : boolean;
    expect        : sequence_t;
    marker_age    : 1..MARKER_DEPTH;
    tile_written  : boolean;

    -- merge engine
    fold_req      : boolean;
    fold          : fold_state_t;
    fold_progress : 0..FOLD_SLOTS;
    folds_written : fold_count_t;

    -- drain reads
    drain_start   : boolean;
    drain_end     : boolean;
    drain_go      : boolean;
    drain_resume  : group_t;
    draining      : boolean;
    read_group    : group_end_t;
    read_slot     : slot_t;
    beats         : array [0..BEAT_DEPTH-1] of beat_t;
  end;

  state_t : record
    -- upstream array
    source_class    : class_t;
    source_row      : row_t;
    source_chunk    : 0..CHUNKS-1;
    source_sequence : sequence_t;

    -- port register and input staging
    arr_ready       : boolean;
    port_valid      : boolean;
    port            : operation_t;
    port_row        : row_t;
    port_last       : boolean;
    queue           : array [bank_t] of array [0..1] of operation_t;
    queue_count     : array [bank_t] of 0..2;
    marker_pending  : array [bank_t] of boolean;
    marker_sequence : sequence_t;

    -- tile sequencer
    tile_class      : class_t;
    fold_base       : class_t;
    stall           : boolean;
    tile_ended      : boolean;
    fold_req        : boolean;
    fold_done       : array [bank_t] of boolean;
    written         : array [bank_t] of boolean;
    exp_ready       : boolean;
    exp_port_valid  : boolean;
    exp_port_index  : index_t;
    exp_held        : array [index_t] of boolean;
    drain_active    : boolean;
    drain_start     : boolean;
    drain_end       : boolean;

    -- result buffer
    results         : pair_end_t;
    buffer          : array [0..BUFFER-1] of pair_t;
    buffer_count    : 0..BUFFER;
    head_valid      : boolean;
    last_pop        : boolean;
    out_ready       : boolean;

    -- drain partition
    drain_seen      : boolean;
    go              : boolean;
    resume          : group_t;
    expect_group    : group_end_t;
    expect_slot     : slot_t;
    elements        : array [0..QUEUE_PAIRS-1] of pair_t;
    element_count   : 0..QUEUE_PAIRS;
    next_group      : group_end_t;
    out_ready_copy  : boolean;
    out_valid       : boolean;
    out_pair        : pair_t;

    bank            : array [bank_t] of bank_state_t;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function fold_pending(tile_class : class_t; fold_base : class_t) : boolean;
begin
  return tile_class - fold_base = 3 & tile_class <= CLASSES - 2;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.group;
  undefine beat.slot;
end;

function beats_match(a : beat_t; b : beat_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.group = b.group & a.slot = b.slot;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;

  s.source_class := 0;
  s.source_row := 0;
  s.source_chunk := 0;
  s.source_sequence := 0;

  s.arr_ready := true;
  s.port_valid := false;
  for b : bank_t do
    s.queue_count[b] := 0;
    s.marker_pending[b] := false;
    s.written[b] := false;
  end;

  s.tile_class := 0;
  s.fold_base := 0;
  s.stall := false;
  s.tile_ended := false;
  s.fold_req := false;
  for b : bank_t do
    s.fold_done[b] := false;
  end;
  s.exp_ready := true;
  s.exp_port_valid := false;
  for i : index_t do
    s.exp_held[i] := false;
  end;
  s.drain_active := false;
  s.drain_start := false;
  s.drain_end := false;

  s.results := 0;
  s.buffer_count := 0;
  s.head_valid := false;
  s.last_pop := false;
  s.out_ready := true;

  s.drain_seen := false;
  s.go := true;
  s.element_count := 0;
  s.out_ready_copy := true;
  s.out_valid := false;

  for b : bank_t do
    s.bank[b].s1_valid := false;
    s.bank[b].skid_valid := false;
    s.bank[b].in_ready := true;
    s.bank[b].forced := false;
    s.bank[b].expect := 0;
    s.bank[b].tile_written := false;
    s.bank[b].fold_req := false;
    s.bank[b].fold := FOLD_IDLE;
    s.bank[b].folds_written := 0;
    s.bank[b].drain_start := false;
    s.bank[b].drain_end := false;
    s.bank[b].drain_go := true;
    s.bank[b].draining := false;
    for i : 0..BEAT_DEPTH-1 do
      clear_beat(s.bank[b].beats[i]);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

-- valid: the array offers its next row. pick, at the last row of a chunk:
-- 0 another chunk of the class, 1 the next class, 2 end of tile (arr_last).
-- exponent: index written, INDEXES for none. force: bank b's merge wins the
-- next cycle (ECO forced grant) where bit b is set. hold: bank b's merge wins
-- this cycle unannounced, so in_ready has not fallen and the skid is used.
ruleset valid : boolean; pick : 0..2; exponent : 0..INDEXES;
        res_ready : boolean; force : 0..(1 << BANKS) - 1;
        hold : 0..(1 << BANKS) - 1 do
rule "core edge"
  (!valid | s.arr_ready)
  & (pick = 0 | (valid & s.source_row = ROWS - 1))
  & (pick != 0 | !valid | s.source_row != ROWS - 1 | s.source_chunk < CHUNKS - 1)
  & (pick != 1 | s.source_class < CLASSES - 1)
  & (exponent = INDEXES | s.exp_ready)
  & (!res_ready | s.head_valid)
  & (forall b : bank_t do
       ((hold >> b) & 1) = 0 | (s.bank[b].fold = FOLD_ACTIVE & s.bank[b].s1_valid
                                & !s.bank[b].forced)
     end)
==>
var
  n             : state_t;
  transfer      : boolean;
  take          : boolean;
  row           : operation_t;
  fold_complete : boolean;
  pending       : boolean;
  grant         : boolean;
  incoming      : operation_t;
  arriving      : boolean;
  beat          : beat_t;
  pop           : boolean;
begin
  n := s;

  -- Row transfer into the port register

  transfer := valid & s.arr_ready;
  take := s.port_valid & !s.stall & !s.tile_ended
          & forall b : bank_t do s.queue_count[b] <= 1 end;
  pending := fold_pending(s.tile_class, s.fold_base);
  fold_complete := s.fold_req & forall b : bank_t do s.fold_done[b] end;

  if transfer then
    if s.port_valid & !take then
      error "port register overflow";
    end;
    if s.source_class >= 4 then
      for b : bank_t do
        assert s.bank[b].folds_written >= s.source_class - 3
          "class k+4 row accepted before the fold of class k was written";
      end;
    end;

    n.port.marker := false;
    n.port.class := s.source_class;
    n.port.sequence := s.source_sequence;
    n.port_row := s.source_row;
    n.port_last := s.source_row = ROWS - 1 & pick = 2;

    -- upstream moves on
    n.source_sequence := (s.source_sequence + 1) % SEQUENCE;
    if s.source_row = ROWS - 1 then
      n.source_row := 0;
      if pick = 2 then
        n.source_class := 0;
        n.source_chunk := 0;
        n.source_sequence := 0;
      elsif pick = 1 then
        n.source_class := s.source_class + 1;
        n.source_chunk := 0;
      else
        n.source_chunk := s.source_chunk + 1;
      end;
    else
      n.source_row := s.source_row + 1;
    end;
  end;

  n.port_valid := transfer | (s.port_valid & !take);
  if !n.port_valid then
    undefine n.port;
    undefine n.port_row;
    undefine n.port_last;
  end;

  -- The sequencer takes the row in the port register. The class is checked
  -- here, because a chunk here has only two rows. At full size row 31
  -- follows row 0 by 31 cycles.
  if take then
    -- drop rules of the tile sequencer
    if s.port.class < s.tile_class | s.port.class > s.tile_class + 1 then
      error "row dropped: class out of range";
    end;
    if s.port.class = s.tile_class + 1 & (s.port_row != 0 | pending) then
      error "row dropped: class raised inside a chunk or during a fold";
    end;
    if s.port.class = s.tile_class + 1 then
      n.tile_class := s.port.class;
    end;
    row := s.port;

    if s.port_last then
      n.tile_ended := true;
      n.marker_sequence := (s.port.sequence + 1) % SEQUENCE;
      for b : bank_t do
        n.marker_pending[b] := true;
      end;
    end;
  end;

  -- Fold request and fold stall

  if fold_complete then
    n.fold_base := s.fold_base + 1;
  end;

  -- fold_done is registered in the top. A new request waits until every
  -- copy has fallen, since a done held over from the previous fold would
  -- complete the new one at once. The stall follows the fold state after
  -- this edge, so a row 31 taken on the edge that completes the fold does
  -- not stall for good.
  for b : bank_t do
    n.fold_done[b] := s.bank[b].fold = FOLD_DONE;
  end;
  n.fold_req := fold_pending(n.tile_class, n.fold_base)
                & (s.fold_req | forall b : bank_t do !s.fold_done[b] end);
  n.stall := fold_pending(n.tile_class, n.fold_base)
             & (s.stall | (take & s.port_row = ROWS - 1));

  -- Staging, bank input register and skid

  for b : bank_t do
    arriving := s.queue_count[b] > 0 & s.bank[b].in_ready;
    if arriving then
      incoming := s.queue[b][0];
      n.queue[b][0] := s.queue[b][1];
      undefine n.queue[b][1];
      n.queue_count[b] := s.queue_count[b] - 1;
    end;

    if take then
      if n.queue_count[b] = 2 then
        error "input staging overflow";
      end;
      n.queue[b][n.queue_count[b]] := row;
      n.queue_count[b] := n.queue_count[b] + 1;
    elsif s.marker_pending[b] & n.queue_count[b] < 2 then
      n.queue[b][n.queue_count[b]].marker := true;
      undefine n.queue[b][n.queue_count[b]].class;
      n.queue[b][n.queue_count[b]].sequence := s.marker_sequence;
      n.queue_count[b] := n.queue_count[b] + 1;
      n.marker_pending[b] := false;
    end;

    alias present : s.bank[b]; future : n.bank[b] do

      if present.draining then
        assert !present.s1_valid & !present.skid_valid "update meets a drain read";
      end;

      -- marker through S2 to S6
      future.tile_written := false;
      if !isundefined(present.marker_age) then
        if present.marker_age = MARKER_DEPTH then
          future.tile_written := true;
          undefine future.marker_age;
        else
          future.marker_age := present.marker_age + 1;
        end;
      end;

      -- S1 grant
      grant := present.s1_valid & !present.forced & ((hold >> b) & 1) = 0;
      if grant then
        if present.s1.marker then
          assert present.s1.sequence = present.expect "marker overtakes a row";
          assert isundefined(present.marker_age) "two markers in flight";
          future.expect := 0;
          future.marker_age := 1;
        else
          assert present.s1.sequence = present.expect "row lost, duplicated or reordered";
          assert present.s1.class < present.folds_written + 4 "row reaches a slot not yet folded";
          future.expect := (present.expect + 1) % SEQUENCE;
        end;
      end;

      if grant | !present.s1_valid then
        if present.skid_valid then
          future.s1 := present.skid;
          future.s1_valid := true;
          if arriving then
            error "bank skid overflow";
          end;
          future.skid_valid := false;
          undefine future.skid;
        elsif arriving then
          future.s1 := incoming;
          future.s1_valid := true;
        else
          future.s1_valid := false;
          undefine future.s1;
        end;
      else
        if arriving then
          if present.skid_valid then
            error "bank skid overflow";
          end;
          future.skid := incoming;
          future.skid_valid := true;
        end;
      end;

      -- merge engine
      future.fold_req := s.fold_req;
      switch present.fold
      case FOLD_IDLE:
        if present.fold_req then
          future.fold := FOLD_ACTIVE;
          future.fold_progress := 0;
        end;
      case FOLD_ACTIVE:
        if present.fold_progress = FOLD_SLOTS then
          future.fold := FOLD_DONE;
          undefine future.fold_progress;
          future.folds_written := present.folds_written + 1;
        elsif !grant then
          future.fold_progress := present.fold_progress + 1;
        end;
      case FOLD_DONE:
        if !present.fold_req then
          future.fold := FOLD_IDLE;
        end;
      end;

      future.forced := ((force >> b) & 1) = 1 & future.fold = FOLD_ACTIVE & !present.forced;
      future.in_ready := !future.skid_valid & !future.forced;

      -- drain reads
      future.drain_start := s.drain_start;
      future.drain_end := s.drain_end;
      future.drain_go := s.go;
      if isundefined(s.resume) then
        undefine future.drain_resume;
      else
        future.drain_resume := s.resume;
      end;

      for i := BEAT_DEPTH - 1 to 1 by -1 do
        future.beats[i] := present.beats[i - 1];
      end;
      clear_beat(future.beats[0]);

      if present.drain_start then
        assert !present.s1_valid & !present.skid_valid & isundefined(present.marker_age)
               & present.fold = FOLD_IDLE "drain starts with work in flight";
        future.draining := true;
        future.read_group := 0;
        future.read_slot := 0;
      elsif present.drain_end then
        future.draining := false;
        undefine future.read_group;
        undefine future.read_slot;
        future.folds_written := 0;
      elsif present.draining then
        if !present.drain_go then
          future.read_group := present.drain_resume;
          future.read_slot := 0;
        elsif present.read_group < GROUPS then
          future.beats[0].valid := true;
          future.beats[0].group := present.read_group;
          future.beats[0].slot := present.read_slot;
          if present.read_slot = SLOTS - 1 then
            future.read_slot := 0;
            future.read_group := present.read_group + 1;
          else
            future.read_slot := present.read_slot + 1;
          end;
        end;
      end;
    end;
  end;

  if forall b : bank_t do !n.marker_pending[b] end then
    undefine n.marker_sequence;
  end;

  -- Drain partition

  beat := s.bank[0].beats[BEAT_DEPTH - 1];
  for b : bank_t do
    assert beats_match(beat, s.bank[b].beats[BEAT_DEPTH - 1]) "drain beats out of step";
  end;

  pop := s.out_ready_copy & s.element_count > 0;
  if pop then
    n.out_valid := true;
    n.out_pair := s.elements[0];
    for i := 0 to QUEUE_PAIRS - 2 do
      if i + 1 < s.element_count then
        n.elements[i] := s.elements[i + 1];
      else
        undefine n.elements[i];
      end;
    end;
    undefine n.elements[QUEUE_PAIRS - 1];
    n.element_count := s.element_count - 1;
  else
    n.out_valid := false;
    undefine n.out_pair;
  end;

  n.drain_seen := s.drain_start;
  if s.drain_seen then
    n.go := true;
    undefine n.resume;
    n.expect_group := 0;
    n.expect_slot := 0;
    n.next_group := 0;
  elsif beat.valid & !isundefined(s.expect_group) then
    if beat.group = s.expect_group & beat.slot = s.expect_slot then
      if beat.slot = SLOTS - 1 then
        if s.element_count + PAIRS_PER_GROUP <= QUEUE_PAIRS then
          assert beat.group = s.next_group "element group out of order";
          for i := 0 to PAIRS_PER_GROUP - 1 do
            n.elements[n.element_count] := beat.group * PAIRS_PER_GROUP + i;
            n.element_count := n.element_count + 1;
          end;
          n.next_group := s.next_group + 1;
          n.expect_group := beat.group + 1;
          n.expect_slot := 0;
        else
          n.go := false;
          n.resume := beat.group;
          n.expect_slot := 0;
        end;
      else
        n.expect_slot := s.expect_slot + 1;
      end;
    end;
  end;
  if !s.go & s.element_count = 0 then
    n.go := true;
    undefine n.resume;
  end;
  n.out_ready_copy := s.out_ready;

  -- Result buffer and port

  -- Every pair enters the store behind the head register, so a pair that
  -- finds the buffer empty reaches the port one edge later. The sequencer
  -- counts the registered transfer, so the drain ends one edge after the
  -- last pair leaves.
  n.drain_end := false;
  n.last_pop := res_ready & s.results = PAIRS - 1;
  if s.last_pop then
    n.drain_end := true;
    n.drain_active := false;
    undefine n.expect_group;
    undefine n.expect_slot;
    undefine n.next_group;
  end;
  if res_ready then
    assert s.buffer[0] = s.results "result out of order";
    for i := 0 to BUFFER - 2 do
      if i + 1 < s.buffer_count then
        n.buffer[i] := s.buffer[i + 1];
      else
        undefine n.buffer[i];
      end;
    end;
    undefine n.buffer[BUFFER - 1];
    n.buffer_count := s.buffer_count - 1;
    if s.results = PAIRS - 1 then
      n.results := 0;
    else
      n.results := s.results + 1;
    end;
  end;
  n.head_valid := n.buffer_count > 0;
  if s.out_valid then
    if n.buffer_count = BUFFER then
      error "result buffer overflow";
    end;
    n.buffer[n.buffer_count] := s.out_pair;
    n.buffer_count := n.buffer_count + 1;
  end;
  n.out_ready := n.buffer_count <= BUFFER_LOW;

  -- Exponents

  -- The port register writes the file and the mask one edge after the
  -- transfer.
  if s.exp_port_valid then
    assert !s.drain_active & !s.drain_end "exponent written during a drain";
    n.exp_held[s.exp_port_index] := true;
  end;
  if exponent < INDEXES then
    assert exists i : index_t do !n.exp_held[i] end
      "exponent accepted for a complete tile";
    n.exp_port_valid := true;
    n.exp_port_index := exponent;
  else
    n.exp_port_valid := false;
    undefine n.exp_port_index;
  end;

  -- Tile end, drain start and drain end

  for b : bank_t do
    n.written[b] := s.written[b] | s.bank[b].tile_written;
  end;

  n.drain_start := false;
  if s.drain_end then
    n.tile_class := 0;
    n.fold_base := 0;
    n.tile_ended := false;
    for b : bank_t do
      n.written[b] := false;
    end;
    for i : index_t do
      n.exp_held[i] := false;
    end;
  elsif s.tile_ended & !s.drain_active
        & (forall b : bank_t do s.written[b] end)
        & !pending
        & (forall i : index_t do s.exp_held[i] end) then
    n.drain_start := true;
    n.drain_active := true;
  end;

  -- The index is seen only in the port register, so ready falls after any
  -- transfer made while one index is missing.
  n.exp_ready := !(forall i : index_t do n.exp_held[i] end)
                 & !(exponent < INDEXES
                     & (exists i : index_t do
                          !n.exp_held[i]
                          & forall j : index_t do j = i | n.exp_held[j] end
                        end));
  -- A row in the port register that ends the tile, or a chunk while a fold
  -- is pending, keeps ready low until the sequencer has taken it.
  n.arr_ready := !n.tile_ended & !n.stall
                 & (forall b : bank_t do n.queue_count[b] <= 1 & !n.marker_pending[b] end)
                 & !(n.port_valid
                     & (n.port_last
                        | (n.port_row = ROWS - 1 & fold_pending(n.tile_class, n.fold_base))));

  s := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "exponents never change during a drain"
  s.drain_active -> forall i : index_t do s.exp_held[i] end;

invariant "no row accepted between tile end and drain end"
  s.tile_ended -> !s.arr_ready;

invariant "row held in the port register only for a full skid entry"
  s.port_valid -> !s.stall & !s.tile_ended;

liveness "every tile drains"
  s.drain_end;
