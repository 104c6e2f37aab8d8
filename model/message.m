-- Mailbox message protocol

const
  SENDERS : 2;
  QUEUES : 2;
  MAIN_SLOTS : 2;
  OVERFLOW_ENTRIES : 1;
  LIMIT : 2;
  LINK_DEPTH : 1;
  REQUEST_DEPTH : 2;
  RESPONSE_DEPTH : 1;
  TAGS : 2;

  -- Software task checked in this run: 1 uncorrectable words and credit
  -- release, 2 flush, 3 lowering and raising the limit.
  TASK : 1;

  -- Set by the faults target to 1 (a message is admitted to the main store past
  -- undrained overflow entries) or 2 (a lowered limit applies at once).
  FAULT : 0;

type
  sender_t : scalarset(SENDERS);
  queue_t : scalarset(QUEUES);
  slot_t : 0..MAIN_SLOTS-1;
  used_t : 0..MAIN_SLOTS;
  entry_t : 0..OVERFLOW_ENTRIES-1;
  undrained_t : 0..OVERFLOW_ENTRIES;
  tag_t : 0..TAGS-1;
  count_t : 0..LIMIT;
  limit_t : 1..LIMIT;
  link_index_t : 0..LINK_DEPTH-1;
  link_count_t : 0..LINK_DEPTH;
  request_index_t : 0..REQUEST_DEPTH-1;
  request_count_t : 0..REQUEST_DEPTH;
  response_index_t : 0..RESPONSE_DEPTH-1;
  response_count_t : 0..RESPONSE_DEPTH;

  message_t : record
    sender : sender_t;
    tag : tag_t;
  end;

  link_entry_t : record
    queue : queue_t;
    message : message_t;
  end;

  slot_state_t : enum { FREE, FULL, RESERVED };

  slot_entry_t : record
    state : slot_state_t;
    message : message_t;
  end;

  request_t : record
    drain : boolean;
    queue : queue_t;
    entry : entry_t;
    message : message_t;
  end;

  response_t : record
    queue : queue_t;
    message : message_t;
  end;

var
  -- ingress links, one per sender
  link : array [sender_t] of array [link_index_t] of link_entry_t;
  link_count : array [sender_t] of link_count_t;

  -- main store
  main : array [queue_t] of array [slot_t] of slot_entry_t;
  used : array [queue_t] of used_t;

  -- overflow pointers kept in the slice
  undrained : array [queue_t] of undrained_t;
  spill_pointer : array [queue_t] of entry_t;
  drain_pointer : array [queue_t] of entry_t;

  -- overflow store and its ordered channels
  store : array [queue_t] of array [entry_t] of message_t;
  requests : array [request_index_t] of request_t;
  request_count : request_count_t;
  responses : array [response_index_t] of response_t;
  response_count : response_count_t;

  -- queue registers
  count : array [queue_t] of array [sender_t] of count_t;
  active : array [queue_t] of limit_t;
  requested : array [queue_t] of limit_t;
  pending : array [queue_t] of boolean;
  flushing : array [queue_t] of boolean;

  -- software and senders
  stopped : array [queue_t] of boolean;
  budget : array [queue_t] of limit_t;
  balance : array [sender_t] of array [queue_t] of count_t;

  -- reference state
  expected_tag : array [sender_t] of array [queue_t] of tag_t;
  held : array [queue_t] of array [sender_t] of count_t;
  leaked : array [queue_t] of array [sender_t] of count_t;

-- Functions

function occupancy(q : queue_t) : 0..MAIN_SLOTS+OVERFLOW_ENTRIES;
begin
  return used[q] + undrained[q];
end;

function on_link(s : sender_t; q : queue_t) : 0..LINK_DEPTH;
var n : 0..LINK_DEPTH;
begin
  n := 0;
  for i : link_index_t do
    if i < link_count[s] & link[s][i].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function leak_present() : boolean;
begin
  return exists q : queue_t do exists s : sender_t do leaked[q][s] > 0 end end;
end;

function software_idle() : boolean;
begin
  return forall q : queue_t do !flushing[q] & !stopped[q] end;
end;

function counters_zero(q : queue_t) : boolean;
begin
  return forall s : sender_t do count[q][s] = 0 end;
end;

function needs_spill(q : queue_t) : boolean;
begin
  if FAULT = 1 then
    return used[q] = MAIN_SLOTS;
  end;
  return used[q] = MAIN_SLOTS | undrained[q] > 0;
end;

function admission_held(s : sender_t) : boolean;
var q : queue_t;
begin
  q := link[s][0].queue;
  if flushing[q] then
    return true;
  end;
  if needs_spill(q) then
    return undrained[q] = OVERFLOW_ENTRIES | request_count = REQUEST_DEPTH;
  end;
  return false;
end;

procedure settle_limit(q : queue_t);
begin
  if pending[q] & counters_zero(q) then
    active[q] := requested[q];
    pending[q] := false;
  end;
end;

procedure push_request(r : request_t);
begin
  assert request_count < REQUEST_DEPTH "request channel overrun";
  requests[request_count] := r;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i : request_index_t do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_link(s : sender_t);
