-- positions, columns and buffer slots are counted in 32-bit words
const
  PARTITIONS: 2;
  MEMBERS: 2;
  STAGE_DEPTH: 1;
  BUFFER: 8;
  MODULUS: 8 * BUFFER;
  WINDOW: 6;
  WRITE_QUEUE: 1;
  LEAD_LIMIT: BUFFER - (STAGE_DEPTH + WRITE_QUEUE + 1);
  DELAY_MAX: 7;
  STATUS_LATENCY: 4;
  RUN_PASS: 2;
  START_AGE: DELAY_MAX + WRITE_QUEUE + 2;
  PRESET_EVENTS: false;
  PRESET_REPORTS_UNLOCKED: true;
  OVER_CHECK_BEFORE_RUN: true;
  CHECK_PROGRESS: true;
  ALIGN_LIMIT: LEAD_LIMIT - 1;

type
  partition_t: 0..PARTITIONS - 1;
  member_t: 0..MEMBERS - 1;
  word_t: 0..MODULUS - 1;
  relative_t: -MODULUS..MODULUS;
  sum_t: -3 * MODULUS..3 * MODULUS;
  delay_t: 0..DELAY_MAX;
  slot_t: 0..BUFFER - 1;
  stage_t: 0..STAGE_DEPTH - 1;
  sq_t: 0..PARTITIONS * MEMBERS - 1;

  command_t: enum { IDLE, ALIGN, LOAD, RUN };
  group_t: enum { G_IDLE, G_ALIGN_A, G_ALIGN_B, G_WAIT, G_LOAD, G_RUN };
  lock_t: enum { HUNT, LOCK, PRESET_WAIT };

  member_r: record
    lock: lock_t;
    position: word_t;
    queued: 0..WRITE_QUEUE;
    start: word_t;
    read_next: word_t;
  end;

  partition_r: record
    command: command_t;
    column: word_t;
    loaded: boolean;
  end;

  status_r: record
    fresh: boolean;
    locked: boolean;
    commit_min: relative_t;
    start_max: relative_t;
    over: boolean;
    ready: boolean;
    reference: word_t;
  end;

var
  delay: array [partition_t] of array [member_t] of delay_t;
  member: array [partition_t] of array [member_t] of member_r;
  buffer: array [partition_t] of array [member_t] of array [slot_t] of word_t;
  staging: array [partition_t] of array [member_t] of array [stage_t] of word_t;
  part: array [partition_t] of partition_r;

  group: group_t;
  column: word_t;
  reference: word_t;
  next_sq: sq_t;
  view: status_r;
  age: 0..STATUS_LATENCY;
  line_age: 0..1;
  run_words: 0..RUN_PASS;

function wrap(value: sum_t): word_t;
begin
  return (value + 2 * MODULUS) % MODULUS;
end;

-- signed distance a - b, reduced into [-MODULUS/2, MODULUS/2)
function distance(a: word_t; b: word_t): relative_t;
begin
  return (a - b + MODULUS + MODULUS / 2) % MODULUS - MODULUS / 2;
end;

function saturate(value: relative_t): relative_t;
begin
  if value < -WINDOW then return -WINDOW; endif;
  if value > WINDOW - 1 then return WINDOW - 1; endif;
  return value;
end;

function in_window(value: relative_t): boolean;
begin
  return value >= -WINDOW & value < WINDOW;
end;

function commit_word(p: partition_t; m: member_t): word_t;
begin
  return wrap(member[p][m].position - member[p][m].queued - 1);
end;

function reports_locked(p: partition_t; m: member_t): boolean;
begin
  return member[p][m].lock = LOCK | (member[p][m].lock = PRESET_WAIT & !PRESET_REPORTS_UNLOCKED);
end;

function has_position(p: partition_t; m: member_t): boolean;
begin
  return member[p][m].lock = LOCK;
end;

function delays_legal(): boolean;
var low: delay_t; high: delay_t;
begin
  low := DELAY_MAX;
  high := 0;
  for p: partition_t do
    for m: member_t do
      if delay[p][m] < low then low := delay[p][m]; endif;
      if delay[p][m] > high then high := delay[p][m]; endif;
    endfor;
  endfor;
  -- the fastest member gains STAGE_DEPTH + 1 words while the slowest fills staging, and one more in the status latency
  return high - low + STAGE_DEPTH + 2 < LEAD_LIMIT;
end;

-- a word is readable when the member wrote it in its current lock
procedure check_word(p: partition_t; m: member_t; word: word_t);
begin
  if !has_position(p, m) then return; endif;
  if distance(word, member[p][m].start) < 0 then
    error "data: read of a word before the member's start word";
  endif;
  if distance(word, commit_word(p, m)) > 0 then
    error "data: read of a word that is not committed";
  endif;
  if isundefined(buffer[p][m][word % BUFFER]) then
    error "data: read of a buffer word never written";
  elsif buffer[p][m][word % BUFFER] != word then
    error "data: read of a word from another pass";
  endif;
