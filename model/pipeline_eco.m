-- Slice merge pipeline with the ECO revision's bank arbiter, park writer and
-- dispatch reader, one rule per clock cycle. Three records, two registers,
-- two payload banks of one lane and one header SRAM; every SRAM is
-- single-port.

const
  RECORDS : 3;
  REGS : 2;
  LANES : 1;
  BANKS : 2;
  MAX_COUNT : 2;
  -- Registers are parked as 0 and every response carries 1, so a lost park
  -- write, a lost merge or a stale read-modify-write all show. Order between
  -- two responses is checked by the lifecycle model.
  PARK_VALUE : 0;
  RESPONSE_VALUE : 1;
  URGENT_COUNT : 4;       -- loss count at which a park write is urgent
  -- The interface allows a merge access four refusals in a row. With dispatch
  -- reads at least two cycles apart only two are reachable, a read's forced
  -- win and the urgent write, so the model checks that.
  MAX_MERGE_WAIT : 2;     -- cycles a merge access may be refused in a row
  MAX_READ_WAIT : 1;      -- cycles a dispatch read may be refused in a row
  MAX_PARK_WAIT : 4;      -- cycles a park write may be refused in a row

type
  record_t : 0..RECORDS-1;
  reg_t : 0..REGS-1;
  slot_t : 0..REGS-1;
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  value_t : 0..1;
  count_t : 0..MAX_COUNT;
  mask_t : array [reg_t] of boolean;
  word_t : array [lane_t] of value_t;
  image_t : array [reg_t] of value_t;
  banks_t : array [bank_t] of boolean;
  loss_t : 0..URGENT_COUNT;

  record_state_t : enum { FREE, PARKING, WAITING, READY, DISPATCHING };
  park_step_t : enum { PARK_IDLE, PARK_HEADER, PARK_WORD, PARK_DONE };
  reader_step_t : enum { READER_IDLE, READER_HEADER, READER_BANKS };

  stage_t : record
    valid : boolean;
    tag : record_t;
    reg : reg_t;
    value : value_t;
    count : count_t;          -- count read at issue, stale behind a same-tag merge
    mask : mask_t;            -- header read at issue, valid from stage 1
    hit : boolean;            -- decided in stage 1
    new_count : count_t;
    bank : bank_t;
    lane : lane_t;
    word : word_t;            -- read data, merged in stage 3
    expect_hit : boolean;     -- reference outcome at issue
    expect_count : count_t;   -- reference count after it
  end;

  buffer_t : record
    valid : boolean;
    header_sent : boolean;
    beats_left : 0..BANKS;
  end;

var
  -- tag table and SRAMs
  state : array [record_t] of record_state_t;
  count : array [record_t] of count_t;
  header : array [record_t] of mask_t;
  bank : array [bank_t] of array [record_t] of word_t;

  -- response input and merge pipeline
  incoming : stage_t;
  phase : boolean;            -- issue slot when false
  s0 : stage_t;
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  merge_wait : 0..MAX_MERGE_WAIT;

  -- bank arbiter
  dispatch_wins : boolean;    -- winner of the next dispatch-merge collision
  loss : array [bank_t] of loss_t;

  -- park writer
  park_step : park_step_t;
  park_tag : record_t;
  park_word : bank_t;
  park_wait : 0..MAX_PARK_WAIT;

  -- dispatch reader and record buffers
  reader_step : reader_step_t;
  reader_tag : record_t;
  reader_buffer : 0..1;
  reader_wait : 0..MAX_READ_WAIT;
  read_last_cycle : boolean;  -- a dispatch read was granted in the last cycle
  buffers : array [0..1] of buffer_t;
  stream_buffer : 0..1;       -- buffer that streams next
  requested : array [record_t] of boolean;

  -- reference
  reference : array [record_t] of image_t;
  owed : array [record_t] of count_t;

-- HELPERS

function slot(mask : mask_t; g : reg_t) : slot_t;
var s : slot_t;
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

function word_count(mask : mask_t) : 0..BANKS;
begin
  return (live_count(mask) + LANES - 1) / LANES;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.reg;
  undefine s.value;
  undefine s.count;
  undefine s.mask;
  undefine s.hit;
  undefine s.new_count;
  undefine s.bank;
  undefine s.lane;
  undefine s.word;
  undefine s.expect_hit;
  undefine s.expect_count;
