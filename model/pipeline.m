-- one rule firing is one core cycle, at STAGE_DEPTH 1, for the four members of one macro
const
  GROUP: 64;
  LANES: 12;
  TRACKED: 4;
  REQUEST_PERIOD: 64;
  CREDIT: 8;
  REFILL_QUEUE: 4;
  WRITE_QUEUE: 4;
  WRITE_SPACING: 5;
  ID_RANGE: 16;
  READ_REGISTER: false;

type
  member_t: 0..TRACKED - 1;
  sq_t: 0..GROUP - 1;
  request_t: 0..REQUEST_PERIOD - 1;
  id_t: 0..ID_RANGE - 1;
  lane_t: 0..LANES - 1;

  stage_r: record
    valid: boolean;
    index: request_t;
    id: id_t;
  end;

var
  sq: array [member_t] of sq_t;
  next_index: request_t;
  next_id: id_t;
  expected_id: id_t;

  request_register: stage_r;
  partition_register: stage_r;
  output_register: stage_r;
  crossbar_input: stage_r;
  crossbar_output: stage_r;

  destuffer_count: 0..CREDIT;
  in_flight: 0..CREDIT;

  staging_valid: array [member_t] of boolean;
  refill_queue: array [0..REFILL_QUEUE - 1] of member_t;
  refill_count: 0..REFILL_QUEUE;
  sram_data: member_t;
  read_data: member_t;
  write_count: 0..WRITE_QUEUE;
  write_wait: 0..WRITE_SPACING;

-- group byte 12r + k is column (12r + k) / 64 of the member with SQ (12r + k) mod 64
function lane_of(index: request_t; m: member_t): 0..LANES;
var first: 0..GROUP - 1; offset: 0..GROUP - 1;
begin
  first := (LANES * index) % GROUP;
  offset := (sq[m] - first + GROUP) % GROUP;
  if offset < LANES then
    return offset;
  endif;
  return LANES;
end;

function byte_of(index: request_t; m: member_t): 0..3;
var group_byte: 0..LANES * REQUEST_PERIOD;
begin
  group_byte := LANES * index + lane_of(index, m);
  return (group_byte / GROUP) % 4;
end;

-- an empty stage holds zeros, so that copying it down the pipeline reads no undefined field
procedure clear_stage(var stage: stage_r);
begin
  stage.valid := false;
  stage.index := 0;
  stage.id := 0;
end;

procedure push_refill(m: member_t);
begin
  if refill_count = REFILL_QUEUE then
    error "refill queue overflow";
  endif;
  refill_queue[refill_count] := m;
  refill_count := refill_count + 1;
end;

function pop_refill(): member_t;
var head: member_t;
begin
  head := refill_queue[0];
  for k := 0 to REFILL_QUEUE - 2 do
    if k + 1 < refill_count then
      refill_queue[k] := refill_queue[k + 1];
    else
      undefine refill_queue[k];
    endif;
  endfor;
  undefine refill_queue[REFILL_QUEUE - 1];
  refill_count := refill_count - 1;
  return head;
end;

ruleset first: 0..LANES - 1; gap: 1..5 do
  startstate "member SQs"
  begin
    -- gap 5 stands for a spread of 16, one member per request
    for m: member_t do
      if gap = 5 then
        sq[m] := (first + 16 * m) % GROUP;
      else
        sq[m] := (first + gap * m) % GROUP;
      endif;
    endfor;

    next_index := 0;
    next_id := 0;
    expected_id := 0;
    clear_stage(request_register);
    clear_stage(partition_register);
    clear_stage(output_register);
    clear_stage(crossbar_input);
    clear_stage(crossbar_output);
    destuffer_count := 0;
    in_flight := 0;

    -- staging was loaded before RUN
    for m: member_t do
      staging_valid[m] := true;
    endfor;
    undefine refill_queue;
    refill_count := 0;
    undefine sram_data;
    undefine read_data;
    write_count := 0;
    write_wait := 0;
  end;
endruleset;

ruleset issue: boolean; drain: boolean; arrival: boolean do
  rule "core cycle"
    (!issue | in_flight + destuffer_count < CREDIT)
    & (!arrival | write_wait = 0)
  ==>
  var lane: 0..LANES;
  begin
    -- cycle 5: destuffer queue write, and the destuffer takes one word
    if crossbar_output.valid then
      if destuffer_count = CREDIT then
        error "destuffer queue full, request lost";
      endif;
      if crossbar_output.id != expected_id then
        error "order: request reaches the destuffer out of order";
      endif;
      expected_id := (expected_id + 1) % ID_RANGE;
      destuffer_count := destuffer_count + 1;
      in_flight := in_flight - 1;
    endif;
    if drain & destuffer_count > 0 then
      destuffer_count := destuffer_count - 1;
    endif;

    -- cycle 2: decode and byte select
    crossbar_output := crossbar_input;
    crossbar_input := output_register;
    output_register := partition_register;
    if partition_register.valid then
      for m: member_t do
        lane := lane_of(partition_register.index, m);
        if lane < LANES then
          if !staging_valid[m] then
            error "data: request finds its staging word not loaded";
          endif;
          if byte_of(partition_register.index, m) = 3 then
            staging_valid[m] := false;
            push_refill(m);
          endif;
        endif;
      endfor;
    endif;

    -- staging takes A_DOUT of the last cycle's read, after the select above has used the old word
    if !isundefined(read_data) then
      if staging_valid[read_data] then
        error "refill overwrites a staging word that is still unread";
      endif;
      staging_valid[read_data] := true;
      undefine read_data;
    endif;
    if READ_REGISTER then
      if !isundefined(sram_data) then
        read_data := sram_data;
        undefine sram_data;
      endif;
    elsif !isundefined(sram_data) then
      if staging_valid[sram_data] then
        error "refill overwrites a staging word that is still unread";
      endif;
      staging_valid[sram_data] := true;
      undefine sram_data;
    endif;

    -- port arbiter: refill reads oldest first, then writes
    if refill_count > 0 then
      sram_data := pop_refill();
    elsif write_count > 0 then
      write_count := write_count - 1;
    endif;

    -- write side: one word per macro at most every WRITE_SPACING cycles
    if write_wait > 0 then
      write_wait := write_wait - 1;
    endif;
    if arrival then
      if write_count = WRITE_QUEUE then
        error "write queue overflow";
      endif;
      write_count := write_count + 1;
      write_wait := WRITE_SPACING - 1;
    endif;

    -- cycle 1: partition request register
    partition_register := request_register;

    -- cycle 0: scheduler request register, gated by destuffer credit
    if issue then
      request_register.valid := true;
      request_register.index := next_index;
      request_register.id := next_id;
      next_index := (next_index + 1) % REQUEST_PERIOD;
      next_id := (next_id + 1) % ID_RANGE;
      in_flight := in_flight + 1;
    else
      clear_stage(request_register);
    endif;
  end;
endruleset;

invariant "credit covers the destuffer queue"
  in_flight + destuffer_count <= CREDIT;

invariant "write queue bounded"
  write_count <= WRITE_QUEUE;

liveness "requests keep reaching the destuffer"
  crossbar_output.valid;
