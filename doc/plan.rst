======================
Shiner-MBX Design Plan
======================

Shiner-MBX is the mailbox and doorbell fabric of one 32-core cluster, built in ASAP7 for
1.06 GHz at the slow corner. It is hardened in two levels. The slice ``mbx_slice`` keeps the
receive queues of eight cores with their credit counters and doorbells, and it serves pops on
two dequeue lanes. It is hardened once and placed four times. The top ``mbx_top`` holds the
ingress buffers, the crossbar to the slices, the shared overflow store, the credit-return
merger, the AXI4-Lite slave and the output stages next to the pins.

What you see at the pins and registers, and every number that verification checks, is given in
the *Shiner-MBX Interface Specification*. The sizes in this plan are planning estimates except
where they are marked as measured.


Units
=====

Data flows from the south edge, where the eight links enter, up into the slices, and out of
the slices to the lane pins on the west and east edges and to the credit-return and interrupt
pins on the north edge.

.. table:: Units of mbx_top

   ===================== ==================================================================== ========================
   Unit                  Contents                                                             Place
   ===================== ==================================================================== ========================
   Ingress buffer        Three entries for each link, registered ``ig_ready``.                Within 20 um of the
                                                                                              link's pins.
   Virtual output queues One entry for each link and slice (32 in all) with the full flag in  Ingress strip.
                         a register. Any buffer entry may move into its free queue, the
                         oldest first.
   Crossbar              A four-way round-robin allocator on each slice port. Port 0 of every Ingress strip.
                         slice takes links 0 to 3 and port 1 takes links 4 to 7.
   Transport             An ``mbx_skid_stage`` inside each crossbar port, on each of the      Along the route.
                         eight slice ports. It is a head register with one spare entry, and
                         its ready comes straight from the spare entry's valid flop. The
                         slice input always comes from the head register.
   Overflow store        Two ``mbx_sram_256x128``, 16 entries for each queue (macro 0 holds   Hub.
                         queues 0 to 15). One ordered request channel from each slice and one
                         response channel back. The ready to each slice is a register, and
                         accepted requests are captured next to the macro. One drain of each
                         slice in flight and one response register for each slice. The two
                         slices of a macro are served in turn.
   Credit-return merger  A two-entry buffer with a registered ready on each lane's credit     Hub.
                         stream and one least-recently-granted order over the eight lanes. A
                         lane asks only for the link of its head credit, so the lanes of
                         every link are served in turn.
   AXI4-Lite slave       On ``axi_clk``, with a register bus to the slices on ``clk``. An     Hub, at the notch
                         access crosses as a request held until its acknowledge is seen.      corner.
                         Each slice's completion and read data are registered before the
                         4:1 select. A FLUSH write, decoded at its address handshake, waits
                         in the register bus until a counter for its slice has seen the
                         lane's pop stage pass on every pop of the queue that it held.
   Output stages         A head register with one spare entry on every pop request, and a     Next to their pins.
                         register on every dequeue lane, interrupt and credit-return link.
                         The pop stage is written out in ``mbx_top`` instead of using
                         ``mbx_skid_stage``, because its ``pop_ready`` is a register of its
                         own at the pin, which is also low in a cycle whose closing edge
                         resets the lane.
   Reset                 One synchronizer for each domain, a two-cycle delay of the core      Hub.
                         reset, a registered copy for each slice, and three local copies for
                         the south links, the west lanes and the east lanes.
   ===================== ==================================================================== ========================

.. table:: Units of mbx_slice

   ================= =========================================================================================
   Unit              Contents
   ================= =========================================================================================
   Input skid        An ``mbx_fifo`` of ``SKID_DEPTH`` entries on each port (4, see `Skid depth`_) and one
                     look-ahead register, so a port holds ``SKID_DEPTH`` + 1 words. The ready is registered.
   Admission         For both port heads in one cycle: the credit check, the choice of main store, spill or
                     hold, slot allocation, and the updates of the credit counters and the occupancy. When
                     both heads target one queue, port 1 follows port 0 into the next slot. Heads that
                     share a credit counter or a doorbell level, or meet on a queue with an armed error
                     injection, take turns, port 0 first.
   Credit counters   One 4-bit count for each local queue and sender (256 counters).
   Write buffers     Three entries for each bank. Reads have priority at a bank, with the one exception given
                     below. The two lanes take turns when they read one bank.
   Banks             Four ``mbx_sram_256x128``. Slot *i* of local queue *q* is in bank (*i* + *q*) mod 4 at
                     row 32\ *q* + *i*/4, so a busy queue spreads over every bank. Each queue has 128 main
                     slots.
   Pop path          Two lanes of four queues, each with a two-entry pop input, ECC correction and a credit
                     stream.
   Doorbell          Four levels for each queue, with counts, thresholds, enables and a priority mask.
   Registers         The queue registers, reached over the ``cfg`` bus.
   Overflow control  The pointers of each queue's 16 overflow entries. Spills and drain requests leave on one
                     ordered channel through an ``mbx_skid_stage``, drains first, with one spill a cycle and
                     up to 4 drains in flight.
   ================= =========================================================================================

Every stage that must pass one word a cycle behind a registered ready holds at least two
entries, because a one-entry stage with a registered ready passes one word every second cycle.
The virtual output queues are the exception. Each carries about 0.19 words a cycle under
uniform traffic, and the three-entry ingress buffer covers its refill bubble. The transport
stage and the slice's overflow request stage are the same two-entry module, ``mbx_skid_stage``,
which replaced two written-out copies. Yosys's induction proof (``equiv_induct``) found the
module equivalent to the slice's former output stage (27 matched signals), and the crossbar port
(419) and the slice's overflow control (1,713) equivalent to their earlier versions. A copy of
the module with its head mux inputs swapped leaves 8 of the 27 signals unproven.

