-- Record lifecycle of one slice as messages: park, tag return or refusal,
-- responses from two ports, ready, dispatch request, dispatch beats, free.
-- Each transfer between units is one rule. A message that the receiving
-- state does not expect is an error.

const
  RECORDS : 2;
  REGS : 2;
  MAX_COUNT : 2;
  QUEUE_DEPTH : 2;  -- per-slice response queue, one entry a port
  -- Every register is parked with this value. Responses carry 0 or 1, so a
  -- lost park write, a lost merge and a reordered pair all show.
  PARK_VALUE : 0;
  -- Judge a response by its record's state when it is accepted at a port
  -- (true) or when it is merged (false). The first holds only if a tag is
  -- not returned while a response for its record is still on its way to the
  -- merge (RETURN_WAITS_FOR_RESPONSES).
  ACCEPT_TIME_RULE : false;
  RETURN_WAITS_FOR_RESPONSES : false;

type
  -- Two tasks fill both records, and a header-only dispatch lets a task park
  -- again before its old record is freed, so every tag can be in use.
  task_t : scalarset(2);
  record_t : 0..RECORDS-1;
  reg_t : 0..REGS-1;
  value_t : 0..1;
  count_t : 0..MAX_COUNT;
  fill_t : 0..QUEUE_DEPTH;
  mask_t : array [reg_t] of boolean;
  image_t : array [reg_t] of value_t;

  record_state_t : enum { FREE, PARKING, WAITING, READY, DISPATCHING };
  task_state_t : enum { IDLE, SENDING_HEADER, SENDING_BEAT, PARKED, RESUMED };
  top_park_t : enum { TOP_IDLE, TOP_FORWARD, TOP_REFUSE };

  response_t : record
    valid : boolean;
    tag : record_t;
    reg : reg_t;
    value : value_t;
    expect_merge : boolean;   -- outcome under the acceptance-time rule
  end;

  slice_record_t : record
    state : record_state_t;
    count : count_t;
    mask : mask_t;
    pc : task_t;              -- the resume PC stands for the task
    payload : image_t;        -- packed slots
  end;

  -- reference image of a record, register order, every applied response
  reference_t : record
    image : image_t;
    owed : count_t;
  end;

  dispatch_job_t : record
    valid : boolean;
    header_sent : boolean;
    read_done : boolean;
    tag : record_t;
    pc : task_t;
    mask : mask_t;
    buffer : image_t;
    expected : image_t;
  end;

  task_ghost_t : record
    state : task_state_t;
    tag : record_t;
    lookups : count_t;        -- responses still due, live registers only
    stray : boolean;          -- one more response still due, any register
    lookup_tag : record_t;    -- tag they carry
    mask : mask_t;            -- live mask of its last park
  end;

var
  -- core side
  task : array [task_t] of task_ghost_t;
  core_busy : boolean;

  -- top
  top_park : top_park_t;
  slice_enable : boolean;
  ready_queue : array [record_t] of record_t;
  ready_fill : 0..RECORDS;

  -- slice
  records : array [record_t] of slice_record_t;
  free_fifo : array [record_t] of record_t;
  free_fill : 0..RECORDS;
  parking_record : record_t;
  park_done : boolean;
  queue : array [0..QUEUE_DEPTH-1] of response_t;
  queue_fill : fill_t;
  job : dispatch_job_t;

  -- reference and ownership
  reference : array [record_t] of reference_t;
  owner : array [record_t] of task_t;
  fresh_next : 0..RECORDS;
  free_before : array [record_t] of array [record_t] of boolean;

-- HELPERS

function slot(mask : mask_t; g : reg_t) : 0..REGS;
var s : 0..REGS;
begin
  s := 0;
  for q : reg_t do
    if q < g & mask[q] then s := s + 1; endif;
  endfor;
  return s;
end;

function live_count(mask : mask_t) : 0..REGS;
var s : 0..REGS;
begin
  s := 0;
  for q : reg_t do
    if mask[q] then s := s + 1; endif;
  endfor;
  return s;
