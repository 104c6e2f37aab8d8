Protocol models
===============

The credit, ordering and overflow protocol of Shiner-MBX is checked with two
Murphi models in ``model/``, run by the explicit-state checker rumur. The
message model (``message.m``) follows every message from a sender to a pop
and every credit back to its sender. The admission model (``admission.m``)
follows the slice admission pipeline cycle by cycle, with its look-ahead
counter read, its forwarding paths, the bank write buffers and the doorbell
count. Each model has a reference state (expected tags or serial numbers,
held and leaked messages) against which every pop and every admission is
checked.

You run both with ``make -C model`` and the deliberate faults with
``make -C model faults``. Output goes to ``build/model/`` (set ``BUILD`` to
move it). Every verifier is compiled with ``cc -O2 -mcx16`` and runs on one
thread with a limit of 300 s. A model that reports an error, times out or
prints no verdict fails the target.

Message model
-------------

Two senders send to two queues over one link each, so a sender's messages to
one queue stay in order and a message held at the head of a link blocks the
sender's other queue. The slice admits the head of a link, spills it, holds
it or (as an error) discards it. The overflow store is reached through one
ordered request channel that carries spill writes and drain reads, and
drained words return on a response channel. Pops, flush pops, credit
returns, uncorrectable words and software actions interleave freely.

The sizes are the smallest at which requests collide:

============================  =====  =================================================
Size                          Value  Why
============================  =====  =================================================
Senders                       2      two senders share one queue and its slots
Queues                        2      one sender blocked on one queue holds the other
Main slots per queue          2      the main store fills with one message a sender
Overflow entries per queue    1      a spill finds the overflow full while a drain runs
Credit limit                  2      four credits exceed 2 + 1 stored messages
Link depth                    1      enough for head-of-line blocking
Request channel depth         2      a drain read and a later spill write are queued
Response channel depth        1
Tags (modulo)                 2      a sender has at most two messages outstanding
============================  =====  =================================================

With these sizes a spill arrives while the overflow entry is full and its
drain is in flight, and the port is held until the drain request frees the
entry.

The following rules from the specification are modelled as written:

* A message spills while the main store is full or the queue has overflow
  entries not yet requested for drain, and the port is held when a spill
  finds no free entry.
* An entry is freed at its drain request, which reserves the next main slot
  at that moment. A pop whose head is a reserved slot waits.
* A popped good word returns one credit. An uncorrectable word consumes its
  slot and returns none, and software returns it with a credit release.
* A flush pops the queue like external pops, holds admission to the queue and
  ends when the queue, its overflow entries and its drains are empty.
* A lowered limit is pending until every counter of the queue is zero. A
  raised limit applies at once.

The model checks these properties:

* A pop returns each sender's messages to one queue in order, each exactly
  once (tag check at every pop).
* A sender that holds a credit is never discarded.
* Every counter is at most the active limit, and equals the sender's held
  messages plus its leaked credits.
* Credits are conserved. For every sender and queue, the sender's balance,
  its messages on the link and the counter add up to the credits software gave
  it, and a credit never returns beyond that.
* A spill never overwrites an undrained entry, a drain never reads an empty
  entry, and a drained word always finds a reserved slot.
* An empty queue holds no message.
* No deadlock (rumur's stuttering check), and from every reachable state all
  messages can drain and all credits return (a liveness property).

Admission model
---------------

The admission model is one rule per clock cycle, with the environment's
choices (an arrival on each port, a pop request) as rule parameters. One
cycle does the following, in this order:

#. The corrected pop stage lowers its word's credit counter and doorbell
   count.
#. A pop request reads the queue's occupancy at the start of the cycle. It
   returns empty or takes the head slot and reads its bank, taking the newest
   matching entry of that bank's write buffer first.
#. Each port's skid head is admitted or discarded, port 0 first. Its counter
   value is the look-ahead register, loaded in the previous cycle, plus the
   previous cycle's admissions on both ports, minus the previous cycle's pop
   decrement. Port 1 adds port 0's admission in the same cycle. An admitted
   word goes into the write buffer of its bank.
#. Every bank that is not read writes its oldest buffered word.
#. The look-ahead read fetches the counter of next cycle's skid head (skid
   entry 1, or the word arriving from the slice input register).
#. The doorbell count rises at admission and falls at the pop decrement. It is
   cleared only in a cycle in which the queue is empty, nothing is admitted to
   it and no pop of it is in the read or corrected stage.

The model checks these properties:

* The counter value used at admission equals the counter array at the start
  of the cycle, with port 0's effect added for port 1, so every decision
  matches the credit rule, and no counter exceeds the limit.
