-- =============================================================================
-- replay_protocol.m : replay protocol as messages between units
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  BLOCK_ROWS      : 2;
  ROWS            : 6;
  LOADS           : 2;
  WGT_BEATS       : 2;
  QUEUE_ROWS      : 4;
  MISS_LIMIT      : 2;

  -- Set to true to reproduce counterexample P1 (a discarded row retires).
  DISCARD_RETIRES : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  row_id      : 0..ROWS-1;
  row_count   : 0..ROWS;
  half_id     : 0..1;
  slot_id     : 0..BLOCK_ROWS-1;
  slot_count  : 0..BLOCK_ROWS;
  panel_id    : 0..LOADS;
  queue_index : 0..QUEUE_ROWS-1;
  queue_count : 0..QUEUE_ROWS;
  miss_count  : 0..MISS_LIMIT;
  beat_count  : 0..WGT_BEATS;

  outcome_t : enum { PASS, MISS, DISCARD, UNCHECKED, KEPT_MISS };
  check_t   : enum { CHECK_PASS, CHECK_MISS, CHECK_UNCHECKED };

  row_t : record
    id       : row_id;
    half     : half_id;
    slot     : slot_id;
    panel    : panel_id;
    replayed : boolean;
    discard  : boolean;
  end;

  result_t : record
    id       : row_id;
    panel    : panel_id;
    first    : boolean;
    replayed : boolean;
    outcome  : outcome_t;
  end;

  half_t : record
    count          : slot_count;
    closed         : boolean;
    data           : array [slot_id] of row_id;
    unretired      : array [slot_id] of boolean;
    replay_pending : boolean;
    checked        : slot_count;
    missed         : boolean;
    completed      : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- senders
  sent        : row_count;
  row_panel   : array [row_id] of panel_id;
  wgt_valid   : boolean;
  loads_left  : 0..LOADS;

  -- input stage and weight load
  panel       : panel_id;
  wgt_seen    : boolean;
  loading     : boolean;
  load_beats  : beat_count;
  in_progress : boolean;
  progress    : row_t;
  newest      : half_id;
  half        : array [half_id] of half_t;
  stopped     : boolean;

  -- replay control
  replay_active : boolean;
  replay_half   : half_id;
  replay_slot   : slot_id;
  replay_next   : row_id;
  replay_second : boolean;

  -- rows ahead of the checker
  pipe        : array [queue_index] of row_t;
  pipe_count  : queue_count;
  misses      : miss_count;
  fault_flag  : boolean;

  -- output queue
  queue       : array [queue_index] of result_t;
  queue_rows  : queue_count;

  -- receiver
  taken       : row_count;
  block_start : row_count;
  dropping    : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function half_retired(h : half_id) : boolean;
begin
  for s : slot_id do
    if s < half[h].count & half[h].unretired[s] then
      return false;
    end;
  end;
  return true;
end;

function all_retired() : boolean;
begin
  return half_retired(0) & half_retired(1);
end;

function half_free(h : half_id) : boolean;
begin
  return half[h].closed & half_retired(h);
end;

function room() : boolean;
begin
  return pipe_count + queue_rows < QUEUE_ROWS;
end;

function act_ready() : boolean;
begin
  return !loading & !wgt_seen & !stopped & !replay_active & !in_progress
       & room()
       & (!half[newest].closed | half_free(1 - newest));
end;

function wgt_ready() : boolean;
begin
  return loading | (wgt_seen & !in_progress & all_retired());
end;

procedure check_complete(h : half_id);
begin
  if half[h].closed & !half[h].completed & half[h].checked = half[h].count then
    half[h].completed := true;
    if !half[h].missed then
      misses := 0;
    end;
  end;
end;

procedure push_pipe(r : row_t);
begin
  assert pipe_count < QUEUE_ROWS "pipeline overflow";
  assert !loading "row issued during a weight load";
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
  half[r.half].unretired[r.slot] := true;
end;

procedure push_queue(r : row_t; outcome : outcome_t);
begin
  assert queue_rows < QUEUE_ROWS "output queue overflow";
  queue[queue_rows].id       := r.id;
  queue[queue_rows].panel    := r.panel;
  queue[queue_rows].first    := r.slot = 0;
  queue[queue_rows].replayed := r.replayed;
  queue[queue_rows].outcome  := outcome;
  queue_rows := queue_rows + 1;
