-- Commit, abort and replay between the batch controller, one bank's input
-- queue and undo log, the packer's log and the recovery parser. Records stand
-- for log units: a crash keeps the records already sent and may damage one
-- COMMIT record or cut one unit short with rcv_tlast, and either damage is met
-- again on every later read. Two crashes give a recovery and a second recovery.

const
  KEYS: 2;
  LOG_LENGTH: 9;
  QUEUE_DEPTH: 2;
  MAX_PUTS: 2;
  UNDO_DEPTH: 2;
  MAX_CRASHES: 2;

type
  key_t: 1..KEYS;
  position_t: 0..LOG_LENGTH - 1;
  length_t: 0..LOG_LENGTH;
  slot_t: record
    valid: boolean;
    position: position_t;
  end;
  record_kind_t: enum { RECORD_PUT, RECORD_COMMIT, RECORD_ABORT, RECORD_RESTART };
  log_record_t: record
    kind: record_kind_t;
    key: key_t;
    crc_good: boolean;
    restart_end: length_t;
    cut: boolean;
    -- the batch's puts on a COMMIT, read only by the checks
    writes: array [1..KEYS] of slot_t;
  end;
  message_kind_t: enum { UPDATE, BANK_COMMIT, BANK_ROLLBACK };
  message_t: record
    kind: message_kind_t;
    key: key_t;
    position: position_t;
  end;
  undo_t: record
    key: key_t;
    old: slot_t;
  end;
  mode_t: enum { LIVE, RECOVERING };

var
  log: array [position_t] of log_record_t;
  log_length: length_t;
  sent: length_t;

  mode: mode_t;
  batch_open: boolean;
  batch_puts: 0..MAX_PUTS;
  batch_written: array [key_t] of slot_t;

  queue: array [0..QUEUE_DEPTH - 1] of message_t;
  queue_count: 0..QUEUE_DEPTH;

  index: array [key_t] of slot_t;
  undo: array [0..UNDO_DEPTH - 1] of undo_t;
  undo_count: 0..UNDO_DEPTH;
  rolling_back: boolean;

  read_position: length_t;
  discard: boolean;
  open_records: 0..MAX_PUTS;
  last_valid_end: length_t;
  replay_done: boolean;

  crashes: 0..MAX_CRASHES;
  new_damage: boolean;
  committed: array [key_t] of slot_t;
  durable: array [key_t] of slot_t;

-- queue and log procedures

