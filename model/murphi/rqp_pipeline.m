-- -----------------------------------------------------------------------------
-- rqp_pipeline.m : page bank and cursor pipeline by cycle
-- -----------------------------------------------------------------------------

const
  QUEUE_COUNT   : 2;
  STRIDE_LIMIT  : 2;
  BATCH_SIZE    : 4;
  HISTORY_DEPTH : 3;
  WAIT_LIMIT    : 2;
  FORCED_STALL  : 2;

type
  queue_t     : scalarset(QUEUE_COUNT);
  sequence_t  : 0..3;
  slot_t      : 0..1;
  index_t     : 0..STRIDE_LIMIT;
  strides_t   : 0..STRIDE_LIMIT;
  batch_t     : 0..BATCH_SIZE-1;
  count_t     : 0..BATCH_SIZE;
  ahead_t     : 0..2;
  history_t   : 0..HISTORY_DEPTH-1;

  operation_t : enum { ENABLE, DISABLE, FLUSH };
  refill_t    : enum { REFILL_IDLE, REFILL_READ, REFILL_MERGE, REFILL_WRITE };

  -- page row of one queue
  page_slot_t : record
    valid : boolean;
    tag   : sequence_t;
  end;

  page_row_t : record
    owner : queue_t;
    slot  : array [slot_t] of page_slot_t;
    posts : sequence_t;
  end;

  -- queue-state row and completion row
  context_t : record
    enable  : boolean;
    strides : strides_t;
  end;

  cursor_t : record
    index    : index_t;
    sequence : sequence_t;
    batch    : batch_t;
  end;

  state_row_t : record
    context : context_t;
    cursor  : cursor_t;
  end;

  completion_record_t : record
    start    : 0..STRIDE_LIMIT-1;
    new_page : boolean;
  end;

  completion_row_t : array [batch_t] of completion_record_t;

  history_entry_t : record
    valid : boolean;
    queue : queue_t;
    row   : completion_row_t;
  end;

  -- one pipeline register
  stage_t : record
    valid     : boolean;
    command   : boolean;
    operation : operation_t;
    strides   : strides_t;
    queue     : queue_t;
    row       : page_row_t;
    snapshot  : page_row_t;
    state     : state_row_t;
    records   : completion_row_t;
    accepted  : boolean;
    new_record : completion_record_t;
    slot      : batch_t;
    sends     : boolean;
    count     : count_t;
    expected  : completion_row_t;
  end;

