========================
Shiner-MBX Design Review
========================

The plan was reviewed before any design work, against the requirements and the plan alone.
The review worked concrete cases through the plan and recomputed its budgets, and it kept only
faults that it could show with a failing case. The plan was then fixed. The tables below give
each failing case, its severity, the fix now in the plan, the runs that cover it and their state
on the current RTL.

A run named ``+test=NAME`` is a run of the top-level testbench. The protocol model runs are
those of ``make model`` (the message model's runs message-1 to message-3 and the admission
model), and a named fault is one of the deliberate faults of ``make -C model faults``, each of
which must give a counterexample. The model runs and faults all give their expected result.
All twelve bench runs pass on the current RTL (workload, credit, latency, ordering, ecc,
overflow, doorbell, registers, reset_core, reset_axi, reset_min and random), and so does the
four-state Icarus run of ``make check-four-state``. The runs table holds the figures of every
run, including the first runs after the clock tree and routing.


Findings
========

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 28 8 26 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - With registered ``ig_ready`` and registered full flags, a virtual output queue freed by a
       grant refills a cycle late, so eight saturated links deliver only about 1.47 messages a
       slice a cycle, and at 0.75 offered on every link the backlog grows without bound.
     - serious
     - Three-entry ingress buffers, from which any entry may move into its free virtual output
       queue (about 1.66 at saturation by estimate).
     - ``+test=workload`` (``enqueue_rate_milli`` at least 1500)
     - Passes with 1518.
   * - 2
     - A message admitted into slot 40 of queue 3 (bank 3, row 106) still sits in the write buffer
       when a pop polling the empty queue reads row 106, so the pop returns the slot's previous
       occupant, credits its old sender twice, and the new message is lost.
     - serious
     - A read compares its bank and row with the bank's buffered writes and takes the newest
       match.
     - ``+test=ordering``, ``+test=latency`` (pop visibility), admission model and its fault 2
     - Passes.
   * - 3
     - One-entry stages with a registered ready pass a pop every second cycle, so a slice
       dequeues 1.0 words a cycle against 1.5.
     - serious
     - Two-entry top pop stages, slice pop inputs and lane credit streams, and the rule that
       every such stage holds two entries.
     - ``+test=workload`` (``dequeue_rate_milli`` at least 1500)
     - Passes with 1512.
   * - 4
     - Four words from sender 5 to queue 9 with double-bit errors return no credit and lock the
       sender out at the limit of 4 until reset, and a priority-3 word with flipped priority bits
       lowers level 0 and leaves ``irq`` high on an empty queue.
     - serious
     - An uncorrectable word consumes its slot, lowers no count and sets ECC_ERR (with ERR_IE).
       Doorbell counts clear when the queue is empty, and RELEASE and FLUSH let software
       recover.
     - ``+test=ecc``, message model run message-1
     - Passes.
   * - 5
     - With a limit of 5, both stores full and port 0 held, a pop frees a main slot, and while
       only the overflow is full the old rules release the port and demand a spill with no free
       entry, which overwrites an entry or overtakes 16 older messages. A queue could also stay
       in spill mode with its main store nearly empty.
     - serious
     - An entry is freed at its drain request, which reserves the next main slot. A queue spills
       only while its main store is full or undrained entries remain, admission holds when a
       spill finds no free entry, and a pop waits on a reserved slot. Spilled messages have no
       latency bound.
     - ``+test=overflow``, message model and its fault 1
     - Passes.
   * - 6
     - The AXI clock divider was held in reset, so the AXI registers saw no clock edge during
       reset and kept their power-up state (a half-done write, ``bvalid`` high). Registers behind
       a clock gate that is off during reset fail the same way.
     - serious
     - ``axi_clk`` is an input that runs during reset, ``axi_rst_n`` has its own synchronizer,
       and clock-gate enables are forced on during reset.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_min``, the four-state Icarus run
       after reset
     - The bench runs pass. The slice compiles in Icarus 13, but the four-state run is not yet
       run.
   * - 7
     - An internal divider started by an asynchronous reset takes either of two phases, so a
       master on the other phase leaves the AXI ports 66 ps of their period after about half of
       all resets.
     - serious
     - ``axi_clk`` comes from the cluster's clock controller with a fixed phase that the SDC
       defines, and the master shares it.
     - ``+test=registers`` and every other bench run (both clocks at the stated phase),
       ``mbx_top`` sign-off timing of the ``s_axi_`` ports
     - The registers run passes. Sign-off timing after the clock tree is not yet run.
   * - 8
     - Counting the plan's own entries gives about 10,000 flops at the top, and port, SRAM hold
       and scan hold buffers bring it to about 25,000 cells against the 17,000 estimated.
     - serious
     - The plan carries the measured count, which is 39,772 cells at the first synthesis, until
       the next synthesis. The ECO's 10% is taken on the measured count.
     - First synthesis of ``mbx_top`` (run T1)
     - 39,772 cells, before the elastic buffer and mapping fixes.
   * - 9
     - SRAM hold, port and scan hold buffers add about 5,170 cells to a slice against 2,000
       allowed, and each ``SKID_DEPTH`` step costs about 440 cells, not 300.
     - moderate
     - The sizes are restated. The slice outline is derived from the measured cell area at 52%
       utilization.
     - Synthesis of ``mbx_slice`` (runs S1 and S10) and the ``SKID_DEPTH`` chosen from it
     - ``SKID_DEPTH`` stays 4. The slice is 47,358 cells (run S10), about twice the plan's
       25,000, and no depth from 2 to 6 comes near the 22,000 estimated.
   * - 10
     - A 20 um margin under the notch has 728 tracks on M4 and M6, and after the ECO four lanes
       and the AXI, clock, reset and scan nets need about 660 of them before any power strap.
     - moderate
     - The margin under the notch is 30 um tall, with about 1,090 tracks. The notch height is
       derived from the slice height so that the margin stays 30 um.
     - Global routing of revision B with no overflow in the margin
     - Not yet run.
   * - 11
     - Port 0's credit check takes about 1,200 ps in RVT at the slow corner, and port 1's about
       1,310 ps, against 943 ps.
     - moderate
     - The next skid entries' counters are read a cycle ahead and the admission cycle forwards
       the previous updates. Heads that meet on one queue or counter take turns, so port 1 never
       waits for port 0's result. SLVT on this logic is the fallback.
     - ``mbx_slice`` placed timing at the slow corner, admission model and its fault 1
     - The model passes. The placed slice misses by 43.2 ps at SS with SLVT swaps on the
       failing paths (6.3% of cells) and two setup repair passes (run S19); its worst endpoint
       is the admission's look-ahead row, fed from the bank staging register.
   * - 12
     - Sender 3 holds four credits for queue 2 when the limit is lowered to 2, and after the next
       pop its message finds a count of 3 and is discarded, and so is the next one.
     - moderate
     - A raised limit applies at once, and a lowered one waits until every counter of the queue
       is zero, shown as PENDING.
     - ``+test=credit``, message model run message-3 and its fault 2
     - Passes.
   * - 13
     - The doorbell count falls only when the popped word's priority is known, so ``irq`` stays
       high two cycles after the last data leaves, and a handler that pops while ``irq`` is high
       gets two empty answers.
     - moderate
     - The interface specification states the tail (1 cycle, at most 2), and a handler stops on
       the remaining count in ``dq_data``.
     - ``+test=latency``
     - Passes.

