-- Thaw-CHK memory pipeline, port to S5

-- One set of two ways and two lines, two banks, retire bundles of up to two
-- memory operations. Each rule firing of "clock edge" is one clk_core cycle.

const
  WAYS: 2;
  LINES: 2;
  BANKS: 2;
  BUNDLE_LIMIT: 2;
  WRITE_LIMIT: 1;
  CHANNEL_DEPTH: 2;
  ADDRESSES: 3;

type
  way_t: 0..WAYS - 1;
  line_t: 0..LINES - 1;
  bank_t: 0..BANKS - 1;
  lane_t: 0..1;
  count_t: 0..2;
  way_or_none_t: 0..WAYS;
  ways_t: array [way_t] of boolean;

  kind_t: enum { LOAD, DSTORE, NSTORE };
  operation_t: record
    kind: kind_t;
    line: line_t;
    bank: bank_t;
  end;

  group_t: record
    valid: boolean;
    held: boolean;
    epoch: boolean;
    count: count_t;
    operation: array [lane_t] of operation_t;
  end;

  -- squashed-store table row of one stage
  row_t: record
    valid: boolean;
    written: ways_t;
    merge: array [bank_t] of way_or_none_t;
  end;

  miss_t: enum { IDLE, WAIT, REQUEST, FILL0, FILL1 };
  message_t: enum { BEAT0, BEAT1, INVAL };
  slot_t: 0..CHANNEL_DEPTH - 1;

var
  -- port and stages
  skid: group_t;
  stage_in: group_t;
  row: array [1..4] of row_t;
  verdict_valid: boolean;
  verdict_flush: boolean;
  verdict_store: boolean;
  epoch: boolean;
  core_epoch: boolean;
  bundles_sent: 0..BUNDLE_LIMIT;
  writes_done: 0..WRITE_LIMIT;
  ended: boolean;

  -- cache tables
  valid: ways_t;
  tag: array [way_t] of line_t;
  lru: way_t;

  -- miss state
  miss: miss_t;
  miss_line: line_t;
  victim: way_t;
  fill_killed: boolean;

  -- L2 and the fill port
  serving: boolean;
  beats_sent: 0..1;
  channel: array [slot_t] of message_t;
  channel_count: 0..CHANNEL_DEPTH;

  -- ghost: way data older than the L2, way holds squashed store data
  stale: ways_t;
  fill_stale: boolean;
  poison: ways_t;

function hits(operation: operation_t): boolean;
begin
  return exists way: way_t do valid[way] & tag[way] = operation.line endexists;
end;

function hit_way(operation: operation_t): way_t;
begin
  for way: way_t do
    if valid[way] & tag[way] = operation.line then
      return way;
    endif;
  endfor;
  error "hit way of a missing operation";
end;

