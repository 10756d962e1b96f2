-- =============================================================================
-- replay_pipeline.m : replay pipeline and its tables, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  BLOCK_ROWS      : 2;
  ROWS            : 6;
  LOADS           : 1;
  WGT_BEATS       : 2;
  STAGES          : 5;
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
  stage_id    : 0..STAGES-1;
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

  stage_t : record
    valid : boolean;
    row   : row_t;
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
-- Registers
-- -----------------------------------------------------------------------------

var
  -- senders
  sent        : row_count;
  row_panel   : array [row_id] of panel_id;
  wgt_valid   : boolean;
  loads_left  : 0..LOADS;

  -- input stage and weight load
  act_ready   : boolean;
  wgt_ready   : boolean;
  panel       : panel_id;
  wgt_seen    : boolean;
  load_beats  : beat_count;
  in_progress : boolean;
  progress    : row_t;
  newest      : half_id;
  half        : array [half_id] of half_t;
  stopped     : boolean;

  -- replay control and SRAM read
  replay_active : boolean;
  replay_half   : half_id;
  replay_slot   : slot_id;
  replay_next   : row_id;
  replay_second : boolean;
  replay_beat   : boolean;

  -- pipeline, checker and miss counter
  stage       : array [stage_id] of stage_t;
  misses      : miss_count;
  fault_flag  : boolean;

  -- output queue
  queue       : array [queue_index] of result_t;
  queue_rows  : queue_count;
  queue_beat  : boolean;

  -- receiver
  taken       : row_count;
  block_start : row_count;
  dropping    : boolean;

-- -----------------------------------------------------------------------------
-- Tables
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

-- Rows holding a place in the output queue: queued, in the pipeline, between
-- their beats at the input, or half read from the SRAM.
function rows_held() : 0..QUEUE_ROWS + STAGES + 2;
var
  n : 0..QUEUE_ROWS + STAGES + 2;
begin
  n := queue_rows;
  for i : stage_id do
    if stage[i].valid then
      n := n + 1;
    end;
  end;
  if in_progress then
    n := n + 1;
  end;
  if replay_beat then
    n := n + 1;
  end;
  return n;
end;

function input_open() : boolean;
begin
  return !wgt_seen & !stopped & !replay_active & rows_held() < QUEUE_ROWS
       & (!half[newest].closed | half_free(1 - newest));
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
-- One clock cycle
-- -----------------------------------------------------------------------------

ruleset act_valid : boolean; res_ready : boolean; check : check_t;
        wgt_raise : boolean; ring_clear : boolean do
rule "clock"
  (act_valid -> (in_progress | sent < ROWS))
  & (wgt_raise -> (loads_left > 0 & !wgt_valid))
  & (ring_clear -> (fault_flag | misses > 0))
  & (check != CHECK_PASS -> (stage[STAGES-1].valid & !stage[STAGES-1].row.discard))
==>
var
  exit     : row_t;
  entry    : row_t;
  entering : boolean;
  missed   : boolean;
  outcome  : outcome_t;
  result   : result_t;
  h        : half_id;
  s        : slot_id;
  held     : 0..QUEUE_ROWS + STAGES + 2;
  busy     : boolean;