end;

procedure clear_buffer(var b : buffer_t);
begin
  b.valid := false;
  undefine b.header_sent;
  undefine b.beats_left;
end;

-- a record's packed word in bank b, as the reference says it must read
function expected_word(r : record_t; b : bank_t) : word_t;
var w : word_t;
begin
  for l : lane_t do
    w[l] := 0;
  endfor;
  for g : reg_t do
    if header[r][g] & slot(header[r], g) / LANES = b then
      w[slot(header[r], g) % LANES] := reference[r][g];
    endif;
  endfor;
  return w;
end;

function in_pipeline(r : record_t) : boolean;
begin
  return (incoming.valid & incoming.tag = r) | (s0.valid & s0.tag = r)
         | (s1.valid & s1.tag = r) | (s2.valid & s2.tag = r)
         | (s3.valid & s3.tag = r);
end;

function applies_in_flight(r : record_t) : boolean;
begin
  return (s0.valid & s0.tag = r & s0.expect_hit)
         | (s1.valid & s1.tag = r & s1.expect_hit)
         | (s2.valid & s2.tag = r & s2.expect_hit)
         | (s3.valid & s3.tag = r & s3.expect_hit);
end;

startstate
begin
  for r : record_t do
    state[r] := FREE;
    undefine count[r];
    undefine header[r];
    for b : bank_t do
      undefine bank[b][r];
    endfor;
    requested[r] := false;
    undefine reference[r];
    undefine owed[r];
  endfor;
  clear_stage(incoming);
  phase := false;
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  merge_wait := 0;
  dispatch_wins := true;
  for k : bank_t do
    loss[k] := 0;
  endfor;
  park_step := PARK_IDLE;
  undefine park_tag;
  undefine park_word;
  park_wait := 0;
  reader_step := READER_IDLE;
  undefine reader_tag;
  undefine reader_buffer;
  reader_wait := 0;
  read_last_cycle := false;
  clear_buffer(buffers[0]);
  clear_buffer(buffers[1]);
  stream_buffer := 0;
end;

-- CLOCK

-- One rule is one clock cycle. The parameters are what the top offers in it:
-- a response (respond, its tag and register; any register of a waiting
-- record, so responses past the count are included), a dispatch request for
-- the oldest ready record not yet requested (request) and the start of a
-- park into a free record (park; every register live, count MAX_COUNT).
ruleset respond : boolean; tag : record_t; g : reg_t;
        request : boolean;
        park : boolean do
rule "clock"
  (respond -> (!incoming.valid & state[tag] = WAITING))
  & (!respond -> tag = 0 & g = 0)
  & (request -> exists q : record_t do
                  state[q] = READY & !requested[q]
                endexists)
  & (park -> (park_step = PARK_IDLE
              & exists r : record_t do state[r] = FREE endexists))
==>
var
  merge_bank : bank_t;
  merge_wants : boolean;
  merge_writes : boolean;
  dispatch_banks : banks_t;
  dispatch_wants : boolean;
  park_bank : bank_t;
  park_wants : boolean;
  urgent : boolean;
  read_turn : boolean;
  grant_merge : boolean;
  grant_dispatch : boolean;
  grant_park : boolean;
  freeze : boolean;
  issue : boolean;
  header_to_dispatch : boolean;
  header_to_park : boolean;
  beat_port_busy : boolean;
  accesses : array [bank_t] of 0..3;
  bypass : count_t;
  b : 0..1;
  r : record_t;
  next_s3 : stage_t;