Admission must decide and update in one cycle, because a decision spread over two cycles would
let two messages through on one credit. A full 256-way counter read, compare and update takes
about 1,200 ps in RVT at the slow corner, against 943 ps. The counters of the next skid entries
are therefore read a cycle ahead into the look-ahead register, and the admission cycle forwards
the updates of the cycle before. When both heads target one queue, port 1 follows port 0 into
the slot after port 0's in the same cycle. Port 1's decision then uses the queue's room for two
words and port 0's credit check, never port 0's decision, so the two decisions still run side
by side. Heads that share a credit counter or a doorbell level count take turns instead, port 0
first, because each of those takes one update a cycle, and so do heads on a queue with an armed
error injection, which marks one word only. A port 1 head that could not follow goes first in
the next cycle. Port 1 also waits a cycle when port 0 takes the cycle's one spill, or writes
the same bank while the bank's write buffer has fewer than two free entries. A port whose bank
buffer is full is held. The exact rule is given in the *Shiner-MBX Interface Specification*,
section Admission and credits.

The first version of the rule compared port 1's bank after the follow choice, which put the
whole follow cone ahead of the admission decision, and the 220 um slice placed at -88.4 ps with
all 1,024 counter bits failing (run S23a). Comparing the two heads' own banks gives the same
decisions, since a following head ignores the compare, and the slice then placed at -35.3 ps
and -1.8 ns (run S23), against -20.2 ps and -0.04 ns with turns (run S22). Its worst path then
runs inside a pop lane, from the lane's done flag to its push data. The placement repairs may swap failing paths' cells to SLVT,
within the 35% limit: the placed slice holds 6.3% SLVT (run S19).

A read compares its bank and row with the bank's buffered writes and takes the newest match,
so a pop never returns a stale word while the new message still sits in a write buffer. The
forwarded word has its own entry mux, so a bank can write in every cycle in which it is not
read. A bank whose write buffer would be full with the cycle's staged words takes a write
instead of a read for that cycle, and the read waits one cycle. This happens at most every
other cycle, so reads are never starved. The rule keeps a run of reads from holding up
admission, and it leaves the contention-free pop latency unchanged.

The top drives each slice input from a head register and uses the slice's ``in_ready`` and
``pop_ready`` in the same cycle to advance that register. Both readies must therefore stay
registered inside the slice.

The doorbell applies an admission to its level count one cycle after the admission edge, so
that the admission decision does not drive the level counts. The slice interrupt register is
judged on the count's next value, which wins that cycle back.


Pipeline and latency
====================

Edge 0 is the edge that completes the handshake at the pins. The tables give the unit that
each edge loads.

.. table:: Ingress to interrupt

   ==== ================================================
   Edge Loads
   ==== ================================================
   0    Ingress buffer
   1    Virtual output queue
   2    Transport head register
   3    Slice input skid (slice boundary)
   4    Look-ahead register, with the head's counter read
   5    Admission (counters, occupancy, slot)
   6    Level count and slice interrupt register
   7    Top interrupt register, next to the pin
   ==== ================================================

.. table:: Pop to dequeue data

   ==== ================================================
   Edge Loads
   ==== ================================================
   0    Top pop head register
   1    Slice pop input (slice boundary)
   2    Bank address, with the slot chosen
   3    Read data after the bank mux
   4    Corrected lane register, priority and sender known
   5    Top lane register, next to the pin
   ==== ================================================

A credit leaves the corrected lane register at edge 4. It lowers its counter, passes the lane's
credit stream, the slice boundary register and the merger's lane buffer, and reaches the top's
credit-return register about 9 edges after the pop.

.. table:: Latency budgets

   ========================= ======= ===== =====
   Path                      Planned Bound Spare
   ========================= ======= ===== =====
   Ingress to interrupt      7       8     1
   Pop to dequeue data       5       7     2
   Pop to credit return      9       12    3
   ========================= ======= ===== =====

The look-ahead register costs the ingress path one cycle, which leaves it one spare cycle. The
use of the spare cycles is described under `Interface ECO`_.

The popped word's level count falls at edge 5, and the slice interrupt register, judged on the
next count, loads at the same edge. The pin follows at edge 6, one cycle after the last data
leaves at edge 5, which is the ``irq`` tail of the interface specification. A pop chooses its
slot in the cycle after its slice pop input loads, from the occupancy at that edge, so it sees a
message that was admitted at ingress edge 5 only if its own handshake came at least 4 cycles
after the message's. This is the visibility rule of the interface specification.

The bank read uses the fakeram model, which has one typical view (218 ps from clock to data,
50 ps setup and hold). The read stage and the correction stage each fit well within a cycle on
that model, but the figure is an estimate until a characterized view exists.


Throughput
==========

Uniform traffic at 0.75 messages a link a cycle brings 6 messages a cycle to four slices, which
is 1.5 a slice and 0.75 a slice port. Pops at the same rate load each lane with 0.75 a cycle.
The four single-port banks of a slice then see 1.5 writes and 1.5 reads a cycle, 0.75 of their
capacity, and the three-entry write buffers absorb the cycles in which a read takes a bank.
A bank whose buffer is about to fill takes the write instead of the read, which delays that
read by one cycle.