end;

function over_limit(p: partition_t): relative_t;
begin
  if OVER_CHECK_BEFORE_RUN & part[p].command != RUN then
    return ALIGN_LIMIT;
  endif;
  return LEAD_LIMIT;
end;

function partition_status(p: partition_t): status_r;
var status: status_r; lead: relative_t;
begin
  status.fresh := true;
  status.locked := true;
  status.over := false;
  status.commit_min := WINDOW - 1;
  status.start_max := -WINDOW;
  status.ready := part[p].loaded & part[p].command = LOAD;
  status.reference := 0;
  for m: member_t do
    if !reports_locked(p, m) then
      status.locked := false;
    endif;
    -- relative fields are ignored while the group is stopped, so they are held constant
    if has_position(p, m) & part[p].command != IDLE then
      lead := distance(member[p][m].position, part[p].column);
      if lead >= over_limit(p) | !in_window(lead) then
        status.over := true;
      endif;
      if saturate(distance(commit_word(p, m), part[p].column)) < status.commit_min then
        status.commit_min := saturate(distance(commit_word(p, m), part[p].column));
      endif;
      if saturate(distance(member[p][m].start, part[p].column)) > status.start_max then
        status.start_max := saturate(distance(member[p][m].start, part[p].column));
      endif;
    endif;
  endfor;
  if has_position(0, 0) then
    status.reference := commit_word(0, 0);
  endif;
  if part[p].command = IDLE then
    status.commit_min := 0;
    status.start_max := 0;
  endif;
  return status;
end;

-- commands reach every partition through its request register in issue order
procedure broadcast(command: command_t; new_column: word_t);
begin
  view.fresh := false;
  column := new_column;
  for p: partition_t do
    part[p].command := command;
    part[p].column := new_column;
    if command = IDLE | command = ALIGN then
      part[p].loaded := false;
      for m: member_t do
        undefine staging[p][m];
        undefine member[p][m].read_next;
      endfor;
    elsif command = LOAD then
      for m: member_t do
        for k := 0 to STAGE_DEPTH - 1 do
          if has_position(p, m) then
            check_word(p, m, wrap(new_column + k));
            staging[p][m][(new_column + k) % STAGE_DEPTH] := buffer[p][m][(new_column + k) % BUFFER];
          endif;
        endfor;
        member[p][m].read_next := new_column;
      endfor;
      part[p].loaded := true;
    endif;
  endfor;
end;

function stop_due(): boolean;
begin
  return group != G_IDLE & (!view.locked | (group = G_RUN & view.over));
end;

function start_due(): boolean;
begin
  return group = G_IDLE & view.locked;
end;

function aligned_column_due(): boolean;
begin
  return group = G_ALIGN_A & view.fresh & view.locked;
end;

function delay_check_due(): boolean;
begin
  return group = G_ALIGN_B & view.fresh & view.locked;
end;

function load_due(): boolean;
begin
  return group = G_WAIT & view.fresh & view.locked
    & (view.commit_min >= STAGE_DEPTH | (OVER_CHECK_BEFORE_RUN & view.over));
end;

function run_due(): boolean;
begin
  return group = G_LOAD & view.locked
    & (view.ready | (OVER_CHECK_BEFORE_RUN & view.fresh & view.over));
end;

function control_due(): boolean;
begin
  return stop_due() | start_due() | aligned_column_due() | delay_check_due() | load_due() | run_due();
end;

procedure stop();
begin
  broadcast(IDLE, column);
  undefine column;
  for p: partition_t do
    undefine part[p].column;
  endfor;
  group := G_IDLE;
  undefine reference;
  undefine next_sq;
  undefine run_words;
  age := 0;
end;

procedure align_step_a();
begin
  reference := view.reference;
  broadcast(ALIGN, view.reference);
  group := G_ALIGN_A;
end;


function group_status(): status_r;
var status: status_r; next: status_r;
begin
  status := partition_status(0);
  for p: partition_t do
    next := partition_status(p);
    status.locked := status.locked & next.locked;
    status.over := status.over | next.over;
    status.ready := status.ready & next.ready;
    if next.commit_min < status.commit_min then status.commit_min := next.commit_min; endif;
    if next.start_max > status.start_max then status.start_max := next.start_max; endif;
  endfor;
  return status;
end;

function settled(): boolean;
begin
  return forall p: partition_t do forall m: member_t do
      member[p][m].lock = LOCK
      & distance(member[p][m].position, member[p][m].start) = START_AGE
    end end;
end;

