-- Slice admission pipeline

const
  PORTS : 2;
  QUEUES : 2;
  SENDERS : 1;
  SLOTS : 1;
  BANKS : 2;
  SKID_DEPTH : 2;
  BUFFER_DEPTH : 2;
  LIMIT : 1;
  SERIALS : 2;
  DOORBELL_MAX : 3;

  -- Set by the faults target to 1 (no forwarding of the previous cycle's
  -- admissions), 2 (a read ignores the write buffer) or 3 (the doorbell count
  -- clears whenever the queue is empty).
  FAULT : 0;

type
  port_t : 0..PORTS-1;
  queue_t : 0..QUEUES-1;
  sender_t : 0..SENDERS-1;
  slot_t : 0..SLOTS-1;
  occupancy_t : 0..SLOTS;
  bank_t : 0..BANKS-1;
  skid_index_t : 0..SKID_DEPTH-1;
  skid_count_t : 0..SKID_DEPTH;
  buffer_index_t : 0..BUFFER_DEPTH-1;
  buffer_count_t : 0..BUFFER_DEPTH;
  count_t : 0..LIMIT;
  serial_t : 0..SERIALS-1;
  doorbell_t : 0..DOORBELL_MAX;
  value_t : -2..LIMIT+3;

  key_t : record
    queue : queue_t;
    sender : sender_t;
  end;

  -- Input choice: 0 is idle, k > 0 is queue (k-1) / SENDERS, sender (k-1) % SENDERS
  choice_t : 0..QUEUES*SENDERS;

  word_t : record
    sender : sender_t;
    serial : serial_t;
  end;

  update_t : record
    valid : boolean;
    key : key_t;
  end;

  buffer_entry_t : record
    row : queue_t;
    word : word_t;
  end;

  pop_stage_t : record
    valid : boolean;
    empty : boolean;
    queue : queue_t;
    word : word_t;
  end;

var
  -- input skids
  skid : array [port_t] of array [skid_index_t] of key_t;
  skid_count : array [port_t] of skid_count_t;
  lookahead : array [port_t] of count_t;

  -- updates of the previous cycle, for forwarding
  last_admit : array [port_t] of update_t;
  last_decrement : update_t;

  -- queue state
  count : array [queue_t] of array [sender_t] of count_t;
  occupancy : array [queue_t] of occupancy_t;
  head : array [queue_t] of slot_t;
  tail : array [queue_t] of slot_t;
  doorbell : array [queue_t] of doorbell_t;

  -- banks, one row per queue in this size, and their write buffers
  bank : array [bank_t] of array [queue_t] of word_t;
  buffer : array [bank_t] of array [buffer_index_t] of buffer_entry_t;
  buffer_count : array [bank_t] of buffer_count_t;

  -- pop lane
  pop_input : update_t;
  read_stage : pop_stage_t;
  corrected_stage : pop_stage_t;

  -- reference state
  next_serial : array [queue_t] of serial_t;
  expected_serial : array [queue_t] of serial_t;
  held : array [queue_t] of array [sender_t] of count_t;

-- Functions

function key_of(c : choice_t) : key_t;
var k : key_t;
begin
  k.queue := (c - 1) / SENDERS;
  k.sender := (c - 1) % SENDERS;
  return k;
end;

function same(a : update_t; k : key_t) : boolean;
begin
  return a.valid & a.key.queue = k.queue & a.key.sender = k.sender;
end;

function bank_of(q : queue_t; i : slot_t) : bank_t;
begin
  return (i + q) % BANKS;
end;

