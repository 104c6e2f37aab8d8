==================================
Shiner-MBX Interface Specification
==================================

Shiner-MBX receives messages for the 32 cores of a cluster on eight ingress links and keeps
one receive queue for each core. Every queue rings its core's doorbell interrupt, and the core
pops its messages over one of eight dequeue lanes. A message is held against a credit of its
sender, and the credit goes back to the sender on its credit-return link when the message is
popped. You set credit limits, doorbell thresholds and interrupt enables over an AXI4-Lite
slave. This document describes what you see at the pins of ``mbx_top`` and of the slice
``mbx_slice``, in enough detail to verify the block from it.

Every functional port is on ``clk`` except the AXI4-Lite slave, which is on ``axi_clk``. A
valid/ready pair transfers at a rising edge at which both are high. Cycle counts are ``clk``
cycles. The edge that completes a handshake at the pins is edge 0. An output with a latency of
*n* cycles changes just after edge *n*, so a testbench that samples at rising edges first sees
the new value at edge *n* + 1. ``dq_data`` keeps its last value while ``dq_valid`` is low,
and ``cr_queue`` of ``mbx_top`` reads 0 while ``cr_valid`` is low. The AXI data outputs are
defined only while their valid is high.

The RTL that this document describes is frozen at commit b601898. A later change to the RTL
needs a reason from a report, a review or a failing test, and is listed in the design review's
changes.


Message word
============

An ingress link carries one 128-bit word a cycle.

.. table:: Ingress message word

   ========= ============== ==============================================================
   Bits      Field          Use
   ========= ============== ==============================================================
   [95:0]    payload        Returned unchanged at the pop.
   [111:96]  sequence tag   Returned unchanged at the pop. The block does not interpret it.
   [116:112] sender         Selects the credit counter and the credit-return link.
   [118:117] priority       Selects the doorbell level (0 to 3).
   [119]     last           Returned unchanged at the pop.
   [124:120] destination    Core number *c*, which selects the queue.
   [127:125] reserved       Must be driven low. The block does not read these bits.
   ========= ============== ==============================================================

The queue stores bits [119:0] as one 128-bit code word of an extended Hamming (128,120) SEC-DED
code. The destination and the reserved bits are not stored. The code word is systematic.

.. table:: Stored code word

   ========= =================================================================================
   Bits      Content
   ========= =================================================================================
   [119:0]   Message bits [119:0].
   [126:120] Hamming check bits. Message bit *i* takes the *i*-th Hamming position from 3 to
             127 that is not a power of two (3, 5, 6, 7, 9 ...), and check bit *k* (code bit
             120 + *k*) is the XOR of every message bit whose position has bit *k* set.
   [127]     Even parity over code bits [126:0].
   ========= =================================================================================

A code word with one flipped bit (at any of the 128 positions) is corrected. A code word with
two flipped bits is reported as uncorrectable. The bit numbers of INJECT refer to this code
word.


Queues, slices and lanes
========================

Core *c* (0 to 31) owns queue *c*. The queue lives in slice *c*\[4:3] as local queue
*c*\[2:0], and it is popped on lane *c*\[4:2] as lane-local queue *c*\[1:0]. Lane *L* of the top
is lane *j* = *L*\[0] of slice *k* = *L*\[2:1], and slice lane *j* serves local queues 4\ *j* to
4\ *j* + 3.

Port 0 of every slice takes links 0 to 3 and port 1 takes links 4 to 7. Messages from one
link to one queue are stored and popped in the order in which they crossed the link. The
order of messages from different links to one queue is free, except for the one rule given in
`Where requests meet`_.

Each queue has 128 main slots and 16 overflow entries, so it holds at most 144 messages.


Ports of mbx_top
================