The review found sound the message fields and the (128,120) code, the bank map, the main and
overflow capacity against the credits, per-sender order, the credit merger's rate, the die and
slice areas, the pin counts on every edge, the route from link 7 to slice 1, the SRAM paths with
their hold buffers, every port budget including the ECO's, both latencies and the IR-drop split.


Second review
=============

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 4 30 28 20 18

   * - No.
     - Failing case
     - Fix
     - Covered by
     - State
   * - 1
     - Doorbell counts that clear whenever the queue is empty can be cleared in the cycle in
       which a new message is admitted, or before a pop's late decrement lands, and the new
       message's count is lost.
     - Counts clear only in a cycle in which the queue is empty, no pop waits for its word's
       priority and no message is admitted.
     - ``+test=doorbell``, admission model fault 3
     - Fixed. Both pass.
   * - 2
     - After a lowered limit applies, senders still hold their old balance, so lowering the
       limit under traffic can still discard messages.
     - The interface specification gives the software procedure for lowering a limit and says
       plainly that lowering without it can discard messages.
     - ``+test=credit``, message model run message-3
     - Fixed. Both pass.
   * - 3
     - Dropping a queue's contents would strand the credits and doorbell counts of the dropped
       messages, leave its overflow entries behind, and let admissions and pops meet a
       half-emptied queue.
     - A flush pops internally, overflow entries included, and returns credits and lowers counts
       like normal pops. Admission to the queue is held and external pops wait until the queue
       is empty.
     - ``+test=credit``
     - Fixed. Passes.
   * - 4
     - Skew between the ``clk`` and ``axi_clk`` pins eats into the timing of every path between
       the two clocks, and nothing bounded it.
     - The integration notes allow at most 20 ps of pin skew, and the SDC adds it to the setup
       and hold uncertainty of those paths.
     - The early sign-off run of ``mbx_top`` in CI, the top's placed setup timing (run T4),
       and sign-off timing at the fast corner
     - Fixed. The early run passes and placed setup timing includes the allowance. Hold at the
       fast corner waits for the clock tree and has not run.
   * - 5
     - A credit that is never returned (for example after an uncorrectable word) cannot be
       traced to its sender from a queue total.
     - Every sender's count is readable in SENDER_COUNT0 to 3, and RELEASE returns a credit and
       is ignored at zero.
     - ``+test=ecc``, ``+test=credit``
     - Fixed. Both pass.


Changes since the review
========================

Writing the RTL changed three points of the reviewed plan. The look-ahead register adds a
cycle to the ingress path, which is now 7 cycles against the bound of 8 and keeps one spare
cycle instead of two. The two slice ports no longer admit to one queue or counter in the same
cycle but take turns. The credit merger uses one least-recently-granted order over the lanes
instead of 32 arbiters. The first synthesis also made the slice 137.43 um tall instead of 95 um,
and the die grew to 590.22 x 405 um with it.

The bank rule has changed as well. The reviewed plan gave reads priority at a bank and let
writes use the free cycles. Now a bank whose write buffer would be full with the cycle's staged
words takes a write instead of a read for that cycle, at most every other cycle, and a
forwarded read uses its own entry mux so that it no longer blocks a write. The contention-free
pop latency is unchanged at 5 cycles. The change raised the workload run to the required rate.

None of these changes has yet had a review of its own.

The timing passes before the RTL freeze changed a few visible figures. A queue register read
in the slice completes one cycle later, because the sender-count read is registered before
its select, so an AXI read of a queue register takes 10 ``clk`` cycles from the AR handshake
to the R handshake. The credit merger drives each slice's ``cr_ready`` from a register placed
next to the slice pin, so ``cr_ready`` follows the merger's buffer one cycle late and can be low
for two cycles in a row while there is room; each lane buffer holds three credits to keep one
credit a cycle. A spill updates the queue's overflow count one cycle late, with its effect
forwarded to the empty flag and the occupancy. None of these changes moves a latency bound or
a rate of the bench. They have not had a review of their own either.

