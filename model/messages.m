const
  PAGES : 3;
  WAYS : 2;
  OVERFLOW_ENTRIES : 2;
  TRACKER_ENTRIES : 2;
  SEGMENT_SLOTS : 2;
  SEGMENTS : 3;
  OFFSETS : SEGMENTS * SEGMENT_SLOTS;
  CORE_RESETS : 1;
  MOVE_LISTS : 2;

  -- known-bad variants, each false in the checked design
  BUGGY_ENTRY_STAMP : false;
  BUGGY_NO_HORIZON : false;
  BUGGY_OVERFLOW_SHADOW : false;
  BUGGY_RESTART_IN_USED_SEGMENT : false;
  BUGGY_NO_RETRY : false;

type
  page_t : scalarset(PAGES);
  way_t : 0..WAYS - 1;
  overflow_slot_t : 0..OVERFLOW_ENTRIES - 1;
  overflow_count_t : 0..OVERFLOW_ENTRIES;
  tracker_slot_t : 0..TRACKER_ENTRIES - 1;
  tracker_count_t : 0..TRACKER_ENTRIES;
  offset_t : 0..OFFSETS - 1;
  offset_or_none_t : 0..OFFSETS;
  segment_t : 0..SEGMENTS;
  output_t : enum { primary, mirror };
  completion_class_t : enum { accepted, stale, protocol_error };

  index_entry_t : record
    page : page_t;
    offset : offset_t;
  end;

  overflow_entry_t : record
    page : page_t;
    offset : offset_t;
    retry : boolean;
  end;

  tracker_entry_t : record
    page : page_t;
    offset : offset_t;
    acknowledged : array [output_t] of boolean;
  end;

  move_t : record
    offset : offset_t;
    stamp : segment_t;
  end;

  staged_t : record
    offset : offset_t;
    page : page_t;
    stamp : segment_t;
  end;

  stale_return_t : record
    offset : offset_t;
    corrupt : boolean;
  end;

var
  -- log and transport
  log : array [offset_t] of page_t;
  next_completion : array [output_t] of offset_or_none_t;
  stale_completions : array [output_t] of array [tracker_slot_t] of offset_t;
  stale_return : stale_return_t;
  resets_left : 0..CORE_RESETS;
  move_lists_left : 0..MOVE_LISTS;

  -- append unit and summary
  next_offset : offset_or_none_t;
  first_undelivered : segment_t;
  drop_report : offset_t;

  -- tracker
  tracker : array [tracker_slot_t] of tracker_entry_t;
  tracker_count : tracker_count_t;

  -- index
  ways : array [way_t] of index_entry_t;
  overflow : array [overflow_slot_t] of overflow_entry_t;
  overflow_count : overflow_count_t;
  horizon : segment_t;

  -- mover
  move_port : move_t;
  move_queue : move_t;
  move_request : move_t;
  move_staged : staged_t;

-- segments and offsets

function segment_of(offset : offset_or_none_t) : segment_t;
begin
  return offset / SEGMENT_SLOTS;
end;

function head_segment() : segment_t;
begin
  return segment_of(next_offset);
end;

function head_empty() : boolean;
begin
  return next_offset % SEGMENT_SLOTS = 0;
end;

function delivered(offset : offset_t) : boolean;
begin
  return segment_of(offset) < first_undelivered;
end;

-- abstract truth