var
  -- page bank
  bank          : array [queue_t] of page_row_t;
  bank_out      : page_row_t;
  read_last     : boolean;
  entry         : page_row_t;
  entry_valid   : boolean;
  entry_queue   : queue_t;
  descriptor_valid : boolean;
  descriptor_queue : queue_t;
  refill        : refill_t;
  refill_queue  : queue_t;
  refill_row    : page_row_t;
  refill_wait   : 0..WAIT_LIMIT;
  dispatch_stall : 0..FORCED_STALL;

  -- dispatch and slice stages
  spine         : stage_t;
  dispatch      : stage_t;
  stage3        : stage_t;
  stage4        : stage_t;
  stage5        : stage_t;
  stage6        : stage_t;
  stage7        : stage_t;

  -- slice macros
  state_table   : array [queue_t] of state_row_t;
  state_out     : state_row_t;
  completion_table : array [queue_t] of completion_row_t;
  completion_out   : completion_row_t;
  history       : array [history_t] of history_entry_t;

  -- sequential reference and host
  reference     : array [queue_t] of state_row_t;
  reference_records : array [queue_t] of completion_row_t;
  ahead         : array [queue_t] of ahead_t;
  fresh         : array [queue_t] of boolean;
  command_busy  : boolean;
  commands      : boolean;
  active        : array [queue_t] of boolean;
  partner       : array [queue_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_row(var r : page_row_t; q : queue_t);
begin
  undefine r;
  r.owner := q;
  r.posts := 0;
  for s : slot_t do
    r.slot[s].valid := false;
  end;
end;

-- Slots are compared only where valid, so an idle tag is never read.
function same_row(a : page_row_t; b : page_row_t) : boolean;
begin
  if a.owner != b.owner | a.posts != b.posts then
    return false;
  end;
  for s : slot_t do
    if a.slot[s].valid != b.slot[s].valid then
      return false;
    end;
    if a.slot[s].valid then
      if a.slot[s].tag != b.slot[s].tag then
        return false;
      end;
    end;
  end;
  return true;
end;

function same_state(a : state_row_t; b : state_row_t) : boolean;
begin
  return a.context.enable = b.context.enable & a.context.strides = b.context.strides &
         a.cursor.index = b.cursor.index & a.cursor.sequence = b.cursor.sequence &
         a.cursor.batch = b.cursor.batch;
end;

function posted(r : page_row_t) : page_row_t;
var n : page_row_t; s : slot_t;
begin
  n := r;
  s := r.posts % 2;
  n.slot[s].valid := true;
  n.slot[s].tag := r.posts;
  n.posts := (r.posts + 1) % 4;
  return n;
end;

-- Records at and past the batch count are stale and are held undefined, so
-- any use of one is reported like a use of a poisoned value.
procedure keep_records(var r : completion_row_t; count : count_t);
begin
  for i : batch_t do
    if i >= count then
      undefine r[i];
    end;
  end;
end;

procedure check_completion(r : completion_row_t; expected : completion_row_t; count : count_t);
begin
  for i : batch_t do
    if i < count then
      assert r[i].start = expected[i].start & r[i].new_page = expected[i].new_page
        "completion record differs from the sequential one";
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Cycle 5 decision
-- -----------------------------------------------------------------------------

procedure decide(var s : stage_t; operand : state_row_t);
var q : queue_t; c : cursor_t; x : context_t; current : 0..2; next : 0..2;
    drop_no_page : boolean; result : state_row_t; r : completion_row_t;
begin
  q := s.queue;
  assert same_state(operand, reference[q]) "cursor differs from the sequential one";
  c := operand.cursor;
  x := operand.context;
  result := operand;
  r := reference_records[q];
  s.accepted := false;
  s.sends := false;
  s.count := 0;
  undefine s.expected;

  if s.command then
    switch s.operation
    case ENABLE:
      result.context.enable := true;
      result.context.strides := s.strides;
    case DISABLE:
      result.context.enable := false;
    case FLUSH:
      if c.batch > 0 then
        s.sends := true;
        s.count := c.batch;
        s.expected := r;
        result.cursor.batch := 0;
        undefine r;
      end;
    end;
  else
    -- page lookup
    current := 2;
    next := 2;
    for k : slot_t do
      if s.row.slot[k].valid then
        if s.row.slot[k].tag = c.sequence then
          current := k;
        elsif s.row.slot[k].tag = (c.sequence + 1) % 4 then
          next := k;
        end;
      end;
    end;

    drop_no_page := false;
    if !x.enable then
    elsif current = 2 then
      drop_no_page := true;
    elsif c.index + 1 <= x.strides then
      s.accepted := true;
      s.new_record.start := c.index;
      s.new_record.new_page := false;
      result.cursor.index := c.index + 1;
    elsif next != 2 then
      s.accepted := true;
      s.new_record.start := 0;
      s.new_record.new_page := true;
      result.cursor.index := 1;
      result.cursor.sequence := (c.sequence + 1) % 4;
      ahead[q] := ahead[q] - 1;
    else
      drop_no_page := true;
    end;

    if s.accepted then
      s.slot := c.batch;
      r[c.batch] := s.new_record;
      if c.batch = BATCH_SIZE-1 | s.new_record.new_page then
        s.sends := true;
        s.count := c.batch + 1;
        s.expected := r;
        result.cursor.batch := 0;
        undefine r;
      else
        result.cursor.batch := c.batch + 1;
      end;
    elsif drop_no_page & c.batch > 0 then
      s.sends := true;
      s.count := c.batch;
      s.expected := r;
      result.cursor.batch := 0;
      undefine r;
    end;
  end;

  reference[q] := result;
  reference_records[q] := r;
  s.state := result;
  undefine s.row;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(arrival : stage_t; freeze : boolean; post_valid : boolean;
                post_queue : queue_t);
var advance : boolean; mux : page_row_t; dispatch_moves : boolean;
    spine_moves : boolean; dispatch_read : boolean; refill_port : boolean;
    refill_write : boolean; next_bank_out : page_row_t; next_entry : page_row_t;
    q : queue_t; merged : completion_row_t;
    found : boolean; operand : state_row_t; next_state_out : state_row_t;
    next_completion_out : completion_row_t; state_write : boolean;
    completion_write : boolean; written : completion_row_t;
begin
  advance := !freeze;

  -- page mux
  if read_last then
    mux := bank_out;
  else
    mux := entry;
  end;

  -- dispatch read, or the entry register on a hit
  dispatch_moves := dispatch.valid & advance;
  spine_moves := spine.valid & dispatch_stall = 0 & (!dispatch.valid | dispatch_moves);
  dispatch_read := false;
  if spine_moves & !spine.command then
    dispatch_read := !(entry_valid & entry_queue = spine.queue);
  end;

  -- The bank output is read only in the cycle after a read, so it is dropped
  -- otherwise to keep old rows out of the state.
  undefine next_bank_out;
  if dispatch_read then
    if refill = REFILL_WRITE & refill_queue = spine.queue then
      next_bank_out := refill_row;
    else
      next_bank_out := bank[spine.queue];
    end;
  end;

  next_entry := entry;
  if read_last then
    next_entry := bank_out;
  end;

  -- refill read-modify-write on a cycle free of dispatch reads
  refill_port := false;
  refill_write := false;
  switch refill
  case REFILL_IDLE:
  case REFILL_READ:
    if !dispatch_read then
      next_bank_out := bank[refill_queue];
      refill_port := true;
    end;
  case REFILL_MERGE:
    assert same_row(bank_out, bank[refill_queue]) "refill read returned another row";
  case REFILL_WRITE:
    if !dispatch_read then
      undefine next_bank_out;
      refill_port := true;
      refill_write := true;
    end;
  end;

  -- A refill write of the entry's queue wins over the load of a read that
  -- was launched before the refill row was formed.
  if refill_write & (entry_valid | read_last) & entry_queue = refill_queue then
    next_entry := refill_row;
  end;

  -- capture at the slice input
  if dispatch_moves & !dispatch.command then
    q := dispatch.queue;
    assert mux.owner = q "packet took the page row of another queue";
    assert same_row(mux, dispatch.snapshot) | same_row(mux, bank[q]) |
           (refill = REFILL_WRITE & refill_queue = q & same_row(mux, refill_row))
      "packet took a page row that was never posted";
  end;

  if advance then
    -- cycle 6: completion forwarding, record merge, write
    completion_write := false;
    state_write := stage6.valid;
    if stage6.valid then
      q := stage6.queue;
      merged := stage6.records;
      found := false;
      for h : history_t do
        if !found & history[h].valid then
          if history[h].queue = q then
            merged := history[h].row;
            found := true;
          end;
        end;
      end;

      if stage6.accepted then
        merged[stage6.slot] := stage6.new_record;
        completion_write := true;
        written := merged;
        keep_records(written, stage6.state.cursor.batch);
      end;
      if stage6.sends then
        check_completion(merged, stage6.expected, stage6.count);
      end;
      if stage6.command then
        command_busy := false;
      end;
    end;

    -- cycle 5: cursor loop from the packet one ahead
    if stage5.valid then
      if stage6.valid & stage6.queue = stage5.queue then
        operand := stage6.state;
      else
        operand := stage5.state;
      end;
      decide(stage5, operand);
    end;

    -- cycle 4: forwarding from the packets two and three ahead
    if stage4.valid then
      if stage6.valid & stage6.queue = stage4.queue then
        stage4.state := stage6.state;
      elsif stage7.valid & stage7.queue = stage4.queue then
        stage4.state := stage7.state;
      else
        stage4.state := state_out;
      end;
      stage4.records := completion_out;
    end;

    -- cycle 3: macro reads, poisoned by a write of the same row
    undefine next_state_out;
    undefine next_completion_out;
    if stage3.valid then
      q := stage3.queue;
      if state_write & stage6.queue = q then
        undefine next_state_out;
      else
        next_state_out := state_table[q];
      end;
      if !stage3.command | stage3.operation = FLUSH then
        if completion_write & stage6.queue = q then
          undefine next_completion_out;
        else
          next_completion_out := completion_table[q];
        end;
      end;
    end;

    -- macro writes and forwarding history
    if state_write then
      state_table[stage6.queue] := stage6.state;
    end;
    if completion_write then
      completion_table[stage6.queue] := written;
      for h := HISTORY_DEPTH-1 to 1 by -1 do
        history[h] := history[h-1];
      end;
      history[0].valid := true;
      history[0].queue := stage6.queue;
      history[0].row := written;
    end;
    state_out := next_state_out;
    completion_out := next_completion_out;

    -- slice stages advance
    stage7 := stage6;
    if stage7.valid then
      undefine stage7.row;
      undefine stage7.records;
      undefine stage7.expected;
      undefine stage7.new_record;
    end;
    stage6 := stage5;
    stage5 := stage4;
    stage4 := stage3;
    if dispatch_moves then
      stage3 := dispatch;
      undefine stage3.snapshot;
      if !stage3.command then
        stage3.row := mux;
      end;
    else
      clear_stage(stage3);
    end;
  end;

  -- dispatch stages advance
  if dispatch_moves then
    clear_stage(dispatch);
  end;
  if spine_moves then
    dispatch := spine;
    if !spine.command then
      dispatch.snapshot := bank[spine.queue];
    end;
    if dispatch_read then
      entry_queue := spine.queue;
    end;
    clear_stage(spine);
  end;
  if arrival.valid then
    assert !spine.valid "beat while the spine register is full";
    spine := arrival;
  end;

  -- page bank registers
  if refill_write then
    bank[refill_queue] := refill_row;
  end;
  if read_last then
    entry_valid := true;
  end;
  entry := next_entry;
  bank_out := next_bank_out;
  read_last := dispatch_read;

  -- refill engine
  if dispatch_stall > 0 then
    dispatch_stall := dispatch_stall - 1;
  end;
  switch refill
  case REFILL_IDLE:
    if descriptor_valid then
      refill := REFILL_READ;
      refill_queue := descriptor_queue;
      descriptor_valid := false;
      undefine descriptor_queue;
    end;
  case REFILL_READ:
    if refill_port then
      refill := REFILL_MERGE;
    end;
  case REFILL_MERGE:
    refill_row := posted(bank[refill_queue]);
    refill := REFILL_WRITE;
  case REFILL_WRITE:
    if refill_write then
      refill := REFILL_IDLE;
      undefine refill_queue;
      undefine refill_row;
    end;
  end;

  -- After WAIT_LIMIT cycles without the port, dispatch stops for FORCED_STALL.
  if (refill = REFILL_READ | refill = REFILL_WRITE) & !refill_port & dispatch_stall = 0 then
    if refill_wait = WAIT_LIMIT-1 then
      refill_wait := 0;
      dispatch_stall := FORCED_STALL;
    else
      refill_wait := refill_wait + 1;
    end;
  elsif refill_port then
    refill_wait := 0;
  end;

  -- descriptor arrival
  if post_valid then
    assert !descriptor_valid "descriptor while the FIFO is full";
    descriptor_valid := true;
    descriptor_queue := post_queue;
  end;
end;

-- -----------------------------------------------------------------------------
-- Inputs of one cycle
-- -----------------------------------------------------------------------------

function may_post(q : queue_t) : boolean;
begin
  return active[q] & !descriptor_valid & ahead[q] < 2;
end;

-- Arrival kinds: 0 idle, 1 packet, 2 enable with one stride per page,
-- 3 enable with two, 4 disable, 5 flush.
-- A slice stall matters only while the top holds a packet for the slice and
-- a refill can use the bank, so it is offered only then.
function may_freeze(freeze : boolean) : boolean;
begin
  return !freeze | (dispatch.valid & !dispatch.command & (refill != REFILL_IDLE | descriptor_valid));
end;

-- The spine register takes a beat when it is empty or moves on this cycle.
function spine_free(freeze : boolean) : boolean;
begin
  return !spine.valid | (dispatch_stall = 0 & (!dispatch.valid | !freeze));
end;

function holds(s : stage_t; q : queue_t) : boolean;
begin
  return s.valid & s.queue = q;
end;

-- A partner queue has at most one slot in flight. That still meets every
-- slot of the other queue at every offset, with far fewer states.
function partner_busy(q : queue_t) : boolean;
begin
  return partner[q] & (holds(spine, q) | holds(dispatch, q) | holds(stage3, q) |
         holds(stage4, q) | holds(stage5, q) | holds(stage6, q) | holds(stage7, q));
end;

function may_arrive(q : queue_t; kind : 0..5; freeze : boolean) : boolean;
begin
  if kind != 0 & partner_busy(q) then
    return false;
  end;
  if kind != 0 & (!spine_free(freeze) | !active[q]) then
    return false;
  end;
  if kind >= 2 & (command_busy | !commands) then
    return false;
  end;
  switch kind
  case 2, 3:
    return !reference[q].context.enable & (fresh[q] | reference[q].context.strides = kind - 1);
  case 4:
    return reference[q].context.enable;
  end;
  return true;
end;

function arrival_of(q : queue_t; kind : 0..5) : stage_t;
var s : stage_t;
begin
  clear_stage(s);
  if kind != 0 then
    s.valid := true;
    s.queue := q;
    s.command := kind >= 2;
    switch kind
    case 2, 3:
      s.operation := ENABLE;
      s.strides := kind - 1;
    case 4:
      s.operation := DISABLE;
    case 5:
      s.operation := FLUSH;
    end;
  end;
  return s;
end;

procedure issue(q : queue_t; kind : 0..5);
begin
  if kind >= 2 then
    command_busy := true;
  end;
  if kind = 2 | kind = 3 then
    fresh[q] := false;
  end;
end;

ruleset q : queue_t; kind : 0..5; freeze : boolean do
  rule "cycle without a descriptor"
    may_arrive(q, kind, freeze) & may_freeze(freeze)
  ==>
  begin
    issue(q, kind);
    cycle(arrival_of(q, kind), freeze, false, q);
  end;

  ruleset p : queue_t do
    rule "cycle with a descriptor"
      may_arrive(q, kind, freeze) & may_freeze(freeze) & may_post(p)
    ==>
    begin
      issue(q, kind);
      ahead[p] := ahead[p] + 1;
      cycle(arrival_of(q, kind), freeze, true, p);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

procedure reset();
begin
  for q : queue_t do
    empty_row(bank[q], q);
    state_table[q].context.enable := false;
    state_table[q].context.strides := 0;
    state_table[q].cursor.index := 0;
    state_table[q].cursor.sequence := 0;
    state_table[q].cursor.batch := 0;
    reference[q] := state_table[q];
    undefine completion_table[q];
    undefine reference_records[q];
    ahead[q] := 0;
    fresh[q] := true;
  end;
  undefine bank_out;
  read_last := false;
  undefine entry;
  entry_valid := false;
  undefine entry_queue;
  descriptor_valid := false;
  undefine descriptor_queue;
  refill := REFILL_IDLE;
  undefine refill_queue;
  undefine refill_row;
  refill_wait := 0;
  dispatch_stall := 0;

  clear_stage(spine);
  clear_stage(dispatch);
  clear_stage(stage3);
  clear_stage(stage4);
  clear_stage(stage5);
  clear_stage(stage6);
  clear_stage(stage7);
  undefine state_out;
  undefine completion_out;
  for h : history_t do
    undefine history[h];
    history[h].valid := false;
  end;
  command_busy := false;
end;

-- The run has two parts, because two busy queues are too many states. In
-- the first a queue of one stride per page shares the bank and the slice
-- with a disabled partner queue, whose packets are dropped and which takes
-- at most two posts. In the second one queue of one or two strides per page
-- also takes context writes and flushes.
startstate "one enabled queue beside a disabled one"
var first : boolean;
begin
  reset();
  commands := false;
  first := true;
  for q : queue_t do
    active[q] := true;
    partner[q] := !first;
    fresh[q] := false;
    if first then
      state_table[q].context.enable := true;
      state_table[q].context.strides := 1;
      reference[q] := state_table[q];
    end;
    first := false;
  end;
end;

startstate "one queue with configuration slots"
var first : boolean;
begin
  reset();
  commands := true;
  first := true;
  for q : queue_t do
    active[q] := first;
    partner[q] := false;
    first := false;
  end;
end;
