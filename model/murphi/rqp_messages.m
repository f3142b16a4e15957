-- -----------------------------------------------------------------------------
-- rqp_messages.m : page, completion and command messages
-- -----------------------------------------------------------------------------

const
  QUEUE_COUNT  : 1;
  PAGE_COUNT   : 2;
  STRIDE_LIMIT : 2;
  BATCH_SIZE   : 2;
  DESC_DEPTH   : 1;
  SKID_DEPTH   : 2;
  MERGE_DEPTH  : 1;
  HOLD_DEPTH   : 1;

type
  queue_t    : scalarset(QUEUE_COUNT);
  page_t     : scalarset(PAGE_COUNT);
  stride_t   : 0..STRIDE_LIMIT-1;
  index_t    : 0..STRIDE_LIMIT;
  size_t     : 1..STRIDE_LIMIT;
  sequence_t : 0..3;
  slot_t     : 0..1;
  batch_t    : 0..BATCH_SIZE-1;
  count_t    : 0..BATCH_SIZE;
  pages_t    : 0..2;
  skid_t     : 0..SKID_DEPTH;
  merge_t    : 0..MERGE_DEPTH;
  ahead_t    : 0..SKID_DEPTH+MERGE_DEPTH;
  hold_t     : 0..HOLD_DEPTH;

  command_t : enum { READ_CONTEXT, WRITE_CONTEXT, INIT, FLUSH };
  phase_t   : enum { IDLE, CHECK, CLEAR_ROW, CLEARING, SLOT, ANSWER };
  cell_t    : enum { EMPTY, WRITTEN, NAMED };

  -- page table row
  page_slot_t : record
    valid : boolean;
    page  : page_t;
    tag   : sequence_t;
  end;

  page_row_t : record
    slot  : array [slot_t] of page_slot_t;
    posts : sequence_t;
  end;

  descriptor_t : record
    erase : boolean;
    queue : queue_t;
    page  : page_t;
  end;

  -- slice queue state
  context_t : record
    enable  : boolean;
    strides : size_t;
  end;

  cursor_t : record
    index    : index_t;
    sequence : sequence_t;
    batch    : batch_t;
  end;

  completion_record_t : record
    start    : stride_t;
    strides  : size_t;
    new_page : boolean;
    length_error : boolean;
  end;

  completion_t : record
    queue   : queue_t;
    count   : count_t;
    records : array [batch_t] of completion_record_t;
    forced  : boolean;
  end;

  -- spine and write path
  spine_t : record
    packet  : boolean;
    command : command_t;
    queue   : queue_t;
    strides : size_t;
    writes  : size_t;
    length_error : boolean;
    row     : page_row_t;
    context : context_t;
    id      : boolean;
  end;

  write_t : record
    queue  : queue_t;
    page   : page_t;
    stride : stride_t;
  end;

  answer_t : record
    valid   : boolean;
    refused : boolean;
    enabled : boolean;
    id      : boolean;
    writes  : ahead_t;
    held    : hold_t;
  end;

  held_t : record
    completion : completion_t;
    writes     : merge_t;
  end;

  -- host
  memory_page_t : record
    owned : boolean;
    queue : queue_t;
    cell  : array [stride_t] of cell_t;
  end;

  host_queue_t : record
    enabled   : boolean;
    strides   : size_t;
    fresh     : boolean;
    uncertain : boolean;
    count     : pages_t;
    page      : array [0..1] of page_t;
    applied   : array [0..1] of boolean;
  end;

  access_t : record
    valid   : boolean;
    command : command_t;
    queue   : queue_t;
    context : context_t;
    id      : boolean;
  end;

var
  -- top
  row          : array [queue_t] of page_row_t;
  descriptors  : array [0..DESC_DEPTH-1] of descriptor_t;
  descriptor_count : 0..DESC_DEPTH;
  spine        : spine_t;
  spine_valid  : boolean;
  merge        : array [0..MERGE_DEPTH-1] of write_t;
  merge_count  : merge_t;
  held         : array [0..HOLD_DEPTH-1] of held_t;
  held_count   : hold_t;
  answer       : answer_t;
  phase        : phase_t;
  request      : access_t;
  checked      : boolean;
  discard      : boolean;

  -- slice
  context      : array [queue_t] of context_t;
  cursor       : array [queue_t] of cursor_t;
  batch        : array [queue_t] of array [batch_t] of completion_record_t;
  skid         : array [0..SKID_DEPTH-1] of write_t;
  skid_count   : skid_t;
  outgoing     : completion_t;
  outgoing_valid  : boolean;
  outgoing_writes : skid_t;
  response     : answer_t;

  -- host
  memory       : array [page_t] of memory_page_t;
  host         : array [queue_t] of host_queue_t;
  access       : access_t;
  command_id   : boolean;
  progress     : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function page_free(p : page_t) : boolean;