function latest(page : page_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for offset : offset_t do
    if !isundefined(log[offset]) then
      if log[offset] = page then
        result := offset;
      end;
    end;
  end;
  return result;
end;

function latest_delivered(page : page_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for offset : offset_t do
    if !isundefined(log[offset]) then
      if log[offset] = page & delivered(offset) then
        result := offset;
      end;
    end;
  end;
  return result;
end;

function completed(offset : offset_t) : boolean;
begin
  return offset < next_completion[primary] & offset < next_completion[mirror];
end;

function sent_after(first : offset_or_none_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for offset : offset_t do
    if result = OFFSETS & offset >= first & offset < next_offset then
      if !isundefined(log[offset]) then
        result := offset;
      end;
    end;
  end;
  return result;
end;

function in_mover(offset : offset_t) : boolean;
begin
  return (!isundefined(move_port.offset) & move_port.offset = offset)
       | (!isundefined(move_queue.offset) & move_queue.offset = offset)
       | (!isundefined(move_request.offset) & move_request.offset = offset)
       | (!isundefined(move_staged.offset) & move_staged.offset = offset);
end;

-- lookups as the engine makes them

function tracker_newest(page : page_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for slot : tracker_slot_t do
    if slot < tracker_count then
      if tracker[slot].page = page then
        result := tracker[slot].offset;
      end;
    end;
  end;
  return result;
end;

function overflow_offset(page : page_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for slot : overflow_slot_t do
    if slot < overflow_count then
      if overflow[slot].page = page then
        result := overflow[slot].offset;
      end;
    end;
  end;
  return result;
end;

function index_offset(page : page_t) : offset_or_none_t;
var
  result : offset_or_none_t;
begin
  result := OFFSETS;
  for way : way_t do
    if !isundefined(ways[way].page) then
      if ways[way].page = page then
        result := ways[way].offset;
      end;
    end;
  end;
  return result;
end;

function logged_offset(page : page_t) : offset_or_none_t;
begin
  if overflow_offset(page) != OFFSETS then
    return overflow_offset(page);
  end;
  return index_offset(page);
end;

function holders(page : page_t) : 0..WAYS + OVERFLOW_ENTRIES;
var
  result : 0..WAYS + OVERFLOW_ENTRIES;
begin
  result := 0;
  for way : way_t do
    if !isundefined(ways[way].page) then
      if ways[way].page = page then
        result := result + 1;
      end;
    end;
  end;
  for slot : overflow_slot_t do
    if slot < overflow_count then
      if overflow[slot].page = page then
        result := result + 1;
      end;
    end;
  end;
  return result;
end;

function holds_other(page : page_t; offset : offset_t) : boolean;
begin
  return (tracker_newest(page) != OFFSETS & tracker_newest(page) != offset)
       | (overflow_offset(page) != OFFSETS & overflow_offset(page) != offset)
       | (index_offset(page) != OFFSETS & index_offset(page) != offset);
end;

function completion_class(output : output_t; offset : offset_t) : completion_class_t;
var
  oldest : offset_or_none_t;
begin
  if tracker_count = 0 then
    return stale;
  end;
  if offset < tracker[0].offset | offset > tracker[tracker_count - 1].offset then
    return stale;
  end;
  oldest := OFFSETS;
  for slot : tracker_slot_t do
    if slot < tracker_count & oldest = OFFSETS then
      if !tracker[slot].acknowledged[output] then
        oldest := tracker[slot].offset;
      end;
    end;
  end;
  if oldest = offset then
    return accepted;
  end;
  return protocol_error;
end;

function can_assign() : boolean;
begin
  return next_offset < OFFSETS
       & tracker_count < TRACKER_ENTRIES
       & overflow_count < OVERFLOW_ENTRIES
       & isundefined(drop_report)
       & (!head_empty() | head_segment() - first_undelivered <= 1);
end;

-- index updates

procedure evict_into(way : way_t; page : page_t; offset : offset_t);
begin
  if isundefined(horizon) then
    horizon := segment_of(ways[way].offset);
  elsif segment_of(ways[way].offset) > horizon then
    horizon := segment_of(ways[way].offset);
  end;
  ways[way].page := page;
  ways[way].offset := offset;
end;

function index_write(page : page_t; offset : offset_t) : boolean;
begin
  -- hit
  for way : way_t do
    if !isundefined(ways[way].page) then
      if ways[way].page = page then
        ways[way].offset := offset;
        return true;
      end;
    end;
  end;

  -- free way
  for way : way_t do
    if isundefined(ways[way].page) then
      ways[way].page := page;
      ways[way].offset := offset;
      return true;
    end;
  end;

  -- evictable way, lowest first
  for way : way_t do
    if segment_of(ways[way].offset) < first_undelivered then
      evict_into(way, page, offset);
      return true;
    end;
  end;

  return false;
end;

procedure overflow_put(page : page_t; offset : offset_t);
begin
  for slot : overflow_slot_t do
    if slot < overflow_count then
      if overflow[slot].page = page then
        overflow[slot].offset := offset;
        return;
      end;
    end;
  end;
  assert overflow_count < OVERFLOW_ENTRIES "overflow insert while full";
  overflow[overflow_count].page := page;
  overflow[overflow_count].offset := offset;
  overflow[overflow_count].retry := false;
  overflow_count := overflow_count + 1;
end;

procedure index_insert(page : page_t; offset : offset_t);
begin
  -- a page in the overflow list and not in the index takes its new offset there
  if !BUGGY_OVERFLOW_SHADOW & index_offset(page) = OFFSETS & overflow_offset(page) != OFFSETS then
    overflow_put(page, offset);
  elsif !index_write(page, offset) then
    overflow_put(page, offset);
  end;
end;

procedure overflow_remove(slot : overflow_slot_t);
begin
  for other : overflow_slot_t do
    if other >= slot & other + 1 < overflow_count then
      overflow[other] := overflow[other + 1];
    end;
  end;
  overflow_count := overflow_count - 1;
  undefine overflow[overflow_count];
end;

-- offset assignment

procedure append(page : page_t);
begin
  assert isundefined(log[next_offset]) "offset assigned twice";
  log[next_offset] := page;

  tracker[tracker_count].page := page;
  tracker[tracker_count].offset := next_offset;
  tracker[tracker_count].acknowledged[primary] := false;
  tracker[tracker_count].acknowledged[mirror] := false;
  tracker_count := tracker_count + 1;

  index_insert(page, next_offset);

  next_offset := next_offset + 1;
end;

-- tracker

procedure take_completion(output : output_t; offset : offset_t);
begin
  for slot : tracker_slot_t do
    if slot < tracker_count then
      if tracker[slot].offset = offset then
        tracker[slot].acknowledged[output] := true;
      end;
    end;
  end;

  -- free from the head while both replicas are in
  while tracker_count > 0 & tracker[0].acknowledged[primary] & tracker[0].acknowledged[mirror] do
    for slot : tracker_slot_t do
      if slot + 1 < tracker_count then
        tracker[slot] := tracker[slot + 1];
      end;
    end;
    tracker_count := tracker_count - 1;
    undefine tracker[tracker_count];
  end;
end;

-- a delivered record with a newer delivered one of its page can no longer be named
procedure forget_overtaken();
begin
  for offset : offset_t do
    if !isundefined(log[offset]) then
      if delivered(offset) & latest_delivered(log[offset]) != offset & !in_mover(offset) then
        undefine log[offset];
      end;
    end;
  end;
end;

startstate "core reset released"
begin
  undefine log;
  for output : output_t do
    next_completion[output] := 0;
  end;
  undefine stale_completions;
  undefine stale_return;
  resets_left := CORE_RESETS;
  move_lists_left := MOVE_LISTS;

  next_offset := 0;
  first_undelivered := 0;
  undefine drop_report;

  undefine tracker;
  tracker_count := 0;

  undefine ways;
  undefine overflow;
  overflow_count := 0;
  undefine horizon;

  undefine move_port;
  undefine move_queue;
  undefine move_request;
  undefine move_staged;
end;

-- host pages

ruleset page : page_t do
  rule "host page assigned"
    can_assign()
  ==>
  begin
    append(page);
  end;
end;

rule "head segment closed early"
  overflow_count = OVERFLOW_ENTRIES & !head_empty()
==>
begin
  next_offset := (head_segment() + 1) * SEGMENT_SLOTS;
end;

-- completions

ruleset output : output_t do
  rule "completion"
    sent_after(next_completion[output]) != OFFSETS
  ==>
  var
    offset : offset_t;
  begin
    offset := sent_after(next_completion[output]);
    next_completion[output] := offset + 1;
    assert completion_class(output, offset) = accepted "completion not taken as the oldest unacknowledged";
    take_completion(output, offset);
  end;

  rule "stale completion"
    !isundefined(stale_completions[output][0])
  ==>
  begin
    assert completion_class(output, stale_completions[output][0]) = stale "stale completion taken";
    for slot : tracker_slot_t do
      if slot + 1 < TRACKER_ENTRIES then
        if isundefined(stale_completions[output][slot + 1]) then
          undefine stale_completions[output][slot];
        else
          stale_completions[output][slot] := stale_completions[output][slot + 1];
        end;
      end;
    end;
    undefine stale_completions[output][TRACKER_ENTRIES - 1];
  end;
end;

-- summaries and drop reports

rule "summary delivered"
  first_undelivered < head_segment()
  & (tracker_count = 0 | segment_of(tracker[0].offset) != first_undelivered)
==>
begin
  for offset : offset_t do
    if !isundefined(log[offset]) & segment_of(offset) = first_undelivered then
      assert completed(offset) "summary sent before both completions";
    end;
  end;
  first_undelivered := first_undelivered + 1;
  forget_overtaken();
  for slot : overflow_slot_t do
    if slot < overflow_count & !BUGGY_NO_RETRY then
      overflow[slot].retry := true;
    end;
  end;
end;

rule "drop report delivered"
  !isundefined(drop_report)
==>
begin
  undefine drop_report;
end;

-- overflow retries, oldest first

ruleset slot : overflow_slot_t do
  rule "overflow retry"
    slot < overflow_count
    & overflow[slot].retry
    & !(exists older : overflow_slot_t do older < slot & overflow[older].retry end)
  ==>
  begin
    if index_write(overflow[slot].page, overflow[slot].offset) then
      overflow_remove(slot);
    else
      overflow[slot].retry := false;
    end;
  end;
end;

-- move lists

ruleset offset : offset_t do
  rule "move list presented"
    isundefined(move_port.offset)
    & move_lists_left > 0
    & !isundefined(log[offset])
    & delivered(offset)
    & latest_delivered(log[offset]) = offset
    & !in_mover(offset)
  ==>
  begin
    move_port.offset := offset;
    move_port.stamp := first_undelivered;
    move_lists_left := move_lists_left - 1;
  end;
end;

rule "move entry accepted"
  !isundefined(move_port.offset) & isundefined(move_queue.offset)
==>
begin
  move_queue.offset := move_port.offset;
  if BUGGY_ENTRY_STAMP then
    move_queue.stamp := first_undelivered;
  else
    move_queue.stamp := move_port.stamp;
  end;
  undefine move_port;
end;

rule "compaction request"
  !isundefined(move_queue.offset)
  & isundefined(move_request.offset)
  & isundefined(move_staged.offset)
==>
begin
  move_request := move_queue;
  undefine move_queue;
end;

rule "compaction return"
  !isundefined(move_request.offset)
==>
begin
  assert !isundefined(log[move_request.offset]) "return of an unlogged offset";
  move_staged.offset := move_request.offset;
  move_staged.page := log[move_request.offset];
  move_staged.stamp := move_request.stamp;
  undefine move_request;
end;

rule "stale compaction return"
  !isundefined(stale_return.offset)
==>
begin
  if !isundefined(move_request.offset) then
    if move_request.offset = stale_return.offset then
      -- same offset asked again after the reset, so the bytes are the same record
      if !stale_return.corrupt then
        move_staged.offset := move_request.offset;
        move_staged.page := log[move_request.offset];
        move_staged.stamp := move_request.stamp;
      end;
      undefine move_request;
    end;
  end;
  undefine stale_return;
  forget_overtaken();
end;

rule "moved record offset assignment"
  !isundefined(move_staged.offset) & can_assign()
==>
var
  page : page_t;
  offset : offset_t;
  stamp : segment_t;
begin
  page := move_staged.page;
  offset := move_staged.offset;
  stamp := move_staged.stamp;
  undefine move_staged;
  forget_overtaken();

  -- a newer write of the page may have been evicted
  if !BUGGY_NO_HORIZON & !isundefined(horizon) then
    if stamp <= horizon then
      drop_report := offset;
      return;
    end;
  end;

  if holds_other(page, offset) then
    assert latest(page) != offset "live record dropped as overtaken";
    return;
  end;

  assert latest(page) = offset "moved record re-appended over a newer one";
  append(page);
end;

-- core reset

ruleset corrupt : boolean do
  rule "core reset"
    resets_left > 0 & (!corrupt | !isundefined(move_request.offset))
  ==>
  var
    restart : segment_t;
    count : tracker_count_t;
  begin
    resets_left := resets_left - 1;

    -- replies that the transport still owes
    for output : output_t do
      count := 0;
      for offset : offset_t do
        if offset >= next_completion[output] & offset < next_offset & !isundefined(log[offset]) then
          assert count < TRACKER_ENTRIES "more records in flight than tracker entries";
          stale_completions[output][count] := offset;
          count := count + 1;
        end;
      end;
    end;
    if !isundefined(move_request.offset) then
      stale_return.offset := move_request.offset;
      stale_return.corrupt := corrupt;
    end;

    -- records of undelivered segments are lost to the host
    for offset : offset_t do
      if !delivered(offset) then
        undefine log[offset];
      end;
    end;

    -- software restarts in a segment that no record has used
    if head_empty() | BUGGY_RESTART_IN_USED_SEGMENT then
      restart := head_segment();
    else
      restart := head_segment() + 1;
    end;
    next_offset := restart * SEGMENT_SLOTS;
    first_undelivered := restart;
    for output : output_t do
      next_completion[output] := next_offset;
    end;
    undefine drop_report;

    undefine tracker;
    tracker_count := 0;
    undefine ways;
    undefine overflow;
    overflow_count := 0;
    undefine horizon;

    undefine move_port;
    undefine move_queue;
    undefine move_request;
    undefine move_staged;
    forget_overtaken();
  end;
end;

-- ownership of offsets

invariant "one latest offset per page"
  forall page : page_t do
    holders(page) <= 1 & (logged_offset(page) = OFFSETS | logged_offset(page) = latest(page))
  end;

invariant "undelivered latest record is held"
  forall page : page_t do
    latest(page) = OFFSETS | delivered(latest(page)) | logged_offset(page) = latest(page)
  end;

invariant "tracker holds exactly the records in flight"
  forall offset : offset_t do
    (!isundefined(log[offset]) & !completed(offset))
    = (exists slot : tracker_slot_t do slot < tracker_count & tracker[slot].offset = offset end)
  end
  & forall slot : tracker_slot_t do
    slot >= tracker_count
    | (log[tracker[slot].offset] = tracker[slot].page
       & (slot = 0 | tracker[slot - 1].offset < tracker[slot].offset)
       & tracker[slot].acknowledged[primary] = (tracker[slot].offset < next_completion[primary])
       & tracker[slot].acknowledged[mirror] = (tracker[slot].offset < next_completion[mirror]))
  end;

-- read check, answered at one instant

function read_check_correct(page : page_t) : boolean;
var
  truth : offset_or_none_t;
begin
  truth := latest(page);
  if tracker_newest(page) != OFFSETS then
    return truth = tracker_newest(page);
  end;
  if truth != OFFSETS then
    if !completed(truth) then
      return false;
    end;
  end;
  if logged_offset(page) != OFFSETS then
    return logged_offset(page) = truth;
  end;
  return truth = OFFSETS | delivered(truth);
end;

invariant "read check answer"
  forall page : page_t do
    read_check_correct(page)
  end;

-- deadlock

liveness "engine drains"
  tracker_count = 0
  & first_undelivered = head_segment()
  & isundefined(stale_completions[primary][0])
  & isundefined(stale_completions[mirror][0])
  & isundefined(stale_return.offset)
  & isundefined(drop_report)
  & !(exists slot : overflow_slot_t do slot < overflow_count & overflow[slot].retry end)
  & (next_offset = OFFSETS
     | (isundefined(move_port.offset) & isundefined(move_queue.offset)
        & isundefined(move_request.offset) & isundefined(move_staged.offset)));