begin
  held := rows_held();
  busy := in_progress;
  missed := false;
  entering := false;
  undefine entry;

  -- receiver
  if res_ready & queue_rows > 0 then
    if !queue_beat then
      queue_beat := true;
    else
      result := queue[0];
      for i : queue_index do
        if i + 1 < queue_rows then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_rows := queue_rows - 1;
      undefine queue[queue_rows];
      queue_beat := false;

      if dropping then
        if result.outcome != DISCARD then
          assert result.replayed & result.first & result.id = taken "receiver expected the replay of the dropped block";
          dropping := false;
          take(result);
        end;
      else
        assert result.outcome != DISCARD "receiver got a discarded row with no miss ahead of it";
        take(result);
      end;
    end;
  end;

  -- checker
  if stage[STAGES-1].valid then
    exit := stage[STAGES-1].row;
    h := exit.half;

    if exit.discard then
      outcome := DISCARD;
    elsif check = CHECK_PASS then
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

    assert queue_rows < QUEUE_ROWS "output queue overflow";
    queue[queue_rows].id       := exit.id;
    queue[queue_rows].panel    := exit.panel;
    queue[queue_rows].first    := exit.slot = 0;
    queue[queue_rows].replayed := exit.replayed;
    queue[queue_rows].outcome  := outcome;
    queue_rows := queue_rows + 1;

    -- retirement
    if outcome = MISS then
      missed := true;
      half[h].replay_pending := true;
      for i : slot_id do
        if i < half[h].count then
          half[h].unretired[i] := true;
        end;
      end;
    elsif outcome = DISCARD then
      if DISCARD_RETIRES & !half[h].replay_pending then
        half[h].unretired[exit.slot] := false;
      end;
    else
      half[h].unretired[exit.slot] := false;
      half[h].checked := half[h].checked + 1;
      check_complete(h);
    end;
  end;

  -- input beats
  if act_ready & act_valid then
    if in_progress then
      entry := progress;
      entering := true;
      undefine progress;
      in_progress := false;
    else
      h := newest;
      if half[h].closed then
        h := 1 - newest;
        assert half_free(h) "row accepted with no free half";
        for i : stage_id do
          if stage[i].valid then
            assert stage[i].row.half != h "half reused while a row of its block is in flight";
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
  end;

  -- replay read
  -- A miss in this cycle restarts the replay, so the read waits a cycle.
  if replay_active & !missed & !act_ready & !busy then
    h := replay_half;
    if !replay_beat then
      if held < QUEUE_ROWS then
        replay_beat := true;
      end;
    else
      assert half[h].data[replay_slot] = replay_next "replay read a row that was overwritten";
      assert load_beats = 0 "row issued during a weight load";
      replay_beat := false;
      if replay_slot = 0 then
        half[h].replay_pending := false;
        half[h].checked := 0;
        half[h].missed := false;
        half[h].completed := false;
      end;
      entry.id := replay_next;
      entry.half := h;
      entry.slot := replay_slot;
      entry.panel := panel;
      entry.replayed := true;
      entry.discard := false;
      entering := true;
      half[h].unretired[replay_slot] := true;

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
  end;

  -- miss: stop input, discard rows behind, start the replay
  if missed then
    for i : stage_id do
      if i < STAGES - 1 & stage[i].valid then
        stage[i].row.discard := true;
      end;
    end;
    if entering then
      entry.discard := true;
    end;
    if in_progress then
      progress.discard := true;
    end;
    stopped := true;
    replay_active := true;
    replay_half := exit.half;
    replay_slot := 0;
    replay_next := exit.id - exit.slot;
    replay_second := false;
    replay_beat := false;
  end;

  -- pipeline advance
  for i : stage_id do
    if STAGES - 1 - i > 0 then
      stage[STAGES - 1 - i] := stage[STAGES - 2 - i];
    end;
  end;
  if entering then
    stage[0].valid := true;
    stage[0].row := entry;
  else
    stage[0].valid := false;
    undefine stage[0].row;
  end;

  -- weight load
  if wgt_ready & wgt_valid then
    load_beats := load_beats + 1;
    if load_beats = WGT_BEATS then
      panel := panel + 1;
      loads_left := loads_left - 1;
      wgt_valid := false;
      wgt_seen := false;
      load_beats := 0;
    end;
  elsif wgt_valid & !wgt_seen then
    wgt_seen := true;
    if !half[newest].closed then
      half[newest].closed := true;
      check_complete(newest);
    end;
  end;
  if wgt_raise then
    wgt_valid := true;
  end;

  -- ring write
  if ring_clear then
    fault_flag := false;
    misses := 0;
    for i : half_id do
      half[i].missed := false;
    end;
  end;

  -- ready registers
  act_ready := in_progress | input_open();
  wgt_ready := wgt_seen & load_beats < WGT_BEATS & !in_progress & !act_ready & all_retired();
end;
end;

-- -----------------------------------------------------------------------------
-- End of traffic
-- -----------------------------------------------------------------------------

function pipeline_empty() : boolean;
begin
  for i : stage_id do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

function finished() : boolean;
begin
  return sent = ROWS & loads_left = 0 & !in_progress & !replay_active
       & pipeline_empty() & queue_rows = 0 & taken = ROWS & !dropping;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "act_ready and wgt_ready never together"
  !(act_ready & wgt_ready);

invariant "rows in flight fit the output queue"
  rows_held() <= QUEUE_ROWS;

invariant "SRAM never read and written in one cycle"
  replay_beat -> !in_progress;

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

  act_ready := true;
  wgt_ready := false;
  panel := 0;
  wgt_seen := false;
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
  replay_beat := false;

  for i : stage_id do
    stage[i].valid := false;
    undefine stage[i].row;
  end;
  misses := 0;
  fault_flag := false;

  undefine queue;
  queue_rows := 0;
  queue_beat := false;

  taken := 0;
  block_start := 0;
  dropping := false;
end;