One change of the floorplan was made after the freeze. The plan turned the slice banks by 90
degrees so that their pin edges faced a shared channel, but in that orientation the detailed
router finds no legal access to one pin of each bank (``rd_out[0]``), so the slice could not be
routed (run S14). The banks now stand upright in one row along the north edge, mirrored so that
each bank's pins face a channel of its own (run S15b). The change moves the banks, the lane pins
(now below the banks on the west edge) and the bank grid (M4 pins joined from the M5 straps),
and changes no RTL. A second change steps the banks by a multiple of the M5 track pitch as well
as the site (27.648 um), since with sites alone one bank's pins had an M5 track inside them and
11 of them could not be routed in detail (runs S16r and S17). Neither change has had a review
of its own.


Review of the changes after the first full pass
===============================================

Each change since the reviews above went to a reviewer of its own who had only the requirements
and the plan: the bank rule with the head-plus-spare transport stage, the credit counters'
flop enables, and the 2:1 outline. The reviewers worked cases in simulation, in a formal
equivalence proof and in trial global routes on the placed slice.

.. list-table:: Findings on the changes after the first full pass
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Both lanes ask for bank 0 while its write buffer is full, so both are refused, and the
       lane priority still flips. Lane 1 then wins the next three free cycles, and lane 0 is
       granted 9 cycles late (7 refused cycles in a row on the workload run).
     - minor
     - Flip the priority only in a cycle in which a lane was granted.
     - A bank unit case, a bound on refused cycles in the workload run
     - Open
   * - 2
     - The workload rate rests on the write-instead-of-read rule and has little margin: reads
       first gives 1464 (1429 to 1499 over 40 seeds), the current rule 1520.8 (one seed of 40
       at 1499).
     - serious
     - The fix of case 1, and the workload run over seeds 1 to 9.
     - ``+test=workload`` at seeds 1 to 9
     - Fixed: port 1 now follows port 0 into a shared queue, and the workload run fails any
       of its nine windows under 1500 (see the next review)
   * - 3
     - The plan and the admission model still describe reads first at a bank.
     - minor
     - State the rule and its measured rates in the plan, and add the forced write to the
       admission model.
     - ``make model``
     - Open
   * - 4
     - A pop is one cycle late when its bank fills in that cycle (6 cycles against 5, within
       the bound of 7).
     - minor
     - The interface specification counts admissions into the same bank as contention.
     - A latency run with admissions to other queues of the pop's slice
     - Open
   * - 5
     - The slice's ``in_ready`` reaches the clock-gate enables of the crossbar port's head and
       spare registers (123 flops each) over the top's longest routes; the gates' enable setup
       (55 to 75 ps at SS) and early clock are not in the port budget.
     - moderate
     - Measure the path after the top's tree; if it fails, load the stage through a hold mux
       and drive the gate from local state only.
     - Top timing after the tree through ``u_slice_*/in_ready``
     - Open, not measured
   * - 6
     - The head-plus-spare stage is written three times (crossbar port, the top's pop stage,
       the slice's output stage for the overflow request), with small differences.
     - minor
     - One module, used in every place.
     - Equivalence of the changed modules, the bench
     - Fixed for the crossbar port and the overflow request, which now use ``mbx_skid_stage``.
       The top's pop stage stays written out, because its ready is a register of its own at
       the pin and is held low in the cycle whose edge resets the lane.
   * - 7
     - The credit counters' flop enables leave the counters' data paths as long as the old
       gate enables; only the gate's early clock is gone.
     - moderate
     - Measure the counters' inputs after the tree; if they fail, decode the index a cycle
       ahead and leave only the late valid in the admission's cycle.
     - The slice's tree stage, sign-off setup at SS
     - Measured: after the tree of run S21 the counters' inputs are not among the worst
       paths (-82 ps before the setup repair, against -466 ps at the old gates).
   * - 8
     - Clocking all 1,024 counter flops every cycle adds about 1.25 mW (3%) to the slice and
       about 0.02 points of IR drop.
     - minor
     - None needed.
     - Sign-off power and IR drop of the slice
     - Accepted
   * - 9
     - With ``scan_en`` high in an RTL simulation, the old gates opened and cleared idle
       counters, the new flops hold. After scan insertion both shift alike.
     - minor
     - None needed: the bench holds ``scan_en`` low, and the scan shift simulation runs on
       netlists.
     - Formal proofs of the old and new counters in functional and scan modes (both pass)
     - Accepted
   * - 10
     - On the 230 um slice only M6 runs east and west over the banks. A trial global route of
       the placed slice left 1,988 overflow (M6 1,170, M4 667), 1,785 of it over banks 0
       and 1, where 1,611 nets cross x = 150 um against about 906 usable M6 tracks over a bank
       and a 17.4 um strip under it.
     - serious
     - A 220 um slice (110.7 um tall), whose strip under the banks was 24.3 um (24.504 um
       since run S27).
     - The slice's global route without overflow
     - Open: the 220 um slice, with fewer hold cells, the overflow ports moved west and M6 kept
       back less, leaves 181 overflow with its clock tree (run S23, 871 in S22g).
   * - 11
     - The slices' clock pins lie 150 to 407 um from the top's ``clk`` port, about 105 to 285 ps
       of repeated wire, so the top's registers must come about 600 ps after the port for the
       farthest slice's registers to meet them.
     - serious
     - Move each slice's clock pin to the hub end of its south edge, and state the top tree's
       target in the plan.
     - The top's tree stage and sign-off port-register skew
     - Open: the top's tree now feeds each clock pin along a line of buffers and meets the
       pins' targets within 6 ps, with its mean register arrival at 677.4 ps at SS (run T13d).
       The pins stay on the south edge.
   * - 12
     - One more row of slice (51 um2 of cells) takes the die to 275,036 um2, over the limit, and
       the floorplan did not stop.
     - moderate
     - The top's floorplan stops on a bounding box over 275,000 um2 or an aspect outside 1.8
       to 2.2.
     - The top's floorplan stage
     - Fixed
   * - 13
     - Placing slices with their pins on the top's tracks made two channels 12.008 and
       12.016 um wide, over 12 um.
     - moderate
     - Set the channels at 11.95 um before that placement.
     - ``make check-utilization``, which now holds channels to at most 12 um
     - Fixed in the floorplan script
   * - 14
     - ``check-utilization`` held the channels to at least 12 um and the margins to 10 and
       16 um, which the new outline and the requirement contradict.
     - moderate
     - Channels at most 12 um, margins of 8, 14 and 30 um; the bad case widens a channel.
     - ``make check-scripts-bad``
     - Fixed
   * - 15
     - After the interface ECO, lanes 6 and 7 run 404 to 651 um from slice 3 to the notch,
       against the 470 ps output budget.
     - moderate
     - Registers for lanes 6 and 7 in the margin under the notch, and lanes 6 and 7 lowest on
       the notch edge.
     - Timing of revision B at SS
     - Open
   * - 16
     - The slice's port budgets allow about 300 um in and 393 um out, and the new outline has
       routes of 388 to 534 um to the overflow store and 564 to 641 um from ``irq`` to its pins.
     - minor
     - Derive the slice budgets from the new outline.
     - Flat timing across the levels
     - Open
   * - 17
     - The committed bump positions are those of the old outline.
     - minor
     - Copy them again from the new floorplan (``make power-sources``).
     - The comparison in ``make signoff``
     - Open


Review of the admission turn rule and the shared stage
======================================================

Port 1 of a slice now follows port 0 into a shared queue in the same cycle, and one module,
``mbx_skid_stage``, replaces the crossbar port's stage and the slice's overflow request stage.
The change went to a reviewer of its own, who had the requirements, the plan and the change.
The reviewer ran the bench and its own probes in Verilator, seven mutants of the admission
rule, a random comparison of the new stage against both old ones over 200,000 cycles, and Yosys
equivalence and logic-depth runs. No function fault was found. Lost, duplicated and reordered
messages, the last free slot, doorbell counts, overflow, injection and reset behave as the
interface specification states.

.. list-table:: Findings on the admission turn rule and the shared stage
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Port 1's bank compare takes its bank after the follow choice, so the whole follow cone
       (queue match, sender and level compares, the injection mux) comes before
       ``placed[1]`` and ``admit_valid[1]``: 14 to 19 logic levels in the admission module.
       The placed slice went from -20.2 ps (run S22) to -88.4 ps, with all 1,024 counter bits
       and the queues' tails and counts failing (run S23a).
     - moderate
     - Compare the two heads' own banks. ``placed[1]`` ignores the compare whenever port 1
       follows, so the result is the same, and ``admit_valid[1]`` is back to 15 levels.
     - Yosys ``equiv_simple -seq 2`` of the admission module before and after (4,437 of
       4,437 cells proven), slice timing at SS
     - Fixed
   * - 2
     - The margin is thinner than the reason given: port 1 admits 0.720 a cycle (0.691 before),
       against the model's 0.83. Its largest remaining loss is the shared-bank rule (5,057
       stall cycles in the workload run), ahead of the turns (2,450).
     - moderate
     - Record the margin. The next lever is the shared-bank rule for port 1.
     - ``+test=workload``, nine windows
     - Recorded: worst window 1537 enqueues and 1534 dequeues in the reviewer's build
   * - 3
     - The workload run reseeds with ``$urandom`` in the test's process, but the traffic is
       drawn in the sampling process. A simulator that follows IEEE 1800 reseeds only the
       calling process, so the nine windows would not be nine seeds.
     - minor
     - Reseed the sampling process itself.
     - ``+test=workload``
     - Fixed: the sampling loop seeds its own draws with ``$urandom`` at its next clock edge.
       Verilator does not implement ``srandom`` on a process handle, so that call would have
       left the windows unseeded. The nine windows are unchanged under Verilator (worst 1540
       and 1538 with sign-off's settings).
   * - 4
     - The workload run is 3.7 times longer (8,740 to 32,744 cycles), and the gate-level runs
       repeat it.
     - minor
     - Measure the gate-level time and shorten the windows if it nears the time-out.
     - Sign-off ``gatesim``
     - Open, not measured
   * - 5
     - No run reaches the case where port 1's bank decides a pair: a mutant that drops the
       room check of port 1's bank (``queue_room_next``) passes all twelve runs. It would lose
       a word when a drained word and a read fill that bank in the cycle of the pair.
     - minor
     - A directed case: a pair into a queue while a pop reads, and a drained word targets,
       port 1's bank.
     - The new case, with the mutant
     - Fixed: the overflow run ends with 24 trials of a pair beside a drain and a read of port
       1's bank, swept over 12 offsets from both clock phases. The mutant fails it (a word
       that is the next of no link), and the RTL passes.
   * - 6
     - ``second_add`` in the queue state keeps a term for a drain beside an admission to main,
       which cannot happen (no hit in twelve runs).
     - minor
     - Drop the term.
     - The bench, an equivalence check of the queue state
     - Open: the term is unreachable only by an invariant, which a combinational equivalence
       check cannot show, so it stays until a sequential proof covers it.
   * - 7
     - The plan says messages meeting on one queue are stored port 0 first, but a port 0 head
       whose bank was full is stored after port 1's (666 times in the workload run). The
       specification's turn rule allows it.
     - minor
     - Reword the plan to the specification's rule.
     - None needed
     - Fixed: the plan's section on ordering gives the turn rule
   * - 8
     - Two things are called a skid: the input skid FIFO of each slice port and the new
       two-entry stage.
     - minor
     - Rename the stage.
     - None needed
     - Kept: a skid buffer is the usual name of a two-entry stage behind a registered ready,
       and the input FIFO is named by its own module and depth.



