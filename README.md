# Shiner-MBX

Shiner-MBX is the mailbox and doorbell fabric of one 32-core cluster, in ASAP7 at 1.06 GHz.
Cores send messages on eight 128-bit ingress links, a crossbar delivers them to four identical
slices (`mbx_slice`), and each slice keeps the receive queues of eight cores in four
`fakeram_256x128` banks, rings their doorbell interrupts and serves pops on two dequeue lanes.
Credits return to the senders on 32 credit-return links, full queues spill to an overflow store
of two more macros at the top (`mbx_top`), and an AXI4-Lite slave sets thresholds, priorities,
enables and credit limits. The slice is hardened once and placed four times on an L-shaped die.

![Top placed on the 50 um ingress strip, run T9](doc/images/mbx_top_placed.png)

The RTL is frozen at commit b601898. The slice is routed, streamed to GDS with its views written
one corner a session, and has had its first full sign-off run in both modes (run S18f): SIGNOFF
FAIL, with routing, drc, lvs, slack, clocks and electrical failing and the other 21 checks,
among them equiv, rtl, gatesim, ir and power, passing. Its routing left 8,798 markers after two
detailed passes (mostly end-of-line keep-outs on M2), which give 425 shorts in the GDS, and its
setup misses by 1.381 ns at SS. The top is placed and given its trees on the final slice's views
(run T9), with the ingress strip raised to 50 um after the 35 um strip overflowed in global
routing (run T9a). Global routing then left 14,358 overflow, and one detailed pass left
173,989 markers with every net routed. The top is streamed to GDS with the final slice's. Its
full sign-off runs (T9) could not end on this machine: the sign-off process grew past 42 GB
during the IR check and was killed for memory, twice, so the top has no verdict line; each
remaining check was then run on its own. Failing or open at the top: equiv and rtl (the slices'
scan inputs, a `tool:` row, and the AXI slave's re-encoded state register), electrical, slack,
macros, clocks, routing (125,257 rule violations, 5,327 shorts), drc (23,046 errors in the
windows drawn), ir (2.78% against 2%) and levels; passing: lock, size, design, bench, coverage, mutants, gatesim, structure, crossings,
placement, grid, power, corners, parasitics, sdc, constrained, exceptions and goals. Sign-off's
LVS of the top also grew past 42 GB and was killed (a `tool:` row; the routing check's shorts
stand in). The scan shift simulation passed on the final netlists of both levels (8 top chains
through the slices), and flat timing across both levels read -1,381.0 ps of setup and -230.9 ps
of hold at SS in functional mode. Timing misses the clock at both levels.

Since those runs the flow stitches the scan chains ahead of the setup repair, calls the repair
twice, lets it swap failing paths to SLVT, groups the top's scan flops by 80 um tile, and
synthesizes without Yosys's FSM pass. Placed at SS, the slice then misses by 43.2 ps (run S19,
against -268.1 ps in S18) and the top by 31.7 ps (run T10, against -226.4 ps in T9), both within
5% of the period; neither level has been taken past placement on this flow.