With registered ready and registered full flags, a virtual output queue freed by a grant is
refilled one cycle later. A saturation estimate of the crossbar gave 1.47 messages a slice a
cycle with two-entry ingress buffers and 1.66 with three, against 1.5 needed, and the credit
merger reached 0.89 credits a lane a cycle against 0.75. These are model estimates, and they
leave out the admission waits described under `Units`_.

A count of the admission stalls over one workload window of 3,000 cycles (simulator seed 4)
showed that the crossbar estimate of 0.83 messages a slice port a cycle holds for port 0, which
admitted about 0.81. Port 1 admitted only 0.69 while the heads took turns on every shared queue,
because it lost its turn in 254 of the 3,000 cycles, against 39 for port 0. Port 1 now follows
port 0 into a shared queue (see `Units`_). Over the same window it then admits about 0.74
messages a cycle and loses 64 cycles to turns. Its remaining waits are a write buffer that is
full or shared with port 0's word (about 11% of cycles) and an empty skid (about 12%). The
credit merger and the overflow drains do not limit the workload, which never spills, and a lane
waits on its credit stream in about 2% of cycles.

The workload run of the testbench decides. It measures a window of 3,000 cycles for each of the
traffic seeds 1 to 9, fails on any window below 1.5 messages a slice a cycle, and reports the
worst. Every link offers a message to a uniformly chosen queue in every cycle and every lane
pops, and the rate is the messages of all four slices in the window divided by 4 and by its
cycles. Each simulator seed gives nine different windows, and sign-off runs one seed.

.. table:: Workload run, messages a slice a cycle

   ================================================= ============== ==============
   Rule and windows                                  Enqueues       Dequeues
   ================================================= ============== ==============
   Following, nine windows at sign-off's seed        1.540 to 1.564 1.538 to 1.564
   Following, worst window at simulator seeds 1 to 9 1.534 to 1.547 1.538 to 1.547
   Turns, nine windows at sign-off's seed            1.499 to 1.536 1.500 to 1.533
   ================================================= ============== ==============

With turns the run fails at traffic seed 2, whose window gives 1.499 enqueues. The earlier
bench measured a single window and gave 1.499 to 1.529 over simulator seeds 1 to 9 with turns.


Ordering, credits and overflow
==============================

A sender's messages to one queue always cross one link, one virtual output queue and one slice
port, so they stay in order. Messages to one slice keep their order inside the ingress buffer,
which is all the queues need. When both ports reach one queue in one cycle, port 0 has the
first turn. Port 1's message follows port 0's into the next slot in the same cycle, or it waits
a cycle and then has the turn, ahead of port 0's head in that cycle. The testbench checks a
pair admitted in one cycle, which a pop then finds with one message behind port 0's, and its
ordering run keeps both ports busy on one queue, with one level so that the heads take turns,
and with different levels so that port 1 follows.

A queue spills while its main store is full or while it has overflow entries not yet requested
for draining. An overflow entry is freed when its drain is requested, and the drain reserves
the next main slot at that moment, so later messages take later slots and the order holds. A
pop whose head is a reserved slot waits for the drained word. When a spill finds no free entry,
admission holds the port and blocks the links behind it, which is the stated cost of raising
the credit limit beyond 4. With the default limit, 32 senders times 4 credits fill exactly the
128 main slots, and 32 queues times 16 entries fill both overflow macros.

The spill and drain requests of one slice share one ordered channel, so a drain never
overtakes the spill of the entry that it reads. Drains take the channel ahead of spills, and a
spill waits while any queue of the slice has a drain due. The overflow store writes and reads
macro *k*\[1] at row {*k*\[0], queue, entry} for slice *k*. Its ready to each slice and the
macro inputs come from registers next to the macro. After taking a drain, the store makes that
slice no further offer until the drained word is delivered, and it offers a drained word only
when the slice is certain to take it. The interface specification gives the resulting rates of
both channels. All of this is contention, with no latency bound.

Two Murphi models check this protocol, and ``make model`` runs them. The message model has two
senders, two queues, two main slots, one overflow slot and a limit of 2, and it includes a
spill that arrives while the overflow is full and a drain is in flight. The pipeline model
follows the admission pipeline cycle by cycle with both ports, the look-ahead counter read and
its forwarding, and the write buffers with read forwarding. Both check order, loss,
duplication, the credit bound and deadlock. Their results, the deliberate faults run by
``make -C model faults`` and what the models leave out are given in *Protocol models*.


Clocks, resets and modes
========================

.. table:: Clocks

   ============ ================ ========== ======= ============================================
   Clock        Source           Period     Mode    Note
   ============ ================ ========== ======= ============================================
   ``clk``      port ``clk``     943.4 ps   func    SDC period 943 ps.
   ``axi_clk``  port ``axi_clk`` 1,886.8 ps func    Divided from the core clock outside the block,
                                                    rising with every other rising edge of
                                                    ``clk`` at the pins.
   ``scan_clk`` port ``clk``     10 ns      shift
   ============ ================ ========== ======= ============================================

The SDC defines ``axi_clk`` as synchronous to ``clk`` with that phase, so paths between the
two clocks are timed and not synchronized, and the AXI master shares ``axi_clk``. Those paths
carry the allowed pin skew between the two clocks as extra setup and hold uncertainty (see the
*Shiner-MBX Integration Notes*, section Clocks). A register access crosses as a request that
stays high until the acknowledge from the other side is seen, so each access moves exactly
once whatever the phase. The top registers each slice's answer before the select of the four
slices, which adds one ``clk`` cycle to every slice register access. Each tree is built from
its own port, and the AXI tree is balanced to the core tree at the registers that cross
between them. In shift mode ``test_mode`` makes the
``mbx_clock_mux`` select ``clk`` for the AXI tree, so every chain shifts on one clock.

