-- Thaw-CHK memory pipeline, port to S5

-- One set of two ways and two lines, two banks, a skid register of two
-- entries, three retire bundles with at most two memory operations among
-- them and one core-domain reset. Each rule firing of "clock edge" is one
-- clk_core cycle.

const
  WAYS: 2;
  LINES: 2;
  BANKS: 2;
  BUNDLE_LIMIT: 3;
  OPERATION_LIMIT: 2;
  WRITE_LIMIT: 1;
  RESET_LIMIT: 1;
  CHANNEL_DEPTH: 2;
  ADDRESSES: 3;
  KINDS: 4;
  OPERATIONS: ADDRESSES * KINDS;
  SHAPES: 2 + OPERATIONS + OPERATIONS * OPERATIONS;

  -- Rule broken on purpose, 0 for none. run.sh sets it for the
  -- counterexample runs.
  BROKEN_RULE: 0;
  WRITE_IN_KILL_CYCLE: 1;
  NO_BANK_HOLD: 2;
  READY_IGNORES_TAKE: 3;
  REQUEST_IGNORES_UNCHECKED: 4;
  NO_RESYNC_WINDOW: 5;

type
  way_t: 0..WAYS - 1;
  line_t: 0..LINES - 1;
  bank_t: 0..BANKS - 1;
  lane_t: 0..1;
  count_t: 0..2;
  entry_t: 0..1;
  number_t: 0..BUNDLE_LIMIT;
  way_or_none_t: 0..WAYS;
  ways_t: array [way_t] of boolean;
  lines_t: array [line_t] of boolean;

  -- UNCHECKED is an unchecked encoding that writes memory (FP store)
  kind_t: enum { LOAD, DSTORE, NSTORE, UNCHECKED };
  operation_t: record
    kind: kind_t;
    line: line_t;
    bank: bank_t;
  end;

  -- bundle or sub-bundle; number and stale are ghosts
  group_t: record
    valid: boolean;
    epoch: boolean;
    count: count_t;
    operation: array [lane_t] of operation_t;
    number: number_t;
    stale: boolean;
  end;

  -- squashed-store table row of one stage; stores and lacking are ghosts
  row_t: record
    valid: boolean;
    written: ways_t;
    merge: array [bank_t] of way_or_none_t;
    stores: lines_t;
    lacking: boolean;
  end;

  miss_t: enum { IDLE, WAIT, REQUEST, FILL0, FILL1 };
  core_t: enum { SYNCED, BEHIND, SWITCHING };
  message_t: enum { BEAT0, BEAT1, INVAL };
  slot_t: 0..CHANNEL_DEPTH - 1;
  shape_t: 0..SHAPES - 1;

var
  -- port and stages
  skid: array [entry_t] of group_t;
  skid_older: entry_t;
  rt_ready: boolean;
  stage_in: group_t;
  row: array [1..4] of row_t;
  verdict_valid: boolean;
  verdict_flush: boolean;
  verdict_resync: boolean;
  verdict_row: row_t;
  epoch: boolean;
  resync_pending: boolean;
  resync_window: boolean;

  -- core and run limits
  core_epoch: boolean;
  core_state: core_t;
  bundles_sent: 0..BUNDLE_LIMIT;
  operations_sent: 0..OPERATION_LIMIT;
  writes_done: 0..WRITE_LIMIT;
  resets_done: 0..RESET_LIMIT;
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

  -- ghost: way data older than the L2, way holds squashed store data,
  -- fill misses an own store, last bundle into IN
  stale: ways_t;
  fill_stale: boolean;
  fill_lacks: boolean;
  poison: ways_t;
  last_entered: number_t;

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

-- an unchecked encoding reads no tag and cannot miss
function looks_up(group: group_t; lane: lane_t): boolean;
begin
  return lane < group.count & group.operation[lane].kind != UNCHECKED;
end;

function group_hits(group: group_t): boolean;
begin
  for lane: lane_t do
    if looks_up(group, lane) then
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
    if looks_up(group, lane) then
      if !hits(group.operation[lane]) then
        return group.operation[lane].line;
      endif;
    endif;
  endfor;
  error "no missing operation";
end;