Every SRAM figure rests on the kit's typical-only `fakeram_256x128` model. The runs are listed
in [runs/index.rst](runs/index.rst), each with its record. The bench, coverage and mutant
figures come from the sign-off run S18f and the landing checks.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 943 ps, slack 0 or more (within 5%, 47.15 ps, at placement) | WNS -43.2 ps, TNS -2.8 ns (-268.1 ps in S18, on whose flow the slice was routed) | S19 |
| Core clock at SS, slice after the tree | 943 ps, slack 0 or more | WNS -275.6 ps, TNS -138.0 ns on the current flow (S20); -573.7 ps, -849.1 ns in S18, the routed slice's tree | S20, S18 |
| Core clock, routed slice (sign-off) | 943 ps, slack 0 or more | SS -1.381 ns (5,477 endpoints), TT -0.977 ns, FF -0.762 ns | S18f |
| Hold, routed slice (sign-off) | slack 0 or more | SS -0.107 ns, FF -0.120 ns (532 endpoints at FF) | S18f |
| Port-register clock skew, slice | at most 47.15 ps | 123.3 ps at SS (145 of 2,095 port registers) | S18f |
| Clock-pin slew at TT | at most 60 ps | 605.9 ps at u_admission.main_row[5]_reg (86 of 7,685 pins) | S18f |
| Signal slew and load, slice | at most 320 ps, 46.08 fF | 1,186 pins over in slew at SS (worst 2.071 ns), 8 over in load | S18f |
| Detailed routing, slice | no violations | 8,798 markers after two passes (9,001 s); 425 shorts in the GDS | S18r, S18f |
| Static IR drop, slice | at most 1.0% | 0.607% (VSS), 0.574% (VDD) | S18f |
| Power, slice at TT | (no limit) | 45.43 mW on the workload run | S18f |
| Core clock at SS, placed top | 943 ps, slack 0 or more (within 5%, 47.15 ps, at placement) | WNS -31.7 ps, TNS -31.7 ps on the final slice views (-226.4 ps in T9, on whose flow the top was routed) | T10 |
| Core clock at SS, top after the tree | 943 ps, slack 0 or more | WNS -535.9 ps, TNS -31.5 ns; hold +5.0 ps with 26,191 hold cells | T9 |
| Core clock at SS, top on global routes | 943 ps, slack 0 or more | WNS -830.6 ps, TNS -348.9 ns; hold -255.6 ps | T9 |
| Detailed routing, top | no violations | 173,989 markers after one pass (5,824 s); at sign-off 125,257 rule violations and 5,327 shorts, no open net; 14,358 global-route overflow | T9 |
| Enqueue rate, uniform traffic | at least 1500 a slice a cycle x1000 | 1520 | sign-off bench, S18f |
| Dequeue rate, uniform traffic | at least 1500 | 1518 | sign-off bench, S18f |
| Ingress pin to interrupt | at most 8 cycles | 7 | sign-off bench, S18f |
| Pop request to dequeue data | at most 7 cycles | 5 | sign-off bench, S18f |
| Line and branch coverage | at least 90% | top 99.8% of lines and 99.2% of branches, slice 99.7% and 98.8% | landing checks, commit 8136b07 |
| Mutants caught (sign-off bar) | 85% of 30, 70% of 20 in control | top 90% and 100% in control, slice 96.7% and 100% | landing checks, commit 8136b07 |
| Cells a slice | about 22,000 (44,000 in the limits) | 48,916 | S13 |
| Cells at the top | about 17,000 (34,000 in the limits) | 42,480 at synthesis without the FSM pass (42,516 with it) | T10 |
| SLVT share | at most 35% | placed slice 6.3% of 54,138 cells, placed top 21 of 63,707 (S19, T10); 0% of 70,108 and 81,577 on the final slice and top of the flow before SLVT swaps | S19, T10, S18f, T9 |
| Slice utilization | 52% | 53.6% placed (floorplan check) | S18 |
| Channels between slices | 12 um | 11.976 and 11.988 um on the final top (check-utilization) | T9 |
| Die outline | L, about twice as wide as tall | L, 590.22 x 429.84 um (1.37), with a 50 um ingress strip | T9 |
| Layers | slices M1 to M6, top M1 to M7, power M8 and M9 | the routed slice uses M1 to M6 | S18f |
| Core clock, routed top (sign-off) | 943 ps, slack 0 or more | SS -0.889 ns (3,765 endpoints), TT -0.605 ns, FF -0.410 ns | T9 |
| Hold, routed top (sign-off) | slack 0 or more | SS -0.231 ns, FF -0.198 ns (4,830 endpoints at FF) | T9 |
| Static IR drop, top | at most 2.0% | 2.773% (VDD), 2.783% (VSS), at slices 2 and 3 | T9 |
| Full sign-off, both modes | SIGNOFF PASS | slice SIGNOFF FAIL (6 checks, S18f); top: no verdict line, the sign-off process killed for memory at 42.5 GB; 10 checks fail or are open, lvs has no result | S18f, T9 |

## State

Closed: the specification ([doc/interface.rst](doc/interface.rst)) and plan
([doc/plan.rst](doc/plan.rst)), the protocol models, the reference model and the self-checking
bench with coverage and mutants in the landing checks, the RTL of both levels (frozen), the
constraints by mode, scan stitching with lockup latches at both levels, the slice's floorplan
with upright banks stepped clear of the M5 tracks, the clock trees of both levels balanced by
delay with bulk hold repair, the slice's route to GDS with its views and its first full sign-off
run, and the project's own checks with their bad cases. The scan shift simulation passed on the
final slice netlist, and the four-state reset check passes on the RTL as Yosys elaborates it,
since Icarus cannot compile the frozen RTL's source directly.

Open, each with its figure in [signoff/pending](signoff/pending): the failing sign-off checks
of both levels (routing markers and the shorts and DRC errors they leave, setup and hold,
clock skew and slew, signal slew and load; at the top also the IR drop, the AXI slave's
re-encoded state register and the tree-stage abstract it was placed on); flat timing on the
final netlists; the cell counts; the die's aspect ratio; the channel widths. Four rows start
with `tool:`, since the sign-off command cannot serve the design there:

- sign-off's `[[inserted]]` entry names only a level's own ports (`u_slice_*/scan_in*` is
  refused, also by version 1.6d), so the slices' scan inputs, which the top's chains drive by
  design, count as differing macro inputs in equiv and rtl; the scan shift simulation on the
  final netlists stands in for them;
- the full sign-off run of the top and its LVS check grow past 42 GB in the sign-off process
  and are killed for memory on this 47 GB machine; each other check was run on its own, and the
  routing check's count of shorts between nets stands in for LVS.

The design review's findings and the changes since the review are in
[doc/design_review.rst](doc/design_review.rst).

## Known weaknesses