begin
  -- BANK REQUESTS

  merge_wants := false;
  merge_writes := false;
  if s3.valid & s3.hit then
    merge_wants := true;
    merge_writes := true;
    merge_bank := s3.bank;
  elsif s2.valid & s2.hit then
    -- a merge in stage 3 and one in stage 2 are never both there
    merge_wants := true;
    merge_bank := s2.bank;
  endif;
  assert !(s3.valid & s3.hit & s2.valid & s2.hit) "two merges want banks";

  dispatch_wants := reader_step = READER_BANKS;
  for k : bank_t do
    dispatch_banks[k] := dispatch_wants & k < word_count(header[reader_tag]);
  endfor;

  park_wants := park_step = PARK_WORD;
  if park_wants then
    park_bank := park_word;
  endif;

  -- BANK ARBITER

  grant_merge := merge_wants;
  grant_dispatch := dispatch_wants;

  -- urgent park write: refuses the merge and the whole dispatch read
  urgent := park_wants & loss[park_bank] = URGENT_COUNT;
  if urgent & merge_wants & merge_bank = park_bank then
    grant_merge := false;
  endif;
  if urgent & dispatch_wants & dispatch_banks[park_bank] then
    grant_dispatch := false;
    -- the refused read, or the next one, gets the next collision
    dispatch_wins := true;
  endif;

  -- A cycle in which an urgent write refused either side is no collision.
  -- A read also wins while the park write on one of its banks is one loss
  -- short of urgent, so that it is gone when the write turns urgent.
  if grant_merge & grant_dispatch & dispatch_banks[merge_bank] then
    read_turn := dispatch_wins;
    if exists k : bank_t do
         dispatch_banks[k] & loss[k] = URGENT_COUNT - 1
       endexists then
      read_turn := true;
    endif;
    if read_turn then
      grant_merge := false;
    else
      grant_dispatch := false;
    endif;
    dispatch_wins := !read_turn;
  endif;

  grant_park := park_wants;
  if !urgent & grant_park & grant_merge & merge_bank = park_bank then
    grant_park := false;
  endif;
  if !urgent & grant_park & grant_dispatch & dispatch_banks[park_bank] then
    grant_park := false;
  endif;

  -- loss counts
  for k : bank_t do
    if park_wants & park_bank = k & !grant_park then
      loss[k] := loss[k] + 1;
    else
      loss[k] := 0;
    endif;
  endfor;

  for k : bank_t do
    accesses[k] := 0;
  endfor;
  if grant_merge then accesses[merge_bank] := accesses[merge_bank] + 1; endif;
  if grant_park then accesses[park_bank] := accesses[park_bank] + 1; endif;
  for k : bank_t do
    if grant_dispatch & dispatch_banks[k] then
      accesses[k] := accesses[k] + 1;
    endif;
    assert accesses[k] <= 1 "two accesses to one single-port bank";
  endfor;

  freeze := merge_wants & !grant_merge;
  if freeze then
    assert merge_wait < MAX_MERGE_WAIT "merge refused too long";
    merge_wait := merge_wait + 1;
  else
    merge_wait := 0;
  endif;
  if dispatch_wants & !grant_dispatch then
    assert reader_wait < MAX_READ_WAIT "dispatch read refused too long";
    reader_wait := reader_wait + 1;
  else
    reader_wait := 0;
  endif;
  if grant_dispatch then
    assert !read_last_cycle "dispatch reads in consecutive cycles";
  endif;
  read_last_cycle := grant_dispatch;
  if park_wants & !grant_park then
    assert park_wait < MAX_PARK_WAIT "park write refused too long";
    park_wait := park_wait + 1;
  else
    park_wait := 0;
  endif;

  -- HEADER SRAM: merge issue, then dispatch reader, then park

  issue := !freeze & !phase & incoming.valid;
  header_to_dispatch := !issue & reader_step = READER_HEADER;
  header_to_park := !issue & !header_to_dispatch & park_step = PARK_HEADER;

  -- BEAT PORT: a dispatch beat goes first, a park beat only without it

  beat_port_busy := false;
  b := stream_buffer;
  if buffers[b].valid & !buffers[b].header_sent then
    buffers[b].header_sent := true;
    beat_port_busy := true;
  elsif buffers[b].valid & buffers[b].beats_left > 0 then
    buffers[b].beats_left := buffers[b].beats_left - 1;
    beat_port_busy := true;
  endif;
  if buffers[b].valid & buffers[b].header_sent & buffers[b].beats_left = 0 then
    clear_buffer(buffers[b]);
    stream_buffer := 1 - b;
  endif;

  -- MERGE PIPELINE

  if !freeze then
    -- stage 3: lane merge into the read word, written this cycle
    if s3.valid & s3.hit then
      r := s3.tag;
      assert state[r] = WAITING "merge write to a record that is not waiting";
      bank[s3.bank][r] := s3.word;
      bank[s3.bank][r][s3.lane] := s3.value;
      count[r] := s3.new_count;
      if s3.new_count = 0 then
        state[r] := READY;
      endif;
    endif;

    -- stage 2: bank read, data arrives in stage 3
    next_s3 := s2;
    if s2.valid & s2.hit then
      if isundefined(bank[s2.bank][s2.tag][0]) then
        error "merge read of a word that was never written";
      endif;
      next_s3.word := bank[s2.bank][s2.tag];
    endif;

    -- stage 1: slot, bypassed count, decrement and zero test
    if s1.valid then
      if s3.valid & s3.hit & s3.tag = s1.tag then
        bypass := s3.new_count;
      elsif isundefined(s1.count) then
        bypass := 0;
      else
        bypass := s1.count;
      endif;
      s1.hit := false;
      if !isundefined(s1.mask[0]) then
        s1.hit := state[s1.tag] = WAITING & s1.mask[s1.reg] & bypass > 0;
      endif;
      assert s1.hit = s1.expect_hit "merge outcome differs from the reference";
      if s1.hit then
        s1.new_count := bypass - 1;
        assert s1.new_count = s1.expect_count "count decrement lost or doubled";
        s1.bank := slot(s1.mask, s1.reg) / LANES;
        s1.lane := slot(s1.mask, s1.reg) % LANES;
      endif;
      -- stages 2 and 3 need none of these
      undefine s1.reg;
      undefine s1.count;
      undefine s1.mask;
      undefine s1.expect_count;
      if !s1.hit then
        undefine s1.value;
      endif;
    endif;

    s3 := next_s3;
    s2 := s1;
    s1 := s0;
    clear_stage(s0);

    -- stage 0: issue, header and count read
    if issue then
      s0 := incoming;
      r := incoming.tag;
      if state[r] != FREE & state[r] != PARKING then
        s0.mask := header[r];
        s0.count := count[r];
      endif;
      -- reference: the interface's rule, applied in issue order
      s0.expect_hit := state[r] = WAITING & header[r][incoming.reg]
                       & owed[r] > 0;
      if s0.expect_hit then
        owed[r] := owed[r] - 1;
        reference[r][incoming.reg] := incoming.value;
        s0.expect_count := owed[r];
      endif;
      clear_stage(incoming);
    endif;
    phase := !phase;
  endif;

  -- DISPATCH READER

  if grant_dispatch then
    -- all live banks at once into the buffer, then the record is free
    r := reader_tag;
    for k : bank_t do
      if dispatch_banks[k] then
        if isundefined(bank[k][r][0]) then
          error "dispatch read of a word that was never written";
        endif;
        assert bank[k][r] = expected_word(r, k)
          "dispatched word differs from parked data and responses";
      endif;
    endfor;
    assert owed[r] = 0 "dispatched before its count was met";
    assert !applies_in_flight(r) "dispatched with a merge still to apply";
    state[r] := FREE;
    requested[r] := false;
    undefine count[r];
    undefine header[r];
    for k : bank_t do
      undefine bank[k][r];
    endfor;
    undefine reference[r];
    undefine owed[r];
    reader_step := READER_IDLE;
    undefine reader_tag;
    undefine reader_buffer;
  endif;

  if header_to_dispatch then
    buffers[reader_buffer].valid := true;
    buffers[reader_buffer].header_sent := false;
    buffers[reader_buffer].beats_left := word_count(header[reader_tag]);
    if word_count(header[reader_tag]) > 0 then
      reader_step := READER_BANKS;
    else
      state[reader_tag] := FREE;
      requested[reader_tag] := false;
      undefine count[reader_tag];
      undefine header[reader_tag];
      undefine reference[reader_tag];
      undefine owed[reader_tag];
      reader_step := READER_IDLE;
      undefine reader_tag;
      undefine reader_buffer;
    endif;
  endif;

  -- PARK WRITER

  if header_to_park & !beat_port_busy then
    park_word := 0;
    if word_count(header[park_tag]) > 0 then
      park_step := PARK_WORD;
    else
      park_step := PARK_DONE;
    endif;
  elsif grant_park & !beat_port_busy then
    bank[park_word][park_tag] := expected_word(park_tag, park_word);
    if park_word + 1 < word_count(header[park_tag]) then
      park_word := park_word + 1;
    else
      park_step := PARK_DONE;
      undefine park_word;
    endif;
  elsif park_step = PARK_DONE & !in_pipeline(park_tag) then
    state[park_tag] := WAITING;
    park_step := PARK_IDLE;
    undefine park_tag;
  endif;

  -- INPUTS FROM THE TOP

  if respond then
    incoming.valid := true;
    incoming.tag := tag;
    incoming.reg := g;
    incoming.value := RESPONSE_VALUE;
  endif;

  if request then
    for q : record_t do
      if request & state[q] = READY & !requested[q] then
        requested[q] := true;
        request := false;
      endif;
    endfor;
  endif;
  if reader_step = READER_IDLE then
    for q : record_t do
      if reader_step = READER_IDLE & state[q] = READY & requested[q] then
        -- buffers stream in turn, so the next one is taken first
        if !buffers[stream_buffer].valid then
          reader_buffer := stream_buffer;
        elsif !buffers[1 - stream_buffer].valid then
          reader_buffer := 1 - stream_buffer;
        endif;
        if !isundefined(reader_buffer) then
          state[q] := DISPATCHING;
          reader_step := READER_HEADER;
          reader_tag := q;
        endif;
      endif;
    endfor;
  endif;

  if park then
    for q : record_t do
      if park_step = PARK_IDLE & state[q] = FREE then
        state[q] := PARKING;
        park_tag := q;
        park_step := PARK_HEADER;
        count[q] := MAX_COUNT;
        owed[q] := MAX_COUNT;
        for k : reg_t do
          header[q][k] := true;
          reference[q][k] := PARK_VALUE;
        endfor;
      endif;
    endfor;
  endif;