procedure send(kind: message_kind_t; key: key_t; position: position_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overrun, credit rule broken";
  queue[queue_count].kind := kind;
  if kind = UPDATE then
    queue[queue_count].key := key;
    queue[queue_count].position := position;
  else
    undefine queue[queue_count].key;
    undefine queue[queue_count].position;
  endif;
  queue_count := queue_count + 1;
end;

procedure append(kind: record_kind_t; key: key_t; crc_good: boolean; restart_end: length_t);
begin
  assert log_length < LOG_LENGTH "log too short for the model";
  log[log_length].kind := kind;
  undefine log[log_length].key;
  undefine log[log_length].crc_good;
  undefine log[log_length].restart_end;
  undefine log[log_length].writes;
  log[log_length].cut := false;
  if kind = RECORD_PUT then log[log_length].key := key; endif;
  if kind = RECORD_COMMIT then log[log_length].crc_good := crc_good; endif;
  if kind = RECORD_RESTART then log[log_length].restart_end := restart_end; endif;
  log_length := log_length + 1;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.position;
end;

-- replay of the log by the specification's rules, in one pass, as reference

function replayed(key: key_t): slot_t;
var
  result: slot_t;
  before: slot_t;
  in_discard: boolean;
  open: boolean;
  valid_end: length_t;
begin
  clear_slot(result);
  clear_slot(before);
  in_discard := false;
  open := false;
  valid_end := 0;
  for position: position_t do
    if position < log_length & log[position].cut then
      if !in_discard & open then result := before; endif;
      in_discard := true;
      open := false;
    elsif position < log_length then
      switch log[position].kind
      case RECORD_PUT:
        if !in_discard then
          if !open then before := result; open := true; endif;
          if log[position].key = key then
            result.valid := true;
            result.position := position;
          endif;
        endif;
      case RECORD_COMMIT:
        if !in_discard then
          if log[position].crc_good then
            valid_end := position + 1;
          else
            if open then result := before; endif;
            in_discard := true;
          endif;
          open := false;
        endif;
      case RECORD_ABORT:
        if !in_discard & open then result := before; endif;
        open := false;
      case RECORD_RESTART:
        if in_discard then
          if log[position].restart_end = valid_end then in_discard := false; endif;
        elsif open then
          result := before;
        endif;
        open := false;
      endswitch;
    endif;
  endfor;
  if open & !in_discard then result := before; endif;
  return result;
end;

function slots_equal(a: slot_t; b: slot_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.position = b.position);
end;

startstate
begin
  undefine log;
  log_length := 0;
  sent := 0;
  mode := LIVE;
  batch_open := false;
  batch_puts := 0;
  for key: key_t do
    clear_slot(batch_written[key]);
    clear_slot(index[key]);
    clear_slot(committed[key]);
    clear_slot(durable[key]);
  endfor;
  undefine queue;
  queue_count := 0;
  undefine undo;
  undo_count := 0;
  rolling_back := false;
  read_position := 0;
  discard := false;
  open_records := 0;
  last_valid_end := 0;
  replay_done := false;
  crashes := 0;
  new_damage := false;
end;

-- batch controller and packer, live traffic

ruleset key: key_t do
  rule "put"
    mode = LIVE & batch_puts < MAX_PUTS & log_length < LOG_LENGTH - 2 & queue_count < QUEUE_DEPTH
  ==>
  begin
    send(UPDATE, key, log_length);
    batch_written[key].valid := true;
    batch_written[key].position := log_length;
    append(RECORD_PUT, key, false, 0);
    batch_open := true;
    batch_puts := batch_puts + 1;
  end;
endruleset;

ruleset commit: boolean do
  rule "end batch"
    mode = LIVE & batch_open & log_length < LOG_LENGTH - 1 & queue_count < QUEUE_DEPTH
  ==>
  begin
    if commit then
      send(BANK_COMMIT, 1, 0);
      append(RECORD_COMMIT, 1, true, 0);
      log[log_length - 1].writes := batch_written;
      for key: key_t do
        if batch_written[key].valid then committed[key] := batch_written[key]; endif;
      endfor;
    else
      send(BANK_ROLLBACK, 1, 0);
      append(RECORD_ABORT, 1, false, 0);
    endif;
    for key: key_t do clear_slot(batch_written[key]); endfor;
    batch_open := false;
    batch_puts := 0;
  end;
endruleset;

rule "flash takes a record"
  sent < log_length
==>
begin
  if log[sent].kind = RECORD_COMMIT & !isundefined(log[sent].writes[1].valid) then
    for key: key_t do
      if log[sent].writes[key].valid then durable[key] := log[sent].writes[key]; endif;
    endfor;
  endif;
  sent := sent + 1;
end;

-- bank: the queue head enters the pipeline only outside a rollback

rule "bank takes an operation"
  queue_count > 0 & !rolling_back
==>
var
  head: message_t;
begin
  head := queue[0];
  for slot: 0..QUEUE_DEPTH - 2 do queue[slot] := queue[slot + 1]; endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  switch head.kind
  case UPDATE:
    assert undo_count < UNDO_DEPTH "undo log overflow";
    undo[undo_count].key := head.key;
    undo[undo_count].old := index[head.key];
    undo_count := undo_count + 1;
    index[head.key].valid := true;
    index[head.key].position := head.position;
  case BANK_COMMIT:
    undefine undo;
    undo_count := 0;
  case BANK_ROLLBACK:
    rolling_back := undo_count > 0;
  endswitch;
end;

rule "bank writes back one undo entry"
  rolling_back
==>
begin
  undo_count := undo_count - 1;
  index[undo[undo_count].key] := undo[undo_count].old;
  undefine undo[undo_count];
  rolling_back := undo_count > 0;
end;

-- power loss: the sent records survive, one RECORD_COMMIT may come back damaged
-- or one record's unit may come back cut short

ruleset damage_at: length_t; cut: boolean do
  rule "power loss"
    crashes < MAX_CRASHES & mode = LIVE & sent < LOG_LENGTH
    & (damage_at = 0 -> !cut)
    & (damage_at = 0 | (damage_at <= sent & (cut | log[damage_at - 1].kind = RECORD_COMMIT)))
  ==>
  begin
    crashes := crashes + 1;
    new_damage := damage_at > 0;
    if damage_at > 0 & cut then
      log[damage_at - 1].cut := true;
    elsif damage_at > 0 then
      log[damage_at - 1].crc_good := false;
    endif;
    for position: position_t do
      if position >= sent then undefine log[position]; endif;
    endfor;
    log_length := sent;
    batch_open := false;
    batch_puts := 0;
    for key: key_t do
      clear_slot(batch_written[key]);
      clear_slot(index[key]);
    endfor;
    undefine queue;
    queue_count := 0;
    undefine undo;
    undo_count := 0;
    rolling_back := false;
    mode := RECOVERING;
    read_position := 0;
    discard := false;
    open_records := 0;
    last_valid_end := 0;
    replay_done := false;
  end;
endruleset;

-- recovery parser, one record a step, into the same bank queue

rule "replay a record"
  mode = RECOVERING & read_position < log_length & queue_count < QUEUE_DEPTH
==>
begin
  -- a cut acts as a bad record, and reading goes on at the next unit
  if log[read_position].cut then
    if !discard & open_records > 0 then send(BANK_ROLLBACK, 1, 0); endif;
    discard := true;
    open_records := 0;
  else
    switch log[read_position].kind
    case RECORD_PUT:
      if !discard then
        assert open_records < MAX_PUTS "batch longer than the host can write";
        send(UPDATE, log[read_position].key, read_position);
        open_records := open_records + 1;
      endif;
    case RECORD_COMMIT:
      if !discard then
        if log[read_position].crc_good then
          send(BANK_COMMIT, 1, 0);
          last_valid_end := read_position + 1;
        else
          send(BANK_ROLLBACK, 1, 0);
          discard := true;
        endif;
        open_records := 0;
      endif;
    case RECORD_ABORT:
      if !discard then
        send(BANK_ROLLBACK, 1, 0);
        open_records := 0;
      endif;
    case RECORD_RESTART:
      if discard then
        discard := log[read_position].restart_end != last_valid_end;
      elsif open_records > 0 then
        send(BANK_ROLLBACK, 1, 0);
      endif;
      open_records := 0;
    endswitch;
  endif;
  read_position := read_position + 1;
end;

rule "replay reaches the end of the log"
  mode = RECOVERING & !replay_done & read_position = log_length & queue_count < QUEUE_DEPTH
  & log_length < LOG_LENGTH
==>
begin
  if open_records > 0 & !discard then send(BANK_ROLLBACK, 1, 0); endif;
  open_records := 0;
  append(RECORD_RESTART, 1, false, last_valid_end);
  replay_done := true;
end;

rule "ports open after replay"
  mode = RECOVERING & replay_done & queue_count = 0 & !rolling_back
==>
begin
  assert undo_count = 0 "a replayed batch was left open in the bank";
  for key: key_t do
    assert slots_equal(index[key], replayed(key)) "index differs from the replayed log";
    if !new_damage then
      assert slots_equal(index[key], durable[key]) "a durable committed put was lost";
    endif;
    committed[key] := index[key];
    durable[key] := index[key];
  endfor;
  mode := LIVE;
  new_damage := false;
  replay_done := false;
end;

-- the model's log is used up once every operation has drained
rule "log used up"
  mode = LIVE & !batch_open & queue_count = 0 & !rolling_back & sent = log_length
  & log_length >= LOG_LENGTH - 2
==>
begin
end;

-- ownership: with nothing in flight the index holds exactly the committed puts

invariant "index equals committed state when idle"
  (mode = LIVE & !batch_open & queue_count = 0 & !rolling_back)
  -> forall key: key_t do slots_equal(index[key], committed[key]) endforall;

invariant "index entries point at RECORD_PUT records of their key"
  forall key: key_t do
    index[key].valid -> (index[key].position < log_length
                         & log[index[key].position].kind = RECORD_PUT
                         & log[index[key].position].key = key)
  endforall;