end;

procedure clear_response(var m : response_t);
begin
  m.valid := false;
  undefine m.tag;
  undefine m.reg;
  undefine m.value;
  undefine m.expect_merge;
end;

procedure clear_job();
begin
  job.valid := false;
  undefine job.header_sent;
  undefine job.read_done;
  undefine job.tag;
  undefine job.pc;
  undefine job.mask;
  undefine job.buffer;
  undefine job.expected;
end;

procedure clear_record(r : record_t);
begin
  records[r].state := FREE;
  undefine records[r].count;
  undefine records[r].mask;
  undefine records[r].pc;
  undefine records[r].payload;
  undefine reference[r];
end;

procedure clear_task(k : task_t);
begin
  task[k].state := IDLE;
  undefine task[k].tag;
end;

procedure push_ready(r : record_t);
begin
  assert ready_fill < RECORDS "ready queue overflow";
  ready_queue[ready_fill] := r;
  ready_fill := ready_fill + 1;
end;

-- The rule of the interface: a response applies to a record that is
-- waiting, for a live register, while its count is above zero.
function slice_applies(t : record_t; g : reg_t) : boolean;
begin
  return records[t].state = WAITING & records[t].mask[g]
         & records[t].count > 0;
end;

-- The same rule on the reference, whose count may run ahead of the slice.
function reference_applies(t : record_t; g : reg_t) : boolean;
begin
  return records[t].state = WAITING & records[t].mask[g]
         & reference[t].owed > 0;
end;

procedure reference_apply(t : record_t; g : reg_t; v : value_t);
begin
  reference[t].image[g] := v;
  reference[t].owed := reference[t].owed - 1;
end;

procedure accept_response(k : task_t; g : reg_t; v : value_t);
var e : response_t;
begin
  assert queue_fill < QUEUE_DEPTH;
  e.valid := true;
  e.tag := task[k].lookup_tag;
  e.reg := g;
  e.value := v;
  if ACCEPT_TIME_RULE then
    e.expect_merge := reference_applies(e.tag, g);
    if e.expect_merge then
      reference_apply(e.tag, g, v);
    endif;
  else
    undefine e.expect_merge;
  endif;
  queue[queue_fill] := e;
  queue_fill := queue_fill + 1;
  if task[k].lookups > 0 & task[k].mask[g] then
    task[k].lookups := task[k].lookups - 1;
  else
    task[k].stray := false;
  endif;
  if task[k].lookups = 0 & !task[k].stray then
    undefine task[k].lookup_tag;
    undefine task[k].mask;
  endif;
end;

-- A response for register g may be sent by task k.
function may_send(k : task_t; g : reg_t) : boolean;
begin
  if isundefined(task[k].lookup_tag) then
    return false;
  endif;
  return (task[k].lookups > 0 & task[k].mask[g]) | task[k].stray;
end;

-- Tag return and refusal are pulses without ready, so the core takes them
-- in the cycle they are sent.
procedure core_takes_return(refused : boolean; t : record_t);
var k : task_t;
begin
  assert core_busy "return without a park";
  for q : task_t do
    if task[q].state = SENDING_BEAT then
      k := q;
    endif;
  endfor;
  if isundefined(k) then
    error "return without a parking task";
  endif;
  if refused then
    clear_task(k);
    task[k].lookups := 0;
    task[k].stray := false;
    undefine task[k].lookup_tag;
    undefine task[k].mask;
  else
    task[k].state := PARKED;
    task[k].tag := t;
    if task[k].lookups > 0 | task[k].stray then
      task[k].lookup_tag := t;
    else
      undefine task[k].mask;
    endif;
  endif;
  core_busy := false;
end;

