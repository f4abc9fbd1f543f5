-- rxba scoreboard message model

const
  -- 1 starts the stream at the PPDU end, before the last update settles, 2 applies an ADD or DELETE outside a
  -- boundary, 3 lets a DELETE write while an update of its agreement is in flight
  FAULT: 0;
  AGING: 1;
  ALL_COMMANDS: 0;
  SETS: 1;
  WAYS: 2;
  ROWS: 2;
  KEYS: 3;
  ENTRIES: 1;
  WINDOW: 2;
  SEQ_MOD: 4;
  AGE_MAX: 1;
  FE_DEPTH: 1;

type
  row_t: 0..ROWS-1;
  key_t: 0..KEYS-1;
  set_t: 0..SETS-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..AGE_MAX;
  rank_t: 0..ENTRIES-1;

  window_t: record
    start: seq_t;
    bits: array [0..WINDOW-1] of boolean;
  end;

  state_t: record
    window: window_t;
    age: age_t;
  end;

  sram_row_t: record
    valid: boolean;
    key: key_t;
    state: state_t;
  end;

  entry_rec_t: record
    valid: boolean;
    row: row_t;
    state: state_t;
    rank: rank_t;
  end;

  reference_t: record
    valid: boolean;
    row: row_t;
    state: state_t;
    touched: boolean;
  end;

  -- front end to scoreboard, in the order the scoreboard sees them
  fe_kind_t: enum { FE_PPDU_START, FE_LOOKUP, FE_VERDICT, FE_PPDU_END };
  fe_msg_t: record
    kind: fe_kind_t;
    key: key_t;
    seq: seq_t;
    pass: boolean;
  end;

  link_t: enum { LINK_IDLE, LINK_PPDU, LINK_LATE };
  phase_t: enum { PH_INIT, PH_QUIET, PH_PPDU, PH_SETTLE, PH_STREAM };
  update_t: enum { UP_IDLE, UP_LOOKUP, UP_WRITEBACK, UP_VERDICT };
  stream_t: enum { SM_COLLECT, SM_STREAM };
  op_t: enum { OP_ADD, OP_DELETE, OP_READ };
  result_t: enum { RES_OK, RES_NOT_FOUND, RES_SET_FULL, RES_EXISTS };
  axi_t: enum { AX_IDLE, AX_REQ, AX_TAKEN, AX_DROP, AX_RECOVER };
  core_cmd_t: enum { CC_IDLE, CC_BUSY, CC_APPLY, CC_ARMED, CC_DONE };
  aging_t: enum { AG_IDLE, AG_WRITE };
  view_t: enum { VIEW_NONE, VIEW_FOUND, VIEW_MISSING };

var
  -- memories and cache
  sram: array [row_t] of sram_row_t;
  cache: array [entry_t] of entry_rec_t;
  reference: array [key_t] of reference_t;

  -- front end
  link: link_t;
  verdict_owed: boolean;
  stream_owed: boolean;
  fe: array [0..FE_DEPTH-1] of fe_msg_t;
  fe_count: 0..FE_DEPTH;

  -- scoreboard update
  phase: phase_t;
  lookups_started: boolean;
  update: update_t;
  upd_key: key_t;
  upd_seq: seq_t;
  upd_match: boolean;
  upd_hit: boolean;
  upd_row: row_t;
  upd_entry: entry_t;
  upd_fill: state_t;

  -- stream
  settled: boolean;
  stream: stream_t;
  touched: array [row_t] of boolean;
  sent: array [row_t] of boolean;

  -- command transfer, AXI side and core side
  axi: axi_t;
  cmd_req: boolean;
  cmd_op: op_t;
  cmd_key: key_t;
  core_cmd: core_cmd_t;
  core_op: op_t;
  core_key: key_t;
  core_row: row_t;
  core_orphan: boolean;
  start_seen: boolean;
  overtaken: boolean;
  view: view_t;
  cmd_taken: boolean;
  cmd_done: boolean;

  -- aging
  aging: aging_t;
  age_row: row_t;
  age_value: age_t;
  age_hold: boolean;