The slice's tree is kept short, because the top feeds each slice's clock pin ahead of its own
registers by the slice's insertion delay. Before the tree is built, every clock gate with more
than 20 sinks, or with sinks more than 40 um apart, is split into copies, each driving a group
of nearby registers, and every gate is sized to ICGx5 in LVT. The tree builder then builds the
tree on the root net alone, so each gate is a leaf of the register tree and drives its group
directly. A tree under each gate, which the builder adds otherwise (a root and two leaf
buffers even for 13 sinks), stood the gates 120 to 180 ps ahead of their registers, and their
enables lost that much (run S23). The credit counters hold their value through a flop enable
and not a clock gate, because their enables come at the end of the admission's cycle. The
slice's Liberty views carry the insertion delay (``max_clock_tree_path``), which the top reads.

.. table:: Slice clock tree at SS on placement parasitics (run S23v)

   ===================================== ========================
   Figure                                Value
   ===================================== ========================
   Clock gates after the split           352, each within 42 um
   Mean register arrival                 270.7 ps
   Spread about the mean                 -27.9 to +34.6 ps
   Worst clock-pin slew                  55.2 ps
   Clock buffers                         256
   Setup after the tree stage            -79.8 ps (45 ps lost)
   Hold cells                            2,235
   ===================================== ========================

Both resets are asynchronous at the pins and pass through an ``mbx_sync`` in their own domain.
Every functional flop uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. The core reset is delayed by two cycles after its synchronizer, and the
AXI slave watches the undelayed reset, so it closes its channels before any core register is
cleared. Three local copies of the delayed reset sit next to the south link pins, the west
lane pins and the east lane pins, one copy sits next to each slice, and the slice registers
its copy again. ``ig_ready``, ``pop_ready`` and the AXI readies are their registered values
gated by a reset register, so none of them is high on the first reset edge. Both clocks run during reset, and every clock gate's enable is forced on
while its domain is in reset so that gated registers see the reset. The effect of each reset
and the minimum lengths are given in the interface specification.

The modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en`` are low.


Scan
====

The top has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with ``scan_en`` and
``test_mode``. Each slice has two chains, declared as ports in its RTL, and top chain 2\ *k* +
*j* runs through chain *j* of slice *k*. In the RTL the slice ties its ``scan_out`` low and the
top passes the slice chain outputs to its own ``scan_out``. Clock gates are ASAP7 ICG cells behind ``mbx_clock_gate``, with the test
enable on ``scan_en``.

The chains are stitched by ``flow/lib/scan.tcl`` once placement is legal and before its setup
repair, so that the repair sees the load that each next scan input puts on a flop's output (run
S19). It groups the flops of each clock branch (the free tree and each clock gate's branch)
and orders each group as a serpentine over bands of rows. At the top the groups are formed within 80 um tiles, taken in a
serpentine of their own, so that no branch with flops in both lanes joins them across the die
(run T10). A lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is
low) follows the last flop of a branch wherever the chain moves to another branch, and ends each
slice chain, so no shift path depends on the skew between branches or between the levels. A
slice chain runs from ``scan_in[j]`` through half of the slice's flops and its lockups to
``scan_out[j]``. At the top, chain 2\ *k* + *j* enters slice *k* first: ``scan_in[2k+j]`` drives
the slice's ``scan_in[j]`` as in the RTL, and the slice's ``scan_out[j]`` continues through the
top's share of flops and a lockup latch at the port to ``scan_out[2k+j]``. The slice's own last
lockup makes a second one at the slice's output unnecessary. The four flops of the two reset
synchronizers are left out of the chains.

.. table:: Scan chains (stitched on the placed frozen netlists, runs S13 and T10; the top's slice-first order gave the same figures on T10's placement)

   ========= ====== ======================== ======== ===============================
   Level     Chains Flops a chain            Lockups  Load at 10 ns
   ========= ====== ======================== ======== ===============================
   Slice     2      3,681 each               323      37 us
   Top       8      5,194 or 5,195 (1,513 or 235      52 us
                    1,514 top flops and one
                    slice chain)
   ========= ====== ======================== ======== ===============================

The ASAP7 scan flop has only an inverted output, so a chain may invert its data. The stitcher
writes each chain's order, length, inversion and lockups to ``reports/scan_chains.json``, and the
scan shift simulation (``make scan-shift-mbx_slice``, ``make scan-shift-mbx_top``) shifts a
pseudo-random pattern through every chain of the final netlists and checks that each
``scan_out`` returns it after exactly the chain's length with that inversion.


Floorplan
=========

The die is an L: a 706.32 x 382.32 um box with the router's quarter (x above 353.16 um and y
above 191.16 um) removed. Three slices stand in a row on the south half and the fourth stands
above the west slice, with channels of about 12 um between neighbours. The top's floorplan is
derived from the slice's abstract (see `Areas`_), and the coordinates below are those of the
220 x 110.70 um slice (run T12).

