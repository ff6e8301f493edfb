const
  WAYS : 2;
  TRACKER_ENTRIES : 2;
  OVERFLOW_ENTRIES : 2;
  OVERFLOW_REMOVAL_LAG : 1;
  RECORDS : 3;
  OFFSET_WRITE_STAGE : 4;
  RETRY_WRITE_STAGE : 3;
  RETRY_AGE : 8;
  READ_WAIT_LIMIT : 4;

  MASK_ALLOCATED_SLOTS : true;

  -- known-bad variants, each false in the checked design
  BUGGY_MASK_FREED_SLOTS : false;
  BUGGY_INTERLEAVED_RMW : false;
  BUGGY_MASK_OVERFLOW_REMOVAL : false;
  BUGGY_OVERFLOW_FIRST : false;
  BUGGY_NO_RETRY : false;

type
  -- the even page and the odd page share one index word, other pages only fill ways
  page_t : enum { even_page, odd_page, other_page };
  half_t : 0..1;
  way_t : 0..WAYS - 1;
  slot_t : 0..TRACKER_ENTRIES - 1;
  slot_count_t : 0..TRACKER_ENTRIES;
  overflow_slot_t : 0..OVERFLOW_ENTRIES - 1;
  overflow_count_t : 0..OVERFLOW_ENTRIES;
  -- offset 0 is the segment of the entries found in the index at the start
  offset_t : 0..RECORDS;
  offset_bound_t : 0..RECORDS + 1;
  output_t : enum { primary, mirror };
  owner_t : enum { no_owner, assignment_owner, retry_owner };
  read_input_t : enum { no_read, read_demand, read_even, read_odd };
  request_input_t : enum { no_request, request_even, request_odd };

  entry_t : record
    page : page_t;
    offset : offset_t;
  end;

  overflow_entry_t : record
    page : page_t;
    offset : offset_t;
    retry : boolean;
  end;

  word_t : array [half_t] of entry_t;
  words_t : array [way_t] of word_t;
  grant_t : enum { no_grant, assignment_grant, check_grant, retry_grant };

  tracker_entry_t : record
    page : page_t;
    offset : offset_t;
    acknowledged : array [output_t] of boolean;
  end;

  -- a planned index write: the way, and the whole word to write back
  write_plan_t : record
    to_index : boolean;
    way : way_t;
    half : half_t;
    word : word_t;
  end;

var
  -- memories and flops of the lookup cluster
  index : array [way_t] of word_t;
  tracker : array [slot_t] of tracker_entry_t;
  tracker_head : slot_t;
  tracker_count : slot_count_t;
  overflow : array [overflow_slot_t] of overflow_entry_t;
  overflow_count : overflow_count_t;
  owner : owner_t;

  -- offset assignment
  assign_page : page_t;
  assign_stage : 0..OFFSET_WRITE_STAGE;
  assign_plan : write_plan_t;

  -- overflow retry
  retry_stage : 0..RETRY_WRITE_STAGE;
  retry_active : boolean;
  retry_slot : overflow_slot_t;
  retry_wait : 0..RETRY_AGE;
  retry_plan : write_plan_t;
  removal_pending : boolean;

  -- one read check followed through its stages
  check_page : page_t;
  check_stage : 0..4;
  check_wait : 0..READ_WAIT_LIMIT + 1;
  check_match : array [slot_t] of offset_t;
  check_mask : array [slot_t] of boolean;
  check_selected : slot_t;
  check_tracker_offset : offset_t;
  check_overflow_offset : offset_t;
  check_index_offset : offset_t;
  check_truth_latest : offset_t;
  check_truth_pending : boolean;
  check_truth_delivered : boolean;

  -- log, transport and summary
  log : array [offset_t] of page_t;
  next_offset : offset_bound_t;
  next_completion : array [output_t] of offset_bound_t;
  first_undelivered : offset_bound_t;

function half_of(page : page_t) : half_t;
begin
  return page = odd_page ? 1 : 0;
end;

-- abstract truth

function latest(page : page_t) : offset_bound_t;
var
  result : offset_bound_t;