-- every key hashes to the one set
function key_set(key: key_t): set_t;
begin
  return 0;
end;

function row_of(set: set_t; way: 0..WAYS-1): row_t;
begin
  return set * WAYS + way;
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

function key_of(row: row_t): key_t;
begin
  for k: key_t do
    if reference[k].valid & reference[k].row = row then return k; endif;
  endfor;
  error "key_of: row holds no agreement";
end;

-- scoreboard owns the update target and the victim until the commit
function in_flight(e: entry_t): boolean;
begin
  return (update = UP_WRITEBACK | update = UP_VERDICT) & upd_match & upd_entry = e;
end;

function fill_in_flight(row: row_t): boolean;
begin
  return (update = UP_WRITEBACK | update = UP_VERDICT) & upd_match & !upd_hit & upd_row = row;
end;

function stream_wants_port(): boolean;
begin
  return stream = SM_STREAM
    & exists r: row_t do touched[r] & !sent[r] & !cached(r) endexists;
end;

-- The quiet window: no update in flight and no PPDU open that makes lookups, though the start of one may still wait
-- in the channel. The stream must be idle, past its last bitmap, or settling with nothing touched.
function quiet(): boolean;
begin
  return update = UP_IDLE & (fe_count = 0 | fe[0].kind = FE_PPDU_START)
    & phase != PH_INIT & phase != PH_PPDU
    & (phase = PH_QUIET
       | (stream = SM_STREAM & forall r: row_t do touched[r] -> sent[r] endforall)
       | (stream = SM_COLLECT & forall r: row_t do !touched[r] endforall));
end;

-- A boundary lies between the lookups of two PPDUs: no lookup taken since the last PPDU start or end, none next in
-- the channel, and the last one taken has read its set, as it does at once in the RTL.
function boundary(): boolean;
begin
  return phase != PH_INIT & !lookups_started & update != UP_LOOKUP
    & !(fe_count > 0 & fe[0].kind = FE_LOOKUP);
end;

-- an ADD writes, or a DELETE arms its mask, in the quiet window or once a later PPDU has begun its lookups
function command_applies(): boolean;
begin
  return core_cmd = CC_APPLY & (FAULT = 2 | boundary()) & (quiet() | overtaken);
end;

-- a DELETE writes once the stream is done and no update of its agreement is in flight
function delete_ready(): boolean;
begin
  return core_cmd = CC_ARMED & stream = SM_COLLECT & (forall r: row_t do !touched[r] endforall)
    & (FAULT = 3 | !((update = UP_WRITEBACK | update = UP_VERDICT) & upd_match & upd_row = core_row));
end;

function command_wants_port(): boolean;
begin
  return core_cmd = CC_BUSY | (command_applies() & core_op = OP_ADD) | delete_ready();
end;

-- aging keeps off the memories from the read of an ADD or DELETE to its write
function command_active(): boolean;
begin
  return core_cmd = CC_APPLY | core_cmd = CC_ARMED;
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

-- the SRAM copy of a modified entry is stale: poison it, so any use of it is an error
procedure poison(row: row_t);
begin
  undefine sram[row].state;
end;

procedure sram_write(row: row_t; state: state_t; owner: boolean);
begin
  if cached(row) & !owner then
    error "ownership: SRAM row of a cached agreement written by another unit";
  endif;
  sram[row].state := state;
end;

procedure fe_push(kind: fe_kind_t; key: key_t; seq: seq_t; pass: boolean);
begin
  assert fe_count < FE_DEPTH "front-end channel overflow";
  undefine fe[fe_count];
  fe[fe_count].kind := kind;
  if kind = FE_LOOKUP then
    fe[fe_count].key := key;
    fe[fe_count].seq := seq;
  endif;
  if kind = FE_VERDICT then
    fe[fe_count].pass := pass;
  endif;
  fe_count := fe_count + 1;