Review of the floorplan and routing changes
===========================================

The slice's lane pins on M6 alone, the M5 strap offset chosen clear of the banks' pin edges,
the top's strengthened power grid and the slice's banks turned to face west went to a reviewer
of their own who had only the requirements and the plan. The reviewer measured the placed slice
of run S26 and the placed top of run T14, ran the detailed router's pin access on the banks and
a trial detailed route of the slice, which ended during its second pass without a report. No
IR-drop analysis was run. The banks raised onto the M4 tracks (S27) and timing-driven global
routing came after the review and have had no review of their own.

.. list-table:: Findings on the floorplan and routing changes
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Every east-west net of banks 1 to 3 crosses bank 0 on M6: 791 nets on about 1,019
       usable tracks at x = 125 um, and 66 of the global route's overflow lies over bank 0 on
       three full rows, 32 more in the strip under bank 1.
     - minor until routed
     - Free M6 over bank 0 (narrow the slice's M6 straps over the bank columns) or send part
       of banks 2 and 3's nets through the strip and channels.
     - A slice detailed route with no violations, its report binned by place
     - Closed without a change: the slice routes with no violation (run S28)
   * - 2
     - The bank placement accepts any place with no M5 track centre inside a pin, but only one
       such place has been routed, and pin access passes at all eight, so it tells none apart.
     - minor
     - State the accepted distances in nm and stop outside them, or route each accepted place.
     - A floorplan line with each bank's track distances
     - Open
   * - 3
     - The plan gives bank 3 0.186 um short of the core's east edge (the database gives 0.182
       um). The congestion report of S26 sums to 131 overflow, where the router's layer table
       gives 141.
     - minor
     - Take the figures from the database and name the source of each overflow figure.
     - None needed
     - Fixed: the plan gives 0.182 um, read from the floorplan of run S28, and the runs table
       states that its overflow is the router's layer table
   * - 4
     - 42 of the slice's 266 west-edge M6 pins have a slice M6 strap on their own track 1.011
       um inside the edge, and 18 to 24 lane pins of each slice have a top M6 strap on their
       track just outside it.
     - minor
     - Keep lane pins off the tracks of nearby straps, and hold the top's M6 straps further
       back at the lane edges.
     - A count of such pins that must be 0, and routes clean at the lane pins
     - Open
   * - 5
     - The plan's placement table (run T12) disagrees with T14: slices 0, 2 and 3 at y =
       50.048 um (plan 50.112), channel 0 to 1 11.912 um (plan 11.848), overflow macro 0 at y =
       260.688 um (plan 260.65).
     - minor
     - Update the table from the placed top.
     - None needed
     - Open
   * - 6
     - The strap search covers the banks only: 48 of the slice's 654 south-edge M5 pins have a
       slice strap on their track 0.97 to 1.24 um in, and 38 to 47 a top strap outside.
     - minor
     - Keep the south pins, or bands of them, clear of the straps' tracks.
     - The same count for M5
     - Open
   * - 7
     - The middle M7 strap pair of a slice sits 0.272 um west of the centre line, and 350 of the
       444 M7 strap centres lie off the M7 tracks.
     - minor
     - Snap the M7 straps to the tracks and centre the pair, or reword the plan.
     - A check of the M7 straps against the track grid
     - Open