begin
  for i : link_index_t do
    if i + 1 < link_count[s] then
      link[s][i] := link[s][i + 1];
    end;
  end;
  link_count[s] := link_count[s] - 1;
  undefine link[s][link_count[s]];
end;

procedure finish_flush(q : queue_t);
begin
  if flushing[q] & occupancy(q) = 0 then
    flushing[q] := false;
  end;
end;

-- Return one credit to a sender
procedure return_credit(s : sender_t; q : queue_t);
begin
  if balance[s][q] = budget[q] then
    error "credit returned beyond the sender's allowance";
  end;
  balance[s][q] := balance[s][q] + 1;
end;

-- Take the head word of a queue, for an external or a flush pop
procedure deliver(q : queue_t; bad : boolean);
var m : message_t;
begin
  m := main[q][0].message;
  if m.tag != expected_tag[m.sender][q] then
    error "message popped out of order, twice or after a lost one";
  end;
  expected_tag[m.sender][q] := (expected_tag[m.sender][q] + 1) % TAGS;
  held[q][m.sender] := held[q][m.sender] - 1;

  -- Return the credit of a good word only
  if bad then
    leaked[q][m.sender] := leaked[q][m.sender] + 1;
  else
    assert count[q][m.sender] > 0 "credit counter underflow";
    count[q][m.sender] := count[q][m.sender] - 1;
    return_credit(m.sender, q);
  end;

  -- Shift the store so that slot 0 is always the head
  for i : slot_t do
    if i + 1 < used[q] then
      main[q][i] := main[q][i + 1];
    end;
  end;
  used[q] := used[q] - 1;
  main[q][used[q]].state := FREE;
  undefine main[q][used[q]].message;

  -- Rewind the tags of an idle pair to merge equivalent states
  if held[q][m.sender] = 0 & on_link(m.sender, q) = 0 then
    expected_tag[m.sender][q] := 0;
  end;

  settle_limit(q);
  finish_flush(q);
end;

-- Senders

ruleset s : sender_t; q : queue_t do
  rule "send"
    balance[s][q] > 0 & !stopped[q] & link_count[s] < LINK_DEPTH
  ==>
  begin
    link[s][link_count[s]].queue := q;
    link[s][link_count[s]].message.sender := s;
    link[s][link_count[s]].message.tag :=
      (expected_tag[s][q] + held[q][s] + on_link(s, q)) % TAGS;
    link_count[s] := link_count[s] + 1;
    balance[s][q] := balance[s][q] - 1;
  end;
end;

-- Admission

ruleset s : sender_t do
  rule "admit"
    link_count[s] > 0 & !admission_held(s)
  ==>
  var q : queue_t;
      m : message_t;
      r : request_t;
  begin
    q := link[s][0].queue;
    m := link[s][0].message;
    if count[q][s] >= active[q] then
      error "a sender within its credit was discarded";
    end;

    -- Spill or store
    if needs_spill(q) then
      r.drain := false;
      r.queue := q;
      r.entry := spill_pointer[q];
      r.message := m;
      push_request(r);
      spill_pointer[q] := (spill_pointer[q] + 1) % OVERFLOW_ENTRIES;
      undrained[q] := undrained[q] + 1;
    else
      main[q][used[q]].state := FULL;
      main[q][used[q]].message := m;
      used[q] := used[q] + 1;
    end;

    count[q][s] := count[q][s] + 1;
    held[q][s] := held[q][s] + 1;
    pop_link(s);
  end;
end;

-- Overflow drain

ruleset q : queue_t do
  rule "request drain"
    undrained[q] > 0 & used[q] < MAIN_SLOTS & request_count < REQUEST_DEPTH
  ==>
  var r : request_t;
  begin
    -- Free the entry now and reserve the next main slot for its word
    r.drain := true;
    r.queue := q;
    r.entry := drain_pointer[q];
    undefine r.message;
    push_request(r);
    main[q][used[q]].state := RESERVED;
    used[q] := used[q] + 1;
    drain_pointer[q] := (drain_pointer[q] + 1) % OVERFLOW_ENTRIES;
    undrained[q] := undrained[q] - 1;
  end;
end;

rule "serve overflow request"
  request_count > 0 & (requests[0].drain -> response_count < RESPONSE_DEPTH)
==>
var q : queue_t;
    e : entry_t;
begin
  q := requests[0].queue;
  e := requests[0].entry;
  if requests[0].drain then
    if isundefined(store[q][e].tag) then
      error "drain read an overflow entry that holds no word";
    end;
    responses[response_count].queue := q;
    responses[response_count].message := store[q][e];
    response_count := response_count + 1;
    undefine store[q][e];
  else
    if !isundefined(store[q][e].tag) then
      error "spill overwrote a word that was not drained";
    end;
    store[q][e] := requests[0].message;
  end;
  pop_request();
end;

rule "take drained word"
  response_count > 0
==>
var q : queue_t;
    found : boolean;