* Pops return each queue's words in admission order, exactly once (serial
  check), and never a stale word. A freed bank row is marked unknown, so a
  read that misses a buffered write is caught.
* A pop never reports empty while an admitted message is stored.
* The doorbell count is never below the number of messages stored or in the
  pop pipeline.
* The write buffer never overflows and the main store is never full at
  admission.
* No deadlock, and from every state the pipeline can empty and every count
  return to zero.

The sizes are two ports, two queues, one sender, one main slot per queue, two
banks with two write-buffer entries each, a skid of two entries and a credit
limit of 1. This is the smallest size at which both ports meet on one counter,
a counter is read ahead while the previous cycle updates it, a pop meets its
own buffered write, and a freed slot is written again while its old word is
still buffered. A model with two senders and two slots a queue ran past
300 s (over a million states), so it was cut to this size.

Results
-------

==========================================  =========  ========  =============
Run                                         States     Time (s)  Result
==========================================  =========  ========  =============
Message, uncorrectable words and release    1,659,157  184       no error
Message, flush                              535,365    44        no error
Message, lowering and raising the limit     720,025    66        no error
Admission                                   83,052     79        no error
==========================================  =========  ========  =============

Every model is also run once with a fault switched on (``make faults``), and
each fault gives a counterexample:

=================  ===============================================  ==========================================
Model and fault    Change                                           Error reported
=================  ===============================================  ==========================================
Message, 1         admits to the main store past undrained entries  message popped out of order
Message, 2         a lowered limit applies at once                  counter above the active limit
Admission, 1       no forwarding of last cycle's admissions         admission used a stale credit count
Admission, 2       the bank read ignores the write buffer           pop read a stale word
Admission, 3       doorbell clears whenever the queue is empty      doorbell count below the pending messages
=================  ===============================================  ==========================================

Decisions
---------

The models fix the following points. The RTL and the reference model must
follow them.

* The counters cannot see a message still on its link. The first message
  model let software write a lowered limit as soon as the senders were
  stopped, and found this case. Sender 1 sends two messages to queue 1 with
  limit 2 and is stopped. Both are still on the link, so every counter is zero
  and the lowered limit of 1 applies at once. The first message is admitted
  and the second is discarded. The lowering
  procedure therefore writes the limit only after every message already sent
  to the queue has been admitted, which is the case once every credit has
  returned or the queue's occupancy shows them.
* Software releases a leaked credit only while the queue's senders are
  stopped and the queue is empty. Under traffic a count read as nonzero can
  belong to a message admitted between two register reads, and releasing it
  gives the sender one credit too many.
* Drain responses fill reserved slots in order. The echoed slot number is
  always the oldest reserved slot of its queue, because the store serves one
  slice's requests in order.
* Admission sees the occupancy and counters as they were at the start of its
  cycle. A slot freed by a pop is reused from the next cycle, and a pop
  decrement is seen by admission through the forwarding path in the next
  cycle.
* The write-buffer compare is made in the cycle in which the bank address is
  issued, against the entries written before that edge. The old word of a
  freed slot may still drain after the read, so the newest match must win.
* The look-ahead read uses skid entry 1, or the slice input register when the
  skid holds one word or none, because without a hold the head leaves every
  cycle. When a head is held (no free overflow entry, a flush), the read
  must fetch the held head's counter again.

What the models leave out
-------------------------

* Only one software task is active at a time in the message model, and each
  run checks one kind (uncorrectable words with release, flush, or limit
  changes), because all three together ran past 300 s. A word is found
  uncorrectable at its pop rather than at its write, and at most one leaked
  credit is outstanding at a time.
* The message model checks a lowered limit only through the procedure above.
  Lowering under traffic can discard messages, as the specification states,
  and is not checked.
* The credit-return merger, the crossbar and the VOQs are not modelled. A
  credit returns to its sender when the message is popped.
* The admission model has no spill, drain or hold, no credit release, no
  uncorrectable word and one pop lane. The drained word as a third writer of
  the write buffers and the read of a held head are therefore not checked.
  The bank read and read-data stages are one register, so the pop decrement
  comes one cycle earlier than in the RTL.
* With one slot per queue and two banks, two queues never share a bank, so
  the model says nothing about the write-buffer depth. The plan states no
  stall for a full write buffer. Two lanes can read one bank in consecutive
  cycles while both ports write it, so the RTL needs a rule for a full
  buffer (for example, admission holds a port whose bank buffer has no free
  entry), and the testbench should drive that case.