Review of the bank height and the timing-driven global route
=============================================================

The slice's banks raised onto the M4 tracks, the floorplan's stop on a bank pin off those
tracks, and the timing-driven, resistance-aware global route at both levels went to a reviewer
of their own who had only the requirements and the plan. The reviewer measured the floorplan,
placement and tree of run S28, which reproduce S27, ran the detailed router's pin access on one
bank at three heights, and read the flow. No global or detailed route, IR-drop or timing
analysis was run for the review, and no top database existed to measure.

.. list-table:: Findings on the bank height and the global route
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The router takes the resistance-aware mode off on every call that does not name it, and
       the route stage and both ECO stages named the options on the first global route only,
       so every net that the repairs on the global routes touched was routed again without
       them.
     - minor
     - Pass the options to every global route of the route stage and of the ECO stages.
     - Run S28's repaired global routes
     - Fixed in the route stage and both ECO stages
   * - 2
     - The bank height was taken from the master's pins, which holds for R0 and MY only: with MX
       or R180 the floorplan stopped, although every pin lies on a track 24 nm higher.
     - minor
     - Measure the pin height on a bank set in its orientation.
     - A floorplan with the banks in MX, which now stands them at y = 25.608 um and passes
     - Fixed
   * - 3
     - The M4 and M5 track checks of the floorplan and of the floorplan check tested SIGNAL pins
       alone (1,064 of 1,068 bank pins), and the link marks the bank clock pin CLOCK.
     - minor
     - Test every pin that is not a supply pin.
     - The floorplan check's count of 267 pins a bank
     - Fixed
   * - 4
     - The floorplan check passed banks 12 nm lower, with their pins off the M4 tracks, and
       clock nets from M2.
     - minor
     - Check every bank pin against the M4 tracks and the clock layers against their target.
     - Bad cases with the banks 12 nm lower and with clock nets from M2, both seen to fail
     - Fixed
   * - 5
     - The plan and the slice's scripts still gave the bank pins as reached by vias from M5, the
       reason of the M5 rule that steps each bank west by one site.
     - minor
     - State the pin access as measured (267 planar M4 accesses a bank, no via access) and keep
       the rule with its history, or drop it after a routed comparison.
     - A detailed route with and without the step, not run
     - Text fixed, the rule kept untested
   * - 6
     - The top's clock layers from M4 gave as their reason the register spread, which M4 alone
       left at +274.4 ps, with setup 536 ps worse (run T15).
     - minor
     - State that the two settings stand together.
     - None needed
     - Fixed
   * - 7
     - The slice's timing-driven setting has no figure of its own: it came in one run with the
       bank move, whose repaired routes read -243.2 ps against -229.5 ps in S26.
     - minor
     - Route S27's tree without the options and keep them only if they gain.
     - That global route, not run
     - Open
   * - 8
     - Each bank pin has one access point, a plain M4 wire from the west, so the clock layers
       must never start above M4.
     - note
     - Say so beside the clock layer setting.
     - The floorplan check's clock layer target
     - Fixed
   * - 9
     - The raise takes 0.204 um from the corridor over the banks (28, 22 and 17 tracks on M2, M4
       and M6) and gives it to the strip under them.
     - note
     - Record the trade in the plan.
     - None needed
     - Fixed
   * - 10
     - ROUTE_STOP given to make ended the route rule without its database and without an error.
     - note
     - Keep ROUTE_STOP out of the rule's second session.
     - None needed
     - Fixed

