-- rxba scoreboard update pipeline model

const
  -- 1 writes the victim back through a buffer after the next lookup read, 2 starts the stream in cycle 4,
  -- 3 writes the victim back from its entry in cycle 6, 4 marks an entry in flight only from cycle 6,
  -- 5 lets an ADD write the bitmap rows from a write-back register that was not emptied,
  -- 6 lets the aging sweep use the memories while an ADD or DELETE is active,
  -- 7 lets an ADD write in any free cycle after its decision, not only at a boundary,
  -- 8 lets a DELETE write before the stream is done, 9 while an update of its agreement is in flight,
  -- 10 lets the DELETE mask reach the compare in the cycle after the arm, 11 never sets overtaken,
  -- 12 drops the mask with the DELETE's write, 13 lets the held first header of a PPDU found late keep the boundary
  -- closed to that PPDU's end and set overtaken, 14 lets a held first header set overtaken
  FAULT: 0;
  AGING: 1;
  COMMANDS: 0;
  -- 1 DELETE only, 2 ADD only with agreement 0 deleted at the start, 3 both
  COMMAND_OPS: 3;
  LONG_MPDUS: 1;
  LATE_PPDUS: 1;
  UNDECIDED_PPDUS: 1;
  END_WORD_MPDUS: 1;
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
  FIRST_HEADER: 3;
  SPACING: 4;

type
  row_t: 0..ROWS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  agreement_t: 0..AGREEMENTS-1;
  entry_t: 0..ENTRIES-1;
  rank_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  dist_t: 0..DISTANCES-1;
  age_t: 0..AGE_MAX;
  script_t: 0..SCRIPT_LENGTH;
  bits_t: array [0..WINDOW-1] of boolean;

  window_t: record
    start: seq_t;
    bits: bits_t;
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
  end;

  -- one lookup in the update pipeline
  stage_t: record
    valid: boolean;
    agreement: agreement_t;
    row: row_t;
    seq: seq_t;
    found: boolean;
    hit: boolean;
    entry: entry_t;
    writeback: boolean;
    data: state_t;
  end;

  link_t: enum { LINK_IDLE, LINK_PPDU, LINK_UNDECIDED, LINK_LATE };
  sweep_t: enum { SWEEP_IDLE, SWEEP_READ, SWEEP_WAIT, SWEEP_DECIDE, SWEEP_WRITE };
  command_t: enum { COMMAND_IDLE, COMMAND_WAIT, COMMAND_ACCESS, COMMAND_DECIDE, COMMAND_ARM, COMMAND_WRITE };
  view_t: enum { VIEW_NONE, VIEW_FOUND, VIEW_MISSING };

var
  sram: array [row_t] of state_t;
  row_valid: array [row_t] of boolean;
  cache: array [entry_t] of entry_rec_t;
  reference: array [agreement_t] of state_t;

  -- front end, in the cycles of the bitmap path table
  link: link_t;
  mpdu_open: boolean;
  gap: 0..GAP-1;
  script: script_t;
  verdict_line: array [1..VERDICT_DELAY] of boolean;
  verdict_pass: array [1..VERDICT_DELAY] of boolean;
  verdict_held: boolean;
  verdict_held_pass: boolean;
  start_wait: 0..FIRST_HEADER-1;
  held_lookup: stage_t;
  lookup_wait: 0..SPACING-1;
  end_timer: 0..STREAM_CYCLE;
  stream_owed: boolean;

  -- update pipeline: the lookup reads in cycle 2, stage 3 captures, 4 compares, 5 steps and writes back, 6 commits
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  s6: stage_t;
  writeback_bits: bits_t;
  landing: boolean;
  landing_entry: entry_t;
  landing_bits: bits_t;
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

  -- aging sweep
  sweep: sweep_t;
  aging_set: set_t;
  aging_valid: array [way_t] of boolean;
  aging_age: array [way_t] of age_t;
  write_pending: array [way_t] of boolean;
  write_age: array [way_t] of age_t;

  -- ADD or DELETE of agreement 0
  command: command_t;
  command_add: boolean;
  command_done: boolean;
  start_seen: boolean;
  overtaken: boolean;
  overtaken_held: boolean;
  passed: boolean;
  mask: 0..3;
  writeback_zero: boolean;
  lookups_started: boolean;
  view: view_t;

-- agreement a sits in set a / 2, way a % 2
function row_of(a: agreement_t): row_t;
begin
  return a;
end;

function agreement_of(row: row_t): agreement_t;
begin
  return row;
end;

function set_of(row: row_t): set_t;
begin
  return row / WAYS;
end;

function row_in(set: set_t; way: way_t): row_t;
begin
  return set * WAYS + way;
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