.. table:: mbx_top ports

   ======================= ===== ====== ========= ===================================================
   Port                    Dir   Width  Clock     Description
   ======================= ===== ====== ========= ===================================================
   ``clk``                 in    1                Core clock, 943 ps. In scan shift it carries the
                                                  10 ns shift clock.
   ``axi_clk``             in    1                AXI clock, 1,886 ps, rising with every other
                                                  rising edge of ``clk``.
   ``rst_n``               in    1      async     Core-domain reset, active low.
   ``axi_rst_n``           in    1      async     AXI-domain reset, active low.
   ``test_mode``           in    1                High in scan shift. Low in functional operation.
   ``scan_en``             in    1                Scan enable. Low in functional operation.
   ``scan_in``             in    8      clk       Scan chain inputs.
   ``scan_out``            out   8      clk       Scan chain outputs.
   ``ig_valid``            in    8      clk       Link *k* offers a message.
   ``ig_ready``            out   8      clk       Link *k* can accept a message.
   ``ig_data``             in    1024   clk       Link *k* at [128\ *k*\ +127:128\ *k*].
   ``pop_valid``           in    8      clk       Lane *L* requests a pop.
   ``pop_ready``           out   8      clk       Lane *L* can accept a pop.
   ``pop_queue``           in    16     clk       Lane *L* at [2\ *L*\ +1:2\ *L*], lane-local queue.
   ``dq_valid``            out   8      clk       Lane *L* returns the answer to one pop.
   ``dq_data``             out   1024   clk       Lane *L* at [128\ *L*\ +127:128\ *L*],
                                                  see `Dequeue word`_.
   ``cr_valid``            out   32     clk       One credit returns to sender *s* (a one-cycle
                                                  pulse per credit).
   ``cr_queue``            out   160    clk       Link *s* at [5\ *s*\ +4:5\ *s*], the queue (core
                                                  number) that the credit belongs to.
   ``irq``                 out   32     clk       Interrupt of core *c*, a level.
   ``s_axi_awvalid``       in    1      axi_clk   Write address valid.
   ``s_axi_awready``       out   1      axi_clk   Write address ready.
   ``s_axi_awaddr``        in    12     axi_clk   Write byte address.
   ``s_axi_wvalid``        in    1      axi_clk   Write data valid.
   ``s_axi_wready``        out   1      axi_clk   Write data ready.
   ``s_axi_wdata``         in    32     axi_clk   Write data.
   ``s_axi_wstrb``         in    4      axi_clk   Byte strobes. Only full-word writes are
                                                  performed.
   ``s_axi_bvalid``        out   1      axi_clk   Write response valid.
   ``s_axi_bready``        in    1      axi_clk   Write response ready.
   ``s_axi_bresp``         out   2      axi_clk   Always OKAY (0).
   ``s_axi_arvalid``       in    1      axi_clk   Read address valid.
   ``s_axi_arready``       out   1      axi_clk   Read address ready.
   ``s_axi_araddr``        in    12     axi_clk   Read byte address.
   ``s_axi_rvalid``        out   1      axi_clk   Read data valid.
   ``s_axi_rready``        in    1      axi_clk   Read data ready.
   ``s_axi_rdata``         out   32     axi_clk   Read data.
   ``s_axi_rresp``         out   2      axi_clk   Always OKAY (0).
   ======================= ===== ====== ========= ===================================================

``ig_valid`` must stay high with ``ig_data`` stable until the transfer, and so must
``pop_valid`` with ``pop_queue``. The AXI4-Lite slave has no protection signals.

The dequeue lanes have no backpressure. Every pop accepted on a lane gets exactly one
``dq_valid`` beat on that lane, and the beats come in the order of the pops. The credit-return
links have no backpressure either, and each link carries at most one credit a cycle.


Dequeue word
============

.. table:: Dequeue word (one lane)

   ========= ================ ============================================================
   Bits      Field            Content
   ========= ================ ============================================================
   [119:0]   message          Corrected message bits [119:0]. Zero when the pop found the
                              queue empty. The raw stored bits for an uncorrectable word.
   [120]     empty            The queue was empty.
   [121]     corrected        A single-bit error was corrected.
   [122]     uncorrectable    A double-bit error was detected.
   [124:123] queue            Lane-local queue of the pop.
   [127:125] remaining        The queue's occupancy (main and overflow) in the cycle in
                              which the pop reads the queue, less one, saturated at 7. A
                              message admitted in the same cycle is not counted. Zero for
                              an empty answer.
   ========= ================ ============================================================

A pop never reports a queue empty while the queue holds a message. When the head of a queue is
a main slot reserved for a message that is still being read back from the overflow store, the
pop waits for that message, and the pops behind it on the lane wait too.


Admission and credits
=====================

A message is admitted to its queue while its sender's count for that queue is below the
queue's ACTIVE limit. Admission raises the count by one. A message that finds its count at or
above the limit is discarded. DISCARDS in the queue's STATUS then counts up and CREDIT_ERR is
set. A limit of 0 admits nothing. The reset limit of 4 lets all 32 senders fill the 128 main
slots of a queue.

Admission decides on the queue's state at the start of its cycle. A port waits with its
message, and nothing is discarded, while the write buffer of the message's bank is full, while
the message must spill and cannot (see `Overflow`_), and while its queue is being flushed (see
`Flush`_). How the two ports of a slice share a bank and the spill is given under `Where
requests meet`_.