function writes_cache(stage_row: row_t): boolean;
begin
  if !stage_row.valid then
    return false;
  endif;
  return (exists way: way_t do stage_row.written[way] endexists)
       | (exists bank: bank_t do stage_row.merge[bank] != WAYS endexists);
end;

function writes_memory(stage_row: row_t): boolean;
begin
  if !stage_row.valid then
    return false;
  endif;
  return exists line: line_t do stage_row.stores[line] endexists;
end;

-- a store that holds back the line request
function holds_request(stage_row: row_t): boolean;
begin
  if BROKEN_RULE = REQUEST_IGNORES_UNCHECKED then
    return writes_cache(stage_row);
  endif;
  return writes_memory(stage_row);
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

-- lanes of the first sub-bundle: a second operation on a used bank, or
-- after an unchecked encoding, splits
function head_count(group: group_t): count_t;
begin
  if group.count = 2 then
    if group.operation[0].bank = group.operation[1].bank
       | group.operation[0].kind = UNCHECKED then
      return 1;
    endif;
  endif;
  return group.count;
end;

function skid_empty(): boolean;
begin
  return !skid[0].valid & !skid[1].valid;
end;

function finished(): boolean;
begin
  return bundles_sent = BUNDLE_LIMIT & skid_empty() & !stage_in.valid
       & !row[1].valid & !row[2].valid & !row[3].valid & !row[4].valid
       & !verdict_valid & !resync_pending & miss = IDLE & !serving
       & channel_count = 0;
end;

procedure clear_row(var stage_row: row_t);
begin
  stage_row.valid := false;
  undefine stage_row.written;
  undefine stage_row.merge;
  undefine stage_row.stores;
  undefine stage_row.lacking;
end;

procedure clear_group(var group: group_t);
begin
  group.valid := false;
  undefine group.epoch;
  undefine group.count;
  undefine group.operation;
  undefine group.number;
  undefine group.stale;
end;

-- tail of a split bundle, from its second operation
procedure take_tail(var tail: group_t; group: group_t; head: count_t);
begin
  tail := group;
  tail.count := group.count - head;
  tail.operation[0] := group.operation[head];
  undefine tail.operation[1];
end;

procedure clear_verdict();
begin
  verdict_valid := false;
  undefine verdict_flush;
  undefine verdict_resync;
  clear_row(verdict_row);
end;

procedure enqueue(message: message_t);
begin
  channel[channel_count] := message;
  channel_count := channel_count + 1;
end;

-- A committed store that the fill need not hold leaves the line older than
-- the L2, and the L2 sends no invalidation for it.
procedure commit_store(stage_row: row_t);
begin
  if stage_row.lacking then
    for line: line_t do
      if stage_row.stores[line] then
        for way: way_t do
          if valid[way] & tag[way] = line then
            stale[way] := true;
          endif;
        endfor;
        if miss != IDLE & miss != WAIT then
          if miss_line = line then
            fill_lacks := true;
          endif;
        endif;
      endif;
    endfor;
  endif;
end;

-- Bundle shapes: 0 offers nothing, 1 is a bundle without memory operations,
-- then every operation alone and every pair. Operation k has kind k / 3 and
-- address k % 3; addresses 0, 1 and 2 are line 0 bank 0, line 0 bank 1 and
-- line 1 bank 0.
function shape_count(shape: shape_t): count_t;
begin
  if shape < 2 then
    return 0;
  elsif shape < 2 + OPERATIONS then
    return 1;
  endif;
  return 2;
end;

function shape_operation(shape: shape_t; lane: lane_t): operation_t;
var
  index: 0..OPERATIONS - 1;
  address: 0..ADDRESSES - 1;
  operation: operation_t;
begin
  if shape < 2 + OPERATIONS then
    index := shape - 2;
  elsif lane = 0 then
    index := (shape - 2 - OPERATIONS) / OPERATIONS;
  else
    index := (shape - 2 - OPERATIONS) % OPERATIONS;
  endif;
  switch index / ADDRESSES
  case 0: operation.kind := LOAD;
  case 1: operation.kind := DSTORE;
  case 2: operation.kind := NSTORE;
  else operation.kind := UNCHECKED;
  endswitch;
  address := index % ADDRESSES;
  operation.line := address / 2;
  operation.bank := address % 2;
  return operation;
end;