-- The dispatch core holds core_disp_ready high, so a beat is taken in the
-- rule that sends it.
procedure core_takes_beat(header : boolean);
var k : task_t;
begin
  k := job.pc;
  if header then
    if task[k].state != PARKED then
      error "dispatch header for a task that is not parked";
    endif;
    assert task[k].tag = job.tag "dispatched under another tag";
    task[k].state := RESUMED;
  else
    if task[k].state != RESUMED then
      error "register beat without a header";
    endif;
    for g : reg_t do
      if job.mask[g] then
        assert job.buffer[slot(job.mask, g)] = job.expected[g]
          "dispatched register differs from parked data and responses";
      endif;
    endfor;
    for s : reg_t do
      if s >= live_count(job.mask) then
        assert job.buffer[s] = 0 "lane past the last slot not zero";
      endif;
    endfor;
  endif;
  if !header | live_count(job.mask) = 0 then
    clear_task(k);
  endif;
end;

startstate
begin
  for k : task_t do
    clear_task(k);
    task[k].lookups := 0;
    task[k].stray := false;
    undefine task[k].lookup_tag;
    undefine task[k].mask;
  endfor;
  core_busy := false;

  top_park := TOP_IDLE;
  slice_enable := true;
  undefine ready_queue;
  ready_fill := 0;

  for r : record_t do
    clear_record(r);
    free_fifo[r] := r;
  endfor;
  free_fill := RECORDS;
  undefine parking_record;
  park_done := false;
  for i : 0..QUEUE_DEPTH-1 do
    clear_response(queue[i]);
  endfor;
  queue_fill := 0;
  clear_job();

  undefine owner;
  fresh_next := 0;
  for r : record_t do
    for q : record_t do
      free_before[r][q] := false;
    endfor;
  endfor;
end;

-- CORE AND TOP PARK PATH

-- The top takes every beat from the core's pin register in the cycle after
-- it arrives, so a beat is sent and taken in one rule.

-- A task parks with live mask 00, 10 or 11 (register 1 first) and any
-- pending count. Its lookups send one response for a live register per
-- count, and one stray response for any register when extra is 1. Mask 10
-- has a dead register and a compacted slot, so mask 01 adds nothing. Old
-- lookups of the task must have drained, so each task has one set of lookups
-- in flight.
ruleset k : task_t; c : count_t; m0 : boolean; m1 : boolean;
        extra : 0..1 do
  rule "core sends park header"
    !core_busy & task[k].state = IDLE & task[k].lookups = 0 & !task[k].stray
    & c + extra <= MAX_COUNT & (m0 -> m1) & (c > 0 -> m1)
  ==>
  begin
    core_busy := true;
    task[k].state := SENDING_HEADER;
    task[k].lookups := c;
    task[k].stray := extra = 1;
    task[k].mask[0] := m0;
    task[k].mask[1] := m1;
    if top_park != TOP_IDLE then
      error "park header inside a park";
    endif;
    if slice_enable & free_fill > 0 then
      top_park := TOP_FORWARD;

      -- SLICE: allocate the head of the free FIFO
      parking_record := free_fifo[0];
      for i : 0..RECORDS-2 do
        if i + 1 < free_fill then
          free_fifo[i] := free_fifo[i+1];
        else
          undefine free_fifo[i];
        endif;
      endfor;
      undefine free_fifo[RECORDS-1];
      free_fill := free_fill - 1;
      alias r : parking_record do
        if records[r].state != FREE then
          error "allocated a record that is not free";
        endif;
        for q : record_t do
          assert !free_before[r][q]
            "record reallocated before a record that was free before it";
          free_before[q][r] := false;
        endfor;
        if fresh_next < RECORDS then
          assert r = fresh_next "first allocations not in index order";
          fresh_next := fresh_next + 1;
        endif;
        records[r].state := PARKING;
        records[r].count := c;
        records[r].mask[0] := m0;
        records[r].mask[1] := m1;
        records[r].pc := k;
        reference[r].owed := c;
        for g : reg_t do
          reference[r].image[g] := PARK_VALUE;
        endfor;
      endalias;
    else
      top_park := TOP_REFUSE;
    endif;
  end;
endruleset;

