# Shiner-MBX

Shiner-MBX is the mailbox and doorbell fabric of one 32-core cluster, in ASAP7 at 1.06 GHz.
Cores send messages on eight 128-bit ingress links, a crossbar delivers them to four identical
slices (`mbx_slice`), and each slice keeps the receive queues of eight cores in four
`fakeram_256x128` banks, rings their doorbell interrupts and serves pops on two dequeue lanes.
Credits return to the senders on 32 credit-return links, full queues spill to an overflow store
of two more macros at the top (`mbx_top`), and an AXI4-Lite slave sets thresholds, priorities,
enables and credit limits. The slice is hardened once and placed four times on an L-shaped die.

![Top of commit a160214 routed on the 2:1 outline, run T24: the four slices of S34's RTL and flow, built again in the same run, the two overflow macros and the routing by layer](doc/images/mbx_top_routed.png)

![Slice after its ECO stage, run S33, whose routes S34 keeps but for two nets: the four banks and the routing by layer](doc/images/mbx_slice_routed.png)

The routed and signed-off top below (run T24) is of the current RTL (commit a160214), on the
slice of S34's RTL and flow built again in the same run. The slice's RTL has not changed since
S34, whose layout it is.

The outline is about twice as wide as tall: a 220 x 110.70 um slice with its four banks flush
with its east edge, their pins facing west on the M4 tracks, and its lane pins on M6, and a
706.32 x 382.32 um L die (270,040 um2, aspect 1.85). The slice is routed clean on this outline
(run S28): with the banks' pins on the M4 tracks the detailed router reaches every bank pin by a
plain M4 wire and left no violation after nine passes in 28 minutes at 12 threads, where S26,
with the pins 12 nm off the tracks, stood at about 250 violations at the banks' pin edges for
ten passes. The ECO stage then repairs the routed slice on its extracted parasitics, read into
each corner, and the route stage routes it again, repairs slew on the new global routes in a
session of its own and routes in detail to no routing marker (run S29). On the mended RTL (see below) run S33 builds the slice
again from synthesis with that flow and routes it to no violation twice; sign-off's routing
check found one corner-spacing marker on M4 there that the router had not counted, and the
final stage's metal fix routes that marker's two nets again around the routes that every other
net keeps (run S34: no other net's route changed). On S34 placement, routing, DRC, LVS, IR drop,
equivalence, crossings, the bench and gate-level simulation pass, and setup
misses by 175.6 ps at SS (1,828 endpoints, the worst from the overflow response's read index
into bank 0's entry words; 135.0 ps in S29), hold by 16.4 ps at FF (45 endpoints, the worst
from `cr_ready[1]` into a lane's credit register; 36.9 ps in S29), port-register skew is 74.0
ps against 47.15 ps, and 242 pins exceed the slew limit at SS, the worst at the scan enables of
split clock gates. The top of this RTL, placed on the final views of that slice built again
(T23, built again in T24), was routed in detail by the router's own 63 passes in 2 hours 24 minutes at 14 threads to
30 markers, finished without ECO steps with that slice merged, and signed off in run T24 (see
the weaknesses and [runs/T24-top-flush-hold-routed.rst](runs/T24-top-flush-hold-routed.rst)):
SIGNOFF FAIL after 49 minutes at `-j 10`, 21 checks passed, DRC failed on two M6 bends at one of
the routing's shorts (0 other errors on its 554 windows), and routing, LVS, slack, clocks,
electrical and levels open. Placement, the grid, IR drop (1.28% and 1.53%), equivalence, the
rtl check, crossings, the bench, coverage, mutants and gate-level simulation, the held trials
of the FLUSH hold among them, pass on it; the run recorded its figures. The
frozen RTL's top, on S28's slice, went through runs T17 and T18. At the top, placed on
S28's tree-stage views, the tree takes 7,301 hold cells (26,191 in T9), and the global routes
read -296.0 ps of setup and -48.1 ps of hold with 46 overflows, and the detailed route ended
after 9,256 s with 25 markers, all shorts at the west edges of slices 0 to 2 (T17). That top,
finished without ECO steps on S28's final views, is the first routed top of the new outline
to go through the full sign-off, which ended with a verdict line in 2 hours 4 minutes at `-j 4`
with its largest process at 21.5 GB (run T18, SIGNOFF FAIL): placement, the grid, IR drop
(1.28% and 1.51% with each slice drawn at its own 39.50 mW), equivalence and the rtl check, crossings, the bench, coverage, mutants and
gate-level simulation pass; routing, DRC and LVS fail on the 25 shorts (two of them to the
supplies), setup by 0.635 ns and hold by 0.129 ns at SS on routes that no ECO has repaired,
with clock skew and signal slew. Global routing that
favours the nets with the worst slack and routes them on the less resistive layers, with the
clock nets from M4, keeps the registers' spread on the routes to that of the tree (T16). The
top's grid was strengthened from an analysis calibrated on T9, which reads 1.47% and 1.74% of
drop for it (study G1). **The design is not signed off.**

Since the RTL freeze the credit counters hold their value through a flop enable instead of 256
clock gates (a reviewed change with a formal equivalence proof); port 1 of a slice follows port
0 into a shared queue in the same cycle instead of losing its turn, which lifts the workload
run's worst window from 1499 to 1534 or more on every seed (a reviewed change); one two-entry
skid stage serves the crossbar ports and the slice's overflow requests; a pop handshaken at the
pins before its queue's FLUSH write returns its message, wherever it waits in the block, with
the flush taking what is left (the slice serves the pops in its pop input first, and the top
holds the FLUSH write until its pop stage has passed such pops on to the slice), and `cr_queue`
at the top and `dq_data` at both levels keep the values that the specification gives while
their valids are low as a core reset starts (four faults found with legal input at the pins,
each with a bench check that failed on the RTL before its mend); and the top's scan
chains enter their slice first, fed straight from the top's scan input as in the RTL, which let
the equiv and rtl checks match every macro input on a placed top. `make handoff` writes the
views and pin orders of the slice and of both top revisions. Revision B's ECO stage
(`make final-mbx_top_b`, [eco/eco.mk](eco/eco.mk)) moves lanes 4 to 7 onto the notch's vertical
edge and raises the ingress and dequeue budgets; on the old routed top of T9 it changed 5.8% of
the cells and kept every scan chain, but its detailed route was killed for memory, so no
revision B database is routed (run B1), and `make handoff` and `make signoff` stop when they
reach it. Its stage now reads revision A's parasitics from an extraction session of its own
and ends after its global route; on T18's top it changed 2,846 nets (run T19's record), and its
detailed route has not run.

The slice's routed figures come from run S33, which built the slice of the mended RTL (commit
3d4b6c2) from synthesis with the flow of commit 2e7cadf, the same as S29's, and S34, which ran
the final stage's finish step again on S33's routes with the metal fix of commit 1a4f68f.
That fix names two nets of S33's layout (`metal_fix_nets` in
[flow/mbx_slice/eco.tcl](flow/mbx_slice/eco.tcl)). Runs S34r and T24 built the slice again
from synthesis with the same flow, S34r at S33's thread counts (8 to the routed level, 10 after
it) and T24 at 8 to the tree and 14 after it, and every stage report equalled S33's and S34's,
the metal fix finding both nets; a slice built from other inputs names its nets anew, and the
list is then to be emptied or replaced. Other thread counts for placement and the tree have not
been tried. The top's T17 ran
the flow of commit 5f65b07 to its detailed routes on S28's tree-stage views, and T18 the final
stage of commit 3b7ea3e, with no ECO steps, on T17's routes and S28's final views, both on the
frozen RTL. The top of T18 therefore merges S28's slice of the frozen RTL, not S33's. T22 ran
the route stage of commit 9ab3548 on T21b's global routes of the mended RTL with the detailed
router's end iteration at 5 (the flow leaves it to the router), and the finish step of the same
commit, which merges S34's slice; T22's layout is of the RTL before the top's hold on a FLUSH
write. T24 ran the committed flow of commit 5809c1f, whose inputs equal a160214's, from
synthesis to the top's final stage, the slice included, by `make`. Every SRAM figure
rests on the kit's typical-only `fakeram_256x128` model. The runs are listed
in [runs/index.rst](runs/index.rst), each with its record. The enqueue and dequeue rates come
from the sign-off bench on the current RTL, the latencies from the sign-off run S18f, and the
coverage and mutant figures from the landing checks.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 943 ps, slack 0 or more (within 5%, 47.15 ps, at placement) | WNS -39.7 ps, TNS -2.3 ns with the banks facing west (S26); -47.4 ps, -18.9 ns facing east with M6 lane pins (S24) | S26 |
| Core clock at SS, slice after the tree | 943 ps, slack 0 or more, under 50 ps lost from placement | WNS -48.7 ps, TNS -24.3 ns, 9 ps lost (S26); -117.6 ps, -87.7 ns with the banks facing east (S24); -573.7 ps in S18, the routed slice's tree | S26, S24 |
| Core clock, routed slice (sign-off) | 943 ps, slack 0 or more | SS -0.176 ns (1,828 of 15,720 endpoints), TT and FF met; scan_out[0] -0.038 ns at SS and -0.001 ns at TT, on the mended RTL (S33 and S34); SS -0.135 ns (S29); SS -1.381 ns on the old outline (S18f) | S33, S34 |
| Hold, routed slice (sign-off) | slack 0 or more | FF -0.016 ns (45 endpoints, from `cr_ready[1]`), TT -0.002 ns (2, from `in_valid[1]`), SS met (S33 and S34); FF -0.037 ns (153 endpoints, S29); FF -0.120 ns on the old outline (S18f) | S33, S34 |
| Slice clock tree at SS | insertion near 300 ps, registers within 47.15 ps | mean 271.7 ps, registers -38.3 to +40.5 ps about it after the tree, 302.6 ps and -43.5 to +82.0 ps on the global routes (S26); placement parasitics after the tree | S26 |
| Port-register clock skew, slice | at most 47.15 ps | 74.0 ps at SS, 69.3 ps at TT, 66.5 ps at FF (102 of 2,115 port registers, S33 and S34); 72.0 ps at SS (S29); 123.3 ps on the old outline (S18f) | S33, S34 |
| Clock-pin slew at TT | at most 60 ps | met on the routed slice (S28, S29) and at the top except 10 pins, the worst 167.1 ps at a lockup latch (T18); 605.9 ps at u_admission.main_row[5]_reg on the old outline (S18f) | S29, T18 |
| Signal slew and load, slice | at most 320 ps, 46.08 fF | 242 pins over in slew at SS, 91 at TT and at FF, the worst 1.585 ns at the scan enables of split clock gates; 46 ports reach logic without a buffer (S33 and S34); 214 pins at SS and 26 ports (S29) | S33, S34 |
| Global routing, slice | no overflow | 73 on the first global route and 52 on the ECO stage's (S33); 94 and 105 (S28, S29); 141 with the banks' pins off the tracks (S26) | S33 |
| Detailed routing, slice | no violations | 0 after the first detailed route in 70.6 minutes at 8 threads, and 0 after the ECO stage's six passes in 54.9 minutes at 10 threads, where sign-off's routing check found one corner-spacing marker on M4 (S33); 0 after the metal fix routed that marker's two nets again, and sign-off's routing, DRC and LVS checks pass (S34); 0 in S28 and S29; 239 to 274 at the banks' pin edges with the pins off the tracks (S26) | S33, S34 |
| Static IR drop, slice | at most 0.8% | 0.54% on VDD and 0.75% on VSS (S33 and S34); 0.51% and 0.50% (S29) | S33, S34 |
| Power, slice at TT | (no limit) | 39.52 mW on the workload run (S33 and S34); 39.50 mW (S29); 45.43 mW on the old outline (S18f) | S33, S34 |
| Core clock at SS, placed top | 943 ps, slack 0 or more (within 5%, 47.15 ps, at placement) | WNS 0.0 ps with the FLUSH hold, on the final views of S34's slice built again (T23, and T24 built again); -0.2 ps on the RTL before the hold and S34's final views (T21, whose placement T21b shares); 0.0 ps on S33's tree-stage views (T20); 0.0 ps on the 220 um slice's tree views (T12); -31.7 ps on the old outline (T10) | T24, T23, T21, T20, T12 |
| Core clock at SS, top after the tree | 943 ps, slack 0 or more | WNS -186.0 ps, TNS -1.7 ns; hold +5.0 ps with 9,406 hold cells, with the FLUSH hold, on the final views of S34's slice built again (T23, and T24 built again); -263.5 ps, TNS -3.6 ns; hold +5.1 ps with 9,524 hold cells, on the RTL before the hold and S34's final views (T21b); -257.8 ps with 9,121 on S33's tree-stage views (T20); WNS -207.4 ps, TNS -1.9 ns; hold +5.0 ps with 7,301 hold cells, on S28's tree-stage views (T17); -242.6 ps with 8,556 (T14); -535.9 ps with 26,191 on the old outline (T9) | T24, T23, T21b, T20, T17 |
| Global routing, top | no overflow | 66, 65 of them on M6, with the FLUSH hold, on the final views of S34's slice built again (T23 and T24: setup -313.0 ps, hold -58.5 ps on the repaired global routes); 49, 48 of them on M6, on the RTL before the hold and S34's final views (T21b: setup -335.0 ps, hold -46.4 ps on the repaired global routes) and on S33's tree-stage views (T20: -313.2 ps, -132.7 ps); 46, 45 of them on M6, on S28's tree-stage views (T17: setup -296.0 ps, hold -48.1 ps on the global routes); 43 on T15's tree (T16: -420.8 ps, -54.9 ps); 14,358 in T9 | T24, T23, T21b, T20, T17 |
| Detailed routing, top | no violations | 30 after the router's own 63 passes in 8,628 s at 14 threads, with the FLUSH hold, all on M6 at the east edge of slices 0 and 1 and both edges of slice 2 (20 with a slice's obstruction, 10 with VDD or VSS), which sign-off reads as 32 markers and 9 shorts between nets (T24); 127 after six passes in 7,812 s at 14 threads on the RTL before the hold (T22); 25 after 9,256 s at 10 threads, all shorts at the west edges of slices 0 to 2, on S28's tree-stage views (T17), which sign-off reads as 25 markers and 7 shorts between nets (T18); 173,989 markers after one pass on the old outline (T9) | T24, T22, T17, T18 |
| Enqueue rate, uniform traffic | at least 1500 a slice a cycle x1000 | 1540, the worst window of traffic seeds 1 to 9; 1534 to 1547 over simulator seeds 1 to 9 | sign-off bench |
| Dequeue rate, uniform traffic | at least 1500 | 1538, the worst window of traffic seeds 1 to 9; 1538 to 1547 over simulator seeds 1 to 9 | sign-off bench |
| Ingress pin to interrupt (`bench_irq_latency_cycles`) | at most 8 cycles | 7 | sign-off bench, S18f |
| Pop request to dequeue data (`bench_pop_latency_cycles`) | at most 7 cycles | 5 | sign-off bench, S18f |
| Line and branch coverage | at least 90% | top 100% of lines and 99.8% of branches, slice 100% and 99.6% | sign-off functional checks on the working tree of this change |
| Mutants caught (sign-off bar) | 85% of 30, 70% of 20 in control | top 90.0% (27 of 30) and 100% in control, slice 96.7% and 100%; of the top's three survivors, the register bus's read-data gate enable with `state == BUSY` stuck at 1 changes no output, since the slice answers only in BUSY (by reasoning, not proved) | sign-off functional checks on the working tree of this change |
| Cells a slice | about 22,000 (44,000 in the limits) | 49,270 at synthesis of the mended RTL (S33); 49,071 with the follow rule (48,978 before) (S23) | S33, S23 |
| Cells at the top | about 17,000 (34,000 in the limits) | 42,877 at synthesis with the FLUSH hold (T23, T24; sign-off counts 42,871); 42,639 at synthesis of the RTL before the hold (T20); 42,480 without the FSM pass (42,516 with it) (T10) | T24, T23, T20, T10 |
| SLVT share | at most 35% | placed slice 6.3% of 54,138 cells, placed top 21 of 63,707 (S19, T10); 0% of 70,108 and 81,577 on the final slice and top of the flow before SLVT swaps | S19, T10, S18f, T9 |
| Slice utilization | 52% | 53.2% placed (check-utilization) | S22 |
| Slice area | at most 24,500 um2 | 220.00 x 110.70 um, 24,354 um2 | S22 |
| Channels between slices | 12 um or less | 11.944, 11.984 and 11.848 um (check-utilization) | T12 |
| Die outline | L, bounding box at most 275,000 um2, aspect 1.8 to 2.2 | L, 706.32 x 382.32 um, 270,040 um2, aspect 1.85, with a 50 um ingress strip (590.22 x 429.84 um, 1.37, in T9) | T12 |
| Layers | slices M1 to M6, top M1 to M7, power M8 and M9 | the routed slice uses M1 to M6 (S28), the routed top routes its signals up to M7 (T17) | S28, T17 |
| Core clock, routed top (sign-off) | 943 ps, slack 0 or more | SS -0.383 ns (791 of 26,683 endpoints), TT -0.135 ns, FF met; output setup -0.186 ns at irq[5] at SS, with the FLUSH hold and no ECO repair (T24); SS -0.357 ns, TT -0.114 ns, FF -0.001 ns on the RTL before the hold (T22); SS -0.635 ns (487 of 26,650 endpoints), TT -0.340 ns, FF -0.190 ns on the frozen RTL (T18); SS -0.889 ns on the old outline (T9) | T24, T22, T18 |
| Hold, routed top (sign-off) | slack 0 or more | SS -0.082 ns, TT -0.053 ns, FF -0.069 ns (1,149 endpoints at FF); output hold -0.011 ns at dq_data[192] at FF (127 outputs); shift mode -0.915 ns at SS (T24); SS -0.077 ns, TT -0.066 ns, FF -0.067 ns; shift mode -0.934 ns at SS (T22); SS -0.129 ns, TT -0.110 ns, FF -0.103 ns (1,524 endpoints at FF) (T18); SS -0.231 ns on the old outline (T9) | T24, T22, T18 |
| Clocks, routed top (sign-off) | port-register skew at most 47.15 ps, clock-pin slew at most 60 ps at TT | clk skew 108.7 ps at SS (1,056 of 4,375 port registers), 106.5 ps at TT, 112.1 ps at FF; axi_clk 125.2 ps at SS; scan_clk 1.133 ns in shift mode; clock-pin slew 231.5 ps at TT at the overflow store's response registers (31 of 12,384 pins) (T24); clk skew 76.8 ps at SS (196 of 4,375), 60.4 ps at TT, 71.8 ps at FF; axi_clk 111.3 ps; clock-pin slew 234.1 ps at TT (12 pins) (T22); clk skew 76.1 ps at SS (319 of 4,375) (T18); 177.7 ps and 332.7 ps on the old outline (T9) | T24, T22, T18 |
| Signal slew and load, top | at most 320 ps and the cells' own load limits | 824 pins over in slew at SS, 398 at TT, the worst 1.692 ns on a repeater's input; 10 pins over their load, the worst 105.7 fF against 92.16 fF (T24); 870 pins over in slew at SS and 11 over their load (T22); 893 and 13 (T18); 1,572 slew pins on the old outline (T9) | T24, T22, T18 |
| Static IR drop, top | at most 2.2% | 1.28% on VDD, 1.53% on VSS with each slice drawn at 39.50 mW (T24); 1.28% and 1.52% (T22); 1.28% and 1.51% on the routed top of the new outline with the strengthened grid (T18; 1.17% and 1.41% with the slices at 0 W); 2.773% and 2.783% on the old outline (T9) | T24, T22, T18 |
| Full sign-off, both modes | SIGNOFF PASS | slice SIGNOFF OPEN, 26 checks passed, slack, clocks and electrical open on their pending rows (S34, whose figures the record check now holds); S33 gave SIGNOFF FAIL on its routing marker and on the record of S29's slack; SIGNOFF OPEN in S29; top with the FLUSH hold SIGNOFF FAIL, 21 passed, DRC failed on two M6 bends at a routing short, routing, LVS, slack, clocks, electrical and levels open, figures recorded (T24); top on the RTL before the hold SIGNOFF FAIL, 22 passed (T22); SIGNOFF FAIL, 17 passed (T18) | S34, T24, T22, T18 |