-- Reset what an invalid way keeps, so that states differ only in what can
-- still matter. A way becomes valid only at beat 1, which sets all three.
procedure forget_invalid_ways();
begin
  for way: way_t do
    if !valid[way] then
      tag[way] := 0;
      stale[way] := false;
      poison[way] := false;
    endif;
  endfor;
end;

procedure clear_pipeline();
begin
  for entry: entry_t do
    clear_group(skid[entry]);
  endfor;
  undefine skid_older;
  clear_group(stage_in);
  for stage: 1..4 do
    clear_row(row[stage]);
  endfor;
  clear_verdict();
end;

startstate
begin
  clear_pipeline();
  rt_ready := true;
  epoch := false;
  resync_pending := false;
  resync_window := false;
  core_epoch := false;
  core_state := SYNCED;
  bundles_sent := 0;
  operations_sent := 0;
  writes_done := 0;
  resets_done := 0;
  ended := false;
  for way: way_t do
    valid[way] := false;
    stale[way] := false;
    poison[way] := false;
    tag[way] := 0;
  endfor;
  lru := 0;
  miss := IDLE;
  serving := false;
  channel_count := 0;
  last_entered := 0;
end;

-- One clock edge. shape is the bundle that the core offers; fail decides
-- the check result of the sub-bundle in S5. prompt makes the core answer a
-- flush in the kill cycle, or send its resync bundle now.
ruleset shape: shape_t; fail: boolean; prompt: boolean do
rule "clock edge"
  (shape = 0 | (rt_ready & bundles_sent < BUNDLE_LIMIT
                & operations_sent + shape_count(shape) <= OPERATION_LIMIT))
  & (row[4].valid | !fail)
  & (!prompt | (shape > 0 & ((verdict_valid & verdict_flush) | core_state = SWITCHING)))
  & !finished()
==>
var
  offer: boolean;
  offer_count: count_t;
  killing: boolean;
  epoch_now: boolean;
  miss_idle: boolean;
  in_advance: boolean;
  in_hold: boolean;
  wiped: boolean;
  bank_busy: array [bank_t] of boolean;
  next_row: array [1..4] of row_t;
  next_in: group_t;
  next_skid: array [entry_t] of group_t;
  pins: group_t;
  resync_offer: boolean;
  accepted: boolean;
  source: group_t;
  source_any: boolean;
  head_entry: entry_t;
  target: entry_t;
  capture: boolean;
  taken: boolean;
  bank_hold: boolean;
  head: count_t;
  squashed: ways_t;
  way: way_t;
  message: message_t;