The two ports of a slice can admit to one queue in the same cycle, but they never raise one
credit counter or one doorbell level count in the same cycle. When the heads of both ports
target one queue, one port has the turn. Port 1 (links 4 to 7) has it if its head waited in
the cycle before while port 0 had the turn. Otherwise port 0 (links 0 to 3) has it. While
port 1 has the turn, port 0 waits. While port 0 has it, port 1 follows port 0 in the same cycle
if all of the following hold:

- the two messages come from different senders,
- the two messages have different priorities,
- EN_A and EN_B of the queue's INJECT are both clear,
- port 0's message passes its credit check.

Otherwise port 1 waits. A following message that fails its own credit check is discarded. One
that passes it is admitted into the slot after port 0's message if the queue is not spilling,
has at least two free main slots, and the write buffers of the banks of both slots each have a
free entry. Port 0's message is then admitted as well, so it is popped first. In any other case
the following message waits. A port 1 head that waits while port 0 has the turn sees port 0's
effect on occupancy, slot and count in the next cycle, when it has the turn.

The ports take turns where the two messages would share a resource that takes one update a
cycle. Two messages from one sender to one queue use one credit counter, and two messages of
one priority raise one doorbell level count. An armed injection flips bits of the next word
written for the queue only, and with turns exactly one message takes it. A following message
needs port 0's credit check to pass because its slot is the one after port 0's, which must not
stay empty. Together with the turns, this keeps the discards of one queue to one a cycle.

When a correctable message is popped, its count is lowered by one and one credit returns to
its sender. The credit appears as a ``cr_valid`` pulse on the sender's link with the queue
number on ``cr_queue``. Each link carries at most one credit a cycle. Credits from different
lanes for one link are merged, and their order on the link is free. Credits from one lane for
one link keep the order of the pops.

A pop whose counter is already zero (because software released that credit earlier) lowers
nothing and returns no credit. The credits returned to a sender therefore never exceed its
count.

Writing a sender number to RELEASE lowers that sender's count for the queue by one and returns
one credit on the sender's link. A release that finds the count at zero is ignored and returns
nothing. The SENDER_COUNT registers let you find a credit that was never returned. Release a
credit only while the queue's senders are stopped and the queue is empty. Under traffic a count
that you read as nonzero can belong to a message admitted between two register reads, and the
release then gives the sender one credit too many.


Doorbell
========

Each queue has four levels, one for each priority. Level *l* keeps a pending count (8 bits),
which rises when a message of priority *l* is admitted and falls when a popped word turns out
to have priority *l*. An uncorrectable word lowers no count. When both happen in one cycle, the
decrement is applied first and stops at zero, and the increment is then added and saturates at
255.

Level *l* is asserted when all of the following hold:

- LEVEL_EN bit *l* is set,
- *l* is at least PRIO_MASK,
- the count of level *l* is not zero,
- the count of level *l* is at least THRESH level *l*.

``irq[c]`` is high while any level of queue *c* is asserted, or while ERR_IE is set and
CREDIT_ERR or ECC_ERR is set.

The pending counts of a queue are cleared in a cycle in which the queue is empty, no pop of
the queue still waits for its word's priority, and no message is admitted to the queue. Note
that a count falls only once the popped word's priority is known, so ``irq`` can stay high for
a short tail after the ``dq_valid`` beat of the last message (see `Latency`_). An interrupt
handler should stop popping when the remaining count in ``dq_data`` is zero, not when ``irq``
falls.


Registers
=========

The AXI4-Lite slave decodes a 12-bit byte address with 32-bit data. Queue *c* owns the 64
bytes starting at 0x040 × *c*. Address bit 11 clear selects queue space, with *c* =
addr[10:6] and the register at addr[5:2]. Global registers start at 0x800. Address bits [1:0]
are ignored. A write with all four byte strobes set writes all 32 bits of its register, and a
write with any strobe low has no effect and still gets an OKAY response.

Unmapped addresses read 0 and ignore writes. Fields not listed read 0. Write-only registers
read 0. Every response is OKAY. Reads have no side effects.