.. table:: Placement (coordinates in um)

   ======================= ================================= =========== ==============================================
   Object                  Area                              Orientation Reason
   ======================= ================================= =========== ==============================================
   Ingress strip           0,0 to 706.32,50                              Link pins, ingress buffers, virtual output
                                                                         queues, crossbar halves.
   Slice 0                 8.016,50.112 to 228.016,160.812   R0          Lanes 0 and 1 on the west edge.
   Slice 1                 8.016,172.66 to 228.016,283.36    MX          Lanes 2 and 3 on the west edge. Its other ports
                                                                         face the north margin.
   Slice 2                 239.96,50.112 to 459.96,160.812   MY          Lanes 4 and 5 reach the east edge through the
                                                                         channel to slice 3 and the margin under the
                                                                         notch.
   Slice 3                 471.944,50.112 to 691.944,160.812 MY          Lanes 6 and 7 on the east edge.
   Hub                     228.016,160.812 to 353.16,382.32              Overflow store, credit merger, AXI slave at the
                                                                         notch corner, ECO band along the notch's
                                                                         vertical edge.
   Overflow macro 1        230,172.65 to 246.72,256.65       MY          Slices 2 and 3, pins facing east into the hub.
   Overflow macro 0        230,260.65 to 246.72,344.65       MY          Slices 0 and 1, pins facing east into the hub.
   North margin            0,283.36 to 228.016,382.32                    Slice 1's port routing, credit-return and
                                                                         interrupt pins.
   Margin under the notch  353.16,160.812 to 706.32,191.16               Slice 2's lanes now, lanes 4 to 7 after the
                                                                         ECO, the AXI and clock nets into the hub.
   ======================= ================================= =========== ==============================================

Each slice is placed with its pins on the top's tracks, at most 0.112 um from its nominal corner
(x = 8 um and y = 50 um for slice 0). Because this can move a slice up to one M5 pitch east,
the channels are set at 11.95 um. They come out at 11.944 um between slices 0 and 2, 11.984 um
between slices 2 and 3, and 11.848 um between slices 0 and 1. The slice's lane pins lie on its
own M6 tracks alone. A copy mirrored about the x axis at height y has them on the top's tracks
when y + 110.70 um lies 32 nm past a multiple of 64 nm, and its M5 pins stay on theirs, so
slice 1 stands at the lowest such height. With lane pins on M4 as well, a mirrored copy cannot
have both layers on track, since M4 then asks for 24 nm past a multiple of 48 nm and the two
conditions disagree modulo 16 nm. Slice 1's M4 pins were then 8 nm off the top's tracks, and
the top's detailed router found no access to them (DRT-0073, run T13). The overflow macros stand on the west edge of the hub. Each is moved east by
whole sites until no M5 track runs through its pins, and neither needed a move here.

In its own frame a slice has its lanes and pops along the whole west edge, on M6, and every
other port on the south edge, on M5. Its four banks stand upright in one row along the north
edge, flush with the east edge, in their own orientation (R0). The fakeram pins all lie on one
edge of the macro in M4, and R0 keeps that edge to the west, so bank 0's pins face the logic and
each other bank's pins face the channel between it and the bank before it. A bank's nets then
cross only the banks west of it. The banks first faced east (MY), and each bank's nets crossed
the bank itself as well: over a bank only M6 runs east and west, and the detailed router's last
violations lay at the pin edges of the banks whose channels the global route overflowed (runs
S24, S25). Turned to face west on the same netlist, the slice placed at -39.7 ps WNS and
-2.3 ns TNS against -47.4 ps and -18.9 ns, came out of the tree stage at -48.7 ps and -24.3 ns
against -117.6 ps and -87.7 ns, and its global route left 141 overflows against 194 (runs S26
and S25). The channels are 10.928 um wide between banks and bank 3 ends 0.182 um short of the
core's east edge. They open south onto the logic and hold the banks' hold buffers and read
registers. The banks' lower edges are at y = 25.584 um, the highest place that keeps them inside
the core with their pins on the M4 tracks. The pins repeat every 0.288 um, six M4 tracks, and
at the highest whole row (y = 25.38 um) they lay 12 nm off the tracks, where the router reached
them only by vias from M5 and left its last violations at the pin edges (run S26). The raise
takes 0.204 um from the corridor over the banks (1.116 um, 28, 22 and 17 tracks on M2, M4 and
M6) and gives it to the strip under them (24.504 um). The logic sits west of the banks, in one block of about 118 x 108.5 um that
takes in bank 0's channel, and in a strip 24.5 um tall under them.

The banks step by 27.648 um, a whole number of both the 0.054 um site and the 0.048 um M5 track
pitch (0.432 um), which makes each channel between banks 10.928 um. The row's slots start at
the last multiple of 0.432 um from the core's west edge that is not east of 220 - 1.08 - 4 x
27.648 = 108.328 um, which is x = 108.216 um, and each bank takes the east end of its slot on a
whole site, x = 119.124 um for bank 0. The pins are 24 nm squares on the bank's edge, and a bank
steps west by whole sites until no M5 track runs through its pins: one site here, so bank 0
stands at x = 119.070 um. The rule dates from banks whose pins lay off the M4 tracks, reached
only by vias from M5. With a step of whole sites alone (27.54 um) bank 1's edge was then the
only one with an M5 track inside its pins, and the detailed router found no path to 11 of them
(DRT-0255) while banks 0, 2 and 3 routed (runs S16r and S17). With the pins on the M4 tracks the
router's pin access gives each pin one plain M4 access from the west and no via access (267 of
267 a bank, run S28), and whether the M5 rule is still needed has not been routed.

The banks stay together at the east edge because a row spread over the width cut the logic
into four columns. With a 40 um lane column at the west and a bank every 53.136 um, the worst
paths (bank staging register to the queue tails) crossed two of those columns, and the slice
placed at -106.0 ps against -17.5 ps for the row flush east (runs S21a and S21b, both on the
netlist of run S13).