begin
  offer := shape > 0;
  offer_count := shape_count(shape);
  killing := verdict_valid & verdict_flush;
  epoch_now := epoch;
  miss_idle := miss = IDLE;
  wiped := false;
  for bank: bank_t do
    bank_busy[bank] := false;
  endfor;
  for way_index: way_t do
    squashed[way_index] := false;
  endfor;

  -- S1: tag compare, doubleword store writes, unchecked stores clear the set
  in_advance := stage_in.valid & group_hits(stage_in)
              & (!killing | BROKEN_RULE = WRITE_IN_KILL_CYCLE);
  in_hold := stage_in.valid & !in_advance;
  if in_advance then
    next_row[1].valid := true;
    next_row[1].lacking := false;
    for way_index: way_t do
      next_row[1].written[way_index] := false;
    endfor;
    for bank: bank_t do
      next_row[1].merge[bank] := WAYS;
    endfor;
    for line: line_t do
      next_row[1].stores[line] := false;
    endfor;
    for lane: lane_t do
      if lane < stage_in.count then
        if stage_in.operation[lane].kind != LOAD then
          next_row[1].stores[stage_in.operation[lane].line] := true;
        endif;
        if stage_in.operation[lane].kind = UNCHECKED then
          wiped := true;
        else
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
      endif;
    endfor;
  else
    clear_row(next_row[1]);
  endif;

  -- S1: a miss holds IN and opens the miss
  if stage_in.valid & !killing & !in_advance & miss_idle then
    miss := WAIT;
    miss_line := first_miss_line(stage_in);
  endif;

  -- S2: narrow store writes its merged doubleword
  if row[1].valid & (!killing | BROKEN_RULE = WRITE_IN_KILL_CYCLE) then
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
  endif;

  -- S5: verdict; a flush clears every line its sub-bundle wrote
  if row[4].valid & !killing then
    verdict_valid := true;
    verdict_flush := fail;
    verdict_resync := false;
    verdict_row := row[4];
    if fail then
      for way_index: way_t do
        if row[4].written[way_index] then
          squashed[way_index] := true;
        endif;
      endfor;
      epoch := !epoch;
    else
      commit_store(row[4]);
    endif;
  elsif resync_pending then
    verdict_valid := true;
    verdict_flush := false;
    verdict_resync := true;
    clear_row(verdict_row);
  else
    clear_verdict();
  endif;

  for way_index: way_t do
    if squashed[way_index] | wiped then
      valid[way_index] := false;
    endif;
    if squashed[way_index] then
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
      if miss != IDLE & miss != WAIT then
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
        stale[victim] := fill_stale | fill_lacks;
        poison[victim] := false;
        lru := (victim + 1) % WAYS;
        miss := IDLE;
        undefine miss_line;
        undefine victim;
        undefine fill_killed;
        undefine fill_stale;
        undefine fill_lacks;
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

  -- Line request rises when no older store is left in S2 to S5 or in the
  -- verdict register. Stores still in the pipe are marked, because the L2
  -- need not hold them.
  if miss = WAIT & !holds_request(next_row[1]) & !holds_request(next_row[2])
     & !holds_request(next_row[3]) & !holds_request(next_row[4]) then
    if !verdict_valid | !holds_request(verdict_row) then
      miss := REQUEST;
      fill_killed := false;
      fill_lacks := false;
      for stage: 1..4 do
        if next_row[stage].valid then
          if next_row[stage].stores[miss_line] then
            next_row[stage].lacking := true;
          endif;
        endif;
      endfor;
      if verdict_valid & !verdict_flush & !verdict_resync then
        if verdict_row.stores[miss_line] then
          fill_lacks := true;
        endif;
      endif;
    endif;
  endif;

  -- Retire pins: the core sends a stale bundle until it has seen the resync
  clear_group(pins);
  resync_offer := false;
  if offer then
    pins.valid := true;
    pins.epoch := core_epoch;
    pins.stale := core_state != SYNCED;
    if prompt then
      pins.epoch := !core_epoch;
      if core_state = SWITCHING then
        resync_offer := true;
        pins.stale := false;
      endif;
    endif;
    pins.number := bundles_sent;
    pins.count := offer_count;
    for lane: lane_t do
      if lane < offer_count then
        pins.operation[lane] := shape_operation(shape, lane);
      endif;
    endfor;
    bundles_sent := bundles_sent + 1;
    operations_sent := operations_sent + offer_count;
  endif;

  -- Drop a bundle of a stale epoch, or any bundle before the resync bundle
  accepted := false;
  if offer then
    if resync_window then
      accepted := resync_offer | BROKEN_RULE = NO_RESYNC_WINDOW;
      if accepted then
        epoch := pins.epoch;
        resync_window := false;
      endif;
    else
      accepted := pins.epoch = epoch_now;
    endif;
  endif;

  -- Source of IN: the older skid entry, else the pins
  source_any := !skid_empty();
  if skid[0].valid & skid[1].valid then
    head_entry := skid_older;
  elsif skid[1].valid then
    head_entry := 1;
  else
    head_entry := 0;
  endif;
  if source_any then
    source := skid[head_entry];
  elsif accepted then
    source := pins;
  else
    clear_group(source);
  endif;

  -- Narrow store write in S2 holds a sub-bundle on its bank
  bank_hold := false;
  if stage_in.valid & source.valid & BROKEN_RULE != NO_BANK_HOLD then
    for lane: lane_t do
      if lane < stage_in.count then
        if stage_in.operation[lane].kind = NSTORE then
          if uses_bank(source, stage_in.operation[lane].bank) then
            bank_hold := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  capture := source.valid & !in_hold & miss_idle & !bank_hold & !killing;

  if capture then
    head := head_count(source);
    assert source.number >= last_entered "sub-bundles enter IN out of order";
    last_entered := source.number;
    next_in := source;
    next_in.count := head;
    if head < 2 then
      undefine next_in.operation[1];
    endif;
  elsif in_hold & !killing then
    next_in := stage_in;
  else
    clear_group(next_in);
  endif;

  -- Skid entries: kill, head capture, then the taken bundle
  target := skid[0].valid ? 1 : 0;
  if accepted then
    assert !skid[target].valid "bundle taken with no free skid entry";
  endif;
  for entry: entry_t do
    next_skid[entry] := skid[entry];
    if killing then
      if accepted & entry = target then
        next_skid[entry] := pins;
      else
        clear_group(next_skid[entry]);
      endif;
    elsif source_any & capture & entry = head_entry then
      if head < source.count then
        take_tail(next_skid[entry], source, head);
      else
        clear_group(next_skid[entry]);
      endif;
    elsif accepted & entry = target then
      if source_any | !capture then
        next_skid[entry] := pins;
      elsif head < pins.count then
        take_tail(next_skid[entry], pins, head);
      else
        clear_group(next_skid[entry]);
      endif;
    endif;
  endfor;

  -- rt_ready counts a bundle taken now as if it stays in the skid
  if offer then
    skid_older := 1 - target;
  endif;
  rt_ready := !resync_pending & !(skid[0].valid & skid[1].valid)
            & !(source_any & (offer & BROKEN_RULE != READY_IGNORES_TAKE));

  -- rt_ready low leaves work in the skid, except after a kill or a drop
  if !rt_ready & !killing & !resync_pending & !(offer & !accepted) then
    assert next_skid[0].valid | next_skid[1].valid "rt_ready low with an empty skid";
  endif;

  -- The core sees the flush and toggles its epoch; it sees the resync verdict
  -- and sends its resync bundle when it chooses
  if killing then
    core_epoch := !core_epoch;
  endif;
  if resync_offer then
    core_epoch := !core_epoch;
    core_state := SYNCED;
  endif;
  if verdict_valid & verdict_resync & core_state = BEHIND then
    core_state := SWITCHING;
  endif;
  resync_pending := false;

  forget_invalid_ways();
  skid := next_skid;
  if !(skid[0].valid & skid[1].valid) then
    undefine skid_older;
  endif;
  stage_in := next_in;
  row[1] := next_row[1];
  row[2] := next_row[2];
  row[3] := next_row[3];
  row[4] := next_row[4];
