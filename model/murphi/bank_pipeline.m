-- One index bank, cycle by cycle: S0 to S4 with the S1 compare, the S2 bypass
-- from S3, S4 and the held bucket, the S3 loop, the stash, the undo log,
-- replacement, scrub, ROLLBACK and CLEAR. A reference bank applies each
-- operation whole when it is accepted; the pipeline must agree with it.

const
  BUCKETS: 2;
  SLOTS: 2;
  TAGS: 3;
  OFFSETS: 4;         -- offsets modulo 4, zone = offset / 2
  ZONES: 2;
  UNDO_DEPTH: 2;
  MAX_OPERATIONS: 5;
  MAX_WAIT: 12;        -- cycles a ROLLBACK or CLEAR may take here

type
  bucket_t: 0..BUCKETS - 1;
  slot_index_t: 0..SLOTS - 1;
  tag_t: 1..TAGS;
  offset_t: 0..OFFSETS - 1;
  zone_t: 0..ZONES - 1;
  code_t: enum { OP_UPDATE, OP_LOOKUP, OP_COMMIT, OP_ROLLBACK, OP_SCRUB, OP_CLEAR };
  entry_t: record
    valid: boolean;
    tag: tag_t;
    offset: offset_t;
  end;
  bucket_data_t: array [slot_index_t] of entry_t;
  stash_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    tag: tag_t;
    offset: offset_t;
  end;
  target_t: enum { NO_WRITE, SLOT, STASH };
  undo_t: record
    target: target_t;
    bucket: bucket_t;
    slot: slot_index_t;
    old_slot: entry_t;
    old_stash: stash_entry_t;
  end;
  state_t: record
    buckets: array [bucket_t] of bucket_data_t;
    stash: stash_entry_t;
    undo: array [0..UNDO_DEPTH - 1] of undo_t;
    undo_count: 0..UNDO_DEPTH;
    scrub_mask: array [zone_t] of boolean;
  end;
  result_t: record
    hit: boolean;
    offset: offset_t;
  end;
  operation_t: record
    valid: boolean;
    code: code_t;
    bucket: bucket_t;
    tag: tag_t;
    offset: offset_t;     -- OP_UPDATE offset, OP_SCRUB zone in bit 1
    expected: result_t;   -- OP_LOOKUP answer of the reference, for the check
  end;
  bypass_t: enum { FROM_MEMORY, FROM_S3_LOOP, FROM_S4, FROM_HELD };
  sequencer_t: enum { RUNNING, DRAIN_ROLLBACK, WRITE_BACK, DRAIN_CLEAR, CLEARING };

var
  reference: state_t;
  bank: state_t;            -- memory, stash and undo log of the pipeline
  stage: array [0..4] of operation_t;
  s1_match: array [1..3] of boolean;  -- S1 compare with S2, S3, S4, used in S2
  s2_select: bypass_t;
  s2_data: bucket_data_t;   -- S2 register
  read_data: bucket_data_t; -- macro output for the operation in S2
  s3_data: bucket_data_t;   -- S3 register, written in S4
  s3_target: target_t;
  s3_slot: slot_index_t;
  s3_result: result_t;
  s3_undo: undo_t;
  held_valid: boolean;
  held_bucket: bucket_t;
  held_data: bucket_data_t;
  sequencer: sequencer_t;
  clear_row: bucket_t;
  waiting: 0..MAX_WAIT;
  write_offset: offset_t;
  operations: 0..MAX_OPERATIONS;

function zone_of(offset: offset_t): zone_t;
begin
  return offset / 2;
end;

function age(new: offset_t; old: offset_t): offset_t;
begin
  return (new + OFFSETS - old) % OFFSETS;
end;

procedure empty_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.offset;
end;

procedure empty_stash(var entry: stash_entry_t);
begin
  entry.valid := false;
  undefine entry.bucket;
  undefine entry.tag;
  undefine entry.offset;
end;

procedure empty_state(var state: state_t);
begin
  for bucket: bucket_t do
    for slot: slot_index_t do empty_entry(state.buckets[bucket][slot]); endfor;
  endfor;
  empty_stash(state.stash);
  undefine state.undo;
  state.undo_count := 0;
  for zone: zone_t do state.scrub_mask[zone] := false; endfor;
end;

-- S3 work: tag compare, stash compare, choose and merge. The stash is updated
-- here; the bucket and the undo entry are returned for S4.
procedure merge(operation: operation_t; var data: bucket_data_t; var stash: stash_entry_t;
                var mask: array [zone_t] of boolean;
                var target: target_t; var slot: slot_index_t; var result: result_t;
                var undo: undo_t);
var
  found: boolean;
  oldest: slot_index_t;