Review of the slice's ECO stage
===============================

The ECO stage as it first ran on a routed slice (run S28) went to a reviewer of its own who had
only the requirements and the plan. The reviewer compared S28's databases before and after the
ECO by name, compared the ECO's extraction with sign-off's, read the parasitics at both corners
after the stage's read-back, and read the stage and revision B's. No route, repair or sign-off
run was made for the review.

.. list-table:: Findings on the slice's ECO stage
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The steps repair on the extracted parasitics of wires that the stage then takes off, and
       the new routes are neither extracted nor repaired: 8,534 of the 22,994 unchanged nets
       over 0.5 fF end more than 10% off, slew misses go from 0 at the ECO to 465 at sign-off,
       hold from -2.1 to -10.8 ps at FF on a rerouted clock leaf.
     - serious
     - Repair on the new global routes as the route stage does, then extract and report after
       the detailed route, with a second round where misses remain.
     - The final stage's own extracted report agreeing with sign-off's
     - Fixed in part (run S29): the route stage routes the ECO's database again, with its
       repairs on the new global routes in a session of their own, and the final stage
       extracts and reports the new routes. Its hold repair there reads placement estimates
       and found no miss where the global routes read -24.9 ps, and no second round runs:
       open
   * - 2
     - After ``estimate_parasitics -placement`` and ``read_spef`` the slow corner carries the
       SPEF, and the fast corner neither the SPEF nor the estimate (``_00002_`` 0.655 fF against
       1.200), so the hold repair at FF does not read extracted wires.
     - serious
     - Read the SPEF into each corner and stop on a mismatch.
     - Equal wire capacitance at both corners on listed nets
     - Fixed: every read of extracted parasitics goes into each corner by name and is checked
       on 201 nets, which stopped on a read without a corner (run S29)
   * - 3
     - The log, record and commit give 166 hold buffers, the database 1,131 new hold cells
       (2,038 new and resized cells in all).
     - minor
     - Count new cells from the database.
     - None needed
     - Fixed: the stage counts added cells by master, resized, moved, unchanged and removed
       cells from the database (run S29)
   * - 4
     - The record gave most slew misses as scan enables (78 of 465 are), left out the TT hold
       miss and the failing record check.
     - minor
     - Correct the record.
     - None needed
     - Fixed
   * - 5
     - Comments and log lines said the stage routes as the route stage does and keeps the
       extracted parasitics, and the step list's comment spoke of routing the changed nets.
     - minor
     - Reword them to what is run.
     - None needed
     - Fixed
   * - 6
     - Revision B's stage still routes its changed nets alone after an incremental global
       route, the sequence that crashed on the slice, and cannot reroute the whole top, since
       its clock tree is frozen.
     - serious for revision B
     - Find why untouched nets lose their connections, or route B's changed nets with the rest
       held, before B runs on a new top.
     - Revision B on a routed top with no marker and the frozen check passing
     - Open. Run S29 found that the extraction rewrites the routed wires in memory (a database
       written after it kept 928 of 115,841 patch shapes); B's stage and S28's first ECO
       extracted before they routed the changed nets, which may be why untouched nets lost
       their connections, not yet tried
   * - 7
     - The stage's count of "new, resized or fixed" cells takes in 3,698 taps and 4 banks.
     - note
     - Print the kinds apart.
     - None needed
     - Fixed with finding 3: fixed cells such as taps count as unchanged

Review of the ECO route that keeps unchanged routes
===================================================

The final stage's ECO now keeps the routes of the nets that its steps do not change, and the
detailed router routes the others around them; the extraction moved into a session of its own
for the level's stage and for revision B's. The change went to a reviewer of its own who had
the requirements, the plan, the change and the logs of the first trials (S30 on the slice, T19
at the top). The reviewer compared the kit's three flavors of cell LEF and read the logs and
reports; no route, repair or sign-off run was made for the review.