begin
  return !memory[p].owned;
end;

function host_busy(q : queue_t) : boolean;
begin
  return access.valid & access.queue = q & access.command = INIT;
end;

procedure clear_row(var r : page_row_t);
begin
  for s : slot_t do
    undefine r.slot[s];
    r.slot[s].valid := false;
  end;
  r.posts := 0;
end;

procedure push_completion(q : queue_t; count : count_t; forced : boolean);
begin
  assert !outgoing_valid "second completion while the slice output is full";
  assert count > 0 "completion without records";
  undefine outgoing;
  outgoing.queue := q;
  outgoing.count := count;
  outgoing.forced := forced;
  for i : batch_t do
    if i < count then
      outgoing.records[i] := batch[q][i];
    end;
    undefine batch[q][i];
  end;
  outgoing_valid := true;
  outgoing_writes := skid_count;
end;

-- Host side of one completion record: retire on a new-page mark, then check
-- the named strides against what reached memory.
procedure host_record(q : queue_t; r : completion_record_t; forced : boolean);
var p : page_t;
begin
  assert host[q].count > 0 "completion for a queue that holds no page";

  if r.new_page then
    assert host[q].count = 2 "new-page mark without a posted next page";
    p := host[q].page[0];
    for s : stride_t do
      assert memory[p].cell[s] != WRITTEN "retired page holds a write that no record names";
    end;
    memory[p].owned := false;
    undefine memory[p].queue;
    undefine memory[p].cell;
    host[q].page[0] := host[q].page[1];
    host[q].applied[0] := host[q].applied[1];
    undefine host[q].page[1];
    host[q].applied[1] := false;
    host[q].count := 1;
    if !forced then
      progress := true;
    end;
  end;

  p := host[q].page[0];
  assert r.start + r.strides <= host[q].strides "record runs past the page";
  for s : stride_t do
    if s >= r.start & s < r.start + r.strides then
      if r.length_error then
        assert memory[p].cell[s] != NAMED "record names a stride of another packet";
      else
        assert memory[p].cell[s] = WRITTEN "record names a stride without its data";
      end;
      memory[p].cell[s] := NAMED;
    end;
  end;
end;

procedure host_answer(refused : boolean; id : boolean);
var q : queue_t;
begin
  assert access.valid "answer without an access";
  assert access.id = id "answer belongs to an earlier access";
  q := access.queue;
  switch access.command
  case WRITE_CONTEXT:
    assert !refused "context write refused";
    host[q].enabled := access.context.enable;
  case INIT:
    assert refused = host[q].enabled "init outcome disagrees with the enable";
    if !refused then
      for k : 0..1 do
        if k < host[q].count then
          memory[host[q].page[k]].owned := false;
          undefine memory[host[q].page[k]].queue;
          undefine memory[host[q].page[k]].cell;
        end;
      end;
      undefine host[q].page;
      host[q].applied[0] := false;
      host[q].applied[1] := false;
      host[q].count := 0;
      host[q].fresh := true;
      host[q].uncertain := false;
    end;
  case READ_CONTEXT, FLUSH:
    assert !refused "command refused";
  end;
  undefine access;
  access.valid := false;
end;

procedure finish_request();
begin
  undefine request;
  request.valid := false;
  checked := false;
  phase := IDLE;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

ruleset q : queue_t; p : page_t do
  rule "host posts a page"
    host[q].count < 2 & page_free(p) & descriptor_count < DESC_DEPTH &
    !host_busy(q) & !host[q].uncertain
  ==>
  begin
    memory[p].owned := true;
    memory[p].queue := q;
    for s : stride_t do
      memory[p].cell[s] := EMPTY;
    end;
    host[q].page[host[q].count] := p;
    host[q].applied[host[q].count] := false;
    host[q].count := host[q].count + 1;

    descriptors[descriptor_count].erase := false;
    descriptors[descriptor_count].queue := q;
    descriptors[descriptor_count].page := p;
    descriptor_count := descriptor_count + 1;
    progress := false;
  end;
end;

ruleset q : queue_t; n : size_t do
  rule "host enables a queue"
    !access.valid & !host[q].enabled & !host[q].uncertain & (host[q].fresh | host[q].strides = n)
  ==>
  begin
    command_id := !command_id;
    access.valid := true;
    access.command := WRITE_CONTEXT;
    access.queue := q;
    access.context.enable := true;
    access.context.strides := n;
    access.id := command_id;
    host[q].strides := n;
    host[q].fresh := false;
  end;