end;

procedure pop_pipe();
begin
  for i : queue_index do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure take(r : result_t);
begin
  assert r.id = taken "receiver got a row out of order";
  assert r.panel = row_panel[r.id] "row computed with the wrong panel";
  if r.first then
    block_start := r.id;
  end;
  if r.outcome = MISS then
    taken := block_start;
    dropping := true;
  else
    taken := taken + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Activation sender and input stage
-- -----------------------------------------------------------------------------

rule "row beat 0"
  sent < ROWS & act_ready()
==>
var
  h : half_id;
  s : slot_id;
begin
  h := newest;
  if half[h].closed then
    h := 1 - newest;
    for i : queue_index do
      if i < pipe_count then
        assert pipe[i].half != h "half reused while a row of its block is in flight";
      end;
    end;
    newest := h;
    undefine half[h].data;
    half[h].count := 0;
    half[h].closed := false;
    for i : slot_id do
      half[h].unretired[i] := false;
    end;
    half[h].replay_pending := false;
    half[h].checked := 0;
    half[h].missed := false;
    half[h].completed := false;
  end;

  s := half[h].count;
  half[h].data[s] := sent;
  half[h].unretired[s] := true;
  half[h].count := s + 1;
  if s + 1 = BLOCK_ROWS then
    half[h].closed := true;
  end;

  row_panel[sent] := panel;
  progress.id := sent;
  progress.half := h;
  progress.slot := s;
  progress.panel := panel;
  progress.replayed := false;
  progress.discard := false;
  in_progress := true;
  sent := sent + 1;
end;

rule "row beat 1"
  in_progress
==>
begin
  push_pipe(progress);
  undefine progress;
  in_progress := false;
end;

-- -----------------------------------------------------------------------------
-- Weight sender and weight load
-- -----------------------------------------------------------------------------

rule "wgt_valid rises"
  loads_left > 0 & !wgt_valid
==>
begin
  wgt_valid := true;
end;

rule "wgt_valid seen"
  wgt_valid & !wgt_seen
==>
begin
  wgt_seen := true;
  if !half[newest].closed then
    half[newest].closed := true;
    check_complete(newest);
  end;
end;

rule "weight beat"
  wgt_valid & wgt_ready()
==>
begin
  loading := true;
  load_beats := load_beats + 1;
  if load_beats = WGT_BEATS then
    panel := panel + 1;
    loads_left := loads_left - 1;
    wgt_valid := false;
    wgt_seen := false;
    loading := false;
    load_beats := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Checker
-- -----------------------------------------------------------------------------

rule "checker, discarded row"
  pipe_count > 0 & pipe[0].discard
==>
var
  r : row_t;
begin
  r := pipe[0];
  pop_pipe();
  push_queue(r, DISCARD);
  if DISCARD_RETIRES & !half[r.half].replay_pending then
    half[r.half].unretired[r.slot] := false;
  end;
end;

ruleset check : check_t do
rule "checker"
  pipe_count > 0 & !pipe[0].discard
==>
var
  r       : row_t;
  h       : half_id;
  outcome : outcome_t;
begin
  r := pipe[0];
  h := r.half;
  pop_pipe();

  if check = CHECK_PASS then
    outcome := PASS;
  elsif check = CHECK_UNCHECKED then
    outcome := UNCHECKED;
  elsif fault_flag then
    outcome := KEPT_MISS;
    if !half[h].missed then
      half[h].missed := true;
      if misses < MISS_LIMIT then
        misses := misses + 1;
      end;
    end;
  else
    assert !half[h].missed "second miss in one block attempt with the flag low";
    half[h].missed := true;
    if misses < MISS_LIMIT then
      misses := misses + 1;
    end;
    if misses >= MISS_LIMIT then
      fault_flag := true;
      outcome := KEPT_MISS;
    else
      outcome := MISS;
    end;
  end;

  push_queue(r, outcome);

  -- miss with replay
  if outcome = MISS then
    for i : queue_index do
      if i < pipe_count then
        pipe[i].discard := true;
      end;
    end;
    if in_progress then
      progress.discard := true;
    end;
    stopped := true;
    replay_active := true;
    replay_half := h;
    replay_slot := 0;
    replay_next := r.id - r.slot;
    replay_second := false;
    half[h].replay_pending := true;
    for s : slot_id do
      if s < half[h].count then
        half[h].unretired[s] := true;
      end;
    end;
  else
    half[h].unretired[r.slot] := false;
    half[h].checked := half[h].checked + 1;
    check_complete(h);
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Replay control
-- -----------------------------------------------------------------------------