end;

procedure fe_pop();
begin
  for i: 0..FE_DEPTH-1 do
    if i < FE_DEPTH-1 then fe[i] := fe[i + 1]; endif;
  endfor;
  undefine fe[FE_DEPTH-1];
  fe_count := fe_count - 1;
end;

procedure clear_update();
begin
  update := UP_IDLE;
  undefine upd_key;
  undefine upd_seq;
  undefine upd_match;
  undefine upd_hit;
  undefine upd_row;
  undefine upd_entry;
  undefine upd_fill;
end;

procedure clear_aging();
begin
  aging := AG_IDLE;
  undefine age_row;
  undefine age_value;
  undefine age_hold;
end;

procedure cancel_aging(row: row_t);
begin
  if aging = AG_WRITE & age_row = row then age_hold := false; endif;
end;

procedure clear_stream();
begin
  settled := false;
  stream := SM_COLLECT;
  for r: row_t do
    touched[r] := false;
    sent[r] := false;
  endfor;
end;

procedure send_bitmap(row: row_t; window: window_t);
var key: key_t;
begin
  key := key_of(row);
  if !reference[key].touched then
    error "stream sends an agreement that was not touched";
  endif;
  if window != reference[key].state.window then
    error "data: streamed bitmap differs from the reference window";
  endif;
  sent[row] := true;
end;

procedure empty_entry(e: entry_t);
var rank: rank_t;
begin
  rank := cache[e].rank;
  undefine cache[e];
  cache[e].valid := false;
  cache[e].rank := rank;
end;

procedure clear_command();
begin
  core_cmd := CC_IDLE;
  undefine core_op;
  undefine core_key;
  undefine core_row;
  undefine core_orphan;
  start_seen := false;
  overtaken := false;
  view := VIEW_NONE;
end;

-- the command has its result
procedure finish_command();
begin
  undefine core_row;
  start_seen := false;
  overtaken := false;
  cmd_done := true;
  core_cmd := CC_DONE;
end;

procedure reset_core();
begin
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].rank := e;
  endfor;
  for k: key_t do
    undefine reference[k];
    reference[k].valid := false;
  endfor;
  link := LINK_IDLE;
  verdict_owed := false;
  stream_owed := false;
  for i: 0..FE_DEPTH-1 do undefine fe[i]; endfor;
  fe_count := 0;
  phase := PH_INIT;
  lookups_started := false;
  clear_update();
  clear_stream();
  clear_command();
  cmd_taken := false;
  cmd_done := false;
  clear_aging();
end;

startstate "two agreements"
var state: state_t;
begin
  reset_core();
  phase := PH_QUIET;
  state.window.start := 0;
  for i: 0..WINDOW-1 do state.window.bits[i] := false; endfor;
  state.age := 0;
  for r: row_t do
    undefine sram[r];
    sram[r].valid := false;
  endfor;
  for k: 0..1 do
    sram[k].valid := true;
    sram[k].key := k;
    sram[k].state := state;
    reference[k].valid := true;
    reference[k].row := k;
    reference[k].state := state;
    reference[k].touched := false;
  endfor;
  axi := AX_IDLE;
  cmd_req := false;
  undefine cmd_op;
  undefine cmd_key;
end;

---------------------------------------------------------------- front end

rule "PPDU starts"
  link = LINK_IDLE & phase != PH_INIT & fe_count < FE_DEPTH
==>
begin
  if stream_owed then
    link := LINK_LATE;
  else
    link := LINK_PPDU;
    fe_push(FE_PPDU_START, 0, 0, false);
  endif;
end;