ruleset k : task_t do
  rule "core sends register beat"
    task[k].state = SENDING_HEADER
  ==>
  begin
    task[k].state := SENDING_BEAT;
    switch top_park
    case TOP_FORWARD:
      alias r : parking_record do
        if records[r].state != PARKING then
          error "register beat for a record that is not parking";
        endif;
        for g : reg_t do
          if records[r].mask[g] then
            records[r].payload[slot(records[r].mask, g)] := PARK_VALUE;
          endif;
        endfor;
        for s : reg_t do
          if s >= live_count(records[r].mask) then
            records[r].payload[s] := 0;
          endif;
        endfor;
      endalias;
      park_done := true;
    case TOP_REFUSE:
      core_takes_return(true, 0);
    else
      error "register beat without a header";
    endswitch;
    top_park := TOP_IDLE;
  end;
endruleset;

-- A CONFIG packet is taken whatever the state of the slice and its tags.
ruleset e : boolean do
  rule "core sends config"
    !core_busy
  ==>
  begin
    if top_park != TOP_IDLE then
      error "config inside a park";
    endif;
    slice_enable := e;
  end;
endruleset;

-- RESPONSE FABRIC

-- A response goes through its port register into the slice queue. Two in
-- one cycle enter port 0 first.
ruleset k : task_t; g : reg_t; v : value_t do
  rule "response accepted"
    may_send(k, g) & queue_fill < QUEUE_DEPTH
  ==>
  begin
    accept_response(k, g, v);
  end;
endruleset;

ruleset k0 : task_t; g0 : reg_t; v0 : value_t;
        k1 : task_t; g1 : reg_t; v1 : value_t do
  rule "responses accepted on both ports in one cycle"
    queue_fill = 0 & may_send(k0, g0) & may_send(k1, g1)
    & (k0 != k1 | task[k0].lookups + (task[k0].stray ? 1 : 0) > 1)
  ==>
  begin
    accept_response(k0, g0, v0);
    accept_response(k1, g1, v1);
  end;
endruleset;

-- The top turns park_done into the tag return. A record of count zero
-- reports ready only after that, so no dispatch overtakes its return. A
-- stray response for the record's previous task that is still queued must
-- merge first, or it would count for the new task.
rule "top returns tag"
  park_done
  & !(RETURN_WAITS_FOR_RESPONSES
      & exists i : 0..QUEUE_DEPTH-1 do
          i < queue_fill & queue[i].tag = parking_record
        endexists)
==>
begin
  alias r : parking_record do
    if records[r].state != PARKING then
      error "park done for a record that is not parking";
    endif;
    assert isundefined(owner[r]) "tag returned while another task owns it";
    owner[r] := records[r].pc;
    core_takes_return(false, r);
    if records[r].count = 0 then
      records[r].state := READY;
      push_ready(r);
    else
      records[r].state := WAITING;
    endif;
  endalias;
  park_done := false;
  undefine parking_record;
end;

-- SLICE MERGE

rule "slice merges queue head"
  queue_fill > 0
==>
var e : response_t;
    hit : boolean;
begin
  e := queue[0];
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_fill then
      queue[i] := queue[i+1];
    else
      clear_response(queue[i]);
    endif;
  endfor;
  clear_response(queue[QUEUE_DEPTH-1]);
  queue_fill := queue_fill - 1;

  hit := slice_applies(e.tag, e.reg);
  if ACCEPT_TIME_RULE then
    assert hit = e.expect_merge
      "response outcome at merge differs from the outcome at acceptance";
  elsif hit then
    reference_apply(e.tag, e.reg, e.value);
  endif;

  alias r : e.tag do
    if hit then
      records[r].payload[slot(records[r].mask, e.reg)] := e.value;
      records[r].count := records[r].count - 1;
      if records[r].count = 0 then
        records[r].state := READY;
        push_ready(r);
      endif;
    endif;
  endalias;
end;

-- DISPATCHER AND SLICE DISPATCH READER

-- The dispatcher's request register drives the slice, which takes a request
-- once the header beat of the previous one has left. One record buffer is
-- modelled here; the pipeline model has both.
rule "dispatcher pops ready queue and slice takes request"
  ready_fill > 0 & !job.valid