end;

ruleset q : queue_t do
  rule "host disables a queue"
    !access.valid & host[q].enabled
  ==>
  begin
    command_id := !command_id;
    access.valid := true;
    access.command := WRITE_CONTEXT;
    access.queue := q;
    access.context.enable := false;
    access.context.strides := host[q].strides;
    access.id := command_id;
  end;

  -- Init of an enabled queue is a software error that must be refused.
  rule "host initializes a queue"
    !access.valid & (host[q].uncertain -> !host[q].enabled)
  ==>
  begin
    command_id := !command_id;
    access.valid := true;
    access.command := INIT;
    access.queue := q;
    access.id := command_id;
  end;

  rule "host flushes a queue"
    !access.valid
  ==>
  begin
    command_id := !command_id;
    access.valid := true;
    access.command := FLUSH;
    access.queue := q;
    access.id := command_id;
  end;
end;

-- A bus timeout resets the APB side while the slice still holds the command.
-- The host then no longer knows the enable, so it disables and initializes
-- the queue before using it again.
rule "host asserts presetn"
  access.valid
==>
begin
  if access.command = INIT | access.command = WRITE_CONTEXT then
    host[access.queue].uncertain := true;
    if access.command = WRITE_CONTEXT then
      host[access.queue].enabled := true;
    end;
  end;
  undefine access;
  access.valid := false;

  if phase = ANSWER then
    discard := true;
  end;
  if request.valid then
    finish_request();
  end;
end;

-- -----------------------------------------------------------------------------
-- Ingress and page table
-- -----------------------------------------------------------------------------

ruleset q : queue_t; n : size_t; w : size_t; e : boolean do
  rule "packet arrives"
    !spine_valid & w <= n & (w < n -> e) & (w = n | n = STRIDE_LIMIT)
  ==>
  begin
    undefine spine;
    spine.packet := true;
    spine.queue := q;
    spine.strides := n;
    spine.writes := w;
    spine.length_error := e;
    spine.row := row[q];
    spine_valid := true;
  end;
end;

rule "top applies a descriptor"
  descriptor_count > 0
==>
var d : descriptor_t; s : slot_t; q : queue_t;
begin
  d := descriptors[0];
  q := d.queue;
  if d.erase then
    clear_row(row[q]);
    if phase = CLEARING then
      phase := SLOT;
    end;
  else
    s := row[q].posts % 2;
    row[q].slot[s].valid := true;
    row[q].slot[s].page := d.page;
    row[q].slot[s].tag := row[q].posts;
    row[q].posts := (row[q].posts + 1) % 4;
    for k : 0..1 do
      if k < host[q].count then
        if host[q].page[k] = d.page then
          host[q].applied[k] := true;
        end;
      end;
    end;
  end;

  for i : 0..DESC_DEPTH-1 do
    if i < DESC_DEPTH-1 then
      descriptors[i] := descriptors[i+1];
    end;
  end;
  undefine descriptors[DESC_DEPTH-1];
  descriptor_count := descriptor_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Command engine (core side of the APB bridge)
-- -----------------------------------------------------------------------------

rule "engine takes an access"
  access.valid & !request.valid & !discard
==>
begin
  request := access;
  checked := false;
  if access.command = INIT then
    phase := CHECK;
  else
    phase := SLOT;
  end;
end;

-- Init first reads the context so that an enabled queue keeps its page row.
rule "engine checks the enable"
  phase = CHECK & !spine_valid
==>
begin
  undefine spine;
  spine.packet := false;
  spine.command := READ_CONTEXT;
  spine.queue := request.queue;
  spine.id := request.id;
  spine_valid := true;
  phase := ANSWER;
end;

rule "engine clears the page row"
  phase = CLEAR_ROW & descriptor_count < DESC_DEPTH
==>
begin
  undefine descriptors[descriptor_count];
  descriptors[descriptor_count].erase := true;
  descriptors[descriptor_count].queue := request.queue;
  descriptor_count := descriptor_count + 1;
  phase := CLEARING;
end;

rule "engine sends a slot"
  phase = SLOT & !spine_valid
==>
begin
  undefine spine;
  spine.packet := false;
  spine.command := request.command;
  spine.queue := request.queue;
  spine.context := request.context;
  spine.id := request.id;
  spine_valid := true;
  phase := ANSWER;
end;

rule "top returns an answer"
  answer.valid & answer.writes = 0 & answer.held = 0