-- an update is in flight on its entry from cycle 5 to its commit or drop
function in_flight(e: entry_t): boolean;
begin
  return (FAULT != 4 & s5.valid & s5.entry = e) | (s6.valid & s6.entry = e);
end;

-- a miss found in an earlier cycle has not committed yet
function fill_started(row: row_t): boolean;
begin
  return (s5.valid & !s5.hit & s5.row = row) | (s6.valid & !s6.hit & s6.row = row);
end;

-- Aging keeps off the memories from the read of an ADD or DELETE to its write. A sweep that read a set in between
-- would decide on a row and an entry that the command has changed.
function command_active(): boolean;
begin
  return FAULT != 6 & command != COMMAND_IDLE & command != COMMAND_WAIT;
end;

-- the command has read its set but not yet written an ADD or armed a DELETE
function before_apply(): boolean;
begin
  return command != COMMAND_IDLE & (command != COMMAND_WRITE | command_add);
end;

function stale(state: state_t): boolean;
begin
  return isundefined(state.age) | isundefined(state.window.start) | isundefined(state.window.bits[0]);
end;

-- a window bit of an entry, taken from the shifter in the cycle that it lands
function entry_bit(e: entry_t; i: 0..WINDOW-1): boolean;
begin
  if landing & landing_entry = e then
    return landing_bits[i];
  endif;
  return cache[e].state.window.bits[i];
end;

function entry_matches(e: entry_t; state: state_t): boolean;
begin
  return cache[e].state.age = state.age & cache[e].state.window.start = state.window.start
       & forall i: 0..WINDOW-1 do entry_bit(e, i) = state.window.bits[i] endforall;
end;

-- The quiet window: the stream idle, in its tail (the cycle after the last bitmap) or in settle and decision cycles
-- with nothing touched, no PPDU open that makes lookups, and no lookup waiting or in flight.
function quiet(): boolean;
begin
  return (!stream_owed
          | (streaming & word = 0 & forall r: row_t do touched[r] -> sent[r] endforall)
          | (!streaming & forall r: row_t do !touched[r] endforall))
       & (link = LINK_IDLE | link = LINK_LATE) & !held_lookup.valid
       & !s3.valid & !s4.valid & !s5.valid & !s6.valid;
end;

-- nothing touched, and the tail is over
function stream_done(): boolean;
begin
  return !stream_owed | (!streaming & forall r: row_t do !touched[r] endforall);
end;

-- the stream decides in this cycle whether there is a stream
function deciding(): boolean;
begin
  return stream_owed & end_timer <= 1 & !streaming;
end;

function no_stream(): boolean;
begin
  return deciding() & forall r: row_t do !touched[r] endforall;
end;

-- a PPDU that starts now is undecided
function undecided_start(): boolean;
begin
  return UNDECIDED_PPDUS = 1 & stream_owed & !streaming & !deciding() & forall r: row_t do !touched[r] endforall;
end;

-- a DELETE writes once no update of its agreement is in flight and the stream is done
function delete_ready(): boolean;
begin
  return (FAULT = 8 | stream_done())
       & (FAULT = 9 | !((s5.valid & s5.row = row_of(0)) | (s6.valid & s6.row = row_of(0))));
end;

-- A lookup compares two cycles after its read, so the mask reaches the compare two cycles after the arm and spares
-- the lookups that read before the boundary.
function mask_on(): boolean;
begin
  return mask = 3 | (FAULT = 10 & mask > 0);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure end_command();
begin
  command := COMMAND_IDLE;
  undefine command_add;
  command_done := true;
  start_seen := false;
  overtaken := false;
  overtaken_held := false;
  passed := false;
  mask := 0;
  writeback_zero := false;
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

procedure capture_aging(set: set_t);
var row: row_t;
begin
  for way: way_t do
    row := row_in(set, way);
    aging_valid[way] := row_valid[row];
    if row_valid[row] & !isundefined(sram[row].age) then
      aging_age[way] := sram[row].age;
    else
      undefine aging_age[way];
    endif;
  endfor;
end;