-- distance 0 sets a bit and 2 moves the window; together they reach every window
ruleset key: key_t; step: 0..1 do
  rule "MPDU header"
    link = LINK_PPDU & !verdict_owed & fe_count < FE_DEPTH
  ==>
  var seq: seq_t;
  begin
    if reference[key].valid then
      seq := (reference[key].state.window.start + 2 * step) % SEQ_MOD;
    else
      seq := 2 * step;
    endif;
    fe_push(FE_LOOKUP, key, seq, false);
    verdict_owed := true;
  end;
endruleset;

-- the verdict can follow the PPDU end and the start of a late PPDU
ruleset pass: boolean do
  rule "MPDU verdict"
    verdict_owed & fe_count < FE_DEPTH
  ==>
  begin
    fe_push(FE_VERDICT, 0, 0, pass);
    verdict_owed := false;
  end;
endruleset;

rule "PPDU ends"
  link != LINK_IDLE & fe_count < FE_DEPTH
==>
begin
  if link = LINK_PPDU then
    fe_push(FE_PPDU_END, 0, 0, false);
    stream_owed := true;
  endif;
  link := LINK_IDLE;
end;

---------------------------------------------------------------- scoreboard

-- a verdict waits in the channel while its lookup or write-back is pending
rule "scoreboard takes front-end message"
  fe_count > 0 & !(fe[0].kind = FE_VERDICT & (update = UP_LOOKUP | update = UP_WRITEBACK))
==>
var message: fe_msg_t;
begin
  message := fe[0];
  fe_pop();
  switch message.kind
  case FE_PPDU_START:
    if phase != PH_QUIET | update != UP_IDLE then
      error "unexpected PPDU start";
    endif;
    phase := PH_PPDU;
    lookups_started := false;
    if (core_cmd = CC_BUSY | core_cmd = CC_APPLY) & core_op != OP_READ then
      start_seen := true;
    endif;
    view := VIEW_NONE;
  case FE_LOOKUP:
    if phase != PH_PPDU | update != UP_IDLE then
      error "unexpected lookup";
    endif;
    if !lookups_started & start_seen then
      overtaken := true;
    endif;
    lookups_started := true;
    update := UP_LOOKUP;
    upd_key := message.key;
    upd_seq := message.seq;
  case FE_VERDICT:
    if update != UP_VERDICT then
      error "unexpected verdict";
    endif;
    if upd_match & message.pass then
      if !reference[upd_key].valid then
        error "ownership: update commits to a deleted agreement";
      endif;
      if upd_hit then
        cache[upd_entry].state.window := apply(cache[upd_entry].state.window, upd_seq);
      else
        cache[upd_entry].row := upd_row;
        cache[upd_entry].state.window := apply(upd_fill.window, upd_seq);
        cache[upd_entry].valid := true;
      endif;
      cache[upd_entry].state.age := 0;
      touch_lru(upd_entry);
      poison(upd_row);
      cancel_aging(upd_row);
      if stream != SM_COLLECT then
        error "order: update committed while the stream runs";
      endif;
      reference[upd_key].state.window := apply(reference[upd_key].state.window, upd_seq);
      reference[upd_key].state.age := 0;
      -- keep windows relative to their own start; no rule compares the starts of two agreements
      cache[upd_entry].state.window.start := 0;
      reference[upd_key].state.window.start := 0;
      reference[upd_key].touched := true;
      touched[upd_row] := true;
    endif;
    clear_update();
  case FE_PPDU_END:
    if phase != PH_PPDU then
      error "unexpected PPDU end";
    endif;
    phase := PH_SETTLE;
    lookups_started := false;
    -- the stream must not start before the last update settles
    if FAULT = 1 then
      settled := true;
      phase := PH_STREAM;
    endif;
  endswitch;
end;

rule "last update settles"
  phase = PH_SETTLE & update = UP_IDLE
==>
begin
  settled := true;
  phase := PH_STREAM;
end;

-- arbiter, priority 1
rule "lookup read"
  update = UP_LOOKUP