begin
  result := RECORDS + 1;
  for offset : offset_t do
    if !isundefined(log[offset]) then
      if log[offset] = page then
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

function index_holds(page : page_t) : offset_bound_t;
var
  result : offset_bound_t;
begin
  result := RECORDS + 1;
  for way : way_t do
    if !isundefined(index[way][half_of(page)].page) then
      if index[way][half_of(page)].page = page then
        result := index[way][half_of(page)].offset;
      end;
    end;
  end;
  return result;
end;

function overflow_holds(page : page_t) : offset_bound_t;
var
  result : offset_bound_t;
begin
  result := RECORDS + 1;
  for slot : overflow_slot_t do
    if slot < overflow_count then
      if overflow[slot].page = page then
        result := overflow[slot].offset;
      end;
    end;
  end;
  return result;
end;

function retry_waiting() : boolean;
begin
  return exists slot : overflow_slot_t do slot < overflow_count & overflow[slot].retry end;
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

-- insert decision from the word read at the key edge

function plan_insert(page : page_t; offset : offset_t; words : words_t; overflow_match : boolean) : write_plan_t;
var
  plan : write_plan_t;
  half : half_t;
begin
  half := half_of(page);
  plan.to_index := false;
  plan.half := half;
  undefine plan.word;

  if BUGGY_OVERFLOW_FIRST & overflow_match then
    return plan;
  end;

  -- hit
  for way : way_t do
    if !plan.to_index & !isundefined(words[way][half].page) then
      if words[way][half].page = page then
        plan.to_index := true;
        plan.way := way;
      end;
    end;
  end;

  -- a page in the overflow list and not in the index takes its new offset there
  if !plan.to_index & overflow_match then
    return plan;
  end;

  -- free way
  for way : way_t do
    if !plan.to_index & isundefined(words[way][half].page) then
      plan.to_index := true;
      plan.way := way;
    end;
  end;

  -- evictable way, lowest first
  for way : way_t do
    if !plan.to_index then
      if words[way][half].offset < first_undelivered then
        plan.to_index := true;
        plan.way := way;
      end;
    end;
  end;

  if plan.to_index then
    plan.word := words[plan.way];
    plan.word[half].page := page;
    plan.word[half].offset := offset;
  end;
  return plan;
end;

procedure write_word(plan : write_plan_t);
var
  other : half_t;
begin
  other := 1 - plan.half;
  if isundefined(index[plan.way][other].page) then
    assert isundefined(plan.word[other].page) "write back restores an erased entry";
  else
    assert !isundefined(plan.word[other].page) "write back erases the other half";
    assert plan.word[other].page = index[plan.way][other].page
         & plan.word[other].offset = index[plan.way][other].offset "write back changes the other half";
  end;
  index[plan.way] := plan.word;
end;

ruleset even_filled : 0..WAYS; odd_filled : 0..WAYS do
  startstate "core reset released"
  begin
    -- ways already taken by other pages of an undelivered segment
    undefine index;
    for way : way_t do
      if way < even_filled then
        index[way][0].page := other_page;
        index[way][0].offset := 0;
      end;
      if way < odd_filled then
        index[way][1].page := other_page;
        index[way][1].offset := 0;
      end;
    end;
    undefine tracker;
    tracker_head := 0;
    tracker_count := 0;
    undefine overflow;
    overflow_count := 0;
    owner := no_owner;

    undefine assign_page;
    assign_stage := 0;
    undefine assign_plan;

    retry_stage := 0;
    retry_active := false;
    undefine retry_slot;
    retry_wait := 0;
    undefine retry_plan;
    removal_pending := false;

    undefine check_page;
    check_stage := 0;
    check_wait := 0;
    undefine check_match;
    undefine check_mask;
    undefine check_selected;
    undefine check_tracker_offset;
    undefine check_overflow_offset;
    undefine check_index_offset;
    undefine check_truth_latest;
    undefine check_truth_pending;
    undefine check_truth_delivered;

    undefine log;
    next_offset := 1;
    for output : output_t do
      next_completion[output] := 1;
    end;
    first_undelivered := 0;
  end;