The slice is 220 um wide and not 230 um because of the routing under the banks. The banks block
M1 to M4, so only M6 runs east and west over them, and east-west routes on the lower layers must
use the strip below. At 230 um that strip was 17.4 um tall. A trial global route of the placed
slice (clock net left out, the flow's layer adjustments, 30 rounds) left 1,988 overflow (M6
1,170, M4 667, M2 124), 1,785 of it over banks 0 and 1, with 1,611 nets crossing x = 150 um.
The same trial at 220 um left 295 overflow (M4 183, M6 52, M2 50), most of it between x = 110
and 160 um over bank 1 and in the channels (run S22). The 220 um slice placed at -20.2 ps WNS
and -0.04 ns TNS. Its tree stage ended at -146.6 ps WNS and -58.6 ns TNS, with a mean register
arrival of 310.7 ps at SS, a spread of -40.5 to +76.1 ps and a worst clock-pin slew of
111.1 ps. The spread and the slew are both larger than those of the 230 um slice's tree in run
S21 (see `Clocks, resets and modes`_).

With its tree, S22's global route left 871 overflow. Three causes were found and changed (runs
S23a to S23c). The hold repair had put a chain of BUFx2 in front of every register that an
ingress or overflow-response bit feeds, about 3,000 cells along the south edge, and seven
BUFx2 in front of many bank inputs in the channels. It now delays a port's net once for all its
loads and builds long chains from a 70 ps hold buffer, which leaves 3,321 hold cells instead of
6,816. The overflow logic sat in the strip under banks 1 to 3 because its ports closed the
south edge, so the spill words crossed the bank row, and the overflow ports now follow the
clock and scan pins. M6 keeps back 0.1 of its tracks for the detailed router instead of 0.2,
since it holds no cell pin. The global route then left 181 overflow, between x = 130 and 160 um
in the strip and channel under bank 1 and along the top row of bank 1, where M6 is the only
east-west layer.

The first plan turned the banks by 90 degrees, in two rows of two whose pins faced a shared
channel. In that orientation the detailed router finds no legal access to the first read pin
of each bank (``rd_out[0]``, DRT-0073): a turned bank's M4 pins can only be reached by a via
from M5, and that pin's via lands beside the macro's own M4 supply strip, where the kit's M4
rules allow no shape. A lone bank failed in all four turned orientations and passed upright
(run S15). Upright banks, four in a row facing east (run S15b) and in pairs facing a shared
channel (run S15a), both passed pin access and global routing without overflow; the row facing
east was 110 ps better after global routing and was the plan until the row facing west (run
S26, above) replaced it.

.. table:: Pin edges

   =============================== ========================== ====== ===== ==========================
   Edge                            Ports                      Layers Pins  Share of the edge's tracks
   =============================== ========================== ====== ===== ==========================
   South, 706.32 um                Ingress links, link 0 west M5     1,040 7%
   West, 382.32 um                 Lanes 0 to 3 and pops      M4, M6 532   4%
   East below the notch, 191.16 um Lanes 4 to 7 and pops      M4, M6 532   8%
   North, 353.16 um                Credit returns, interrupts M5     224   3%
   Notch, horizontal, 353.16 um    AXI4-Lite, clocks, resets, M5     128   2%
                                   test and scan
   Notch, vertical, 191.16 um      Lanes 4 to 7 after the ECO M4, M6 532   8%
   =============================== ========================== ====== ===== ==========================

The share counts the tracks of every layer on the edge, at 48 nm on M4 and M5 and 64 nm on M6,
and pins on the M4 and M6 edges take the two layers in turn.

A lane with its pop request has 133 pins (129 dequeue, 2 pop queue, pop valid and ready). A
link has 130 and a credit-return link 6. The AXI4-Lite slave has 106 pins, and the clocks,
resets, test and scan ports 22.

The slices route M1 to M6 and bring their power pins out on M6. The top routes M1 to M7 and
keeps M8 and M9 for power. M7 runs vertically over the slices, so the top runs east and west
only in the strip, the margins and the channels. The longest route runs from link 7 to slice 1,
and it is the reason for the transport stage. It was about 830 um on the planned outline and is
longer on this one, whose link 7 pins lie between x = 622.03 and 702.32 um.

Power grid
----------

A slice has M1 and M2 rails on its rows, tied to M5 and M6 straps, and its M6 straps are its
power pins. The top has the same rails and straps in its own rows, with M5 straps at 5.4 um,
and M7 straps join both the top's M6 straps and the slices' M6 pins to a mesh of M8 straps
(horizontal, 1.5 um at 5 um) and M9 straps (vertical, 1.6 um at 10 um). Each slice has M7
straps of its own, a pair on its centre line and the others 11.6 um apart, and the slice grid
stops 1 um from a slice, inside the 2 um that the rows keep, so that the rail of the row next
to a slice gets its vias.
The top is fed at assumed bumps, 77 for VDD and 63 for VSS on 50 um lattices, given to the
IR-drop analysis as source points on the M9 straps. Their positions are in the integration
notes. Every SRAM is counted at 1.5 mW.


Sizes and margins
=================

Areas
-----