- The serpentine scan order jumped across the die between the east and west lanes at the top,
  and the slices' chain ends launch on the falling edge against the scan ports' 100 ps budget
  in functional mode; both failed func-mode setup after the top's tree (run T6), and a jump of
  1.1 ns was the top's worst placed path in T9, the routed top. The top now groups each clock
  branch's flops within 80 um tiles, which removed those paths at placement (run T10); no top has
  been routed with that order.
- The top's bulk hold repair placed 23,403 cells (run T8; 21,017 in T7). The port budgets count
  from the mean register arrival, which the top's tree puts at 879 ps at SS, so an input register clocked
  after the mean, with the 5% late derate on its long clock path, misses hold by up to about
  110 ps. The top's tree is long (598 ps before balancing) and is balanced to the 99.5th
  percentile of its first arrivals.
- The slices' clock pins come up to 41 ps after their target even fed straight from the clock
  root (run T7), so the slices' registers are clocked up to 41 ps after the top's.
- The slice's tree is balanced with about 3,550 BUFx2 delay cells, which make 7,600 clock nets;
  held to M4 and above they kept global routing from converging, and from M2 the slice's global
  routing still took 36 to 43 minutes. The global routes detour clock leaf nets: a gated leaf
  net of nine registers read 67.7 fF, 742 ps of slew and 247 ps of wire delay at FF on them (run
  S18), and setup fell from -573.7 ps after the tree to -1,538.1 ps.
- Slew and capacitance repair on the global routes runs inside an incremental global route and
  reroutes the nets of every new repeater; on S18's routes it ran over 45 minutes on one core
  without an end, so both levels now leave it out (`route_repair_design`) and the misses stay
  open. Hold repair on the global routes reads placement parasitics and left -170.0 ps on the
  global-route estimate.
- The slice's first detailed-routing pass took 59 minutes at 8 threads and left 34,034
  violations (10,272 end-of-line keep-outs on M2); two passes took 9,001 s and left 8,798. The
  route stage runs its first global route again on any change of its settings; a resume from
  the kept databases (RESUME_ROUTE) is by hand.
- The top's global routing ran over five hours in T8 because the router dropped the tree's
  non-default rules net by net against overflow and routed the whole design again each time;
  the top now takes them off first. The global router also treats M7 over the slices as full
  (run T9a), though the slices' abstracts block only M1 to M6, so nets between the strip and
  slice 1's north-facing ports go round the slices or over them on blocked layers, where the
  plan runs them on M7.
- The final stage's clock-driver ECO upsized 44 drivers on the routed slice, but the detailed
  route of the 236 changed nets crashed after 93 minutes (run S18f). Both levels now take the
  routed design to GDS without an ECO, so clock-pin slew stays as routed.
- The final slice's SS view gives a clock-tree path of 707.7 ps, against 424.7 ps in the
  tree-stage views, and the top's tree feeds the slices' clock pins from the root, so the
  slices' registers are clocked after the top's (run T9).
- The credit counters' clock-gate enables limit the slice after the tree: each gate is clocked
  a gate and a subtree ahead of its own registers (about 165 ps), and the select decode before
  it is about 1,260 ps at SS (run S16).
- A level's `setup.tcl` is an input of every stage's stamp, so a clock-tree or routing setting
  reruns synthesis and placement; and `make -n` rewrites a stamp whose inputs changed.
- The head-plus-spare transport stage is written twice (crossbar port and slice output stage).
- Two case items of the slice's queue state (a drain and an admission on one queue in one
  cycle) cannot be reached, and coverage lists them with one unreachable branch of the banks.
- Three of the top's 30 mutants survive: a counter raise ignoring reset (cleared again within
  the minimum reset length), a drain tracker compare in slice 1 that the tests do not yet
  reach, and an overflow row swap that no port can see.
- The workload run gives 1499 with one Verilator seed out of nine (sign-off's seed gives 1520),
  and a slice's pop of main slots took 6 cycles while its neighbour drained on the shared
  overflow macro; the specification counts that as contention.

## Use

The test command, which `.ci/run` calls:

    make -j2 ci THREADS=6

It runs the sign-off tool's lock, design, bench, coverage and mutant checks on both levels, the
slice's flow through global placement with scan stitching, the floorplan and scan check and its
bad inputs, and `signoff run --early` on the placed slice and on the top's synthesized netlist.
On a clean checkout with an empty HOME it took about 13 minutes at that setting on an idle
machine (commit 282c222), 29 minutes at a lower priority beside two layout runs (commit
467f8eb), and 15 minutes beside the top's tree stage (commit 91601c1).

| Target | What it does |
|---|---|
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level to placement, clock tree, routing, or the final database and GDS |
| `make image-LEVEL` | the placement picture in `doc/images`; `IMAGE_STAGE=6_final` with `flow/lib/image.tcl` draws the routed layout |
| `make views-mbx_slice` | the slice's LEF, Liberty at SS, TT and FF, netlist and SPEF, from the finished slice |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, the full sign-off of each, then every own check below |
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