## State

Closed: the specification ([doc/interface.rst](doc/interface.rst)) and plan
([doc/plan.rst](doc/plan.rst)), the protocol models, the reference model and the self-checking
bench with coverage and mutants in the landing checks, the RTL of both levels, the constraints
by mode, scan stitching with lockup latches at both levels, the 2:1 outline of both levels with
the floorplan's own stop on the outline limits, the slice's clock tree through split gates, the
hand-off views and pin orders of the slice and both top revisions, the integration notes
([doc/integration.rst](doc/integration.rst)), and the project's own checks with their bad
cases. The scan shift simulation passed on the final slice netlist, and the four-state reset
check passes on the RTL as Yosys elaborates it, since Icarus cannot compile the RTL's source
directly.

Open, each with its figure in [signoff/pending](signoff/pending): the slice's sign-off misses
on the routed slice of the new outline (setup, hold, port-register skew, signal slew and
unbuffered inputs); the top's sign-off misses on its routed database with the FLUSH hold (run
T24, on S34's slice built again): the 30 routing markers at the slices' edges, with the two
LVS shorts to VDD and VSS that they make and the two M6 bends that DRC finds at one of them,
setup and hold on routes that no ECO has repaired, clock skew and slew, signal slew and load,
and the slice level that no passing run of its own has judged; flat timing on the final netlists; the cell counts; revision B, which has not run on a routed top of the new outline. The full
sign-off of the top and its LVS check, which on T9's layout with 5,327 shorts grew past 42 GB
and were killed for memory, ended on T18's layout at `-j 4` with the largest process at
21.5 GB, so their `tool:` rows are removed. One row starts with `tool:`, since the sign-off
command cannot serve the design there: revision B's port budgets, where the tool holds its
ingress and dequeue ports to revision A's locked 380 ps and not to the 500 and 470 ps of its
targets file, so `make check-eco-budgets` reads revision B's constraints as written on its
layout in its place. It was tried again on version 1.6d with revision B's ECO database on T18,
and again by early runs on the synthesized tops before and with the FLUSH hold, on S34's views
and on T24's: constraints at
450 and 420 ps, under the targets, still pass the tool's budget items.