startstate "idle"
var state: state_t;
begin
  state.window.start := 0;
  for i: 0..WINDOW-1 do state.window.bits[i] := false; endfor;
  state.age := 0;
  for r: row_t do
    undefine sram[r];
    row_valid[r] := r < AGREEMENTS & !(COMMAND_OPS = 2 & r = row_of(0));
  endfor;
  for a: agreement_t do
    sram[row_of(a)] := state;
    reference[a] := state;
  endfor;
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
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
  verdict_held := false;
  undefine verdict_held_pass;
  start_wait := 0;
  clear_stage(held_lookup);
  lookup_wait := 0;
  end_timer := 0;
  stream_owed := false;
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(s6);
  undefine writeback_bits;
  if FAULT = 5 then
    for i: 0..WINDOW-1 do writeback_bits[i] := false; endfor;
  endif;
  landing := false;
  undefine landing_entry;
  undefine landing_bits;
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
  sweep := SWEEP_IDLE;
  undefine aging_set;
  undefine aging_valid;
  undefine aging_age;
  for way: way_t do write_pending[way] := false; endfor;
  undefine write_age;
  command := COMMAND_IDLE;
  undefine command_add;
  command_done := false;
  start_seen := false;
  overtaken := false;
  overtaken_held := false;
  passed := false;
  mask := 0;
  writeback_zero := false;
  lookups_started := false;
  view := VIEW_NONE;
end;

-- One clock cycle. Every decision reads the registers as they were at the start of the cycle, so the reads come
-- before the writes below. The front-end inputs of this cycle are the rule's parameters:
-- event 0 nothing, 1 PPDU start, 2 header of a short MPDU (its last word too), 3 header of a long MPDU,
-- 4 last word of a long MPDU, 5 PPDU end word (with the last word of an open MPDU),
-- 6 PPDU end word that holds the header of a short MPDU.
-- tick starts an aging sweep, start_command posts an ADD (add true) or DELETE of agreement 0.
procedure clock(event: 0..6; agreement: agreement_t; distance: dist_t; pass: boolean; tick: boolean;
                start_command: boolean; add: boolean);
var
  header: boolean; hold: boolean; lookup: boolean; port: boolean;
  lookup_agreement: agreement_t; lookup_seq: seq_t;
  n3: stage_t; n4: stage_t; n5: stage_t; n6: stage_t; stepped: stage_t;
  victim: entry_t; found: boolean; row: row_t; e: entry_t;
  verdict_now: boolean; pass_now: boolean; last_word: boolean;
  stream_now: boolean; state: state_t; key: agreement_t; source: boolean;
  age: age_t; advance: boolean; any_write: boolean; cancel: boolean; written: boolean;
  live: array [way_t] of boolean;
  boundary: boolean; applies: boolean; ready: boolean; active: boolean; settling: boolean; decided: boolean;
  zero: boolean; held_bits: bits_t; match: boolean; wrote: boolean; queued: boolean; missed: boolean;
  masked: boolean; undecided: boolean; found_late: boolean; tail: boolean; waiting: boolean; applied: boolean;
  counted: boolean; window: boolean;