.. list-table:: Findings on the ECO route that keeps unchanged routes
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The slice trial (S30) started from S29's repaired routes, so it was a second round
       against S29's first; no ECO route had yet written a routed database.
     - serious
     - Run the stage on the routed slice that a clean build reaches, and let the top's run end.
     - S31 on S28's routed slice, T19 at the top
     - Open: S31 reached its global route (56 overflows, 4,631 of 54,120 wires taken off) and its detailed route did not run; T19's route of the changed nets stopped with DRT-1231 in its third pass on four attempts, so both levels route the whole level again after their steps
   * - 2
     - Flavor swaps count as resized cells, so their nets lose their wires (338 of 461 resized
       cells in S30, 334 of 354 at the top), though the kit's L, R and SL cells differ only in
       their implant layers.
     - moderate
     - Compare masters without the flavor, lock swapped cells and keep their wires.
     - S31's and T19's counts
     - Fixed: 619 swaps on the slice keep their routes (S31)
   * - 3
     - The legalizer sees no wires, and the detailed router holds routed nets fixed for three
       passes, so new cells under kept M2 wires stand as shorts until then (S30's first pass:
       15,810 markers, 1,707 shorts and 2,400 end-of-line keep-outs on M2).
     - moderate
     - Take the wires off kept nets whose M1 or M2 shapes lie under a new, resized or moved
       cell or within one M2 pitch of it.
     - S31's first pass against S30's
     - Fixed in the stage (2,641 kept nets on the slice, 4,541 at the top); T19's first pass still left 43,351 markers, and S31's first pass did not run
   * - 4
     - A pin without an access point on a net that has no wires uses up every retry of the
       changed-net route.
     - minor
     - Stop at once when nothing can be taken off.
     - None needed
     - Fixed
   * - 5
     - ``route.tcl`` sources ``eco.tcl`` but the route stage's stamp does not list it.
     - minor
     - List it.
     - None needed
     - Fixed
   * - 6
     - The make rule decided from the text of the level's ECO file whether to extract, apart
       from the stage's own test.
     - minor
     - Always extract.
     - None needed
     - Fixed
   * - 7
     - The parasitics check sampled names from ``get_full_name``, which lose a generate
       block's escapes, so ``report_net`` refused them (2 of 201 at the top) and that class was
       never sampled.
     - minor
     - Sample the database's escaped names and fail on any refusal.
     - T19's ECO session
     - Fixed: equal at both corners on 201 nets of the top with none refused (T19)
   * - 8
     - Names from the routed level's marker report were counted before they were found, and a
       missing report read as none.
     - minor
     - Count the names found and not found, and fail without a report.
     - T19's ECO session
     - Fixed: 14 names in T19's report, 11 more nets to route again, none missing
   * - 9
     - The README and run records still described the stage that took every wire off.
     - minor
     - Update them and record S30, S31 and T19.
     - None needed
     - Fixed


Changes to the pop lanes, credit merger and dequeue gates
=========================================================

Three faults of the frozen RTL were found with legal input at the pins, and each was mended at
its cause. Each has a check in the testbench that failed on the frozen RTL and passes on the
mended one.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 30 34 20

   * - Fault
     - Change
     - Covered by
   * - A pop handshaken at the slice before its queue's FLUSH_BUSY was set could be answered
       empty by the flush, with its message discarded, when it waited for a drained word, for
       the overflow store, or behind another queue's pop of its lane.
     - Each entry of a lane's pop input carries a bit that says whether FLUSH_BUSY of its queue
       was set when the pop was handshaken. Pops without it read as they would without a flush,
       and the flush reads the queue only once no such pop of the queue waits in the pop input.
       Pops with it wait until the queue is empty and are answered empty. A pop handshaken at
       the edge that sets FLUSH_BUSY is an ordinary pop.
     - ``+test=credit`` (the flush trials run at its end, alone as ``+test=flush_pending``)
   * - ``cr_queue`` at ``mbx_top`` showed the queue of a dropped credit for one cycle with
       ``cr_valid`` low, at the first edge of a core reset in the credit merger.
     - The merger's credit queue register loads 0 while its reset is low.
     - The bench's check of idle outputs, every cycle (``+test=reset_core``, ``reset_min``)
   * - ``dq_data`` loaded a word with ``dq_valid`` low at the first edge of a core reset, at the
       top and at the slice's own ports.
     - Each dequeue clock gate's enable includes the reset of the ``dq_valid`` register that it
       goes with, at both levels.
     - The bench's check of idle outputs at the top's pins and at a copy of the slice beside the
       design, every cycle (``+test=reset_core``, ``reset_min``)

The first change adds 2 bits to each lane's pop input and a 2-bit count of the earlier pops of
each queue. A flush can now last longer, since it waits for those pops.

The change went to a reviewer of its own, who had the requirements, the plan, the
specification and the change. The reviewer ran the bench and three hand mutants of the new pop
lane logic in Verilator (each was caught by ``+test=credit``) and compared logic depth in a
generic Yosys mapping, and ran no random flush stress at the slice's ports. No function fault
was found.

.. list-table:: Findings on the changes after the freeze
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The slice's own ``dq_data`` mend is not tested: the bench sees only the top's pins,
       where the top's gate hides it.
     - minor
     - Check each slice's ``dq_data`` against its ``dq_valid`` in every cycle.
     - A copy of the slice beside the design in the bench, popped on both lanes in every cycle,
       whose ``dq_data`` is checked against its ``dq_valid`` in every cycle
       (``+test=reset_core``, ``reset_min``)
     - Fixed for that copy, which fails on the frozen pop lane at the 2nd edge after ``rst_n``
       falls. The slices inside the top are not watched at their own ports, since the bench
       may not reach inside the design, and the copy answers only empty pops.
   * - 2
     - The flush trials pass when no waiting pop meets its FLUSH, since that count is only
       printed.
     - moderate
     - Fail when fewer than half the trials meet it.
     - ``+test=credit``
     - Fixed: a trial counts when a pop of the queue still waits as the FLUSH write is taken at
       the pins, and fewer than half such trials fail the run (8 of 8 on seed 1)
   * - 3
     - Pops near a FLUSH pass with a flushed message or an empty answer alike, and only one
       place in ``+test=credit`` kills the three hand mutants; ``+test=random`` flushes no queue
       while pops are in flight.
     - moderate
     - Count the loosely judged pops, and flush during random traffic.
     - ``+test=random``
     - Partly fixed: every run prints the pops before and near a FLUSH (seed 1 of the random
       run: 1 before, 27 near, 9 of them with a flushed message and 18 empty), and each phase
       of the random run flushes one queue with pops in flight. Pops near a FLUSH are still
       judged loosely, and the random run passes on the frozen pop lane.
   * - 4
     - The specification's Flush section and the row for a FLUSH write and messages in flight
       did not say that earlier pops take their messages, nor that a pop still held in the
       top's pop stage counts as one during the flush.
     - moderate
     - Say both.
     - None needed
     - Fixed. The second statement described a fault, which the top's hold of a FLUSH write
       now mends (see `FLUSH writes behind pops held at the top`_).
   * - 5
     - The flush choice's ready now waits for a 2-bit count, two logic levels more in front of
       the pop choice in a generic mapping (8 to 10), with 8 more loads on the lane's
       ``request_ready``.
     - low
     - Register the flush's ready if placed timing shows it.
     - The routed slice's paths (run S33)
     - Open: none of the 20 worst setup paths of S33's routed slice passes the new logic (the
       worst, -175.6 ps, runs from the overflow response's read index into bank 0's entry
       words), but the pop lane's own slack was not listed