begin
  target := NO_WRITE;
  undefine slot;
  undefine undo;
  result.hit := false;
  undefine result.offset;
  found := false;
  switch operation.code
  case OP_LOOKUP:
    for index: slot_index_t do
      if !found & data[index].valid & data[index].tag = operation.tag then
        found := true; result.hit := true; result.offset := data[index].offset;
      endif;
    endfor;
    if !found & stash.valid & stash.bucket = operation.bucket & stash.tag = operation.tag then
      result.hit := true; result.offset := stash.offset;
    endif;
  case OP_UPDATE:
    undo.bucket := operation.bucket;
    for index: slot_index_t do
      if !found & data[index].valid & data[index].tag = operation.tag then
        found := true; target := SLOT; slot := index;
      endif;
    endfor;
    if !found & stash.valid & stash.bucket = operation.bucket & stash.tag = operation.tag then
      found := true; target := STASH;
    endif;
    for index: slot_index_t do
      if !found & !data[index].valid then found := true; target := SLOT; slot := index; endif;
    endfor;
    if !found & !stash.valid then found := true; target := STASH; endif;
    if !found then
      oldest := 0;
      for index: slot_index_t do
        if age(operation.offset, data[index].offset) > age(operation.offset, data[oldest].offset) then
          oldest := index;
        endif;
      endfor;
      target := SLOT;
      slot := oldest;
    endif;
    undo.target := target;
    if target = SLOT then
      undo.slot := slot;
      undo.old_slot := data[slot];
      data[slot].valid := true;
      data[slot].tag := operation.tag;
      data[slot].offset := operation.offset;
    else
      undo.old_stash := stash;
      stash.valid := true;
      stash.bucket := operation.bucket;
      stash.tag := operation.tag;
      stash.offset := operation.offset;
    endif;
  case OP_SCRUB:
    for index: slot_index_t do
      if data[index].valid & zone_of(data[index].offset) = operation.offset / 2 then
        empty_entry(data[index]);
      endif;
    endfor;
    if stash.valid & stash.bucket = operation.bucket & zone_of(stash.offset) = operation.offset / 2 then
      empty_stash(stash);
    endif;
    mask[operation.offset / 2] := true;
  else
  endswitch;
end;

-- one undo entry written back, dropping what a scrub removed during the batch
procedure write_back(var state: state_t);
var
  entry: undo_t;
begin
  state.undo_count := state.undo_count - 1;
  entry := state.undo[state.undo_count];
  undefine state.undo[state.undo_count];
  if entry.target = SLOT then
    if entry.old_slot.valid then
      if state.scrub_mask[zone_of(entry.old_slot.offset)] then empty_entry(entry.old_slot); endif;
    endif;
    state.buckets[entry.bucket][entry.slot] := entry.old_slot;
  else
    if entry.old_stash.valid then
      if state.scrub_mask[zone_of(entry.old_stash.offset)] then empty_stash(entry.old_stash); endif;
    endif;
    state.stash := entry.old_stash;
  endif;
end;

procedure end_batch(var state: state_t);
begin
  undefine state.undo;
  state.undo_count := 0;
  for zone: zone_t do state.scrub_mask[zone] := false; endfor;
end;

-- the reference applies a whole operation at once
procedure apply(var operation: operation_t);
var
  data: bucket_data_t;
  target: target_t;
  slot: slot_index_t;
  result: result_t;
  undo: undo_t;
begin
  switch operation.code
  case OP_ROLLBACK:
    while reference.undo_count > 0 do write_back(reference); endwhile;
    end_batch(reference);
  case OP_CLEAR:
    empty_state(reference);
  case OP_COMMIT:
    end_batch(reference);
  else
    data := reference.buckets[operation.bucket];
    merge(operation, data, reference.stash, reference.scrub_mask, target, slot, result, undo);
    reference.buckets[operation.bucket] := data;
    if operation.code = OP_UPDATE then
      assert reference.undo_count < UNDO_DEPTH "undo log overflow in the reference";
      reference.undo[reference.undo_count] := undo;
      reference.undo_count := reference.undo_count + 1;
    endif;
    operation.expected := result;
  endswitch;
end;

function pipeline_empty(): boolean;
begin
  return forall index: 0..4 do !stage[index].valid endforall;
end;

function writes_bucket(operation: operation_t; bucket: bucket_t): boolean;
begin
  return operation.valid & (operation.code = OP_UPDATE | operation.code = OP_SCRUB)
         & operation.bucket = bucket;
end;

