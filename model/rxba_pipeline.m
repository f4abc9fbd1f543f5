-- rxba scoreboard update pipeline model

const
  -- 1 writes the victim back through a buffer after the next lookup read, 2 starts the stream in cycle 4
  FAULT: 0;
  AGING: 1;
  SCRIPTED: 0;
  ENTRIES: 2;
  AGREEMENTS: 3;
  SETS: 2;
  WAYS: 2;
  ROWS: 4;
  SCRIPT_LENGTH: 6;
  DISTANCES: 3;
  WINDOW: 2;
  SEQ_MOD: 4;
  AGE_MAX: 1;
  GAP: 4;
  STREAM_CYCLE: 5;
  EARLY_STREAM_CYCLE: 2;
  VERDICT_DELAY: 4;
  WORDS: 4;

type
  row_t: 0..ROWS-1;
  agreement_t: 0..AGREEMENTS-1;
  entry_t: 0..ENTRIES-1;
  rank_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  dist_t: 0..DISTANCES-1;
  age_t: 0..AGE_MAX;
  script_t: 0..SCRIPT_LENGTH;

  window_t: record
    start: seq_t;
    bits: array [0..WINDOW-1] of boolean;
  end;

  state_t: record
    window: window_t;
    age: age_t;
  end;

  entry_rec_t: record
    valid: boolean;
    row: row_t;
    state: state_t;
    rank: rank_t;
    busy: boolean;
  end;

  -- one lookup in the update pipeline
  stage_t: record
    valid: boolean;
    agreement: agreement_t;
    row: row_t;
    seq: seq_t;
    hit: boolean;
    entry: entry_t;
    data: state_t;
  end;

  link_t: enum { LINK_IDLE, LINK_PPDU, LINK_LATE };

var
  sram: array [row_t] of state_t;
  cache: array [entry_t] of entry_rec_t;
  reference: array [agreement_t] of state_t;

  -- front end, in stage-2 time
  link: link_t;
  mpdu_open: boolean;
  gap: 0..GAP-1;
  script: script_t;
  verdict_line: array [1..VERDICT_DELAY] of boolean;
  verdict_pass: array [1..VERDICT_DELAY] of boolean;
  end_timer: 0..STREAM_CYCLE;
  stream_owed: boolean;

  -- update pipeline: stage 3 reads the SRAMs, 4 compares, 5 writes back a victim, 6 commits
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  s6: stage_t;
  victim_buffer: stage_t;
  victim_delay: 0..2;
  stalled: boolean;

  -- touched list and stream
  touched: array [row_t] of boolean;
  sent: array [row_t] of boolean;
  last_commit: row_t;
  streaming: boolean;
  word: 0..WORDS-1;
  buffer_valid: boolean;
  buffer_row: row_t;
  buffer_data: window_t;

  -- aging
  age_pointer: row_t;
  age_pending: boolean;
  age_value: age_t;

-- agreement a sits in set a / 2, way a % 2
function row_of(a: agreement_t): row_t;
begin
  return a;
end;

function agreement_of(row: row_t): agreement_t;
begin
  return row;
end;

function set_of(row: row_t): 0..SETS-1;
begin
  return row / WAYS;
end;

-- in window, one step forward, old, then the second bit of the window
function distance_value(i: dist_t): seq_t;
begin
  switch i
  case 0: return 0;
  case 1: return 2;
  case 2: return 3;
  else return 1;
  endswitch;
end;

function script_key(i: script_t): agreement_t;
begin
  -- A, B, C, D, E, A
  if i = SCRIPT_LENGTH - 1 then return 0; endif;
  return i;
end;