==>
begin
  alias r : ready_queue[0] do
    if records[r].state != READY then
      error "dispatch request for a record that is not ready";
    endif;
    records[r].state := DISPATCHING;
    job.valid := true;
    job.header_sent := false;
    job.read_done := false;
    job.tag := r;
    job.pc := records[r].pc;
    job.mask := records[r].mask;
  endalias;
  for i : 0..RECORDS-2 do
    if i + 1 < ready_fill then
      ready_queue[i] := ready_queue[i+1];
    else
      undefine ready_queue[i];
    endif;
  endfor;
  undefine ready_queue[RECORDS-1];
  ready_fill := ready_fill - 1;
end;

rule "slice sends dispatch header beat"
  job.valid & !job.header_sent
==>
begin
  job.header_sent := true;
  core_takes_beat(true);
end;

-- The banks are read into the buffer, then the record is freed and goes to
-- the tail of the free FIFO.
rule "slice reads record into buffer and frees it"
  job.valid & job.header_sent & !job.read_done
==>
begin
  alias r : job.tag do
    if records[r].state != DISPATCHING then
      error "bank read of a record that is not dispatching";
    endif;
    assert reference[r].owed = 0 | ACCEPT_TIME_RULE
      "record dispatched before its count was met";
    job.buffer := records[r].payload;
    job.expected := reference[r].image;
    job.read_done := true;
    for q : record_t do
      free_before[r][q] := false;
    endfor;
    for i : record_t do
      if i < free_fill then
        free_before[r][free_fifo[i]] := true;
      endif;
    endfor;
    free_fifo[free_fill] := r;
    free_fill := free_fill + 1;
    undefine owner[r];
    clear_record(r);
  endalias;
  if live_count(job.mask) = 0 then
    clear_job();
  endif;
end;

rule "slice sends dispatch register beat"
  job.valid & job.read_done
==>
begin
  core_takes_beat(false);
  clear_job();
end;

-- PROPERTIES

invariant "a tag is owned by at most one parked task"
  forall a : task_t do
    forall b : task_t do
      (a != b & task[a].state = PARKED & task[b].state = PARKED)
        -> task[a].tag != task[b].tag
    endforall
  endforall;

invariant "a parked task owns its record"
  forall k : task_t do
    task[k].state = PARKED
      -> (!isundefined(owner[task[k].tag]) & owner[task[k].tag] = k
          & records[task[k].tag].pc = k)
  endforall;

invariant "free FIFO holds exactly the free records"
  forall r : record_t do
    (records[r].state = FREE)
      = (exists i : record_t do i < free_fill & free_fifo[i] = r endexists)
  endforall;

invariant "a waiting record has a count above zero"
  forall r : record_t do
    records[r].state = WAITING -> records[r].count > 0
  endforall;

liveness "the engine can drain with every task resumed"
  free_fill = RECORDS & queue_fill = 0 & !core_busy
  & forall k : task_t do
      task[k].state = IDLE & task[k].lookups = 0 & !task[k].stray
    endforall;

liveness "a park can always complete again"
  exists k : task_t do task[k].state = PARKED endexists;

cover "park refused with every tag in use"
  top_park = TOP_REFUSE & slice_enable & free_fill = 0;

cover "park refused with the slice disabled"
  top_park = TOP_REFUSE & !slice_enable;

cover "two responses queued for one register"
  queue_fill = 2 & queue[0].tag = queue[1].tag & queue[0].reg = queue[1].reg
  & queue[0].value != queue[1].value & records[queue[0].tag].state = WAITING;

cover "stray response queued for a free record"
  queue_fill > 0 & records[queue[0].tag].state = FREE;

cover "stray response queued for a reallocated record"
  queue_fill > 0 & records[queue[0].tag].state = WAITING
  & !exists k : task_t do
      task[k].state = PARKED & task[k].tag = queue[0].tag
      & (task[k].lookups > 0 | task[k].stray)
    endexists;