==>
var set: set_t; row: row_t; victim: entry_t; found: boolean;
begin
  -- an armed DELETE hides its agreement from the lookups taken after its boundary
  set := key_set(upd_key);
  upd_match := false;
  for way: 0..WAYS-1 do
    row := row_of(set, way);
    if sram[row].valid & sram[row].key = upd_key & !(core_cmd = CC_ARMED & upd_key = core_key) then
      upd_match := true;
      upd_row := row;
    endif;
  endfor;

  -- every lookup of the command's key in one PPDU sees it the same, from before or after the command
  if core_cmd != CC_IDLE & core_op != OP_READ & upd_key = core_key then
    if view = VIEW_NONE then
      if upd_match then view := VIEW_FOUND; else view := VIEW_MISSING; endif;
    elsif (view = VIEW_FOUND) != upd_match then
      error "order: one PPDU sees an agreement both before and after its command";
    endif;
  endif;

  if !upd_match then
    update := UP_VERDICT;
  elsif cached(upd_row) then
    upd_hit := true;
    upd_entry := entry_of(upd_row);
    update := UP_VERDICT;
  else
    upd_hit := false;
    if isundefined(sram[upd_row].state.age) then
      error "data: fill reads a stale SRAM row";
    endif;
    upd_fill := sram[upd_row].state;
    cancel_aging(upd_row);
    found := false;
    for e: entry_t do
      if !cache[e].valid & !found then
        victim := e;
        found := true;
      endif;
    endfor;
    if !found then
      for e: entry_t do
        if cache[e].rank = ENTRIES - 1 then victim := e; endif;
      endfor;
    endif;
    upd_entry := victim;
    if cache[victim].valid then
      update := UP_WRITEBACK;
    else
      update := UP_VERDICT;
    endif;
  endif;
end;

-- arbiter, priority 2: the victim stays valid until the fill commits
rule "victim write-back"
  update = UP_WRITEBACK
==>
begin
  sram_write(cache[upd_entry].row, cache[upd_entry].state, true);
  update := UP_VERDICT;
end;

---------------------------------------------------------------- stream

rule "stream starts"
  settled
==>
begin
  if stream != SM_COLLECT then
    error "unexpected settle";
  endif;
  settled := false;
  stream := SM_STREAM;
end;

ruleset row: row_t do
  rule "stream sends a cached bitmap"
    stream = SM_STREAM & touched[row] & !sent[row] & cached(row)
  ==>
  begin
    send_bitmap(row, cache[entry_of(row)].state.window);
  end;

  -- arbiter, priority 3
  rule "stream read"
    stream = SM_STREAM & touched[row] & !sent[row] & !cached(row)
    & update != UP_LOOKUP & update != UP_WRITEBACK
  ==>
  begin
    if isundefined(sram[row].state.age) then
      error "data: stream reads a stale SRAM row";
    endif;
    send_bitmap(row, sram[row].state.window);
  end;
endruleset;

rule "stream ends"
  stream = SM_STREAM & forall r: row_t do touched[r] -> sent[r] endforall
==>
begin
  for k: key_t do
    if reference[k].valid then
      if reference[k].touched & !sent[reference[k].row] then
        error "touched agreement missing from the stream";
      endif;
      reference[k].touched := false;
    endif;
  endfor;
  if phase != PH_STREAM then
    error "unexpected stream end";
  endif;
  clear_stream();
  stream_owed := false;
  phase := PH_QUIET;
end;

---------------------------------------------------------------- commands

-- key 1 stays in its row, so commands use keys 0 and 2
ruleset op: op_t; key: key_t do
  rule "software posts a command"
    axi = AX_IDLE & key != 1 & (ALL_COMMANDS = 1 | op = OP_READ)
  ==>
  begin
    if cmd_taken | cmd_done then
      error "AXI side idle while the core still holds a command";
    endif;
    cmd_req := true;
    cmd_op := op;
    cmd_key := key;
    axi := AX_REQ;
  end;