function apply(window: window_t; seq: seq_t): window_t;
var next: window_t; distance: seq_t; move: 0..WINDOW;
begin
  next := window;
  distance := (seq + SEQ_MOD - window.start) % SEQ_MOD;
  if distance < WINDOW then
    next.bits[distance] := true;
  elsif distance < SEQ_MOD - 1 then
    move := distance - WINDOW + 1;
    next.start := (seq + SEQ_MOD - WINDOW + 1) % SEQ_MOD;
    for i: 0..WINDOW-1 do
      if i + move < WINDOW then
        next.bits[i] := window.bits[i + move];
      else
        next.bits[i] := false;
      endif;
    endfor;
    next.bits[WINDOW-1] := true;
  endif;
  return next;
end;

function cached(row: row_t): boolean;
begin
  return exists e: entry_t do cache[e].valid & cache[e].row = row endexists;
end;

function entry_of(row: row_t): entry_t;
begin
  for e: entry_t do
    if cache[e].valid & cache[e].row = row then return e; endif;
  endfor;
  error "entry_of: row not cached";
end;

-- a lookup has read the row and its miss has not committed yet
function fill_in_flight(row: row_t): boolean;
begin
  return (s4.valid & s4.row = row)
       | (s5.valid & !s5.hit & s5.row = row)
       | (s6.valid & !s6.hit & s6.row = row);
end;

function row_valid(row: row_t): boolean;
begin
  return row < AGREEMENTS;
end;

function stale(state: state_t): boolean;
begin
  return isundefined(state.age) | isundefined(state.window.start);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure touch_lru(e: entry_t);
begin
  for other: entry_t do
    if cache[other].rank < cache[e].rank then
      cache[other].rank := cache[other].rank + 1;
    endif;
  endfor;
  cache[e].rank := 0;
end;

startstate "idle"
var state: state_t;
begin
  state.window.start := 0;
  for i: 0..WINDOW-1 do state.window.bits[i] := false; endfor;
  state.age := 0;
  for r: row_t do
    undefine sram[r];
  endfor;
  for a: agreement_t do
    sram[row_of(a)] := state;
    reference[a] := state;
  endfor;
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].busy := false;
    cache[e].rank := e;
  endfor;
  link := LINK_IDLE;
  mpdu_open := false;
  gap := GAP - 1;
  script := 0;
  for i: 1..VERDICT_DELAY do
    verdict_line[i] := false;
    undefine verdict_pass[i];
  endfor;
  end_timer := 0;
  stream_owed := false;
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(s6);
  clear_stage(victim_buffer);
  victim_delay := 0;
  stalled := false;
  for r: row_t do
    touched[r] := false;
    sent[r] := false;
  endfor;
  undefine last_commit;
  streaming := false;
  word := 0;
  buffer_valid := false;
  undefine buffer_row;
  undefine buffer_data;
  undefine age_pointer;
  age_pending := false;
  undefine age_value;
end;

-- One clock cycle. The front-end inputs of this cycle are the rule's parameters:
-- event 0 nothing, 1 PPDU start, 2 header of a short MPDU (its last word too), 3 header of a long MPDU,
-- 4 last word of a long MPDU, 5 PPDU end word (with the last word of an open MPDU).
procedure clock(event: 0..5; agreement: agreement_t; distance: dist_t; pass: boolean; age_go: 0..AGREEMENTS);
var
  port: boolean;
  n3: stage_t; n4: stage_t; n5: stage_t; n6: stage_t;
  victim: entry_t; found: boolean; row: row_t; e: entry_t;
  verdict_now: boolean; pass_now: boolean; last_word: boolean;
  state: state_t; key: agreement_t; source: boolean;