.. table:: Register map

   =============== ================ ====== ==================
   Offset          Name             Access Reset
   =============== ================ ====== ==================
   0x00            CREDIT           rw     0x0000_0044
   0x04            THRESH           rw     0x0101_0101
   0x08            CTRL             rw     0x0000_0000
   0x0C            STATUS           mixed  0x0000_0000
   0x10            RELEASE          wo     reads 0
   0x14            FLUSH            wo     reads 0
   0x18            INJECT           rw     0x0000_0000
   0x1C            LEVEL_COUNT      ro     0x0000_0000
   0x20            SENDER_COUNT0    ro     0x0000_0000
   0x24            SENDER_COUNT1    ro     0x0000_0000
   0x28            SENDER_COUNT2    ro     0x0000_0000
   0x2C            SENDER_COUNT3    ro     0x0000_0000
   0x800 (global)  IRQ_STATUS       ro     0x0000_0000
   0x804 (global)  ID               ro     0x4D42_5801
   =============== ================ ====== ==================

The offsets up to 0x2C are within the queue's 64 bytes.

.. table:: Register fields

   ============= ========== ============= ====== ================================================
   Register      Bits       Field         Access Description
   ============= ========== ============= ====== ================================================
   CREDIT        [3:0]      LIMIT         rw     Requested credit limit (reset 4).
   CREDIT        [7:4]      ACTIVE        ro     Limit that admission uses (reset 4).
   CREDIT        [8]        PENDING       ro     LIMIT differs from ACTIVE. A lowered LIMIT
                                                 waits for every counter of the queue to be
                                                 zero.
   THRESH        [8l+7:8l]  THRESHOLD l   rw     Threshold of level *l* (reset 1 each).
   CTRL          [3:0]      LEVEL_EN      rw     Enable of each level.
   CTRL          [5:4]      PRIO_MASK     rw     Lowest level that can interrupt.
   CTRL          [8]        ERR_IE        rw     Error interrupt enable.
   STATUS        [0]        CREDIT_ERR    w1c    A message was discarded. Writing 1 also clears
                                                 DISCARDS.
   STATUS        [1]        ECC_ERR       w1c    An uncorrectable word was popped.
   STATUS        [2]        FLUSH_BUSY    ro     A flush is in progress (see `Flush`_).
   STATUS        [15:8]     DISCARDS      ro     Discarded messages, saturating at 255.
   STATUS        [23:16]    OCCUPANCY     ro     Messages held, main and overflow.
   RELEASE       [4:0]      SENDER        wo     Release one credit of this sender.
   FLUSH         [0]        START         wo     Writing 1 starts a flush. Writing 0 does nothing.
   INJECT        [6:0]      BIT_A         rw     Code-word bit to flip.
   INJECT        [7]        EN_A          rw     Flip BIT_A in the next word written for the
                                                 queue. Cleared when used.
   INJECT        [14:8]     BIT_B         rw     Second code-word bit to flip.
   INJECT        [15]       EN_B          rw     Flip BIT_B in the next word written for the
                                                 queue. Cleared when used.
   LEVEL_COUNT   [8l+7:8l]  COUNT l       ro     Pending count of level *l*.
   SENDER_COUNTn [4i+3:4i]  COUNT 8n+i    ro     Outstanding count of sender 8\ *n* + *i*.
   IRQ_STATUS    [31:0]     IRQ           ro     ``irq[31:0]`` as driven at the pins.
   ID            [31:0]     ID            ro     Block identifier 0x4D425801.
   ============= ========== ============= ====== ================================================

A raised LIMIT becomes ACTIVE for admissions from the cycle after the write reaches the slice.
A LIMIT below ACTIVE leaves PENDING set, and ACTIVE takes the LIMIT value at the end of the first
cycle in which all 32 counters of the queue are zero. Writing a LIMIT at or above ACTIVE while
PENDING is set cancels the pending change.

The "next word written for the queue" of INJECT is the next admitted message of that queue,
whether it goes to the main store or to the overflow store. Bit numbers refer to the stored
code word. When EN_A and EN_B are both set with equal bit numbers, the two flips cancel.

The slave handles one access at a time. It raises a ready one ``axi_clk`` cycle after it sees
the matching valid, and both write readies when it sees either half of a write, so the half that
comes later is taken at the first edge at which its valid is high. When a read and a write are
both waiting it serves them in turn. A register write takes effect in the slice before its write
response is issued. With ``rready`` high, the R handshake comes 4 ``clk`` cycles after the AR
handshake for ID and IRQ_STATUS and 10 ``clk`` cycles after it for a queue register. Both
handshakes fall on ``axi_clk`` edges, so one more slice cycle costs two ``clk`` cycles here.


Latency
=======

The figures below hold without contention: the link, its virtual output queue and the slice
port are idle, the queue is not spilling, no other pop competes in the slice, and no other
credit competes for the credit-return link.