endruleset;

rule "AXI side sees done"
  (axi = AX_REQ | axi = AX_TAKEN) & cmd_done
==>
begin
  if core_orphan then
    error "AXI side takes the response of a command posted before its reset";
  endif;
  cmd_req := false;
  undefine cmd_op;
  undefine cmd_key;
  axi := AX_DROP;
end;

-- a request seen taken and then dropped without done was ended by a core reset: ABORTED
rule "AXI side sees abort"
  axi = AX_TAKEN & !cmd_taken & !cmd_done
==>
begin
  cmd_req := false;
  undefine cmd_op;
  undefine cmd_key;
  axi := AX_IDLE;
end;

rule "AXI side sees release"
  (axi = AX_DROP | axi = AX_RECOVER) & !cmd_taken & !cmd_done
==>
begin
  axi := AX_IDLE;
end;

rule "core takes command"
  core_cmd = CC_IDLE & phase != PH_INIT & cmd_req & !cmd_taken & !cmd_done
==>
begin
  core_cmd := CC_BUSY;
  core_op := cmd_op;
  core_key := cmd_key;
  core_orphan := false;
  cmd_taken := true;
  axi := AX_TAKEN;
end;

-- arbiter, priority 4: a READ, or the read of an ADD or DELETE, which decides at once
rule "command reads its set"
  core_cmd = CC_BUSY & update != UP_LOOKUP & update != UP_WRITEBACK & !stream_wants_port()
==>
var set: set_t; row: row_t; found: boolean; free: boolean; free_row: row_t; state: state_t; result: result_t;
begin
  set := key_set(core_key);
  found := false;
  free := false;
  for way: 0..WAYS-1 do
    row := row_of(set, way);
    if sram[row].valid & sram[row].key = core_key then
      found := true;
      free_row := row;
    endif;
  endfor;
  if found != reference[core_key].valid then
    error "command finds a different agreement than the reference";
  endif;
  switch core_op
  case OP_ADD:
    if found then
      result := RES_EXISTS;
    else
      for way: 0..WAYS-1 do
        row := row_of(set, way);
        if !sram[row].valid & !free then
          free := true;
          free_row := row;
        endif;
      endfor;
      if free then
        core_row := free_row;
        core_cmd := CC_APPLY;
      else
        result := RES_SET_FULL;
      endif;
    endif;
  case OP_DELETE:
    if found then
      core_row := free_row;
      core_cmd := CC_APPLY;
    else
      result := RES_NOT_FOUND;
    endif;
  case OP_READ:
    if found then
      if cached(free_row) then
        state := cache[entry_of(free_row)].state;
      else
        if isundefined(sram[free_row].state.age) then
          error "data: READ returns a stale SRAM row";
        endif;
        state := sram[free_row].state;
      endif;
      if state != reference[core_key].state then
        error "data: READ differs from the reference";
      endif;
      result := RES_OK;
    else
      result := RES_NOT_FOUND;
    endif;
  endswitch;
  if core_cmd = CC_BUSY then
    finish_command();
  endif;
end;

-- arbiter, priority 4
rule "ADD writes at a boundary"
  command_applies() & core_op = OP_ADD & update != UP_WRITEBACK & !stream_wants_port()
==>
var state: state_t;
begin
  if sram[core_row].valid then
    error "ADD writes a valid row";
  endif;
  assert !cached(core_row) "ADD to a cached row";
  state.window.start := 0;
  for i: 0..WINDOW-1 do state.window.bits[i] := false; endfor;
  state.age := 0;
  sram[core_row].valid := true;
  sram[core_row].key := core_key;
  sram_write(core_row, state, false);
  cancel_aging(core_row);
  reference[core_key].valid := true;
  reference[core_key].row := core_row;
  reference[core_key].state := state;
  reference[core_key].touched := false;
  finish_command();
end;