==>
var a : answer_t;
begin
  a := answer;
  undefine answer;
  answer.valid := false;

  if discard then
    discard := false;
  else
    assert request.valid & phase = ANSWER "answer while no slot is outstanding";
    if request.command = INIT & !checked then
      checked := true;
      if a.enabled then
        host_answer(true, a.id);
        finish_request();
      else
        phase := CLEAR_ROW;
      end;
    else
      host_answer(a.refused, a.id);
      finish_request();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice
-- -----------------------------------------------------------------------------

-- A packet is taken whole: its lines enter the write skid and its record is
-- written in one step, since nothing else enters the slice while it is open.
rule "slice takes a packet"
  spine_valid & spine.packet & !outgoing_valid & skid_count + spine.writes <= SKID_DEPTH
==>
var q : queue_t; c : cursor_t; x : context_t; n : size_t;
    current : 0..2; next : 0..2; drop_no_page : boolean;
    accepted : boolean; page : page_t; entry : completion_record_t;
begin
  q := spine.queue;
  c := cursor[q];
  x := context[q];
  n := spine.strides;
  accepted := false;
  drop_no_page := false;

  -- page lookup
  current := 2;
  next := 2;
  for s : slot_t do
    if spine.row.slot[s].valid then
      if spine.row.slot[s].tag = c.sequence then
        current := s;
      elsif spine.row.slot[s].tag = (c.sequence + 1) % 4 then
        next := s;
      end;
    end;
  end;

  -- decision
  if !x.enable then
  elsif n > x.strides then
  elsif current = 2 then
    drop_no_page := true;
  elsif c.index + n <= x.strides then
    accepted := true;
    page := spine.row.slot[current].page;
    entry.start := c.index;
    entry.new_page := false;
    cursor[q].index := c.index + n;
  elsif next != 2 then
    accepted := true;
    page := spine.row.slot[next].page;
    entry.start := 0;
    entry.new_page := true;
    cursor[q].index := n;
    cursor[q].sequence := (c.sequence + 1) % 4;
  else
    drop_no_page := true;
  end;

  -- lines and record
  if accepted then
    entry.strides := n;
    entry.length_error := spine.length_error;
    for k : 0..STRIDE_LIMIT-1 do
      if k < spine.writes then
        skid[skid_count].queue := q;
        skid[skid_count].page := page;
        skid[skid_count].stride := entry.start + k;
        skid_count := skid_count + 1;
      end;
    end;
    batch[q][c.batch] := entry;
    if c.batch = BATCH_SIZE-1 | entry.new_page then
      cursor[q].batch := 0;
      push_completion(q, c.batch + 1, false);
    else
      cursor[q].batch := c.batch + 1;
    end;
  elsif drop_no_page & c.batch > 0 then
    cursor[q].batch := 0;
    push_completion(q, c.batch, true);
  end;

  undefine spine;
  spine_valid := false;
end;

rule "slice takes a command"
  spine_valid & !spine.packet & !response.valid & !outgoing_valid
==>
var q : queue_t;
begin
  q := spine.queue;
  undefine response;
  response.valid := true;
  response.refused := false;
  response.enabled := context[q].enable;
  response.id := spine.id;
  response.writes := skid_count;

  switch spine.command
  case READ_CONTEXT:
  case WRITE_CONTEXT:
    context[q] := spine.context;
  case INIT:
    if context[q].enable then
      response.refused := true;
    else
      cursor[q].index := 0;
      cursor[q].sequence := 0;
      cursor[q].batch := 0;
      undefine batch[q];
    end;
  case FLUSH:
    if cursor[q].batch > 0 then
      push_completion(q, cursor[q].batch, true);
      cursor[q].batch := 0;
    end;
  end;

  undefine spine;
  spine_valid := false;
end;

rule "slice hands a write to the top"
  skid_count > 0 & merge_count < MERGE_DEPTH
==>
begin
  merge[merge_count] := skid[0];
  merge_count := merge_count + 1;
  for i : 0..SKID_DEPTH-1 do
    if i < SKID_DEPTH-1 then
      skid[i] := skid[i+1];
    end;
  end;
  undefine skid[SKID_DEPTH-1];
  skid_count := skid_count - 1;
  if outgoing_valid & outgoing_writes > 0 then
    outgoing_writes := outgoing_writes - 1;
  end;
  if response.valid & response.writes > 0 then
    response.writes := response.writes - 1;
  end;
end;

rule "slice hands a completion to the top"
  outgoing_valid & outgoing_writes = 0 & held_count < HOLD_DEPTH
==>
begin
  held[held_count].completion := outgoing;
  held[held_count].writes := merge_count;
  held_count := held_count + 1;
  undefine outgoing;
  outgoing_valid := false;
  outgoing_writes := 0;