function max_lead(): relative_t;
var lead: relative_t;
begin
  lead := -MODULUS;
  for p: partition_t do
    for m: member_t do
      if has_position(p, m) & distance(member[p][m].position, column) > lead then
        lead := distance(member[p][m].position, column);
      endif;
    endfor;
  endfor;
  return lead;
end;

function max_of(a: relative_t; b: relative_t): relative_t;
begin
  if a > b then return a; endif;
  return b;
end;

procedure lower(var value: word_t);
begin
  if !isundefined(value) then
    value := wrap(value - 1);
  endif;
end;

-- every word is renumbered so that the line stays at word 0, and buffer and staging rotate with it
procedure renumber();
var slots: array [slot_t] of word_t; stages: array [stage_t] of word_t;
begin
  lower(column);
  lower(reference);
  lower(view.reference);
  for p: partition_t do
    lower(part[p].column);
    for m: member_t do
      lower(member[p][m].position);
      lower(member[p][m].start);
      lower(member[p][m].read_next);
      for s: slot_t do
        if isundefined(buffer[p][m][(s + 1) % BUFFER]) then
          undefine slots[s];
        else
          slots[s] := wrap(buffer[p][m][(s + 1) % BUFFER] - 1);
        endif;
      endfor;
      for s: slot_t do
        if isundefined(slots[s]) then
          undefine buffer[p][m][s];
        else
          buffer[p][m][s] := slots[s];
        endif;
      endfor;
      for k: stage_t do
        if isundefined(staging[p][m][(k + 1) % STAGE_DEPTH]) then
          undefine stages[k];
        else
          stages[k] := wrap(staging[p][m][(k + 1) % STAGE_DEPTH] - 1);
        endif;
      endfor;
      for k: stage_t do
        if isundefined(stages[k]) then
          undefine staging[p][m][k];
        else
          staging[p][m][k] := stages[k];
        endif;
      endfor;
    endfor;
  endfor;
end;

ruleset spread: 1..DELAY_MAX; late00: boolean; late01: boolean; late10: boolean; late11: boolean do
  startstate "constant delays"
  begin
    -- two delay values cover the slowest, the fastest and the reference member in every arrangement
    for p: partition_t do
      for m: member_t do
        delay[p][m] := 0;
      endfor;
    endfor;
    if !(late00 & late01 & late10 & late11) then
      if late00 then delay[0][0] := spread; endif;
      if late01 then delay[0][1] := spread; endif;
      if late10 then delay[1][0] := spread; endif;
      if late11 then delay[1][1] := spread; endif;
    endif;

    for p: partition_t do
      for m: member_t do
        member[p][m].lock := LOCK;
        member[p][m].position := wrap(0 - delay[p][m]);
        member[p][m].queued := 0;
        member[p][m].start := wrap(0 - delay[p][m] - START_AGE);
        undefine member[p][m].read_next;
        for k := 1 to BUFFER do
          buffer[p][m][wrap(0 - delay[p][m] - k) % BUFFER] := wrap(0 - delay[p][m] - k);
        endfor;
        undefine staging[p][m];
      endfor;
      part[p].command := IDLE;
      undefine part[p].column;
      part[p].loaded := false;
    endfor;

    group := G_IDLE;
    undefine column;
    undefine reference;
    undefine next_sq;
    undefine run_words;
    view := group_status();
    age := 0;
    line_age := 0;
  end;
endruleset;

-- line side

-- group control acts within a few cycles of the status, long before the next line word
rule "line word"
  line_age = 0 & !control_due()
  & forall p: partition_t do forall m: member_t do
      member[p][m].lock != LOCK | member[p][m].queued < WRITE_QUEUE
    end end
==>
begin
  line_age := 1;
  for p: partition_t do
    for m: member_t do
      if member[p][m].lock = LOCK then
        member[p][m].position := (member[p][m].position + 1) % MODULUS;
        member[p][m].queued := member[p][m].queued + 1;
        if distance(member[p][m].position, member[p][m].start) > START_AGE then
          member[p][m].start := wrap(member[p][m].position - START_AGE);
        endif;
      endif;
    endfor;
  endfor;
  renumber();
end;