The design review's findings, the changes since the review and the reviews of those changes
are in [doc/design_review.rst](doc/design_review.rst).

## Known weaknesses

- The slice's global route still leaves 73 overflows, and the ECO stage's 52 (run S33; 94 and
  105 in S28 and S29), over and beside banks 0 and 1, in the strip under the banks and along
  their top rows, where only M6 runs east and west. The detailed router clears them.
- The routed slice misses setup by 175.6 ps at SS on 1,828 endpoints, the worst from the
  overflow response's read index into bank 0's entry words (run S33; in S29 a lane's done flag
  to its push data at 135.0 ps). The cause of these paths has not been traced.
- The routed slice misses hold by 16.4 ps at FF on 45 endpoints, the worst from `cr_ready[1]`
  into a lane's credit register (run S33). The ECO's hold cells are placed on the extracted
  wires of the routes that it then takes off, its hold repair stopped at -28.4 ps on those
  wires, and the repair on the new global routes reads placement estimates. A 40 ps margin on
  the ECO's hold repair added 19,475 cells and was dropped (S33). No second ECO round on the
  extracted new routes runs yet.
- Port-register skew on the routed slice is 74.0 ps at SS against 47.15 ps (102 of 2,115 port
  registers, run S33): the tree's register leaves and its split gates' groups part on the
  routes, as on S26's global routes (registers to +82.0 ps).