end;
end;

-- Core-domain reset, taken here only while the L2 holds no request of the
-- checker. It clears the pipeline and the valid bits, and the verdict after
-- it is the resync.
rule "core-domain reset"
  resets_done < RESET_LIMIT & miss != FILL0 & miss != FILL1 & !serving
  & !(exists slot: slot_t do slot < channel_count & channel[slot] != INVAL endexists)
==>
begin
  resets_done := resets_done + 1;
  clear_pipeline();
  for way: way_t do
    valid[way] := false;
  endfor;
  lru := 0;
  forget_invalid_ways();
  if miss != IDLE then
    miss := IDLE;
    undefine miss_line;
    undefine fill_killed;
    undefine fill_lacks;
  endif;
  rt_ready := false;
  epoch := false;
  resync_pending := true;
  resync_window := true;
  core_state := BEHIND;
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
    forget_invalid_ways();
  end;
end;

-- Properties

invariant "no squashed store data in a valid line"
  forall way: way_t do valid[way] -> !poison[way] endforall;

invariant "no stale valid line without an invalidation on its way"
  forall way: way_t do (valid[way] & stale[way]) -> channel_count > 0 endforall;

invariant "no bundle sent before the resync verdict is checked"
  (stage_in.valid -> !stage_in.stale)
  & forall entry: entry_t do skid[entry].valid -> !skid[entry].stale endforall;

cover "both skid entries full"
  skid[0].valid & skid[1].valid;

cover "line request waits for an unchecked store"
  miss = WAIT & exists stage: 1..4 do
    writes_memory(row[stage]) & !writes_cache(row[stage]) endexists;

cover "resync bundle checked after a core-domain reset"
  resets_done = RESET_LIMIT & verdict_valid & !verdict_resync;

-- A deadlock is a state in which every rule leaves the state unchanged.
-- The run ends in a loop of two states, so only states with work left in
-- them can be flagged.
rule "run ends"
  finished()
==>
begin
  ended := !ended;
end;