The four banks of a slice take 4 x 16.72 x 84 um, or 5,618 um2. The plan first estimated
3,300 um2 of cells (25,000 cells) and a slice of 180 x 95 um. The slice's netlist with the credit
counters on flop enables (run S21) holds 6,647 um2 of cells, so at 52% utilization the core
needs (6,647 + 5,618) / 0.52 = 23,587 um2. The width is fixed at 220 um, so that three slices in
a row with the strip and the margin under the notch give a top about twice as wide as it is
tall, and so that the strip under the banks is tall enough to route (see `Floorplan`_). A
1.08 um margin leaves a core 217.84 um wide, which holds the banks east of x = 119.070 um
and about 118 um of logic west of them, bank 0's channel included. The core height is then 23,587 / 217.84 = 108.28 um,
rounded up to 402 rows of 0.27 um (108.54 um), and the slice is 220 x 110.70 um, or 24,354 um2
against the limit of 24,500 um2. Note that scan insertion replaces every flop with
the larger SDFHx1, which raises the utilization before the tree and the repairs.

The die width is 8 um of west margin, three slices of 220 um, two channels of 11.95 um and
14 um of east margin, which is 705.9 um, rounded up to whole row pairs of 0.54 um (706.32 um).
The notch starts above the 50 um strip, the 110.70 um slice and the 30 um margin under the
notch, at y = 190.70 um, rounded up to 191.16 um, and at half the width, x = 353.16 um. The die
height is twice that, 382.32 um, which leaves a north margin of 98.96 um above slice 1, whose
top edge is at y = 283.36 um. The bounding box of 706.32 x 382.32 um is 270,040 um2 against the
limit of 275,000 um2, and its aspect ratio of 1.847 lies within the limits of 1.8 to 2.2. The
floorplan stops if either limit is broken. The die area is 706.32 x 382.32 - 353.16 x 191.16 =
202,530 um2, of which the four slices take 97,416 um2.

The side margins are held to 8 and 14 um, which leaves the outline room for a taller slice. A
slice one row taller (110.97 um) gives the same outline. Up to 13 rows more (114.21 um) fit, and
give a die of 706.32 x 388.80 um with a bounding box of 274,617 um2 and an aspect ratio of
1.817. A 14th row would raise the notch to 194.94 um and the bounding box to 275,380 um2, over
the limit, while the aspect ratio of 1.812 would still pass. The slice's own limit of 24,500 um2 is
reached first, because only two more rows (111.24 um, 24,473 um2) fit within it.

Routing tracks
--------------

.. table:: Tracks in the narrow places

   ============================= ========================= ====== ====== ====
   Place                         Layers (pitch)            Tracks Nets   Use
   ============================= ========================= ====== ====== ====
   Margin under the notch, 30 um M4 (48 nm), M6 (64 nm)    1,093  394    36%
   Same, after the ECO           M4, M6                    1,093  660    60%
   Same at 20 um, after the ECO  M4, M6                    728    660    91%
   Channel 2 to 3, 11.98 um      M5 (48 nm), M7 (64 nm)    436    266    61%
   Ingress strip, 50 um          M4, M6                    1,822
   ============================= ========================= ====== ====== ====

The strip's 1,822 tracks count M4 and M6 only. The frozen top has 42,516 cells, and its tree
stage adds about 22,000 hold cells, most of them at the ingress inputs in the strip. The strip
was first 35 um tall. On that strip, in the earlier 590.22 um wide outline, the global router
counted about 1,350 horizontal tracks across it on M2, M4 and M6, and up to 1,450 were wanted
between x = 90 and 470 um (run T9a). It left 225,089 overflow after five rounds. The strip is
therefore 50 um tall, which adds about 580 tracks and 30 um to the die height, since the notch
stays at half the height.

The margin carries slice 2's two lanes (266 nets) and the 128 AXI, clock, reset, test and scan
nets now. After the ECO it carries all four lanes westward (532 nets). At 20 um it would be full
before any power strap, which is why it is 30 um.

IR drop
-------

The static drop limit of 3% for each rail is split into 2.2% for the top and 0.8% for each
slice, since the drops of the two levels add. At the typical corner's 0.70 V this is 15.4 mV for
the path from the bumps through M9, M8 and M7 to the slice pins and the top's own rows, and
5.6 mV inside a slice from its M6 pins to its cells. The top takes the larger share because its
straps carry the current of all four slices. The split was 2.0% and 1.0% until the slice read
0.607% on VSS (run S18f) and the top 2.78% on VSS (run T9). The slice's 0.8% leaves it room
for about 30% more power than S18f drew.

The analysis draws a slice's whole current at the middle of its M6 pins, so the top's figure
covers the path from the bumps to those points. On T9 that path was 1.25% in the mesh, 0.25%
in M7 and its vias and 1.28% along the slice's M6 pins from the nearest M7 strap to their
middle (study G1). The strap pair on each slice's centre line, the denser M8 and the finer M5
bring the placed top of the current outline to 1.47% on VDD and 1.74% on VSS in the same
analysis, 1.14% of it in the mesh, 0.25% in M7 and 0.35% in the slice's pins. The worst rail
then sums to 0.61 + 1.74 = 2.35%, within 3%.

Port budgets of the top
-----------------------

The register-to-register budget in a cycle is the period less the setup uncertainty, 943 - 28 =
915 ps. For an input, the top keeps what the external delay leaves less a register setup of
35 ps. For an output, it keeps what is left less a clock-to-output of 95 ps (DFFHQNx1 RVT at
the slow corner).

.. table:: Top port budgets

   ============================== ===== ============= ============ ============================
   Ports                          Dir   External (ps) Inside (ps)  Revision B
   ============================== ===== ============= ============ ============================
   ``ig_valid``, ``ig_data``      in    380           500          500 external, 380 inside
   ``ig_ready``                   out   380           440
   ``pop_valid``, ``pop_queue``   in    420           460
   ``pop_ready``                  out   420           400
   ``dq_valid``, ``dq_data``      out   380           440          470 external, 350 inside
   ``cr_valid``, ``cr_queue``     out   420           400
   ``irq``                        out   330           490
   ``s_axi_*`` inputs             in    850           973
   ``s_axi_*`` outputs            out   850           913
   ============================== ===== ============= ============ ============================