end;
endruleset;

-- PROPERTIES

invariant "a waiting record has a count above zero"
  forall r : record_t do
    state[r] = WAITING -> count[r] > 0
  endforall;

invariant "reference count matches the tag table with no merge in flight"
  forall r : record_t do
    (state[r] = WAITING & !in_pipeline(r)) -> count[r] = owed[r]
  endforall;

cover "dispatch read and merge collide, merge wins"
  reader_step = READER_BANKS & s3.valid & s3.hit & !dispatch_wins;

cover "same-tag merges two cycles apart"
  s1.valid & s3.valid & s3.hit & s1.tag = s3.tag;

cover "park write waits behind a merge"
  park_step = PARK_WORD & ((s3.valid & s3.hit & s3.bank = park_word)
                           | (s2.valid & s2.hit & s2.bank = park_word));

cover "urgent park write refuses a merge"
  park_step = PARK_WORD & loss[park_word] = URGENT_COUNT
  & ((s3.valid & s3.hit & s3.bank = park_word)
     | (s2.valid & s2.hit & s2.bank = park_word));

cover "urgent park write refuses a dispatch read"
  park_step = PARK_WORD & loss[park_word] = URGENT_COUNT
  & reader_step = READER_BANKS
  & park_word < word_count(header[reader_tag]);

cover "dispatch read wins its collision before the park write turns urgent"
  park_step = PARK_WORD & loss[park_word] = URGENT_COUNT - 1
  & reader_step = READER_BANKS & !dispatch_wins
  & park_word < word_count(header[reader_tag])
  & ((s3.valid & s3.hit & s3.bank < word_count(header[reader_tag]))
     | (s2.valid & s2.hit & s2.bank < word_count(header[reader_tag])));

cover "merge access refused twice in a row"
  merge_wait = MAX_MERGE_WAIT;

-- The write is lost when a dispatch beat holds the beat port, and the count
-- starts again from zero.
cover "urgent park write granted while a dispatch beat holds the beat port"
  park_step = PARK_WORD & loss[park_word] = URGENT_COUNT
  & buffers[stream_buffer].valid;