-- one clock edge; every next value is taken from the values before the edge
procedure clock(incoming: operation_t);
var
  data: bucket_data_t;
  next_s3_data: bucket_data_t;
  next_target: target_t;
  next_slot: slot_index_t;
  next_result: result_t;
  next_undo: undo_t;
  next_s2_select: bypass_t;
  next_s2_data: bucket_data_t;
  next_read_data: bucket_data_t;
  next_match: array [1..3] of boolean;
  unused_mask: array [zone_t] of boolean;
  leaving: operation_t;
begin
  -- S1: read the row and compare with S2, S3 and S4
  undefine next_read_data;
  for index: 1..3 do next_match[index] := false; endfor;
  if stage[1].valid & stage[1].code != OP_COMMIT then
    next_read_data := bank.buckets[stage[1].bucket];
    for index: 1..3 do next_match[index] := writes_bucket(stage[index + 1], stage[1].bucket); endfor;
  endif;

  -- S2: newest copy first, the loop from S3, then S4, then the held bucket
  undefine next_s2_select;
  undefine next_s2_data;
  if stage[2].valid & stage[2].code != OP_COMMIT then
    if s1_match[1] then
      next_s2_select := FROM_S3_LOOP;
    elsif s1_match[2] then
      next_s2_select := FROM_S4;
      next_s2_data := s3_data;
    elsif s1_match[3] then
      assert held_valid & held_bucket = stage[2].bucket "held bucket missing";
      next_s2_select := FROM_HELD;
      next_s2_data := held_data;
    else
      next_s2_select := FROM_MEMORY;
      next_s2_data := read_data;
    endif;
  endif;

  -- S3: merge, update the stash
  undefine next_s3_data;
  undefine next_target;
  undefine next_slot;
  undefine next_result;
  undefine next_undo;
  if stage[3].valid & stage[3].code != OP_COMMIT then
    if s2_select = FROM_S3_LOOP then data := s3_data; else data := s2_data; endif;
    -- the scrub zone is recorded in S4, in order with COMMIT
    merge(stage[3], data, bank.stash, unused_mask, next_target, next_slot, next_result, next_undo);
    next_s3_data := data;
  endif;

  -- S4: masked write, undo entry, result, and the held copy for one more cycle
  leaving := stage[4];
  held_valid := false;
  undefine held_bucket;
  undefine held_data;
  if leaving.valid then
    switch leaving.code
    case OP_LOOKUP:
      assert s3_result.hit = leaving.expected.hit "lookup hit differs from the reference";
      if s3_result.hit then
        assert s3_result.offset = leaving.expected.offset "lookup offset differs from the reference";
      endif;
    case OP_UPDATE:
      if s3_target = SLOT then
        bank.buckets[leaving.bucket][s3_slot] := s3_data[s3_slot];
      endif;
      assert bank.undo_count < UNDO_DEPTH "undo log overflow";
      bank.undo[bank.undo_count] := s3_undo;
      bank.undo_count := bank.undo_count + 1;
      held_valid := true;
    case OP_SCRUB:
      bank.buckets[leaving.bucket] := s3_data;
      bank.scrub_mask[leaving.offset / 2] := true;
      held_valid := true;
    case OP_COMMIT:
      end_batch(bank);
    else
      error "ROLLBACK or CLEAR inside the pipeline";
    endswitch;
    if held_valid then
      held_bucket := leaving.bucket;
      held_data := s3_data;
    endif;
  endif;

  -- registers take their next values
  read_data := next_read_data;
  s1_match := next_match;
  if isundefined(next_s2_select) then undefine s2_select; else s2_select := next_s2_select; endif;
  s2_data := next_s2_data;
  s3_data := next_s3_data;
  if isundefined(next_target) then undefine s3_target; else s3_target := next_target; endif;
  if isundefined(next_slot) then undefine s3_slot; else s3_slot := next_slot; endif;
  s3_result := next_result;
  s3_undo := next_undo;
  for index: 0..3 do stage[4 - index] := stage[3 - index]; endfor;
  stage[0] := incoming;
end;

procedure no_operation(var operation: operation_t);
begin
  operation.valid := false;
  undefine operation.code;
  undefine operation.bucket;
  undefine operation.tag;
  undefine operation.offset;
  undefine operation.expected;
end;

-- Bucket 0 starts with one committed entry and the stash with one of bucket 1,
-- so that a replacement is two updates away.
startstate
begin
  empty_state(reference);
  reference.buckets[0][0].valid := true;
  reference.buckets[0][0].tag := 1;
  reference.buckets[0][0].offset := 0;
  reference.stash.valid := true;
  reference.stash.bucket := 1;
  reference.stash.tag := 3;
  reference.stash.offset := 1;
  bank := reference;
  for index: 0..4 do no_operation(stage[index]); endfor;
  for index: 1..3 do s1_match[index] := false; endfor;
  undefine s2_select;
  undefine s2_data;
  undefine read_data;
  undefine s3_data;
  undefine s3_target;
  undefine s3_slot;
  undefine s3_result;
  undefine s3_undo;
  held_valid := false;
  undefine held_bucket;
  undefine held_data;
  sequencer := RUNNING;
  undefine clear_row;
  waiting := 0;
  write_offset := 2;
  operations := 0;