- 242 pins exceed the 320 ps slew limit at SS on the routed slice (run S33), the worst the scan
  enables of split clock gates (up to 1.585 ns), which the flow's repairs may leave because its
  constraints hold scan_en at 0 by case analysis (not tested). 46 ports (cfg_addr and others)
  meet logic with no buffer.
- The bench watches the slices' own `dq_data` only on a copy of the slice beside the design,
  which answers empty pops alone, since it may not reach inside the design. Pops handshaken
  between a FLUSH write's address and data handshakes and its response pass with a flushed
  message or an empty answer alike, and are only counted. The reference model cannot place a
  message admitted to a queue in that window, which the top's hold on a FLUSH write stretches
  to tens of cycles (72 at most in the held trials), so every bench case stops traffic to a
  queue before it flushes it.
- The held trials of `+test=credit` judge from the pins alone that pops were in the top's pop
  stage at the FLUSH write, on the planned pipeline (a pop's bank read starts 3 edges before
  its answer, behind a two-entry pop input in the slice). Over `+test=flush_held` on
  simulator seeds 1 to 20 and `+test=credit` on seeds 1 to 8, a trial that pops three times
  back to back reached the case in 24 of 56 trials and one that pops four times in 56 of 56.
  The test fails when fewer than half of its trials reach it.