end;

-- The answer waits for earlier completions of the slice, so init and flush
-- never overtake a completion of their queue.
rule "slice hands an answer to the top"
  response.valid & response.writes = 0 & !outgoing_valid & !answer.valid
==>
begin
  answer := response;
  answer.writes := merge_count;
  answer.held := held_count;
  undefine response;
  response.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Top output ports
-- -----------------------------------------------------------------------------

rule "top sends a write"
  merge_count > 0
==>
var w : write_t;
begin
  w := merge[0];
  for i : 0..MERGE_DEPTH-1 do
    if i < MERGE_DEPTH-1 then
      merge[i] := merge[i+1];
    end;
  end;
  undefine merge[MERGE_DEPTH-1];
  merge_count := merge_count - 1;
  for i : 0..HOLD_DEPTH-1 do
    if i < held_count then
      if held[i].writes > 0 then
        held[i].writes := held[i].writes - 1;
      end;
    end;
  end;
  if answer.valid & answer.writes > 0 then
    answer.writes := answer.writes - 1;
  end;

  -- ownership and data
  assert memory[w.page].owned "write to a page that no queue owns";
  assert memory[w.page].queue = w.queue "write to a page of another queue";
  assert memory[w.page].cell[w.stride] = EMPTY "stride written twice";
  memory[w.page].cell[w.stride] := WRITTEN;
end;

rule "top sends a completion"
  held_count > 0 & held[0].writes = 0
==>
var c : completion_t;
begin
  c := held[0].completion;
  for i : 0..HOLD_DEPTH-1 do
    if i < HOLD_DEPTH-1 then
      held[i] := held[i+1];
    end;
  end;
  undefine held[HOLD_DEPTH-1];
  held_count := held_count - 1;
  if answer.valid & answer.held > 0 then
    answer.held := answer.held - 1;
  end;

  for i : batch_t do
    if i < c.count then
      host_record(c.queue, c.records[i], c.forced);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "after core reset"
begin
  for q : queue_t do
    clear_row(row[q]);
    context[q].enable := false;
    undefine context[q].strides;
    cursor[q].index := 0;
    cursor[q].sequence := 0;
    cursor[q].batch := 0;
    undefine batch[q];
    host[q].enabled := false;
    undefine host[q].strides;
    host[q].fresh := true;
    host[q].uncertain := false;
    host[q].count := 0;
    undefine host[q].page;
    host[q].applied[0] := false;
    host[q].applied[1] := false;
  end;
  undefine descriptors;
  descriptor_count := 0;
  undefine spine;
  spine_valid := false;
  undefine merge;
  merge_count := 0;
  undefine held;
  held_count := 0;
  undefine answer;
  answer.valid := false;
  phase := IDLE;
  undefine request;
  request.valid := false;
  checked := false;
  discard := false;

  undefine skid;
  skid_count := 0;
  undefine outgoing;
  outgoing_valid := false;
  outgoing_writes := 0;
  undefine response;
  response.valid := false;

  for p : page_t do
    memory[p].owned := false;
    undefine memory[p].queue;
    undefine memory[p].cell;
  end;
  undefine access;
  access.valid := false;
  command_id := false;
  progress := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "posted pages stay in the page row"
  forall q : queue_t do
    (host[q].enabled & !host[q].uncertain & !host_busy(q)) ->
    forall k : 0..1 do
      (k < host[q].count & host[q].applied[k]) ->
      exists s : slot_t do
        row[q].slot[s].valid & row[q].slot[s].page = host[q].page[k]
      end
    end
  end;

invariant "a new-page record never waits in a batch"
  forall q : queue_t do
    forall i : batch_t do
      i < cursor[q].batch -> !batch[q][i].new_page
    end
  end;

function quiet() : boolean;
begin
  return !spine_valid & skid_count = 0 & merge_count = 0 & !outgoing_valid &
         held_count = 0 & !response.valid & !answer.valid &
         descriptor_count = 0 & !request.valid;
end;

-- Once nothing is in flight the host must know which page the slice is
-- filling, or it may never post the page that the queue needs next.
invariant "a quiet queue has told the host its page"
  quiet() ->
  forall q : queue_t do
    (!host[q].uncertain & host[q].count > 0) ->
    forall s : slot_t do
      (row[q].slot[s].valid & row[q].slot[s].tag = cursor[q].sequence) ->
      row[q].slot[s].page = host[q].page[0]
    end
  end;

-- Progress counts only retirements carried by a full batch or a new-page
-- record, not those that a flush or a drop for lack of a page pushed out.
liveness "pages keep retiring without a flush"
  progress;