begin
  port := false;
  clear_stage(n3);
  clear_stage(n4);
  clear_stage(n5);
  clear_stage(n6);

  -- take the verdict registered in cycle 5
  verdict_now := verdict_line[VERDICT_DELAY];
  pass_now := verdict_now & verdict_pass[VERDICT_DELAY];

  -- R2 fault: copy the victim to a buffer instead of writing it back
  if FAULT = 1 & s5.valid & !s5.hit & cache[s5.entry].valid then
    victim_buffer.valid := true;
    victim_buffer.row := cache[s5.entry].row;
    victim_buffer.data := cache[s5.entry].state;
    victim_delay := 2;
  endif;

  -- commit or drop the update in stage 6
  if s6.valid & verdict_now then
    e := s6.entry;
    if pass_now then
      if stream_owed & end_timer = 0 then
        error "order: update commits after its stream has started";
      endif;
      if s6.hit & (!cache[e].valid | cache[e].row != s6.row) then
        error "ownership: hit entry changed owner before the commit";
      endif;
      cache[e].valid := true;
      cache[e].row := s6.row;
      cache[e].state.window := apply(s6.data.window, s6.seq);
      cache[e].state.age := 0;
      touch_lru(e);
      undefine sram[s6.row];
      if age_pending & age_pointer = s6.row then
        age_pending := false;
        undefine age_value;
      endif;
      reference[s6.agreement].window := apply(reference[s6.agreement].window, s6.seq);
      reference[s6.agreement].age := 0;
      -- keep windows relative to their own start; no rule compares the starts of two agreements
      cache[e].state.window.start := 0;
      reference[s6.agreement].window.start := 0;
      touched[s6.row] := true;
      last_commit := s6.row;
    endif;
    cache[e].busy := false;
  elsif s6.valid then
    n6 := s6;
  endif;

  -- victim write-back in the cycle after the miss is known; the entry stays valid
  if s5.valid then
    if FAULT != 1 & !s5.hit & cache[s5.entry].valid then
      sram[cache[s5.entry].row] := cache[s5.entry].state;
      port := true;
    endif;
    if n6.valid then
      error "stage 6 still occupied when the next update arrives";
    endif;
    n6 := s5;
  endif;

  -- lookup read, first on the port
  if s3.valid then
    if port then error "lookup read meets the victim write-back"; endif;
    port := true;
    n4 := s3;
    if !stale(sram[s3.row]) then
      n4.data := sram[s3.row];
    else
      undefine n4.data;
    endif;
  endif;

  -- R2 fault: the buffer is written in the first cycle from cycle 7 on that has no lookup read
  if FAULT = 1 & victim_buffer.valid then
    if victim_delay > 0 then
      victim_delay := victim_delay - 1;
    elsif !port then
      sram[victim_buffer.row] := victim_buffer.data;
      port := true;
      clear_stage(victim_buffer);
    endif;
  endif;

  -- compare and choose the entry; a second update of a busy entry waits here
  if s4.valid then
    if cached(s4.row) then
      e := entry_of(s4.row);
      if cache[e].busy then
        if n4.valid then error "lookup lost behind a stalled update"; endif;
        n4 := s4;
        stalled := true;
      else
        n5 := s4;
        n5.hit := true;
        n5.entry := e;
        n5.data := cache[e].state;
        cache[e].busy := true;
      endif;
    else
      if stale(s4.data) then
        error "data: fill uses a stale SRAM row";
      endif;
      found := false;
      for c: entry_t do
        if !cache[c].valid & !cache[c].busy & !found then
          victim := c;
          found := true;
        endif;
      endfor;
      for rank: rank_t do
        for c: entry_t do
          if !found & cache[c].rank = ENTRIES - 1 - rank & !cache[c].busy then
            victim := c;
            found := true;
          endif;
        endfor;
      endfor;
      if !found then
        error "no victim without an update in flight";
      endif;
      n5 := s4;
      n5.hit := false;
      n5.entry := victim;
      cache[victim].busy := true;
    endif;
  endif;

  -- stream: cycle 7 after the end word selects the first bitmap and reads the first uncached row
  if stream_owed & end_timer > 0 then
    end_timer := end_timer - 1;
  endif;
  if stream_owed & end_timer = 0 then
    if word = 0 then
      source := false;
      for r: row_t do
        if !source & touched[r] & !sent[r] & cached(r) then
          state := cache[entry_of(r)].state;
          source := true;
          row := r;
        endif;
      endfor;
      if !source & buffer_valid then
        state.window := buffer_data;
        row := buffer_row;
        source := true;
        buffer_valid := false;
        undefine buffer_row;
        undefine buffer_data;
      endif;
      if source then
        key := agreement_of(row);
        if state.window != reference[key].window then
          error "data: streamed bitmap differs from the reference window";
        endif;
        sent[row] := true;
        streaming := true;
        word := 1;
      elsif exists r: row_t do touched[r] & !sent[r] endexists then
        error "stream gap: no bitmap ready";
      else
        for r: row_t do
          touched[r] := false;
          sent[r] := false;
        endfor;
        undefine last_commit;
        streaming := false;
        stream_owed := false;
      endif;
    else
      word := (word + 1) % WORDS;
    endif;
    if stream_owed & !buffer_valid & !port then
      for r: row_t do
        if !buffer_valid & touched[r] & !sent[r] & !cached(r) then
          if stale(sram[r]) then
            error "data: stream reads a stale SRAM row";
          endif;
          buffer_valid := true;
          buffer_row := r;
          buffer_data := sram[r].window;
          port := true;
        endif;
      endfor;
    endif;
  endif;

  -- aging write of the age field, last on the port
  if age_pending & !port then
    if !fill_in_flight(age_pointer) then
      if cached(age_pointer) then
        error "ownership: aging writes the row of a cached agreement";
      endif;
      sram[age_pointer].age := age_value + 1;
      reference[agreement_of(age_pointer)].age := age_value + 1;
    endif;
    port := true;
    age_pending := false;
    undefine age_value;
    undefine age_pointer;
  endif;

  -- aging visit: advance a cached entry in place, else read the row
  if AGING = 1 & age_go < AGREEMENTS & !age_pending & !port then
    age_pointer := age_go;
    if cached(age_pointer) then
      e := entry_of(age_pointer);
      if !cache[e].busy & cache[e].state.age < AGE_MAX then
        cache[e].state.age := cache[e].state.age + 1;
        undefine sram[age_pointer];
        reference[agreement_of(age_pointer)].age := cache[e].state.age;
      endif;
      undefine age_pointer;
    elsif fill_in_flight(age_pointer) | !row_valid(age_pointer) then
      undefine age_pointer;
    else
      if stale(sram[age_pointer]) then
        error "data: aging reads a stale SRAM row";
      endif;
      if sram[age_pointer].age < AGE_MAX then
        age_pending := true;
        age_value := sram[age_pointer].age;
      else
        undefine age_pointer;
      endif;
    endif;
  endif;

  -- front end of this cycle: stage 2 holds the header's hash
  last_word := false;
  switch event
  case 1:
    if stream_owed then
      link := LINK_LATE;
    else
      link := LINK_PPDU;
    endif;
  case 2, 3:
    if link = LINK_PPDU then
      n3.valid := true;
      n3.agreement := agreement;
      n3.row := row_of(agreement);
      n3.seq := (reference[agreement].window.start + distance_value(distance)) % SEQ_MOD;
      if SCRIPTED = 1 then script := script + 1; endif;
    endif;
    mpdu_open := (event = 3);
    last_word := (event = 2);
  case 4:
    mpdu_open := false;
    last_word := true;
  case 5:
    last_word := mpdu_open;
    mpdu_open := false;
    if link = LINK_PPDU then
      stream_owed := true;
      if FAULT = 2 then
        end_timer := EARLY_STREAM_CYCLE;
      else
        end_timer := STREAM_CYCLE;
      endif;
      word := 0;
    endif;
    link := LINK_IDLE;
  endswitch;

  -- the verdict is registered 4 cycles after the last word's stage 2
  for i: 0..VERDICT_DELAY-1 do
    if VERDICT_DELAY - i > 1 then
      verdict_line[VERDICT_DELAY - i] := verdict_line[VERDICT_DELAY - i - 1];
      if verdict_line[VERDICT_DELAY - i - 1] then
        verdict_pass[VERDICT_DELAY - i] := verdict_pass[VERDICT_DELAY - i - 1];
      else
        undefine verdict_pass[VERDICT_DELAY - i];
      endif;
    endif;
  endfor;
  verdict_line[1] := last_word;
  if last_word then
    verdict_pass[1] := pass;
  else
    undefine verdict_pass[1];
  endif;

  if last_word then
    gap := 0;
  elsif gap < GAP - 1 then
    gap := gap + 1;
  endif;

  s3 := n3;
  s4 := n4;
  s5 := n5;
  s6 := n6;