function group_hits(group: group_t): boolean;
begin
  for lane: lane_t do
    if lane < group.count then
      if !hits(group.operation[lane]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function first_miss_line(group: group_t): line_t;
begin
  for lane: lane_t do
    if lane < group.count then
      if !hits(group.operation[lane]) then
        return group.operation[lane].line;
      endif;
    endif;
  endfor;
  error "no missing operation";
end;

function row_has_store(stage_row: row_t): boolean;
begin
  if !stage_row.valid then
    return false;
  endif;
  return (exists way: way_t do stage_row.written[way] endexists)
       | (exists bank: bank_t do stage_row.merge[bank] != WAYS endexists);
end;

function uses_bank(group: group_t; bank: bank_t): boolean;
begin
  for lane: lane_t do
    if lane < group.count then
      if group.operation[lane].bank = bank then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- lanes of the first sub-bundle: a second operation on a used bank splits
function head_count(group: group_t): count_t;
begin
  if group.count = 2 then
    if group.operation[0].bank = group.operation[1].bank then
      return 1;
    endif;
  endif;
  return group.count;
end;

function finished(): boolean;
begin
  return bundles_sent = BUNDLE_LIMIT & !skid.valid & !stage_in.valid
       & !row[1].valid & !row[2].valid & !row[3].valid & !row[4].valid
       & !verdict_valid & miss = IDLE & !serving & channel_count = 0;
end;

procedure clear_row(var stage_row: row_t);
begin
  stage_row.valid := false;
  undefine stage_row.written;
  undefine stage_row.merge;
end;

procedure clear_group(var group: group_t);
begin
  group.valid := false;
  undefine group.held;
  undefine group.epoch;
  undefine group.count;
  undefine group.operation;
end;

procedure enqueue(message: message_t);
begin
  channel[channel_count] := message;
  channel_count := channel_count + 1;
end;

startstate
begin
  clear_group(skid);
  clear_group(stage_in);
  for stage: 1..4 do
    clear_row(row[stage]);
  endfor;
  verdict_valid := false;
  epoch := false;
  core_epoch := false;
  bundles_sent := 0;
  writes_done := 0;
  ended := false;
  for way: way_t do
    valid[way] := false;
    stale[way] := false;
    poison[way] := false;
  endfor;
  lru := 0;
  for way: way_t do
    tag[way] := 0;
  endfor;
  miss := IDLE;
  serving := false;
  channel_count := 0;
end;

-- One clock edge. offer_count = 0 means the core offers nothing; fail
-- decides the check result of the sub-bundle in S5.
-- Addresses 0, 1 and 2 are line 0 bank 0, line 0 bank 1 and line 1 bank 0.
ruleset offer_count: count_t;
        kind0: kind_t; address0: 0..ADDRESSES - 1;
        kind1: kind_t; address1: 0..ADDRESSES - 1;
        fail: boolean do
rule "clock edge"
  (offer_count = 0 | (bundles_sent < BUNDLE_LIMIT & !skid.valid))
  & (offer_count >= 1 | (kind0 = LOAD & address0 = 0))
  & (offer_count = 2 | (kind1 = LOAD & address1 = 0))
  & (row[4].valid | !fail)
  & !finished()
==>
var
  killing: boolean;
  in_advance: boolean;
  bank_busy: array [bank_t] of boolean;
  next_row: array [1..4] of row_t;
  next_in: group_t;
  next_skid: group_t;
  source: group_t;
  taken: boolean;
  bank_hold: boolean;
  head: count_t;
  squashed: ways_t;
  way: way_t;
  message: message_t;
begin
  killing := verdict_valid & verdict_flush;
  for bank: bank_t do
    bank_busy[bank] := false;
  endfor;
  for way_index: way_t do
    squashed[way_index] := false;
  endfor;

  -- S1: tag compare, doubleword store writes
  in_advance := stage_in.valid & !killing & group_hits(stage_in);
  if in_advance then
    assert !stage_in.held "sub-bundle that hits was held in IN";
    next_row[1].valid := true;
    for way_index: way_t do
      next_row[1].written[way_index] := false;
    endfor;
    for bank: bank_t do
      next_row[1].merge[bank] := WAYS;
    endfor;
    for lane: lane_t do
      if lane < stage_in.count then
        way := hit_way(stage_in.operation[lane]);
        assert !bank_busy[stage_in.operation[lane].bank] "two S1 accesses to one bank";
        bank_busy[stage_in.operation[lane].bank] := true;
        lru := (way + 1) % WAYS;
        switch stage_in.operation[lane].kind
        case DSTORE:
          next_row[1].written[way] := true;
        case NSTORE:
          next_row[1].merge[stage_in.operation[lane].bank] := way;
        else
        endswitch;
      endif;
    endfor;
  else
    clear_row(next_row[1]);
  endif;

  -- S1: a miss holds IN
  if stage_in.valid & !killing & !in_advance then
    if group_hits(stage_in) then
      stage_in.held := true;
    endif;
    if miss = IDLE then
      miss := WAIT;
      miss_line := first_miss_line(stage_in);
    endif;
  endif;

  -- S2: narrow store writes its merged doubleword
  if row[1].valid & !killing then
    next_row[2] := row[1];
    for bank: bank_t do
      if row[1].merge[bank] != WAYS then
        assert !bank_busy[bank] "S2 merge meets another access on its bank";
        bank_busy[bank] := true;
        next_row[2].written[row[1].merge[bank]] := true;
        next_row[2].merge[bank] := WAYS;
      endif;
    endfor;
  else
    clear_row(next_row[2]);
  endif;

  -- S3, S4
  if row[2].valid & !killing then
    next_row[3] := row[2];
  else
    clear_row(next_row[3]);
  endif;
  if row[3].valid & !killing then
    next_row[4] := row[3];
  else
    clear_row(next_row[4]);
  endif;

  -- Kill one cycle after a flushing verdict
  if killing then
    for stage: 1..4 do
      if row[stage].valid then
        for way_index: way_t do
          if row[stage].written[way_index] then
            squashed[way_index] := true;
          endif;
        endfor;
      endif;
    endfor;
    if stage_in.valid then
      if miss = WAIT then
        miss := IDLE;
        undefine miss_line;
      endif;
    endif;
  endif;

  -- S5: verdict; a flush clears every line its sub-bundle wrote
  if row[4].valid & !killing then
    verdict_valid := true;
    verdict_flush := fail;
    verdict_store := row_has_store(row[4]);
    if fail then
      for way_index: way_t do
        if row[4].written[way_index] then
          squashed[way_index] := true;
        endif;
      endfor;
      epoch := !epoch;
    endif;
  else
    verdict_valid := false;
    undefine verdict_flush;
    undefine verdict_store;
  endif;

  for way_index: way_t do
    if squashed[way_index] then
      valid[way_index] := false;
      poison[way_index] := true;
    endif;
  endfor;

  -- Mark writes made in the kill cycle, then drop the killed rows
  if killing then
    for stage: 1..2 do
      if next_row[stage].valid then
        for way_index: way_t do
          if next_row[stage].written[way_index] then
            poison[way_index] := true;
          endif;
        endfor;
      endif;
    endfor;
    for stage: 1..4 do
      clear_row(next_row[stage]);
    endfor;
  endif;

  -- Fill port: a beat waits while its bank is in use
  if channel_count > 0 then
    message := channel[0];
    taken := true;
    switch message
    case INVAL:
      for way_index: way_t do
        valid[way_index] := false;
      endfor;
      if miss = REQUEST | miss = FILL0 | miss = FILL1 then
        fill_killed := true;
      endif;
    case BEAT0:
      if miss != FILL0 then
        error "beat 0 not expected";
      endif;
      if bank_busy[0] then
        taken := false;
      else
        bank_busy[0] := true;
        victim := lru;
        for way_index: way_t do
          if !valid[way_index] then
            victim := way_index;
          endif;
        endfor;
        valid[victim] := false;
        miss := FILL1;
      endif;
    case BEAT1:
      if miss != FILL1 then
        error "beat 1 not expected";
      endif;
      if bank_busy[1] then
        taken := false;
      else
        bank_busy[1] := true;
        tag[victim] := miss_line;
        valid[victim] := !fill_killed;
        stale[victim] := fill_stale;
        poison[victim] := false;
        lru := (victim + 1) % WAYS;
        miss := IDLE;
        undefine miss_line;
        undefine victim;
        undefine fill_killed;
        undefine fill_stale;
      endif;
    endswitch;
    if taken then
      for slot: slot_t do
        if slot + 1 < channel_count then
          channel[slot] := channel[slot + 1];
        endif;
      endfor;
      channel_count := channel_count - 1;
      undefine channel[channel_count];
    endif;
  endif;

  -- Line request waits for every older store's verdict to leave
  if miss = WAIT & !row_has_store(row[1]) & !row_has_store(row[2])
     & !row_has_store(row[3]) & !row_has_store(row[4]) then
    if verdict_valid then
      if !verdict_store then
        miss := REQUEST;
        fill_killed := false;
      endif;
    else
      miss := REQUEST;
      fill_killed := false;
    endif;
  endif;

  -- Port: the skid first, then the pins while rt_ready is high
  next_skid := skid;
  if in_advance | !stage_in.valid | killing then
    clear_group(next_in);
  else
    next_in := stage_in;
  endif;

  clear_group(source);
  if skid.valid then
    source := skid;
  elsif offer_count > 0 then
    source.valid := true;
    source.epoch := core_epoch;
    source.count := offer_count;
    source.operation[0].kind := kind0;
    source.operation[0].line := address0 / 2;
    source.operation[0].bank := address0 % 2;
    if offer_count = 2 then
      source.operation[1].kind := kind1;
      source.operation[1].line := address1 / 2;
      source.operation[1].bank := address1 % 2;
    endif;
    bundles_sent := bundles_sent + 1;
  endif;

  if source.valid then
    if source.epoch != epoch then
      clear_group(next_skid);
    elsif next_in.valid | (miss != IDLE & miss != WAIT) then
      next_skid := source;
    else
      head := head_count(source);

      -- Narrow store write in S2 holds a sub-bundle on its bank
      bank_hold := false;
      if in_advance then
        for bank: bank_t do
          if next_row[1].merge[bank] != WAYS then
            if uses_bank(source, bank) then
              bank_hold := true;
            endif;
          endif;
        endfor;
      endif;
      if bank_hold then
        next_skid := source;
      else
        next_in.valid := true;
        next_in.held := false;
        next_in.epoch := source.epoch;
        next_in.count := head;
        for lane: lane_t do
          if lane < head then
            next_in.operation[lane] := source.operation[lane];
          endif;
        endfor;
        if head < source.count then
          next_skid.valid := true;
          undefine next_skid.held;
          next_skid.epoch := source.epoch;
          next_skid.count := source.count - head;
          next_skid.operation[0] := source.operation[head];
          undefine next_skid.operation[1];
        else
          clear_group(next_skid);
        endif;
      endif;
    endif;
  endif;

  -- The core sees the flush and toggles its epoch
  if killing then
    core_epoch := !core_epoch;
  endif;

  skid := next_skid;
  stage_in := next_in;
  row[1] := next_row[1];
  row[2] := next_row[2];
  row[3] := next_row[3];
  row[4] := next_row[4];
end;
end;

-- L2

rule "L2 takes the request"
  miss = REQUEST & !serving
==>
begin
  serving := true;
  beats_sent := 0;
  fill_stale := false;
  miss := FILL0;
end;

rule "L2 sends a beat"
  serving & channel_count < CHANNEL_DEPTH
==>
begin
  if beats_sent = 0 then
    enqueue(BEAT0);
    beats_sent := 1;
  else
    enqueue(BEAT1);
    serving := false;
    undefine beats_sent;
  endif;
end;

ruleset line: line_t do
  rule "another agent writes"
    channel_count < CHANNEL_DEPTH & writes_done < WRITE_LIMIT
  ==>
  begin
    writes_done := writes_done + 1;
    for way: way_t do
      if tag[way] = line then
        stale[way] := true;
      endif;
    endfor;
    if miss = FILL0 | miss = FILL1 then
      if miss_line = line then
        fill_stale := true;
      endif;
    endif;
    enqueue(INVAL);
  end;
end;

-- Properties

invariant "no squashed store data in a valid line"
  forall way: way_t do valid[way] -> !poison[way] endforall;

invariant "no stale valid line without an invalidation on its way"
  forall way: way_t do (valid[way] & stale[way]) -> channel_count > 0 endforall;

-- A deadlock is a state in which every rule leaves the state unchanged.
-- The run ends in a loop of two states, so only states with work left in
-- them can be flagged.
rule "run ends"
  finished()
==>
begin
  ended := !ended;
end;