begin
  clear_stage(n3);
  clear_stage(n4);
  clear_stage(n5);
  clear_stage(n6);

  -- A header in the decision cycle that finds its PPDU late is ignored, and the flush of that cycle drops a held
  -- one.
  undecided := link = LINK_UNDECIDED;
  decided := no_stream();
  found_late := undecided & deciding() & !decided;
  header := (event = 2 | event = 3 | event = 6) & (link = LINK_PPDU | undecided) & !found_late;

  -- take the command's conditions from the registers
  boundary := !lookups_started & !held_lookup.valid & !header;
  window := quiet();
  applies := boundary & (window | overtaken | overtaken_held);
  ready := delete_ready();
  active := command_active();
  settling := undecided_start();
  zero := writeback_zero;
  tail := stream_owed & streaming & word = 0 & end_timer = 0 & forall r: row_t do touched[r] -> sent[r] endforall;
  waiting := command = COMMAND_ARM | (command = COMMAND_WRITE & command_add);
  masked := mask = 3;
  held_bits := writeback_bits;
  queued := held_lookup.valid;
  missed := false;

  -- Outside the quiet window a command applies only once a PPDU that started while it waited has begun its lookups,
  -- so a late PPDU never lets it apply in the middle of a stream.
  if waiting & applies & !window & !passed then
    error "order: a command applies outside the quiet window before a later PPDU has begun its lookups";
  endif;

  -- A header of an undecided PPDU waits for the stream decision, and a header that follows a held one waits for
  -- the 4-cycle lookup spacing.
  hold := (link = LINK_UNDECIDED & !decided) | lookup_wait > 0;
  lookup := false;
  undefine lookup_agreement;
  undefine lookup_seq;
  if held_lookup.valid & !hold then
    lookup := true;
    lookup_agreement := held_lookup.agreement;
    lookup_seq := held_lookup.seq;
    clear_stage(held_lookup);
  endif;
  if header then
    if held_lookup.valid | lookup then
      error "a header arrives while the previous one waits";
    elsif hold then
      held_lookup.valid := true;
      held_lookup.agreement := agreement;
      held_lookup.seq := (reference[agreement].window.start + distance_value(distance)) % SEQ_MOD;
    else
      lookup := true;
      lookup_agreement := agreement;
      lookup_seq := (reference[agreement].window.start + distance_value(distance)) % SEQ_MOD;
    endif;
  endif;

  -- the lookup read ranks first and joins the port last
  port := lookup;

  -- take the verdict registered in cycle 5, or the one held for a late update
  if verdict_held & verdict_line[VERDICT_DELAY] then
    error "two verdicts for one update";
  endif;
  verdict_now := verdict_line[VERDICT_DELAY] | verdict_held;
  pass_now := (verdict_line[VERDICT_DELAY] & verdict_pass[VERDICT_DELAY]) | (verdict_held & verdict_held_pass);

  -- the stream reads its first bitmap in the cycle that the timer runs out
  stream_now := stream_owed & end_timer <= 1;

  -- lookup read of cycle 2; the previous update must have left by its compare
  if lookup then
    if s3.valid | s4.valid | s5.valid | (s6.valid & !verdict_now) then
      stalled := true;
    endif;
    n3.valid := true;
    n3.agreement := lookup_agreement;
    n3.row := row_of(lookup_agreement);
    n3.seq := lookup_seq;
    n3.found := row_valid[n3.row];
    if n3.found & !stale(sram[n3.row]) then
      n3.data := sram[n3.row];
    else
      undefine n3.data;
    endif;
  endif;

  -- capture cycle: take the victim select, an empty entry first, else the least recently used one
  if s3.valid then
    n4 := s3;
    found := false;
    for c: entry_t do
      if !cache[c].valid & !found then
        victim := c;
        found := true;
      endif;
    endfor;
    for rank: rank_t do
      for c: entry_t do
        if !found & cache[c].rank = ENTRIES - 1 - rank then
          victim := c;
          found := true;
        endif;
      endfor;
    endfor;
    n4.entry := victim;
  endif;

  -- compare: hit, or fill the victim and copy its window into the write-back register
  if s4.valid then
    if sweep = SWEEP_DECIDE then
      error "aging decides in a compare cycle";
    endif;
    match := s4.found & !(mask_on() & s4.row = row_of(0));

    -- every lookup of agreement 0 in one PPDU sees it the same, from before or after the command
    if (command != COMMAND_IDLE | command_done) & s4.row = row_of(0) then
      if view = VIEW_NONE then
        if match then view := VIEW_FOUND; else view := VIEW_MISSING; endif;
      elsif (view = VIEW_FOUND) != match then
        error "order: one PPDU sees agreement A both before and after its command";
      endif;
    endif;

    if !match then
      -- no agreement, no update, and a verdict held for it is dropped
      missed := true;
      if verdict_held then
        verdict_held := false;
        undefine verdict_held_pass;
      endif;
    elsif cached(s4.row) then
      e := entry_of(s4.row);
      if in_flight(e) then
        stalled := true;
      endif;
      n5 := s4;
      n5.hit := true;
      n5.entry := e;
      n5.writeback := false;
      n5.data.window.start := cache[e].state.window.start;
      undefine n5.data.window.bits;
      undefine n5.data.age;
    else
      if stale(s4.data) then
        error "data: fill uses a stale SRAM row";
      endif;
      e := s4.entry;
      if in_flight(e) then
        error "victim has an update in flight";
      endif;
      n5 := s4;
      n5.hit := false;
      n5.writeback := cache[e].valid;
      undefine n5.data.age;
      if cache[e].valid then
        if landing & landing_entry = e then
          error "write-back register copies a window before it lands";
        endif;
        writeback_bits := cache[e].state.window.bits;
      endif;
    endif;
  endif;

  -- cycle 5: victim write-back from the register, state from the entry
  if s5.valid & s5.writeback then
    if FAULT = 1 then
      victim_buffer.valid := true;
      victim_buffer.row := cache[s5.entry].row;
      victim_buffer.data := cache[s5.entry].state;
      victim_buffer.data.window.bits := writeback_bits;
      victim_delay := 2;
    elsif FAULT != 3 then
      if port then error "lookup read meets the victim write-back"; endif;
      port := true;
      row := cache[s5.entry].row;
      sram[row].window.start := cache[s5.entry].state.window.start;
      sram[row].window.bits := writeback_bits;
      sram[row].age := cache[s5.entry].state.age;
    endif;
    if FAULT != 3 & FAULT != 5 then
      undefine writeback_bits;
    endif;
  endif;

  -- cycle 5: window step on the registered start, with the bitmap row or the hit entry's window
  clear_stage(stepped);
  if s5.valid then
    stepped := s5;
    if s5.hit then
      if landing & landing_entry = s5.entry then
        error "fill register reads a window before it lands";
      endif;
      stepped.data.window.bits := cache[s5.entry].state.window.bits;
    endif;
    stepped.data.window := apply(stepped.data.window, s5.seq);
    if FAULT != 3 then
      stepped.writeback := false;
    endif;
  endif;

  -- writing back from the entry in cycle 6 instead
  if FAULT = 3 & s6.valid & s6.writeback then
    if port then error "lookup read meets the victim write-back"; endif;
    port := true;
    row := cache[s6.entry].row;
    sram[row] := cache[s6.entry].state;
    undefine writeback_bits;
  endif;

  -- a buffered victim is written in the first cycle from cycle 7 on that has no lookup read
  if FAULT = 1 & victim_buffer.valid then
    if victim_delay > 0 then
      victim_delay := victim_delay - 1;
    elsif !port then
      sram[victim_buffer.row] := victim_buffer.data;
      port := true;
      clear_stage(victim_buffer);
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
          e := entry_of(r);
          state.window.start := cache[e].state.window.start;
          for i: 0..WINDOW-1 do state.window.bits[i] := entry_bit(e, i); endfor;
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
        if !row_valid[row] then
          error "ownership: stream sends a deleted agreement";
        endif;
        if state.window != reference[key].window then
          error "data: streamed bitmap differs from the reference window";
        endif;
        if link = LINK_UNDECIDED then
          link := LINK_LATE;
          clear_stage(held_lookup);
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
        if link = LINK_UNDECIDED then
          link := LINK_PPDU;
        endif;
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

  -- ADD or DELETE of agreement 0: read in a free cycle, decide two cycles later, apply at a boundary
  wrote := false;
  applied := false;
  if command = COMMAND_IDLE & start_command then
    command := COMMAND_WAIT;
    command_add := add;

    -- The boundary flag is kept only from the post to the end of the PPDU in which the command ends. A PPDU open at
    -- the post may be taken as started, because the command cannot apply before its end anyway: quiet needs it
    -- closed, and overtaken needs a later PPDU. An undecided PPDU is taken as started only once its first header is
    -- held, because it can still be found late, and the command then applies in the tail of the stream.
    lookups_started := link = LINK_PPDU | (link = LINK_UNDECIDED & held_lookup.valid);
  endif;

  -- an ADD reloads the write-back register with zeros in every cycle but a compare
  if FAULT != 5 & (command = COMMAND_ACCESS | command = COMMAND_DECIDE | command = COMMAND_WRITE) & command_add then
    if s4.valid then
      writeback_zero := false;
    else
      for i: 0..WINDOW-1 do writeback_bits[i] := false; endfor;
      writeback_zero := true;
    endif;
  endif;

  -- the mask follows the arm by two registers
  if mask = 1 | mask = 2 then
    mask := mask + 1;
  endif;

  -- the command ranks above aging
  switch command
  case COMMAND_WAIT:
    if !port then
      port := true;
      command := COMMAND_ACCESS;
    endif;

  case COMMAND_ACCESS:
    command := COMMAND_DECIDE;

  case COMMAND_DECIDE:
    if command_add = row_valid[row_of(0)] then
      end_command();
    elsif command_add then
      command := COMMAND_WRITE;
    else
      command := COMMAND_ARM;
    endif;

  case COMMAND_ARM:
    if applies then
      mask := 1;
      start_seen := false;
      overtaken := false;
      overtaken_held := false;
      passed := false;
      applied := true;
      command := COMMAND_WRITE;
    endif;

  case COMMAND_WRITE:
    row := row_of(0);
    if command_add then
      if (FAULT = 7 | applies) & (FAULT = 5 | zero) & !port then
        port := true;
        wrote := true;
        applied := true;
        row_valid[row] := true;
        sram[row].window.start := 0;
        sram[row].window.bits := held_bits;
        sram[row].age := 0;
        reference[0].window.start := 0;
        for i: 0..WINDOW-1 do reference[0].window.bits[i] := false; endfor;
        reference[0].age := 0;
        end_command();
        if FAULT != 5 & !(n5.valid & n5.writeback) then undefine writeback_bits; endif;
      endif;
    elsif masked & ready & !port then
      port := true;
      wrote := true;
      if cached(row) then
        cache[entry_of(row)].valid := false;
      endif;
      row_valid[row] := false;

      -- The mask stays set until the response is taken, so the lookup read in the previous cycle misses too.
      if FAULT != 12 & n4.valid & n4.row = row then
        n4.found := false;
      endif;
      end_command();
    endif;
  endswitch;

  -- In the tail only late PPDUs can be open, and they make no lookups, so a command that has decided must apply
  -- there, however long the late PPDU runs.
  if tail & waiting & !applied then
    error "progress: a command waits past the tail of the stream";
  endif;

  -- aging sweep over the sets in order
  if AGING = 1 then
    switch sweep
    case SWEEP_IDLE:
      if tick then
        sweep := SWEEP_READ;
        aging_set := 0;
      endif;

    case SWEEP_READ:
      if !port & !active then
        port := true;
        capture_aging(aging_set);
        sweep := SWEEP_WAIT;
      endif;

    case SWEEP_WAIT:
      sweep := SWEEP_DECIDE;

    case SWEEP_DECIDE:
      -- a cached row is judged by its entry, an uncached one by the row read two cycles ago
      any_write := false;
      for way: way_t do
        row := row_in(aging_set, way);
        write_pending[way] := false;
        if aging_valid[way] then
          if cached(row) then
            e := entry_of(row);
            if !in_flight(e) & cache[e].state.age < AGE_MAX then
              cache[e].state.age := cache[e].state.age + 1;
              undefine sram[row];
              reference[agreement_of(row)].age := cache[e].state.age;
            endif;
          elsif !row_valid[row] then
            error "ownership: aging steps an agreement deleted after its read";
          elsif !fill_started(row) then
            if isundefined(aging_age[way]) then
              error "data: aging reads a stale SRAM row";
            endif;
            if aging_age[way] < AGE_MAX then
              write_pending[way] := true;
              write_age[way] := aging_age[way] + 1;
              any_write := true;
            endif;
          endif;
        endif;
      endfor;
      undefine aging_valid;
      undefine aging_age;

      -- the next set is read in this cycle, and the read is wasted when this set needs a write
      if any_write then
        if aging_set < SETS - 1 & !port & !active then
          port := true;
        endif;
        sweep := SWEEP_WRITE;
      elsif aging_set = SETS - 1 then
        sweep := SWEEP_IDLE;
        undefine aging_set;
      else
        aging_set := aging_set + 1;
        if !port & !active then
          port := true;
          capture_aging(aging_set);
          sweep := SWEEP_WAIT;
        else
          sweep := SWEEP_READ;
        endif;
      endif;

    case SWEEP_WRITE:
      if !exists way: way_t do write_pending[way] endexists then
        undefine write_age;
        if aging_set = SETS - 1 then
          sweep := SWEEP_IDLE;
          undefine aging_set;
        else
          aging_set := aging_set + 1;
          sweep := SWEEP_READ;
        endif;
      else
        -- a write-back, a command write, a compare or a fill of the row drops the write
        for way: way_t do
          row := row_in(aging_set, way);
          cancel := (s5.valid & s5.writeback & FAULT != 1 & FAULT != 3 & cache[s5.entry].row = row)
                  | (wrote & row = row_of(0))
                  | (s4.valid & s4.found & s4.row = row)
                  | fill_started(row);
          live[way] := write_pending[way] & !cancel;
        endfor;

        -- the write waits out a compare cycle and takes the port only when it is free
        written := false;
        if !s4.valid & !port & !active then
          for way: way_t do
            row := row_in(aging_set, way);
            if !written & write_pending[way] & !fill_started(row) then
              if !live[way] then
                error "aging writes a row whose write was dropped";
              endif;
              if cached(row) then
                error "ownership: aging writes the row of a cached agreement";
              endif;
              if !row_valid[row] then
                error "ownership: aging writes the row of a deleted agreement";
              endif;
              if stale(sram[row]) then
                error "data: aging writes a stale SRAM row";
              endif;
              port := true;
              sram[row].age := write_age[way];
              reference[agreement_of(row)].age := write_age[way];
              live[way] := false;
              written := true;
            endif;
          endfor;
        endif;
        for way: way_t do
          write_pending[way] := live[way];
          if !live[way] then undefine write_age[way]; endif;
        endfor;
      endif;
    endswitch;
  endif;

  -- the window of the last commit lands in its entry
  if landing then
    cache[landing_entry].state.window.bits := landing_bits;
    landing := false;
    undefine landing_entry;
    undefine landing_bits;
  endif;

  -- commit or drop the update in stage 6; the window lands a cycle later
  if s6.valid & verdict_now then
    e := s6.entry;
    if pass_now then
      if stream_now then
        error "order: update commits after its stream has started";
      endif;
      if !row_valid[s6.row] then
        error "ownership: update commits to a deleted agreement";
      endif;
      if s6.hit & (!cache[e].valid | cache[e].row != s6.row) then
        error "ownership: hit entry changed owner before the commit";
      endif;
      cache[e].valid := true;
      cache[e].row := s6.row;
      cache[e].state.age := 0;
      undefine cache[e].state.window.bits;
      landing := true;
      landing_entry := e;
      landing_bits := s6.data.window.bits;
      touch_lru(e);
      undefine sram[s6.row];
      reference[s6.agreement].window := apply(reference[s6.agreement].window, s6.seq);
      reference[s6.agreement].age := 0;
      -- keep windows relative to their own start; no rule compares the starts of two agreements
      cache[e].state.window.start := 0;
      reference[s6.agreement].window.start := 0;
      for i: 0..WINDOW-1 do
        if s6.data.window.bits[i] != reference[s6.agreement].window.bits[i] then
          error "data: prepared window differs from the reference";
        endif;
      endfor;
      touched[s6.row] := true;
      last_commit := s6.row;
    endif;
  elsif s6.valid then
    n6 := s6;
    if FAULT = 3 then
      n6.writeback := false;
    endif;
  endif;
  if s5.valid then
    if n6.valid then
      error "stage 6 still occupied when the next update arrives";
    endif;
    n6 := stepped;
  endif;

  -- hold a verdict that comes before its update, read late, has reached cycle 6
  if verdict_held & s6.valid then
    verdict_held := false;
    undefine verdict_held_pass;
  endif;
  if verdict_line[VERDICT_DELAY] & !s6.valid & (queued | s3.valid | (s4.valid & !missed) | s5.valid) then
    verdict_held := true;
    verdict_held_pass := verdict_pass[VERDICT_DELAY];
  endif;

  -- count down the lookup spacing and the wait for a PPDU's first header
  if lookup then
    lookup_wait := SPACING - 1;
  elsif lookup_wait > 0 then
    lookup_wait := lookup_wait - 1;
  endif;
  if start_wait > 0 then
    start_wait := start_wait - 1;
  endif;

  -- A PPDU's first header ends a boundary and may overtake a waiting command. A first header held for the stream
  -- decision sets overtaken_held instead, which the flush of a PPDU found late clears, so it counts only once its
  -- lookup is read in a decision cycle that finds no stream.
  counted := false;
  if (command != COMMAND_IDLE | command_done) & header & !lookups_started then
    view := VIEW_NONE;
    if FAULT != 13 & undecided & !decided then
      if FAULT != 11 & before_apply() & start_seen then
        overtaken_held := true;
        if FAULT = 14 then
          overtaken := true;
        endif;
      endif;
    else
      counted := true;
      if FAULT != 11 & before_apply() & start_seen then
        overtaken := true;
      endif;
    endif;
  endif;
  if (command != COMMAND_IDLE | command_done) & FAULT != 13 & undecided & decided & queued then
    counted := true;
  endif;
  if FAULT != 13 & found_late then
    overtaken_held := false;
  endif;

  -- At most one PPDU that started while the command waits may begin its lookups before the command applies, and at
  -- most one after a DELETE's boundary before its write.
  if counted then
    if before_apply() & start_seen then
      if passed then
        error "progress: a second PPDU begins its lookups before the command applies";
      endif;
      passed := true;
    elsif command = COMMAND_WRITE & !command_add then
      if passed then
        error "progress: a second PPDU begins its lookups before the DELETE writes";
      endif;
      passed := true;
    endif;
  endif;

  -- The boundary flag is cleared by a PPDU start or end word and by the flush of a PPDU found late.
  if command = COMMAND_IDLE & !command_done then
    lookups_started := false;
    view := VIEW_NONE;
  elsif event = 1 | event = 5 | event = 6 | (FAULT != 13 & found_late) then
    lookups_started := false;
  elsif header then
    lookups_started := true;
  endif;
  if event = 1 & before_apply() then
    start_seen := true;
  endif;

  -- front end of this cycle: stage 2 holds the header's hash
  last_word := false;
  switch event
  case 1:
    if !stream_owed then
      link := LINK_PPDU;
    elsif settling then
      link := LINK_UNDECIDED;
    else
      link := LINK_LATE;
    endif;
    if link = LINK_UNDECIDED | (link = LINK_PPDU & COMMANDS = 1) then
      start_wait := FIRST_HEADER - 1;
    endif;
  case 2, 3:
    if link = LINK_PPDU & SCRIPTED = 1 then
      script := script + 1;
    endif;
    mpdu_open := (event = 3);
    last_word := (event = 2);
  case 4:
    mpdu_open := false;
    last_word := true;
  case 5, 6:
    last_word := mpdu_open | event = 6;
    mpdu_open := false;
    if link = LINK_PPDU then
      stream_owed := true;
      command_done := false;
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
  return (link = LINK_PPDU | link = LINK_UNDECIDED) & !mpdu_open & gap = GAP - 1 & start_wait = 0
       & (SCRIPTED = 0 | script < SCRIPT_LENGTH);