.. table:: Latency without contention

   =========================================== ========== ======================================
   Path                                        Cycles     Condition
   =========================================== ========== ======================================
   ``ig`` handshake to ``irq`` high            7 (max 8)  ``irq`` was low, and the message brings
                                                          its level's count to the threshold. The
                                                          level is enabled and not masked.
   ``pop`` handshake to ``dq_valid``           5 (max 7)  The message was visible to the pop.
   ``pop`` handshake to ``cr_valid``           max 12     A correctable message whose count was
                                                          not zero.
   Last message's ``dq_valid`` to ``irq`` low  1 (max 2)  No new message for the queue.
   ``s_axi_bvalid`` of RELEASE to ``cr_valid`` max 12     The count was not zero. The credit may
                                                          also come before ``s_axi_bvalid``.
   AXI address handshake to response handshake 4, 5 or 2  Counted in ``axi_clk`` cycles. The
                                               (max 16)   figures are for a write, a queue
                                                          register read and an ID or IRQ_STATUS
                                                          read, with ``bready`` and ``rready``
                                                          high. The core domain is out of reset.
   =========================================== ========== ======================================

The first two rows are the bounds of the requirements, and the figure in front of each bound
is what the design is built for. Messages that spill to the overflow store are contention and
have no latency bound. Drains of other queues are not contention for a pop: a pop of a message
in a main slot, or of an empty queue, still answers in 5 cycles while the slice drains.

A write of 1 to FLUSH takes 5 ``axi_clk`` cycles. While the top holds it for pops of its queue
that wait in the pop stage (see `Flush`_), the write meets contention and the AXI row's bound
of 16 does not apply to it. Register accesses behind it wait for their address handshake.

A message is visible to a pop from the cycle after the edge that admits it. Without
contention, a pop of an empty queue whose handshake comes at least 4 cycles after the message's
ingress handshake returns the message, and a pop whose handshake comes 3 cycles after it or
earlier returns empty. The word returned is never an older occupant of the slot.


Overflow
========

A message spills to the queue's overflow entries while the queue's main store is full or while
the queue has overflow entries that have not yet been requested for draining. Entries drain
back in order. An entry is freed when its drain is requested, and the drain reserves the next
main slot at that moment, so a message admitted later takes a later slot and the queue keeps
its order. When a spill finds no free overflow entry, admission holds the slice port. The port
then waits with its message, which blocks the links behind it, and nothing is discarded.

A queue leaves spill mode once its main store has room and its last overflow entry has been
requested for draining. Admissions then go straight to the main store again.

A slice makes at most one spill a cycle. Its drains go ahead of its spills, and a spill waits
while any queue of the slice has a drain that is due but not yet requested. The port is held
during such a wait as it is for a missing entry.


Uncorrectable words
===================

A popped word with an uncorrectable error consumes its slot and is returned with the
uncorrectable flag and the stored bits [119:0], uncorrected. It lowers no credit count and no doorbell count,
because its sender and priority fields cannot be trusted, and it sets ECC_ERR. You recover its
credit with RELEASE (find the sender through the SENDER_COUNT registers). A corrected word is
handled like any other word and carries the corrected flag.


Flush
=====

Writing 1 to FLUSH starts internal pops of the queue that discard the data. They drain the
overflow entries too, and they lower credit and doorbell counts and return credits exactly like
external pops. An uncorrectable word met by a flush sets ECC_ERR and returns no credit.

While FLUSH_BUSY is set, admission to the queue is held (the slice port waits and nothing is
discarded). At the pins of ``mbx_top``, a pop of the queue handshaken before the FLUSH write's
address and data handshakes returns the message that it would return without the flush,
wherever it waits inside the block. The top holds the write until the lane's pop stage has
passed every pop of the queue that it holds on to the slice, so the write response comes later
while the pop stage holds a pop of the queue that cannot pass at once, for as long as the pops
ahead of it wait (for a drained word, for example). A FLUSH write that meets no such pop takes
one ``axi_clk`` cycle more than other writes. Other register accesses wait behind a held write,
and an AXI reset drops it (see `Resets`_). A pop of the queue
handshaken between the write's handshakes and its response returns either its message or, after
the flush, empty. Later pops follow the rule at the slice's pop input.

At the pop input of ``mbx_slice``, every external pop of the queue that is handshaken while
FLUSH_BUSY is set waits until the queue is empty and then returns empty. A pop of the queue
handshaken there earlier, or at the edge that sets FLUSH_BUSY, returns the message that it would
return without the flush, and the internal pops start only once every such pop has taken its
message.

FLUSH_BUSY clears at the end of the first cycle that meets all of these conditions:

- the queue holds nothing, drains in flight included,
- no external pop of the queue is waiting in the slice,
- the slice's ``pop_ready`` for the queue's lane was high in the cycle before.

The last condition covers a pop that the top still holds in its pop stage while the slice is
not ready. Pops of the queue that arrive every cycle therefore keep FLUSH_BUSY set, and
admission held, until they stop. Writing FLUSH to an empty queue while its lane is idle sets
FLUSH_BUSY for one cycle. Writing FLUSH while FLUSH_BUSY is set has no further effect.


Changing the credit limit
=========================

A raised limit applies at once. A lowered limit waits, as described under `Registers`_, because
a sender that still holds credits under the old limit would otherwise have good messages
discarded. Lowering the limit under traffic without the following procedure can still discard
messages, since senders keep their old balance after the new limit applies. To lower the limit
safely:

1. Stop every sender of the queue.
2. Let the queue drain and wait until all credits have returned. This step also makes sure
   that no message is still on a link, which the counters cannot see.
3. Write the new LIMIT and wait until PENDING reads 0.
4. Set every sender's credit balance for the queue to the new limit.
5. Restart the senders.


Where requests meet
===================

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - The heads of both slice ports reach one queue in one cycle
     - Port 0 (links 0 to 3) has the turn, unless port 1's head waited in the cycle before while port 0 had the turn. Port 1 (links 4 to 7) follows port 0 into the next slot in the same cycle when the messages differ in sender and in priority, no injection is armed on the queue, port 0's credit check passes and the queue has room for both. Otherwise the port without the turn waits a cycle and then has it. The full rule is given under `Admission and credits`_.
   * - Both slice ports write one bank in one cycle
     - Port 1 waits a cycle unless the bank's write buffer has two free entries.
   * - Both slice ports must spill in one cycle
     - Port 0 spills and port 1 waits a cycle, since a slice makes one spill a cycle.
   * - A pop frees a slot of a full queue in the cycle of an admission to it
     - The admission sees the queue as full in that cycle. The freed slot is used from the next cycle.
   * - Messages from links of one half (0 to 3, or 4 to 7) to one slice
     - Round-robin arbitration. The order is free, but when all four links of a half keep a slice port busy, each receives at least three quarters of the mean share.
   * - A pop and an admission on one slot
     - The pop sees the admission from the cycle after the admitting edge, and it returns the new word, never the slot's older content.
   * - A spill and a drain on one queue
     - Served in order on the slice's overflow channel, so a drain never overtakes an earlier spill. Drains go ahead of spills, and no spill is made in the cycle of a drain request, so an entry freed by a drain is taken by a spill one cycle later at the earliest.
   * - An AXI write of 1 to a STATUS w1c bit and a hardware set of that bit in one cycle
     - The bit stays set.
   * - CREDIT_ERR clear and a discard in one cycle
     - CREDIT_ERR stays set and DISCARDS becomes 1, since a queue takes at most one discard a cycle.
   * - An INJECT write and the use of INJECT in one cycle
     - The word takes the old setting. The register then holds the written value.
   * - Other register writes and hardware updates
     - Hardware-state fields are read-only, so they never collide with a write.
   * - A credit release and a pop on one counter in one cycle
     - Both apply. The release is ignored if the count after the pop's decrement is zero.
   * - A credit release and an admission on one counter in one cycle
     - Both apply.
   * - A LIMIT write and admissions in flight
     - Messages that reach admission before the write lands use the old ACTIVE limit, later ones the new. Which messages in flight fall on either side is free.
   * - A FLUSH write and messages in flight
     - Messages admitted before the write lands are flushed, except those that the queue's pops take when they were handshaken at the pins of ``mbx_top`` before the write's address and data handshakes (at the pop input of ``mbx_slice``, before FLUSH_BUSY is set). A pop handshaken between those handshakes and the write response may take one too. Messages that arrive later wait and are admitted after the flush. Which messages in flight fall on either side is free.
   * - Clearing the doorbell counts and an admission to the queue in one cycle
     - The counts are not cleared in that cycle, so the new message's count survives.
   * - A doorbell decrement and increment on one level in one cycle
     - The decrement is applied first and stops at zero, then the increment, which saturates at 255.
   * - Two lanes of a slice reading one bank in one cycle
     - One lane reads and the other waits a cycle. The lane that waited has priority at the next such meeting.
   * - A pop's bank read and a write to that bank, when the bank's write buffer would be full with the cycle's staged words
     - The write takes the bank and the read waits a cycle, which is contention for the latency figures. A bank does this at most every other cycle, so reads are never starved. In every other case the read goes first.
   * - Credits of several lanes for one link
     - One credit a cycle. The lanes are served in least-recently-granted order, so a waiting credit is passed over at most 7 times.
   * - An AXI read and write waiting together
     - Served one at a time, in turn.


Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized in its own domain
and acts there as a synchronous reset. Both clocks must run while either reset is low. No port
accepts a transfer while the logic behind it is in reset. ``ig_ready``, ``pop_ready`` and the
AXI readies are low in the cycle whose closing edge first resets the logic behind them, so no
transfer completes on that edge. When both resets are low together, each acts as below, and
they may end in either order.