- A FLUSH write that the top holds for pops of its queue keeps the register bus busy, so every
  other AXI access waits behind it for as long as those pops wait for drained words, and the
  hold has no time limit of its own. The bench's cases of the hold (a pop passing in the hold's
  first cycle, an AXI reset while a write is held) fall on the same cycles on every simulator
  seed; a pass in the hold's first cycle with two pops owed is reached only at random, and a
  count left running by a dropped write meeting a new hold is not reached at all. After the
  dropped write the reference model restores ECC_ERR and the limit as they were at the write.
- The top's detailed route takes the router's own 63 passes, 8,628 s at 14 threads, to 30
  markers (T24); the first two took 38 minutes, and passes 6 to 62 each took 8 s to 5.6
  minutes for the last 150 markers down to 30. T20's hold
  miss on its global routes (-118.5 ps at SS on S33's final views) comes from a clock net that
  the tree builder drew straight across slice 1 and that the router takes round it (245.6 ps
  of wire at SS), where the tree's placement estimate took the straight line. Lines of buffers
  along the path round the macros, tried in T21
  ([runs/T21-clock-detours.patch](runs/T21-clock-detours.patch), on commit 1a4f68f), took the
  tree's mean to 910.9 ps and its hold cells to 17,053 and were left out of the flow. On S34's
  final views (T21b, and T23 with the FLUSH hold) the tree stands 75 ps earlier than T20's, and
  sign-off on T24 reads hold at -0.082 ns at SS and setup at -0.383 ns.
- The ECO stage can keep the routes of the nets that its steps leave alone and route only the
  others (`eco_keep_routes 1`), with the extraction in a session of its own, since an
  extraction rewrites the routed wires in memory (run S29). At the top that route never ended:
  each of four attempts passed two passes (43,351 markers after the first, 2,161 after the
  second) and stopped in the third with DRT-1231, a flop pin without an access point, 65
  minutes an attempt (run T19). Both levels therefore route the whole level again after their
  ECO steps, and the top runs none.
- The top's mean register arrival is 732.9 ps at SS after the tree and 739.1 ps on the global
  routes, where registers spread from -104.7 to +173.4 ps: the slices' clock pins lie 338 to 476
  um from the clock port (runs T14, T16).
- The top's worst path after the tree ends at the enable of a crossbar clock gate that hangs
  239 ps ahead of the registers on the tree (run T14).
- The top's detailed route ends with shorts at the slices' edges beside the channels: 30
  markers, all on M6, at the east edge of slices 0 and 1 and both edges of slice 2 (T24), as
  T17's 25 and T22's 127 after six passes: top nets' wires that reach a slice's M6 lane pin meet
  its obstruction and the top's M6 supply stripe beside the slice. On T24 ten short a net to VDD
  or VSS, and sign-off's LVS check finds VDD joined to three nets and VSS to three others, with
  no path between the two supplies.
- The top's final stage runs no ECO steps (T18, T22, T24), so its routes are neither repaired
  nor rerouted: setup misses by 0.383 ns at SS on 791 endpoints, the worst a crossbar register
  into slice 1's `in_data[203]`, and hold by 0.082 ns at SS (461 endpoints, an ingress link's
  queue data into a crossbar port's transport stage) and 0.069 ns at FF (1,149 endpoints), with
  127 outputs up to 11.4 ps short of hold at FF, the worst `dq_data[192]` (T24); on the frozen RTL setup missed
  by 0.635 ns and hold by 0.129 ns (T18).
  On T17's extracted routes the slice's steps took setup to -200.7 ps and hold to +2.6 ps with
  3,543 new cells (run T19), unrouted.
- The tops of T14 to T17 were placed and routed on the slice's tree-stage timing views, which
  read about 40 ps of clock latency apart from a routed slice's; T18 signs off T17's routes on
  S28's final views. T21b and T23 are placed on a finished slice's views (S34's, built again for T23), T22 routes
  and signs off T21b, and T24 routes and signs off T23's placement built again.
- In shift mode the AXI slave's registers sit behind the AXI tree's delay line, 1.67 ns of
  clock at SS: their inputs miss hold by up to 0.915 ns and a lockup latch stands 1.133 ns off
  the mean scan-clock arrival (T24; 0.934 and 1.143 ns in T22).
- Slew, capacitance and hold repair on the global routes are left out at the top (T14): the
  slew repair printed nothing in 20 minutes and the hold repair stopped with EST-0104. On T16's
  global routes the worst setup path is the reset of slice 1, whose wire reaches the slice pin
  with 754.5 ps of slew, since the slice's timing views give its inputs no slew limit.
- The review of the floorplan changes left six minor findings open (doc/design_review.rst),
  the first that all east-west nets of banks 1 to 3 cross bank 0 on M6 (791 nets on about
  1,019 tracks), which the routed slice now clears. The review of the bank height and the
  timing-driven global route left two open: the slice's timing-driven setting has no figure of
  its own, and whether the banks' one-site step clear of the M5 tracks is still needed has not
  been routed.
- On the slice-first scan order, slice 1's chains reach their first top flop 350 to 410 um away
  on half a cycle: +68.6 ps and +129.2 ps of setup at placement with ideal clocks.
- A level's `setup.tcl` is an input of every stage's stamp, so a clock-tree or routing setting
  reruns synthesis and placement; and `make -n` rewrites a stamp whose inputs changed.
- The queue state keeps a term for a drain beside an admission to main, which cannot happen,
  and coverage lists one unreachable branch of the banks (`stage_pick` in the lanes' pick).
- The workload run's worst window is 1534 enqueues, a margin of 2.3% over 1500. Port 1 admits
  0.720 messages a cycle against the model's 0.83, and its largest remaining loss is the rule
  for two ports writing one bank (design review of the admission rule, finding 2).
- The workload run is 3.7 times longer than before, and its gate-level run time has not been
  measured.
- Three mutants of the sign-off draw survive, each equivalent only under a condition that the
  tool does not apply: an inverted row bit of the overflow store's SRAM address (the same
  permutation on every write and read), the reset term of the credit counters' raise (a slice
  reset of at least two edges, which the 8-cycle minimum gives) and the ready of the slice's
  overflow response FIFO (every response beat is a transfer). Formal checks in scratch runs
  showed each, and they are not in the repository.

## Use

The test command, which `.ci/run` calls:

    make -j2 ci THREADS=6

It runs the sign-off tool's lock, design, bench, coverage and mutant checks on both levels, the
slice's flow through global placement with scan stitching, the floorplan and scan check and its
bad inputs, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the bad
cases of revision B's size and budget checks.
On a clean checkout with an empty HOME it took about 13 minutes at that setting on an idle
machine (commit 282c222), 29 minutes at a lower priority beside two layout runs (commit
467f8eb), and 15 minutes beside the top's tree stage (commit 91601c1).

| Target | What it does |
|---|---|
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level to placement, clock tree, routing, or the final database and GDS |
| `make image-LEVEL` | the placement picture in `doc/images`; `IMAGE_STAGE=6_final` draws the routed layout, and `IMAGE_DIR` another folder |
| `make views-mbx_slice` | the slice's LEF, Liberty at SS, TT and FF, netlist and SPEF, from the finished slice |
| `make handoff` | the hand-off views of the slice and both top revisions with their pin orders in `build/handoff`; `make pin-orders` copies the pin orders into `doc/pins` |
| `make final-mbx_top_b` | revision B, the interface ECO on revision A's routed top, with its constraints of each mode |
| `make signoff` | both levels and revision B to GDS, the full sign-off of each, then every own check below |
| `make check-eco-size`, `check-eco-budgets`, and their `-bad` cases | revision B's cells changed against 10% of revision A's, and its ingress and dequeue budgets |
| `make scan-shift-LEVEL`, `scan-shift-bad` | the scan shift simulation on the final netlists, and its bad cases |
| `make check-flat-timing`, `check-four-state`, `check-vt-mix`, `check-utilization`, `check-scripts-bad` | the own checks and their bad cases |
| `make check-flow-bad` | the flow stopping on damaged inputs |
| `make power-sources` | copies the top's bump points into the sign-off configuration |
| `make model` | the Murphi models, outside CI (needs `rumur` from Debian) |

A stage is redone only when the content of its inputs changes. `make signoff` cannot pass
until both levels route without violations and meet timing. `RESUME_TREE=1` restarts the clock tree stage from its kept
tree, `RESUME_ROUTE=global` or `RESUME_ROUTE=detail` the route stage from its first global route
or from its repaired one, and the view scripts (`flow/lib/views.tcl`, `flow/lib/abstract.tcl`) take
`VIEW_SOURCE=4_cts` to write the slice's views from the tree stage, outside make.

The project needs `signoff`, this machine's sign-off command, which alone decides sign-off;
OpenROAD with OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
`jq`, ImageMagick's `convert` for the pictures, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