rule "DELETE arms its mask at a boundary"
  command_applies() & core_op = OP_DELETE
==>
begin
  start_seen := false;
  overtaken := false;
  core_cmd := CC_ARMED;
end;

-- arbiter, priority 4
rule "DELETE writes"
  delete_ready() & update != UP_LOOKUP & update != UP_WRITEBACK & !stream_wants_port()
==>
begin
  if cached(core_row) then
    empty_entry(entry_of(core_row));
  endif;
  undefine sram[core_row];
  sram[core_row].valid := false;
  cancel_aging(core_row);
  undefine reference[core_key];
  reference[core_key].valid := false;
  finish_command();
end;

rule "core releases command"
  core_cmd = CC_DONE & !cmd_req
==>
begin
  cmd_taken := false;
  cmd_done := false;
  clear_command();
end;

---------------------------------------------------------------- aging

-- arbiter, priority 5; the sweep order does not matter, so any row can be next
ruleset row: row_t do
rule "aging read"
  AGING = 1 & aging = AG_IDLE & phase != PH_INIT & !command_active()
  & update != UP_LOOKUP & update != UP_WRITEBACK & !stream_wants_port() & !command_wants_port()
==>
var e: entry_t;
begin
  age_row := row;
  if !sram[age_row].valid then
    clear_aging();
  elsif cached(age_row) then
    e := entry_of(age_row);
    if !in_flight(e) then
      if cache[e].state.age < AGE_MAX then
        cache[e].state.age := cache[e].state.age + 1;
      endif;
      poison(age_row);
      reference[key_of(age_row)].state.age := cache[e].state.age;
    endif;
    clear_aging();
  elsif fill_in_flight(age_row) | sram[age_row].state.age = AGE_MAX then
    clear_aging();
  else
    age_value := sram[age_row].state.age;
    age_hold := true;
    aging := AG_WRITE;
  endif;
end;
endruleset;

rule "aging write"
  aging = AG_WRITE & !command_active()
  & update != UP_LOOKUP & update != UP_WRITEBACK & !stream_wants_port() & !command_wants_port()
==>
var state: state_t;
begin
  if age_hold & !fill_in_flight(age_row) then
    state := sram[age_row].state;
    if age_value < AGE_MAX then
      state.age := age_value + 1;
    endif;
    sram_write(age_row, state, false);
    reference[key_of(age_row)].state.age := state.age;
  endif;
  clear_aging();
end;

---------------------------------------------------------------- resets

rule "core reset"
  true
==>
begin
  reset_core();
  for r: row_t do
    undefine sram[r];
    sram[r].valid := false;
  endfor;
end;

rule "initialization sweep ends"
  phase = PH_INIT
==>
begin
  phase := PH_QUIET;
end;

rule "AXI reset"
  axi != AX_RECOVER
==>
begin
  cmd_req := false;
  undefine cmd_op;
  undefine cmd_key;
  if core_cmd != CC_IDLE then
    core_orphan := true;
  endif;
  axi := AX_RECOVER;
end;

---------------------------------------------------------------- properties

invariant "ownership: one entry per row"
  forall a: entry_t do forall b: entry_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].row != cache[b].row
  endforall endforall;

invariant "ownership: cached rows are valid agreements"
  forall e: entry_t do cache[e].valid -> sram[cache[e].row].valid endforall;

invariant "data: every agreement's current copy equals the reference"
  forall k: key_t do
    reference[k].valid ->
      (sram[reference[k].row].valid & sram[reference[k].row].key = k &
       (cached(reference[k].row) -> cache[entry_of(reference[k].row)].state = reference[k].state) &
       (!cached(reference[k].row) -> sram[reference[k].row].state = reference[k].state))
  endforall;

liveness "the block returns to quiet"
  phase = PH_QUIET & link = LINK_IDLE & fe_count = 0 & !stream_owed
  & axi = AX_IDLE & core_cmd = CC_IDLE;