end;

-- one clock cycle

ruleset request : request_input_t; read : read_input_t;
        primary_completion : boolean; mirror_completion : boolean; delivery : boolean do
  rule "cycle"
    (request = no_request | (isundefined(assign_page) & next_offset <= RECORDS
                             & tracker_count < TRACKER_ENTRIES & overflow_count < OVERFLOW_ENTRIES))
    & (read = no_read | read = read_demand | isundefined(check_page))
    & (!primary_completion | next_completion[primary] < next_offset)
    & (!mirror_completion | next_completion[mirror] < next_offset)
    & (!delivery | first_undelivered < next_offset)
  ==>
  var
    assign_read : boolean;
    assign_write : boolean;
    retry_read : boolean;
    retry_write : boolean;
    read_wants : boolean;
    grant : grant_t;
    deliverable : boolean;
    allocated : slot_count_t;
    freed : slot_count_t;
    slot : slot_t;
    offset : offset_t;
    tracker_hit : boolean;
    words : words_t;
  begin
    -- requests for the search slot
    assign_read := !isundefined(assign_page) & assign_stage = 0
                 & (owner = no_owner | BUGGY_INTERLEAVED_RMW);
    assign_write := !isundefined(assign_page) & assign_stage = OFFSET_WRITE_STAGE;
    retry_read := retry_waiting() & !retry_active & !removal_pending
                & (owner = no_owner | BUGGY_INTERLEAVED_RMW);
    retry_write := retry_active & retry_stage = RETRY_WRITE_STAGE;
    read_wants := (!isundefined(check_page) & check_stage = 0) | read = read_demand;

    -- an insert's write first, then offset assignment, aged retries, read checks and retries
    grant := no_grant;
    if assign_write then
      grant := assignment_grant;
    elsif retry_write then
      grant := retry_grant;
    elsif assign_read then
      grant := assignment_grant;
    elsif retry_read & retry_wait = RETRY_AGE then
      grant := retry_grant;
    elsif read_wants then
      grant := check_grant;
    elsif retry_read then
      grant := retry_grant;
    end;

    for way : way_t do
      words[way] := index[way];
    end;
    allocated := TRACKER_ENTRIES;
    freed := TRACKER_ENTRIES;
    deliverable := tracker_count = 0;
    if tracker_count > 0 then
      deliverable := tracker[tracker_head].offset != first_undelivered;
    end;

    -- read check stages, in order from the last
    if check_stage = 3 then
      if !isundefined(check_tracker_offset) then
        assert check_truth_pending & check_tracker_offset = check_truth_latest
          "answer pending differs from the key edge";
      elsif !isundefined(check_overflow_offset) | !isundefined(check_index_offset) then
        if !isundefined(check_overflow_offset) then
          offset := check_overflow_offset;
        else
          offset := check_index_offset;
        end;
        assert !isundefined(check_truth_latest) "answer logged for a page never written";
        assert !check_truth_pending & offset = check_truth_latest
          "answer logged differs from the key edge";
      else
        assert isundefined(check_truth_latest) | check_truth_delivered
          "answer not indexed differs from the key edge";
      end;
      undefine check_page;
      check_stage := 0;
      undefine check_match;
      undefine check_mask;
      undefine check_selected;
      undefine check_tracker_offset;
      undefine check_overflow_offset;
      undefine check_index_offset;
      undefine check_truth_latest;
      undefine check_truth_pending;
      undefine check_truth_delivered;
    elsif check_stage = 2 then
      if !isundefined(check_selected) then
        -- a freed slot keeps its offset until it is allocated again
        if !check_mask[check_selected] then
          if isundefined(tracker[check_selected].offset) then
            check_tracker_offset := check_match[check_selected];
          else
            check_tracker_offset := tracker[check_selected].offset;
          end;
        end;
      end;
      undefine check_selected;
      undefine check_match;
      undefine check_mask;
      check_stage := 3;
    elsif check_stage = 1 then
      -- newest unmasked match, from the tail back
      for age : slot_t do
        slot := (tracker_head + tracker_count + TRACKER_ENTRIES - 1 - age) % TRACKER_ENTRIES;
        if isundefined(check_selected) & !isundefined(check_match[slot]) & !check_mask[slot] then
          check_selected := slot;
        end;
      end;
      check_stage := 2;
    end;

    -- key edge of a lookup
    if !isundefined(check_page) & check_stage = 0 & grant != check_grant then
      check_wait := check_wait + 1;
    end;
    if grant = check_grant & !isundefined(check_page) & check_stage = 0 then
      check_wait := 0;
      for age : slot_t do
        slot := (tracker_head + age) % TRACKER_ENTRIES;
        if age < tracker_count then
          if tracker[slot].page = check_page then
            check_match[slot] := tracker[slot].offset;
          end;
        end;
        check_mask[slot] := false;
      end;
      if overflow_holds(check_page) <= RECORDS then
        check_overflow_offset := overflow_holds(check_page);
      end;
      if index_holds(check_page) <= RECORDS then
        check_index_offset := index_holds(check_page);
      end;
      if latest(check_page) <= RECORDS then
        check_truth_latest := latest(check_page);
        check_truth_pending := !completed(check_truth_latest);
        check_truth_delivered := check_truth_latest < first_undelivered;
      end;
      check_stage := 1;
    end;

    -- offset assignment
    if grant = assignment_grant & assign_read then
      assign_plan := plan_insert(assign_page, next_offset, words, overflow_holds(assign_page) <= RECORDS);
      assign_stage := 1;
      owner := assignment_owner;
    elsif grant = assignment_grant & assign_write then
      if assign_plan.to_index then
        write_word(assign_plan);
      elsif overflow_holds(assign_page) <= RECORDS then
        for slot : overflow_slot_t do
          if slot < overflow_count then
            if overflow[slot].page = assign_page then
              overflow[slot].offset := next_offset;
            end;
          end;
        end;
      else
        assert overflow_count < OVERFLOW_ENTRIES "overflow insert while full";
        overflow[overflow_count].page := assign_page;
        overflow[overflow_count].offset := next_offset;
        overflow[overflow_count].retry := false;
        overflow_count := overflow_count + 1;
      end;
      allocated := (tracker_head + tracker_count) % TRACKER_ENTRIES;
      tracker[allocated].page := assign_page;
      tracker[allocated].offset := next_offset;
      tracker[allocated].acknowledged[primary] := false;
      tracker[allocated].acknowledged[mirror] := false;
      tracker_count := tracker_count + 1;
      log[next_offset] := assign_page;
      next_offset := next_offset + 1;
      undefine assign_page;
      assign_stage := 0;
      undefine assign_plan;
      if owner = assignment_owner then
        owner := no_owner;
      end;
    elsif !isundefined(assign_page) & assign_stage > 0 & assign_stage < OFFSET_WRITE_STAGE then
      assign_stage := assign_stage + 1;
    end;

    -- overflow retry
    if removal_pending then
      overflow_remove(retry_slot);
      undefine retry_slot;
      removal_pending := false;
    end;
    if grant = retry_grant & retry_read then
      retry_wait := 0;
      for slot : overflow_slot_t do
        if isundefined(retry_slot) & slot < overflow_count then
          if overflow[slot].retry then
            retry_slot := slot;
          end;
        end;
      end;
      overflow[retry_slot].retry := false;
      retry_plan := plan_insert(overflow[retry_slot].page, overflow[retry_slot].offset, words, false);
      if retry_plan.to_index then
        retry_active := true;
        retry_stage := 1;
        owner := retry_owner;
      else
        undefine retry_plan;
        undefine retry_slot;
      end;
    elsif grant = retry_grant & retry_write then
      retry_wait := 0;
      write_word(retry_plan);
      retry_active := false;
      retry_stage := 0;
      undefine retry_plan;
      if OVERFLOW_REMOVAL_LAG = 0 then
        overflow_remove(retry_slot);
        undefine retry_slot;
      else
        removal_pending := true;
      end;
      if owner = retry_owner then
        owner := no_owner;
      end;
    else
      if retry_read & retry_wait < RETRY_AGE then
        retry_wait := retry_wait + 1;
      end;
      if retry_active & retry_stage < RETRY_WRITE_STAGE then
        retry_stage := retry_stage + 1;
      end;
    end;

    -- completions, freed from the head when both are in
    for output : output_t do
      if (output = primary & primary_completion) | (output = mirror & mirror_completion) then
        offset := next_completion[output];
        next_completion[output] := offset + 1;
        tracker_hit := false;
        for age : slot_t do
          slot := (tracker_head + age) % TRACKER_ENTRIES;
          if age < tracker_count & !tracker_hit then
            if !tracker[slot].acknowledged[output] then
              assert tracker[slot].offset = offset "completion is not the oldest unacknowledged";
              tracker[slot].acknowledged[output] := true;
              tracker_hit := true;
            end;
          end;
        end;
        assert tracker_hit "completion for no record in flight";
      end;
    end;
    if tracker_count > 0 then
      if tracker[tracker_head].acknowledged[primary] & tracker[tracker_head].acknowledged[mirror] then
        freed := tracker_head;
        undefine tracker[tracker_head];
        tracker_head := (tracker_head + 1) % TRACKER_ENTRIES;
        tracker_count := tracker_count - 1;
      end;
    end;

    -- summary delivery
    if delivery & deliverable then
      if first_undelivered > 0 then
        assert completed(first_undelivered) "summary before both completions";
      end;
      first_undelivered := first_undelivered + 1;
      for slot : overflow_slot_t do
        if slot < overflow_count & !BUGGY_NO_RETRY then
          if isundefined(retry_slot) then
            overflow[slot].retry := true;
          elsif slot != retry_slot then
            overflow[slot].retry := true;
          end;
        end;
      end;
    end;

    -- slots that changed after the key edge
    if check_stage = 1 | check_stage = 2 then
      if allocated < TRACKER_ENTRIES & MASK_ALLOCATED_SLOTS then
        check_mask[allocated] := true;
      end;
      if freed < TRACKER_ENTRIES & BUGGY_MASK_FREED_SLOTS then
        check_mask[freed] := true;
      end;
    end;

    -- overflow matches are held as they stood at the key edge
    if BUGGY_MASK_OVERFLOW_REMOVAL & (check_stage = 1 | check_stage = 2) then
      if overflow_holds(check_page) > RECORDS then
        undefine check_overflow_offset;
      end;
    end;

    -- new requests
    if request = request_even then
      assign_page := even_page;
    elsif request = request_odd then
      assign_page := odd_page;
    end;
    if read = read_even then
      check_page := even_page;
    elsif read = read_odd then
      check_page := odd_page;
    end;
  end;
end;

-- ownership and word integrity

invariant "held offsets are the latest"
  forall page : page_t do
    page = other_page
    | ((index_holds(page) > RECORDS | index_holds(page) = latest(page))
       & (overflow_holds(page) > RECORDS | overflow_holds(page) = latest(page)))
  end;

invariant "undelivered latest record is held"
  forall page : page_t do
    page = other_page
    | latest(page) > RECORDS
    | latest(page) < first_undelivered
    | index_holds(page) = latest(page)
    | overflow_holds(page) = latest(page)
  end;

invariant "one entry per page and set"
  forall page : page_t do
    page = other_page
    | !(exists way : way_t do exists other : way_t do
          way < other
          & !isundefined(index[way][half_of(page)].page) & !isundefined(index[other][half_of(page)].page)
          & index[way][half_of(page)].page = page & index[other][half_of(page)].page = page
        end end)
  end;

invariant "read check waits for the search slot at most the stated cycles"
  check_wait <= READ_WAIT_LIMIT;

-- deadlock

liveness "lookups drain"
  isundefined(assign_page)
  & isundefined(check_page)
  & tracker_count = 0
  & first_undelivered = next_offset
  & overflow_count = 0
  & !retry_active & !removal_pending;