The AXI4-Lite ports count against the ``axi_clk`` period of 1,886 ps. Port delays count from
the mean clock arrival at the registers. Drivers are ``BUFx4_ASAP7_75t_R`` and loads are 4 fF.

Port budgets of the slice
-------------------------

Every slice port is registered at the slice boundary, and the top launches and captures each
slice port in a register of its own. The budget of a slice port is therefore that register's
clock-to-output at the slow corner (80 ps for ``DFFHQNx1_ASAP7_75t_R``, or its setup of 15 ps
for an output) plus the top's route. A repeated M7 route at the slow corner costs about 70 ps per
100 um (``BUFx4_ASAP7_75t_R`` into 15 fF, 60 ps, and 9 ps of wire), from the kit's Liberty and
the flow's layer resistance and capacitance. The routes are measured on the floorplan of the first
synthesis, with a 131 um slice.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - Ports
     - Longest top route
     - Length
     - Budget
     - Slice's part
   * - ``in_*``, ``rst_n``, ``scan_*``, ``irq``
     - From the transport stage, the reset and scan registers, or to the interrupt registers at
       the north pins
     - 415 um
     - 370 ps
     - 545 ps
   * - ``pop_*``, ``dq_*``, ``cr_*``, ``cfg_*``, ``ov_*``
     - From slice 2's lanes to the east pins, or from slice 3 to the hub
     - 300 um
     - 290 ps
     - 625 ps

The budget is the slice's input or output delay, with a minimum of 0, and the same in both
modes. The slice's part is 915 ps less the budget, and it must hold a port buffer, a short wire
and either the setup or the clock-to-output of the boundary register.

Measured sizes
--------------

The sizes above began as planning figures (25,000 cells a slice and 25,000 at the top, against
the requirements' estimates of 22,000 and 17,000), raised for the buffering that throughput
needs and for the hold and port buffers that the kit forces. The first flow synthesis counted
55,815 cells in the slice (run S1) and 39,772 in the top (run T1), before the fixes to the
elastic buffer and to the cell mapping. The flow now counts 47,358 cells in the slice at
``SKID_DEPTH`` 4 (run S10), and 48,916 in the frozen slice (run S13). The credit counters' flop
enables added 58 cells, and the slice placed in run S21 holds 48,978 instances with its banks.
The requirements' estimate of 22,000 cells a slice is therefore not met, and the slice is about
twice the plan's 25,000. The outline follows the cell area of run S21 (see `Areas`_). The top's
planned size is its measured count, 42,480 cells in the frozen top's synthesis without the FSM
pass (run T10; 42,516 with it, run T5). Both levels are within the synthesis size limits of
sign-off (66,000 cells for the slice and 51,000 for the top). The ECO's allowance of 10% of the
top's cells is taken on the measured count.

.. table:: Measured sizes

   ==================================== ===================================================
   Figure                               Value
   ==================================== ===================================================
   ``mbx_slice`` cells                  48,916 frozen (run S13), 47,358 (run S10), 55,815
                                        at the first synthesis (run S1)
   ``mbx_slice`` instances              48,978 with the banks, counters on flop enables
                                        (run S21)
   ``mbx_slice`` flops                  7,045 at depth 4 in an earlier RTL (run S9)
   ``mbx_slice`` cell area              6,647 um2 (run S21), 6,885 um2 at the first
                                        synthesis (run S1)
   Cells for each ``SKID_DEPTH`` step   about 335 on average from 2 to 6 (run S9)
   ``SKID_DEPTH`` chosen                4
   ``mbx_top`` cells                    42,480 frozen (run T10), 39,772 (run T1)
   ``mbx_top`` flops                    12,113 (run T10)
   ``mbx_top`` cell area                8,756 um2 at synthesis, 40% in flops (run T10)
   Cells the ECO may add or move (10%)  4,248 of the top's 42,480
   ==================================== ===================================================

Skid depth
----------

``SKID_DEPTH`` stays at its default of 4. A deeper skid buys little. At depth 6 an earlier RTL
reached only 1.468 to 1.483 enqueues a slice a cycle for about 880 more cells, while the
current RTL at depth 4 sustains the required rate (see `Throughput`_). No depth in the accepted
range of 2 to 6 comes near the requirements' estimate of 22,000 cells either, as the plain
Yosys counts of an earlier RTL (run S9) show, and the flow's own counts are higher still.

.. table:: Slice cells by SKID_DEPTH, plain Yosys count (run S9)

   ========== ======
   Depth      Cells
   ========== ======
   2          30,759
   3          30,623
   4          31,262
   5          31,742
   6          32,097
   ========== ======

Interface ECO
=============

Revision B raises the ingress input delay to 500 ps and the dequeue output delay to 470 ps, and
moves lanes 4 to 7 with their pops to the notch's vertical edge. The base design is built for
it. The ingress buffers sit within 20 um of their pins, so the raised input delay lands on the
ingress buffer register and costs no cycle, and the ingress path keeps its one spare cycle. The
top's lane registers sit next to their pins, and the dequeue path keeps two spare cycles for the
longer route to the new edge. The hub's east band is kept sparse, with clock leaves that have
room for more sinks, and the margin under the notch is 30 um tall so that it can carry four
lanes west. The slices and the clock tree stay frozen, and the ECO is a script on the routed
top.