end;

-- an undecided PPDU ends only in the decision cycle, where it is found late or not
function end_allowed(): boolean;
begin
  return link != LINK_IDLE & (link != LINK_UNDECIDED | deciding());
end;

-- a sweep starts at any idle cycle; a command is posted in any cycle, once after each PPDU
function tick_allowed(tick: boolean): boolean;
begin
  return !tick | (AGING = 1 & sweep = SWEEP_IDLE);
end;

function command_allowed(start_command: boolean; add: boolean): boolean;
begin
  return (!start_command & !add)
       | (start_command & COMMANDS = 1 & command = COMMAND_IDLE & !command_done
          & (COMMAND_OPS = 3 | add = (COMMAND_OPS = 2)));
end;

ruleset tick: boolean; start_command: boolean; add: boolean do
  rule "idle cycle"
    tick_allowed(tick) & command_allowed(start_command, add)
  ==>
  begin
    clock(0, 0, 0, false, tick, start_command, add);
  end;

  rule "PPDU start"
    link = LINK_IDLE & (SCRIPTED = 0 | script = 0)
    & (LATE_PPDUS = 1 | !stream_owed | undecided_start() | no_stream())
    & tick_allowed(tick) & command_allowed(start_command, add)
  ==>
  begin
    clock(1, 0, 0, false, tick, start_command, add);
  end;

  ruleset agreement: agreement_t; distance: dist_t; pass: boolean do
    rule "short MPDU"
      header_allowed() & (SCRIPTED = 0 | agreement = script_key(script))
      & distance_allowed(agreement, distance) & tick_allowed(tick) & command_allowed(start_command, add)
    ==>
    begin
      clock(2, agreement, distance, pass, tick, start_command, add);
    end;

    rule "header of a long MPDU"
      LONG_MPDUS = 1 & header_allowed() & (SCRIPTED = 0 | agreement = script_key(script)) & pass
      & distance_allowed(agreement, distance) & tick_allowed(tick) & command_allowed(start_command, add)
    ==>
    begin
      clock(3, agreement, distance, pass, tick, start_command, add);
    end;

    -- The PHY can end a PPDU in the word that holds the last MPDU's TID, and that MPDU then fails its FCS.
    rule "short MPDU in the PPDU end word"
      END_WORD_MPDUS = 1 & SCRIPTED = 0 & !pass & header_allowed() & (link = LINK_PPDU | no_stream())
      & distance_allowed(agreement, distance) & tick_allowed(tick) & command_allowed(start_command, add)
    ==>
    begin
      clock(6, agreement, distance, pass, tick, start_command, add);
    end;
  endruleset;

  ruleset pass: boolean do
    rule "last word of a long MPDU"
      mpdu_open & tick_allowed(tick) & command_allowed(start_command, add)
    ==>
    begin
      clock(4, 0, 0, pass, tick, start_command, add);
    end;

    rule "PPDU end"
      end_allowed() & (pass | mpdu_open)
      & (SCRIPTED = 0 | link = LINK_LATE | script = SCRIPT_LENGTH)
      & tick_allowed(tick) & command_allowed(start_command, add)
    ==>
    begin
      clock(5, 0, 0, pass, tick, start_command, add);
    end;
  endruleset;