function pops_in_flight(q : queue_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if read_stage.valid & !read_stage.empty & read_stage.queue = q then
    n := n + 1;
  end;
  if corrected_stage.valid & !corrected_stage.empty & corrected_stage.queue = q then
    n := n + 1;
  end;
  return n;
end;

-- Counter value for a skid head, from the look-ahead read and last cycle's updates
function forwarded(p : port_t; k : key_t) : value_t;
var v : value_t;
begin
  v := lookahead[p];
  for i : port_t do
    if same(last_admit[i], k) & FAULT != 1 then
      v := v + 1;
    end;
  end;
  if same(last_decrement, k) then
    v := v - 1;
  end;
  return v;
end;

-- One clock cycle

ruleset arrival0 : choice_t; arrival1 : choice_t; pop : 0..QUEUES do
  rule "cycle"
    (arrival0 > 0 -> skid_count[0] < SKID_DEPTH)
    & (arrival1 > 0 -> skid_count[1] < SKID_DEPTH)
  ==>
  var admit : array [port_t] of update_t;
      decrement : update_t;
      k : key_t;
      value : value_t;
      reference : value_t;
      slot : slot_t;
      b : bank_t;
      read_bank : bank_t;
      bank_read : boolean;
      hit : boolean;
      word : word_t;
      next_read : pop_stage_t;
      arrival : array [port_t] of choice_t;
      next_lookahead : array [port_t] of count_t;
      writes : array [bank_t] of 0..PORTS;
      new_count : array [queue_t] of array [sender_t] of value_t;
      admitted : array [queue_t] of 0..PORTS;
      popped : array [queue_t] of 0..1;
      lowered : array [queue_t] of 0..1;
      q : queue_t;
      s : sender_t;
  begin
    arrival[0] := arrival0;
    arrival[1] := arrival1;
    undefine next_read;
    next_read.valid := false;
    bank_read := false;
    undefine read_bank;
    for i : bank_t do
      writes[i] := 0;
    end;
    for i : queue_t do
      admitted[i] := 0;
      popped[i] := 0;
      lowered[i] := 0;
      for j : sender_t do
        new_count[i][j] := count[i][j];
      end;
    end;

    -- Pop decrement of the corrected word
    decrement.valid := false;
    undefine decrement.key;
    if corrected_stage.valid & !corrected_stage.empty then
      q := corrected_stage.queue;
      s := corrected_stage.word.sender;
      if corrected_stage.word.serial != expected_serial[q] then
        error "pop returned a word out of order, twice or after a lost one";
      end;
      expected_serial[q] := (expected_serial[q] + 1) % SERIALS;
      held[q][s] := held[q][s] - 1;
      decrement.valid := true;
      decrement.key.queue := q;
      decrement.key.sender := s;
      new_count[q][s] := new_count[q][s] - 1;
      lowered[q] := 1;
    end;

    -- Pop decision and bank read with write-buffer forwarding
    if pop_input.valid then
      q := pop_input.key.queue;
      next_read.valid := true;
      next_read.queue := q;
      if occupancy[q] = 0 then
        next_read.empty := true;
        if exists j : sender_t do
             held[q][j] > 0
             & !(read_stage.valid & !read_stage.empty & read_stage.queue = q
                 & read_stage.word.sender = j)
           end then
          error "pop reported empty while the queue holds a message";
        end;
      else
        next_read.empty := false;
        slot := head[q];
        read_bank := bank_of(q, slot);
        bank_read := true;
        hit := false;
        if FAULT != 2 then
          for i : buffer_index_t do
            if i < buffer_count[read_bank] & buffer[read_bank][i].row = q then
              hit := true;
              word := buffer[read_bank][i].word;
            end;
          end;
        end;
        if !hit then
          if isundefined(bank[read_bank][q].serial) then
            error "pop read a stale word";
          end;
          word := bank[read_bank][q];
        end;
        next_read.word := word;
        undefine bank[read_bank][q];
        head[q] := (head[q] + 1) % SLOTS;
        popped[q] := 1;
      end;
    end;

    -- Admission, port 0 first
    for p : port_t do
      admit[p].valid := false;
      undefine admit[p].key;
      if skid_count[p] > 0 then
        k := skid[p][0];
        value := forwarded(p, k);
        if p = 1 & same(admit[0], k) then
          value := value + 1;
        end;

        reference := count[k.queue][k.sender];
        if p = 1 & same(admit[0], k) then
          reference := reference + 1;
        end;
        if value != reference then
          error "admission used a stale credit count";
        end;

        if value < LIMIT then
          if occupancy[k.queue] + admitted[k.queue] = SLOTS then
            error "main store full at admission";
          end;
          admit[p].valid := true;
          admit[p].key := k;
          slot := (tail[k.queue] + admitted[k.queue]) % SLOTS;
          b := bank_of(k.queue, slot);
          if buffer_count[b] + writes[b] = BUFFER_DEPTH then
            error "write buffer overflow";
          end;
          buffer[b][buffer_count[b] + writes[b]].row := k.queue;
          buffer[b][buffer_count[b] + writes[b]].word.sender := k.sender;
          buffer[b][buffer_count[b] + writes[b]].word.serial := next_serial[k.queue];
          writes[b] := writes[b] + 1;
          next_serial[k.queue] := (next_serial[k.queue] + 1) % SERIALS;
          admitted[k.queue] := admitted[k.queue] + 1;
          new_count[k.queue][k.sender] := new_count[k.queue][k.sender] + 1;
          held[k.queue][k.sender] := held[k.queue][k.sender] + 1;
        end;
      end;
    end;

    -- Drain one buffered write into every bank that is not read
    for i : bank_t do
      if buffer_count[i] > 0 & !(bank_read & read_bank = i) then
        bank[i][buffer[i][0].row] := buffer[i][0].word;
        for j : buffer_index_t do
          if j + 1 < BUFFER_DEPTH then
            buffer[i][j] := buffer[i][j + 1];
          end;
        end;
        undefine buffer[i][BUFFER_DEPTH - 1];
        buffer_count[i] := buffer_count[i] - 1;
      end;
    end;

    -- Look-ahead read for the next skid heads, before this cycle's updates
    for p : port_t do
      undefine next_lookahead[p];
      if skid_count[p] >= 2 then
        k := skid[p][1];
        next_lookahead[p] := count[k.queue][k.sender];
      elsif arrival[p] > 0 then
        k := key_of(arrival[p]);
        next_lookahead[p] := count[k.queue][k.sender];
      end;
    end;

    -- Doorbell count and its clear rule
    for i : queue_t do
      if occupancy[i] = 0 & admitted[i] = 0
         & (FAULT = 3 | pops_in_flight(i) = 0) then
        doorbell[i] := 0;
      elsif doorbell[i] + admitted[i] - lowered[i] > DOORBELL_MAX then
        doorbell[i] := DOORBELL_MAX;
      elsif doorbell[i] + admitted[i] < lowered[i] then
        error "doorbell count underflow";
      else
        doorbell[i] := doorbell[i] + admitted[i] - lowered[i];
      end;
    end;

    -- Clock edge
    for i : queue_t do
      for j : sender_t do
        if new_count[i][j] > LIMIT then
          error "credit counter above the limit";
        end;
        count[i][j] := new_count[i][j];
      end;
      occupancy[i] := occupancy[i] + admitted[i] - popped[i];
      tail[i] := (tail[i] + admitted[i]) % SLOTS;
    end;

    for i : bank_t do
      buffer_count[i] := buffer_count[i] + writes[i];
    end;

    for p : port_t do
      if skid_count[p] > 0 then
        for j : skid_index_t do
          if j + 1 < skid_count[p] then
            skid[p][j] := skid[p][j + 1];
          end;
        end;
        skid_count[p] := skid_count[p] - 1;
        undefine skid[p][skid_count[p]];
      end;
      if arrival[p] > 0 then
        skid[p][skid_count[p]] := key_of(arrival[p]);
        skid_count[p] := skid_count[p] + 1;
      end;
      if isundefined(next_lookahead[p]) then
        undefine lookahead[p];
      else
        lookahead[p] := next_lookahead[p];
      end;
      last_admit[p] := admit[p];
    end;
    last_decrement := decrement;

    corrected_stage := read_stage;
    read_stage := next_read;
    if pop > 0 then
      pop_input.valid := true;
      undefine pop_input.key;
      pop_input.key.queue := pop - 1;
    else
      pop_input.valid := false;
      undefine pop_input.key;
    end;
  end;
end;

startstate "reset"
begin
  for p : port_t do
    undefine skid[p];
    skid_count[p] := 0;
    undefine lookahead[p];
    last_admit[p].valid := false;
    undefine last_admit[p].key;
  end;
  last_decrement.valid := false;
  undefine last_decrement.key;

  for q : queue_t do
    for s : sender_t do
      count[q][s] := 0;
      held[q][s] := 0;
    end;
    occupancy[q] := 0;
    head[q] := 0;
    tail[q] := 0;
    doorbell[q] := 0;
    next_serial[q] := 0;
    expected_serial[q] := 0;
  end;

  undefine bank;
  undefine buffer;
  for b : bank_t do
    buffer_count[b] := 0;
  end;

  pop_input.valid := false;
  undefine pop_input.key;
  undefine read_stage;
  read_stage.valid := false;
  undefine corrected_stage;
  corrected_stage.valid := false;
end;

-- Properties

invariant "credit counter matches held messages"
  forall q : queue_t do forall s : sender_t do
    count[q][s] = held[q][s]
  end end;

invariant "doorbell count covers every pending message"
  forall q : queue_t do
    doorbell[q] >= occupancy[q] + pops_in_flight(q)
  end;

liveness "every message can leave and every count clear"
  forall q : queue_t do
    occupancy[q] = 0 & doorbell[q] = 0
    & forall s : sender_t do count[q][s] = 0 end
  end
  & skid_count[0] = 0 & skid_count[1] = 0;