FLUSH writes behind pops held at the top
========================================

A fourth fault was found with legal input at the pins of ``mbx_top`` after the pop lanes were
mended. A pop that the top had taken at its pins before a FLUSH write, but still held in the
lane's pop stage when FLUSH_BUSY was set, entered the slice as a pop of the flush and was
answered empty, its message flushed. It happens when the slice's pop input is full behind a pop
that waits for a drained word. The mend lies in the top alone, so the slice is unchanged.

.. list-table:: RTL change at the top
   :header-rows: 1
   :widths: 30 34 20

   * - Fault
     - Change
     - Covered by
   * - A pop handshaken at the pins before a FLUSH write of its queue, and held in the top's pop
       stage when FLUSH_BUSY was set, was answered empty with its message discarded.
     - The AXI slave decodes the FLUSH register at the address handshake. The register bus
       holds a write of 1 to FLUSH in a state of its own and signals the target slice's hold
       counter in the top. The counter takes from the queue's lane the number of entries that
       must pass into the slice before every pop of the queue in the stage has passed (2 when
       the spare entry holds the queue, 1 when only the head register does), counts the head's
       passes down, and then releases the bus, which sends the write to the slice. An AXI reset
       drops a held write. The slice's ``cfg_valid`` still comes straight from a register.
     - ``+test=credit`` (two held trials at its end, alone as ``+test=flush_held``), which
       failed on simulator seeds 1 to 8 on the RTL before the mend

The change adds 17 flops to the top (12,130 at synthesis, 42,877 cells). A FLUSH write takes one ``axi_clk``
cycle more than other writes, and longer while the pop stage holds pops of its queue.

The change went to a reviewer of its own, with the requirements, the plan, the specification
and the change, in the form before the AXI slave's decode and the drop on an AXI reset. The
reviewer ran the bench and coverage, a probe bench of its own that judges every pop by its pin
handshake, with eight placements of the pops, a core and an AXI reset while a write is held, and
a sweep of the write's offset over 64 trials on two seeds, and eight hand mutants of the hold
logic, and compared logic depth in a Yosys and ABC mapping with OpenSTA, without wires. It ran
no placement. The mended RTL passed every probe run, and the RTL before the mend failed them.
An ordinary write took 8 ``clk`` cycles from its address handshake to its response, a FLUSH
write that met no held pop 10, and held FLUSH writes 10 to 46.

.. list-table:: Findings on the FLUSH hold
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - An AXI reset while a FLUSH write is held let the write reach the slice 2 to 31 cycles
       after the reset ended, where the Resets section allows no access that the master did not
       issue after the reset.
     - moderate
     - Drop a held write when the request falls, release the bus only by the target slice's
       counter, and keep a counter's clear low in the cycle in which a new hold loads it, so that
       a count left running by a dropped write cannot release a later one. State the drop in the
       Resets section.
     - ``+test=reset_axi`` (an AXI reset while a FLUSH write is held behind a pop that waits for
       a drained word)
     - Fixed. The reset case fails on the hold without the drop (11 errors on each of seeds 1
       to 4, FLUSH_BUSY set after the reset among them). The one-cycle case of a count left
       running is not reached by any test.
   * - 2
     - The AXI row of the Latency table bounds every write by 16 cycles, which a held FLUSH
       write exceeds (23 ``axi_clk`` cycles at the most in the sweep).
     - moderate
     - Give a held FLUSH write as contention, without that bound.
     - The bench's response check, lifted only for a FLUSH with pops of its queue in flight
     - Fixed
   * - 3
     - The FLUSH decode sits on the AXI-to-core crossing in front of the register bus's state
       and ``cfg_valid`` registers (46 ps less intrinsic slack into ``cfg_valid``), the
       crossing of T21b's worst setup path.
     - moderate
     - Decode the FLUSH register in the AXI slave at the address handshake.
     - Placed timing of the top
     - Fixed in the RTL
   * - 4
     - ``cfg_addr[6:4]`` drives 16 more compare loads at the lane stages, near the die's west
       and east edges, beside the slices' unbuffered ``cfg_addr`` inputs.
     - low
     - A copy of the queue bits for the hold logic, if placed timing shows it.
     - Placed timing of the top
     - Open
   * - 5
     - The bench before the held trials judged pops in the top's stage loosely and missed all
       eight hand mutants, and never reached the hold's drop or count-down.
     - serious
     - Judge each pop by its pin handshake and run directed held trials.
     - ``+test=credit``, ``+test=flush_held``
     - Fixed: ``+test=credit`` kills 7 of the 8 mutants
   * - 6
     - A count that misses a pass in the hold's first cycle makes the write wait forever, which
       ``+test=credit`` did not catch and ``+test=flush_held`` caught on one seed of three.
     - moderate
     - Place a pass in the hold's first cycle in the held trials of ``+test=credit``.
     - ``+test=credit``, ``+test=flush_held`` (a sweep of a single pop's offset against the write
       on two lanes)
     - Fixed for one owed pop: the sweep passes in the hold's first cycle twice in every run, and
       ``+test=credit`` now fails on the mutant on seeds 1 to 4 ("FLUSH write of queue 13 never
       completed"). A pass in that cycle with two owed pops is reached only at random.
   * - 7
     - The Flush section said the response comes later whenever the pop stage holds a pop of the
       queue, which is not so when that pop passes in the cycle the write is taken.
     - low
     - Say "a pop that cannot pass at once".
     - None needed
     - Fixed