end;

-- a new operation enters S0 while the queue is open

ruleset code: code_t; bucket: bucket_t; tag: tag_t; zone: zone_t do
  rule "operation"
    sequencer = RUNNING & operations < MAX_OPERATIONS
    & (code = OP_UPDATE | code = OP_LOOKUP | tag = 1)
    & (code = OP_SCRUB | zone = 0)
    & (code = OP_UPDATE | code = OP_LOOKUP | bucket = 0)
    & (code != OP_UPDATE | reference.undo_count < UNDO_DEPTH)   -- a batch fits the undo log
  ==>
  var
    incoming: operation_t;
  begin
    no_operation(incoming);
    incoming.valid := true;
    incoming.code := code;
    if code = OP_UPDATE | code = OP_LOOKUP | code = OP_SCRUB then incoming.bucket := bucket; endif;
    if code = OP_UPDATE | code = OP_LOOKUP then incoming.tag := tag; endif;
    if code = OP_UPDATE then
      incoming.offset := write_offset;
      write_offset := (write_offset + 1) % OFFSETS;
    endif;
    if code = OP_SCRUB then incoming.offset := zone * 2; endif;
    operations := operations + 1;
    apply(incoming);
    if code = OP_ROLLBACK then
      sequencer := DRAIN_ROLLBACK;
      no_operation(incoming);
    elsif code = OP_CLEAR then
      sequencer := DRAIN_CLEAR;
      no_operation(incoming);
    endif;
    clock(incoming);
  end;
endruleset;

rule "cycle without a new operation"
  !(sequencer = RUNNING & pipeline_empty())
==>
var
  none: operation_t;
begin
  no_operation(none);
  if sequencer != RUNNING then
    assert waiting < MAX_WAIT "ROLLBACK or CLEAR never finishes";
    waiting := waiting + 1;
  endif;
  switch sequencer
  case DRAIN_ROLLBACK:
    if pipeline_empty() then sequencer := WRITE_BACK; endif;
  case DRAIN_CLEAR:
    if pipeline_empty() then sequencer := CLEARING; clear_row := 0; endif;
  case WRITE_BACK:
    if bank.undo_count > 0 then
      write_back(bank);
    else
      end_batch(bank);
      sequencer := RUNNING;
      waiting := 0;
    endif;
  case CLEARING:
    for slot: slot_index_t do empty_entry(bank.buckets[clear_row][slot]); endfor;
    if clear_row = BUCKETS - 1 then
      empty_stash(bank.stash);
      end_batch(bank);
      undefine clear_row;
      sequencer := RUNNING;
      waiting := 0;
    else
      clear_row := clear_row + 1;
    endif;
  else
  endswitch;
  clock(none);
end;

-- the model's operations are used up once the bank has drained
rule "operations used up"
  sequencer = RUNNING & pipeline_empty() & operations = MAX_OPERATIONS
==>
begin
end;

-- data: once drained, the memory, stash and undo log equal the reference
invariant "drained bank equals the reference"
  (sequencer = RUNNING & pipeline_empty())
  -> (forall bucket: bucket_t do forall slot: slot_index_t do
        bank.buckets[bucket][slot].valid = reference.buckets[bucket][slot].valid
        & (!bank.buckets[bucket][slot].valid
           | (bank.buckets[bucket][slot].tag = reference.buckets[bucket][slot].tag
              & bank.buckets[bucket][slot].offset = reference.buckets[bucket][slot].offset))
      endforall endforall
      & bank.stash.valid = reference.stash.valid
      & (!bank.stash.valid | (bank.stash.bucket = reference.stash.bucket
                              & bank.stash.tag = reference.stash.tag
                              & bank.stash.offset = reference.stash.offset))
      & bank.undo_count = reference.undo_count);

-- ownership: a key has at most one entry, in its bucket or the stash
invariant "one entry per key"
  forall bucket: bucket_t do forall first: slot_index_t do
    bank.buckets[bucket][first].valid ->
      ((forall second: slot_index_t do
          (second != first & bank.buckets[bucket][second].valid)
          -> bank.buckets[bucket][second].tag != bank.buckets[bucket][first].tag
        endforall)
       & !(bank.stash.valid & bank.stash.bucket = bucket
           & bank.stash.tag = bank.buckets[bucket][first].tag))
  endforall endforall;