ruleset p: partition_t; m: member_t do
  alias me: member[p][m] do

  rule "sram write"
    me.lock = LOCK & me.queued > 0
  ==>
  var word: word_t; needed: word_t; status: status_r;
  begin
    word := wrap(me.position - me.queued);
    if part[p].loaded & !isundefined(me.read_next) then
      needed := wrap(me.read_next + STAGE_DEPTH);
      status := partition_status(p);
      if distance(wrap(word - BUFFER), needed) >= 0 & !status.over then
        error "ownership: unread word overwritten with no overrun raised";
      endif;
    endif;
    buffer[p][m][word % BUFFER] := word;
    me.queued := me.queued - 1;
  end;

  -- one member at a time leaves lock, and only once every start word is old
  rule "loss of multiframe"
    me.lock != HUNT & settled()
  ==>
  begin
    me.lock := HUNT;
    undefine me.position;
    undefine me.queued;
    undefine me.start;
    -- words from an earlier lock are never readable, so their values are dropped to merge states
    undefine buffer[p][m];
  end;

  -- acquisition takes several frames, far longer than the status latency
  rule "multiframe lock"
    me.lock = HUNT & group = G_IDLE
  ==>
  begin
    me.lock := LOCK;
    me.position := wrap(0 - delay[p][m]);
    me.start := me.position;
    me.queued := 0;
  end;

  -- presets go to one member only, which is late or early in one run or another
  rule "preset written"
    PRESET_EVENTS & p = PARTITIONS - 1 & m = MEMBERS - 1 & me.lock = LOCK & me.queued = 0 & settled()
  ==>
  begin
    me.lock := PRESET_WAIT;
    undefine me.position;
    undefine me.start;
    undefine buffer[p][m];
  end;

  -- the next H4 is a frame away, so the scheduler has seen the status of the preset by then
  rule "first H4 after preset"
    me.lock = PRESET_WAIT & view.locked = reports_locked(p, m) & !control_due()
  ==>
  begin
    me.lock := LOCK;
    me.position := wrap(0 - delay[p][m]);
    me.start := me.position;
  end;

  endalias;
endruleset;

-- status path

rule "status update"
  age > 0 | line_age > 0 | view != group_status()
==>
begin
  view := group_status();
  age := 0;
  line_age := 0;
end;

-- group control

rule "start alignment"
  start_due()
==>
begin
  align_step_a();
end;

rule "stop"
  stop_due()
==>
begin
  stop();
end;

rule "aligned column"
  aligned_column_due()
==>
begin
  broadcast(ALIGN, wrap(reference + max_of(view.start_max, view.commit_min + 1)));
  undefine reference;
  group := G_ALIGN_B;
end;

rule "delay check"
  delay_check_due()
==>
begin
  if view.over then
    align_step_a();
  else
    group := G_WAIT;
  endif;
end;

rule "load"
  load_due()
==>
begin
  if OVER_CHECK_BEFORE_RUN & view.over then
    align_step_a();
  else
    broadcast(LOAD, column);
    group := G_LOAD;
  endif;
end;

rule "run"
  run_due()
==>
begin
  if OVER_CHECK_BEFORE_RUN & view.over then
    align_step_a();
  else
    assert max_lead() < LEAD_LIMIT "group enters RUN at LEAD_LIMIT and will stop at once";
    broadcast(RUN, column);
    group := G_RUN;
    next_sq := 0;
    run_words := 0;
  endif;
end;

rule "request"
  group = G_RUN & view.locked & !view.over
  & age < STATUS_LATENCY & view.commit_min >= STAGE_DEPTH + 1
==>
var p: partition_t; m: member_t; word: word_t;
begin
  p := next_sq / MEMBERS;
  m := next_sq % MEMBERS;
  part[p].column := column;
  for q: partition_t do
    part[q].column := column;
  endfor;

  if part[p].command != RUN | !part[p].loaded then
    error "request reaches a partition that is not running";
  endif;
  if member[p][m].read_next != column then
    error "order: member read out of column order";
  endif;

  -- a member out of lock is read until the stop arrives, and the frame then ends with an error
  if has_position(p, m) then
    if isundefined(staging[p][m][column % STAGE_DEPTH]) then
      error "data: request finds its staging slot empty";
    elsif staging[p][m][column % STAGE_DEPTH] != column then
      error "data: staging slot holds another word";
    endif;
  endif;

  -- the request ends the word, so its slot is refilled at once
  word := wrap(column + STAGE_DEPTH);
  if has_position(p, m) then
    check_word(p, m, word);
    staging[p][m][column % STAGE_DEPTH] := buffer[p][m][word % BUFFER];
  else
    undefine staging[p][m][column % STAGE_DEPTH];
  endif;
  member[p][m].read_next := wrap(column + 1);

  age := age + 1;
  if next_sq = PARTITIONS * MEMBERS - 1 then
    next_sq := 0;
    column := wrap(column + 1);
    if run_words < RUN_PASS then run_words := run_words + 1; endif;
  else
    next_sq := next_sq + 1;
  endif;
end;

invariant "a member out of window never runs"
  group = G_RUN ->
    forall p: partition_t do forall m: member_t do
      !has_position(p, m) | in_window(distance(member[p][m].position, column))
    end end;

liveness "legal delays reach RUN"
  !CHECK_PROGRESS | !delays_legal() | (group = G_RUN & run_words = RUN_PASS);