begin
  -- Fill the oldest reserved slot, as the echoed slot number does
  q := responses[0].queue;
  found := false;
  for i : slot_t do
    if !found & i < used[q] & main[q][i].state = RESERVED then
      main[q][i].state := FULL;
      main[q][i].message := responses[0].message;
      found := true;
    end;
  end;
  if !found then
    error "drained word for a queue with no reserved slot";
  end;

  for k : response_index_t do
    if k + 1 < response_count then
      responses[k] := responses[k + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- Pops

-- A word is found uncorrectable only when it is popped. Where it was
-- corrupted does not matter to the protocol, and at most one leaked credit
-- is outstanding at a time.
ruleset q : queue_t; bad : boolean do
  rule "pop"
    !flushing[q] & used[q] > 0 & main[q][0].state = FULL
    & (bad -> TASK = 1 & !leak_present())
  ==>
  begin
    deliver(q, bad);
  end;
end;

ruleset q : queue_t do
  rule "flush pop"
    flushing[q] & used[q] > 0 & main[q][0].state = FULL
  ==>
  begin
    deliver(q, false);
  end;
end;

-- Software, one maintenance task at a time

ruleset q : queue_t do
  rule "start flush"
    TASK = 2 & software_idle() & occupancy(q) > 0
  ==>
  begin
    flushing[q] := true;
  end;

  rule "stop senders"
    TASK != 2 & software_idle()
  ==>
  begin
    stopped[q] := true;
  end;

  -- Write a lowered limit only after every message already sent to the
  -- queue is admitted. The counters cannot see a message still on a link, so
  -- one that arrives after they reach zero is discarded.
  rule "lower limit"
    TASK = 3 & stopped[q] & requested[q] = LIMIT & active[q] = LIMIT
    & forall s : sender_t do on_link(s, q) = 0 end
  ==>
  begin
    requested[q] := 1;
    if FAULT = 2 | counters_zero(q) then
      active[q] := 1;
    else
      pending[q] := true;
    end;
  end;

  rule "raise limit"
    TASK = 3 & requested[q] < LIMIT & (software_idle() | stopped[q])
  ==>
  begin
    requested[q] := LIMIT;
    active[q] := LIMIT;
    pending[q] := false;
    for s : sender_t do
      balance[s][q] := balance[s][q] + LIMIT - budget[q];
    end;
    budget[q] := LIMIT;
  end;

  rule "restart senders"
    stopped[q] & !pending[q] & counters_zero(q)
    & forall s : sender_t do balance[s][q] = budget[q] end
  ==>
  begin
    budget[q] := active[q];
    for s : sender_t do
      balance[s][q] := active[q];
    end;
    stopped[q] := false;
  end;
end;

-- Software releases a leaked credit only while the queue's senders are
-- stopped and the queue is empty. Under traffic a count read as nonzero can
-- belong to a message that arrives between two register reads.
ruleset s : sender_t; q : queue_t do
  rule "release credit"
    stopped[q] & occupancy(q) = 0 & count[q][s] > 0
  ==>
  begin
    assert leaked[q][s] > 0 "release of a credit that a stored message holds";
    leaked[q][s] := leaked[q][s] - 1;
    count[q][s] := count[q][s] - 1;
    return_credit(s, q);
    settle_limit(q);
  end;
end;

startstate "reset"
begin
  for s : sender_t do
    undefine link[s];
    link_count[s] := 0;
    for q : queue_t do
      balance[s][q] := LIMIT;
      expected_tag[s][q] := 0;
    end;
  end;

  for q : queue_t do
    for i : slot_t do
      main[q][i].state := FREE;
      undefine main[q][i].message;
    end;
    used[q] := 0;
    undrained[q] := 0;
    spill_pointer[q] := 0;
    drain_pointer[q] := 0;
    undefine store[q];
    for s : sender_t do
      count[q][s] := 0;
      held[q][s] := 0;
      leaked[q][s] := 0;
    end;
    active[q] := LIMIT;
    requested[q] := LIMIT;
    pending[q] := false;
    flushing[q] := false;
    stopped[q] := false;
    budget[q] := LIMIT;
  end;

  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
end;

-- Properties

invariant "credit counter within the active limit"
  forall q : queue_t do forall s : sender_t do
    count[q][s] <= active[q]
  end end;

invariant "credit counter matches held and leaked messages"
  forall q : queue_t do forall s : sender_t do
    count[q][s] = held[q][s] + leaked[q][s]
  end end;

invariant "credits are conserved"
  forall q : queue_t do forall s : sender_t do
    balance[s][q] + on_link(s, q) + count[q][s] = budget[q]
  end end;

invariant "an empty queue holds no message"
  forall q : queue_t do
    occupancy(q) = 0 -> forall s : sender_t do held[q][s] = 0 end
  end;

liveness "every message can drain and every credit return"
  forall q : queue_t do
    occupancy(q) = 0 & !flushing[q] & !pending[q]
    & forall s : sender_t do
        link_count[s] = 0 & count[q][s] = 0
      end
  end
  & request_count = 0 & response_count = 0;