-- The replay waits for the second beat of a row in progress, because that row
-- belongs to the rows it must re-issue and the SRAM is single-port.
rule "replay issue"
  replay_active & !in_progress & room()
==>
var
  h : half_id;
  r : row_t;
begin
  h := replay_half;
  assert half[h].data[replay_slot] = replay_next "replay read a row that was overwritten";

  if replay_slot = 0 then
    half[h].replay_pending := false;
    half[h].checked := 0;
    half[h].missed := false;
    half[h].completed := false;
  end;

  r.id := replay_next;
  r.half := h;
  r.slot := replay_slot;
  r.panel := panel;
  r.replayed := true;
  r.discard := false;
  push_pipe(r);

  if replay_next < ROWS - 1 then
    replay_next := replay_next + 1;
  end;
  if replay_slot + 1 < half[h].count then
    replay_slot := replay_slot + 1;
  elsif !replay_second & h != newest then
    replay_second := true;
    replay_half := newest;
    replay_slot := 0;
  else
    replay_active := false;
    stopped := false;
    undefine replay_half;
    undefine replay_slot;
    undefine replay_next;
    replay_second := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Register ring
-- -----------------------------------------------------------------------------

-- A clear also forgets the miss of the open attempt, so the next miss is
-- counted from zero.
rule "ring clears the fault flag"
  fault_flag | misses > 0
==>
begin
  fault_flag := false;
  misses := 0;
  for h : half_id do
    half[h].missed := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Receiver
-- -----------------------------------------------------------------------------

rule "receiver takes a row"
  queue_rows > 0
==>
var
  r : result_t;
begin
  r := queue[0];
  for i : queue_index do
    if i + 1 < queue_rows then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_rows := queue_rows - 1;
  undefine queue[queue_rows];

  if dropping then
    if r.outcome != DISCARD then
      assert r.replayed & r.first & r.id = taken "receiver expected the replay of the dropped block";
      dropping := false;
      take(r);
    end;
  else
    assert r.outcome != DISCARD "receiver got a discarded row with no miss ahead of it";
    take(r);
  end;
end;

-- -----------------------------------------------------------------------------
-- End of traffic
-- -----------------------------------------------------------------------------

function finished() : boolean;
begin
  return sent = ROWS & loads_left = 0 & !in_progress & !replay_active
       & pipe_count = 0 & queue_rows = 0 & taken = ROWS & !dropping;
end;

rule "traffic complete"
  finished()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "act_ready and wgt_ready never together"
  !(act_ready() & wgt_ready());

invariant "rows in flight fit the output queue"
  pipe_count + queue_rows + (in_progress ? 1 : 0) <= QUEUE_ROWS;

invariant "every row delivered once at the end"
  finished() -> (taken = ROWS & !dropping);

liveness "every accepted row leaves and input resumes"
  finished();

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate
begin
  sent := 0;
  undefine row_panel;
  wgt_valid := false;
  loads_left := LOADS;

  panel := 0;
  wgt_seen := false;
  loading := false;
  load_beats := 0;
  in_progress := false;
  undefine progress;
  newest := 1;
  for h : half_id do
    half[h].count := 0;
    half[h].closed := true;
    undefine half[h].data;
    for s : slot_id do
      half[h].unretired[s] := false;
    end;
    half[h].replay_pending := false;
    half[h].checked := 0;
    half[h].missed := false;
    half[h].completed := true;
  end;
  stopped := false;

  replay_active := false;
  undefine replay_half;
  undefine replay_slot;
  undefine replay_next;
  replay_second := false;

  undefine pipe;
  pipe_count := 0;
  misses := 0;
  fault_flag := false;

  undefine queue;
  queue_rows := 0;

  taken := 0;
  block_start := 0;
  dropping := false;
end;