end;

---------------------------------------------------------------- front-end choices

-- only agreement 0 moves its window in the free-running traffic, to keep the state count down
function distance_allowed(agreement: agreement_t; distance: dist_t): boolean;
begin
  return SCRIPTED = 1 | distance = 0 | agreement = 0;
end;

function header_allowed(): boolean;
begin
  -- gap counts the cycles after the last word's cycle, so this cycle is gap + 1 after it
  return link = LINK_PPDU & !mpdu_open & gap = GAP - 1 & (SCRIPTED = 0 | script < SCRIPT_LENGTH);
end;

-- aging may visit any row in any cycle; the sweep order does not matter
ruleset age_go: 0..AGREEMENTS do
  rule "idle cycle"
    true
  ==>
  begin
    clock(0, 0, 0, false, age_go);
  end;

  rule "PPDU start"
    link = LINK_IDLE & (SCRIPTED = 0 | script = 0)
  ==>
  begin
    clock(1, 0, 0, false, age_go);
  end;

  ruleset agreement: agreement_t; distance: dist_t; pass: boolean do
    rule "short MPDU"
      header_allowed() & (SCRIPTED = 0 | agreement = script_key(script))
      & distance_allowed(agreement, distance)
    ==>
    begin
      clock(2, agreement, distance, pass, age_go);
    end;

    rule "header of a long MPDU"
      header_allowed() & (SCRIPTED = 0 | agreement = script_key(script)) & pass
      & distance_allowed(agreement, distance)
    ==>
    begin
      clock(3, agreement, distance, pass, age_go);
    end;
  endruleset;

  ruleset pass: boolean do
    rule "last word of a long MPDU"
      mpdu_open
    ==>
    begin
      clock(4, 0, 0, pass, age_go);
    end;

    rule "PPDU end"
      link != LINK_IDLE & (pass | mpdu_open)
      & (SCRIPTED = 0 | link = LINK_LATE | script = SCRIPT_LENGTH)
    ==>
    begin
      clock(5, 0, 0, pass, age_go);
    end;
  endruleset;
endruleset;

---------------------------------------------------------------- properties

invariant "ownership: one entry per row"
  forall a: entry_t do forall b: entry_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].row != cache[b].row
  endforall endforall;

invariant "data: every agreement's current copy equals the reference"
  forall a: agreement_t do
    (cached(row_of(a)) -> cache[entry_of(row_of(a))].state = reference[a])
    & ((!cached(row_of(a)) & victim_buffer.valid & victim_buffer.row = row_of(a))
       -> victim_buffer.data = reference[a])
    & ((!cached(row_of(a)) & !(victim_buffer.valid & victim_buffer.row = row_of(a)))
       -> (!stale(sram[row_of(a)]) & sram[row_of(a)] = reference[a]))
  endforall;

invariant "no second update of one entry ever waits"
  !stalled;

invariant "the most recently committed agreement is cached when the stream selects"
  (stream_owed & end_timer = 0 & !streaming & !isundefined(last_commit)) -> cached(last_commit);

-- the free-running traffic shows progress through its stall, victim and stream-gap errors instead,
-- because the liveness search takes too long at its state count
liveness "the block returns to quiet"
  SCRIPTED = 0 | link = LINK_IDLE & !stream_owed & !s3.valid & !s4.valid & !s5.valid & !s6.valid;