endruleset;

---------------------------------------------------------------- properties

invariant "ownership: one entry per row"
  forall a: entry_t do forall b: entry_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].row != cache[b].row
  endforall endforall;

invariant "ownership: cached rows are valid agreements"
  forall e: entry_t do cache[e].valid -> row_valid[cache[e].row] endforall;

invariant "data: every agreement's current copy equals the reference"
  forall a: agreement_t do
    (cached(row_of(a)) -> entry_matches(entry_of(row_of(a)), reference[a]))
    & ((!cached(row_of(a)) & victim_buffer.valid & victim_buffer.row = row_of(a))
       -> victim_buffer.data = reference[a])
    & ((!cached(row_of(a)) & row_valid[row_of(a)] & !(victim_buffer.valid & victim_buffer.row = row_of(a)))
       -> (!stale(sram[row_of(a)]) & sram[row_of(a)] = reference[a]))
  endforall;

invariant "no lookup waits for the previous update, so no second update of one entry ever waits"
  !stalled;

invariant "the most recently committed agreement is cached when the stream selects"
  (stream_owed & end_timer = 0 & !streaming & !isundefined(last_commit)) -> cached(last_commit);

-- the free-running traffic shows progress through its stall, victim and stream-gap errors instead,
-- because the liveness search takes too long at its state count
liveness "the block returns to quiet"
  SCRIPTED = 0 | link = LINK_IDLE & !stream_owed & !s3.valid & !s4.valid & !s5.valid & !s6.valid;