.. table:: Effect of each reset alone

   ============= ===================================================================================
   Reset         Effect
   ============= ===================================================================================
   ``rst_n``     Resets the core domain. Every queue is emptied and every credit and doorbell count
                 is cleared without returning credits, so the senders must restore their own
                 balances. Registers return to their reset values. ``ig_ready``, ``pop_ready``,
                 ``dq_valid``, ``cr_valid`` and ``irq`` are low. Pops accepted before the reset may
                 get no ``dq_valid`` beat. The AXI slave holds ``s_axi_awready``,
                 ``s_axi_wready`` and ``s_axi_arready`` low. An AXI access in flight when the core
                 domain enters reset still completes with an OKAY response. A read returns the
                 value that the core side read before the reset, or 0 if it had not answered it.
                 A write takes effect before the reset or not at all, and one whose address and
                 data arrive on opposite sides of the reset has no effect.
   ``axi_rst_n`` Resets the AXI domain. The slave issues no response and holds every ready low. A
                 register access that the core side has already taken still finishes in the slice
                 (a write takes effect), and one that it has not taken never reaches the slice. A
                 FLUSH write that the top still holds for pops of its queue (see `Flush`_) is
                 dropped. No register access takes place after the reset ends that the master did
                 not issue after it. Message traffic, pops, credits and interrupts carry on
                 untouched.
   ============= ===================================================================================

.. table:: Minimum reset lengths

   ============= =============================== ===================================================
   Reset         Minimum low time                Ready outputs after the reset ends
   ============= =============================== ===================================================
   ``rst_n``     8 ``clk`` cycles                ``ig_ready`` rises about 6 ``clk`` edges after the
                                                 rising edge of ``rst_n`` and ``pop_ready`` about
                                                 5, both within 12 cycles.
   ``axi_rst_n`` 4 ``axi_clk`` cycles            For an address that is already waiting, the AXI
                                                 readies rise within 12 ``clk`` cycles of the
                                                 later of the two resets' rising edges, once every
                                                 slice has left reset. A later valid is taken one
                                                 ``axi_clk`` cycle after the slave sees it.
   ============= =============================== ===================================================

These lengths are final. Each domain needs its reset for two cycles of its own clock: one edge
that samples the pin through the synchronizer, and one more because an asynchronous pin can
miss the first. The core domain gets 8 cycles and the AXI domain 4 ``axi_clk`` cycles, and the
rest is margin. The later stages of the reset path (a two-cycle delay in the top, which lets
the AXI slave close its channels before any core register is cleared, the registered copy for
each slice and the slice's own reset register) delay the start and the end of the reset alike
and shorten nothing. After an AXI reset the slave takes no new access until the core side has
dropped its acknowledge of the last one.


Ports of mbx_slice
==================

The slice is hardened once and placed four times with no parameter overridden (``SKID_DEPTH``
keeps its default of 4). Every input and output is registered at the slice boundary, and the
slice registers ``rst_n`` once more inside. All ports are on ``clk``.

.. table:: mbx_slice ports

   ================= ===== ====== ===============================================================
   Port              Dir   Width  Description
   ================= ===== ====== ===============================================================
   ``clk``           in    1      Core clock.
   ``rst_n``         in    1      Synchronous reset, active low, registered in the top. A ``cfg``
                                  request in the first cycle with ``rst_n`` high is ignored.
   ``scan_en``       in    1      Scan enable.
   ``scan_in``       in    2      Scan chain inputs. Top chain 2\ *k*\ +\ *j* runs through chain
                                  *j* of slice *k*.
   ``scan_out``      out   2      Scan chain outputs, tied low in the RTL until chains are
                                  stitched.
   ``in_valid``      in    2      Port *p* offers a message.
   ``in_ready``      out   2      Port *p* can accept a message (registered). A port holds up to
                                  ``SKID_DEPTH`` + 1 words.
   ``in_data``       in    256    Port *p* at [128\ *p*\ +127:128\ *p*], the ingress word with
                                  [127:125] zero and the slice's own number on [124:123].
   ``pop_valid``     in    2      Lane *j* requests a pop.
   ``pop_ready``     out   2      Lane *j* can accept a pop (registered).
   ``pop_queue``     in    4      Lane *j* at [2\ *j*\ +1:2\ *j*], lane-local queue.
   ``dq_valid``      out   2      Lane *j* answers one pop.
   ``dq_data``       out   256    Lane *j* at [128\ *j*\ +127:128\ *j*], the dequeue word.
   ``cr_valid``      out   2      Lane *j* credit stream offers a credit. An offered credit stays
                                  unchanged until it is taken.
   ``cr_ready``      in    2      The top takes lane *j*'s credit. It comes from a register next to
                                  the slice pin and follows the top's buffer one cycle late, so it
                                  can be low for up to two cycles in a row while the top has room.
   ``cr_sender``     out   10     Lane *j* at [5\ *j*\ +4:5\ *j*], the sender to credit.
   ``cr_queue``      out   6      Lane *j* at [3\ *j*\ +2:3\ *j*], the local queue. The top reads only
                                  its two low bits and takes the top bit from the lane number.
   ``irq``           out   8      Interrupt of local queue *i*.
   ``ov_req_valid``  out   1      Overflow request offered.
   ``ov_req_ready``  in    1      The overflow store takes the request (registered in the top).
                                  Never high in two cycles in a row.
   ``ov_req_drain``  out   1      1 for a drain read, 0 for a spill write.
   ``ov_req_queue``  out   3      Local queue.
   ``ov_req_entry``  out   4      Overflow entry of the queue.
   ``ov_req_slot``   out   7      Main slot that a drain has reserved. A spill carries the
                                  queue's tail pointer here, which the top ignores.
   ``ov_req_data``   out   128    Code word of a spill. A drain repeats the last spill word here,
                                  which the top ignores.
   ``ov_rsp_valid``  in    1      Drained word returned. Every beat is a transfer.
   ``ov_rsp_ready``  out   1      The slice takes the drained word. Falls only in the cycle after
                                  a transfer.
   ``ov_rsp_queue``  in    3      Local queue, echoed from the request.
   ``ov_rsp_slot``   in    7      Reserved main slot, echoed from the request.
   ``ov_rsp_data``   in    128    Code word read from the overflow store.
   ``cfg_valid``     in    1      One-cycle register request.
   ``cfg_write``     in    1      1 for a write.
   ``cfg_addr``      in    7      {local queue[2:0], register[3:0]}, register = AXI addr[5:2].
   ``cfg_wdata``     in    32     Write data.
   ``cfg_rvalid``    out   1      One-cycle completion, for every read and write.
   ``cfg_rdata``     out   32     Read data in the completion cycle of a read, 0 for a write.
   ================= ===== ====== ===============================================================

Slice *k*'s ``irq[i]`` drives the top's ``irq[8k+i]``, and its ``cr_queue`` local queue *q*
becomes the global queue 8\ *k* + *q* on the top's ``cr_queue``. Only one ``cfg`` access may
be outstanding, so the top waits for each ``cfg_rvalid`` before the next request.
``cfg_rvalid`` is high in the third cycle after the one in which ``cfg_valid`` is high for a read,
and in the second for a write, except for a RELEASE, which completes in the cycle in which it is
applied. A release is applied in a cycle in which its lane has no credit of a pop to return.

The top drives the slice's ``in_valid`` and ``pop_valid`` from a head register and uses
``in_ready`` and ``pop_ready`` in the same cycle to advance it. These two readies must
therefore come straight from a register in the slice.

The overflow store serves each slice's requests in order. It writes and reads macro *k*\[1] at
row {*k*\[0], queue[2:0], entry[3:0]} and answers every drain with one ``ov_rsp_valid`` beat that
echoes the queue and the reserved slot. A spill gets no response. The store offers
``ov_req_ready`` to one slice at most every other cycle, and it serves the two slices that share
a macro in turn. After it takes a drain, it makes that slice no further offer until the drained
word has been delivered, so a slice has at most one drain in flight at the store although the
slice itself allows up to 4. A drained word comes back on the fourth edge after the request was
taken at the earliest. The store raises ``ov_rsp_valid`` only when the slice is certain to take
the word, so every beat is a transfer, and a slice receives at most one drained word every third
cycle. In return the slice may lower ``ov_rsp_ready`` only in the cycle after a transfer. All of
this is contention, and no latency bound applies to it.
