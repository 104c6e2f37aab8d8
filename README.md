# Shiner-MBX

Shiner-MBX is the mailbox and doorbell fabric of one 32-core cluster, in ASAP7 at 1.06 GHz.
Cores send messages on eight 128-bit ingress links, a crossbar delivers them to four identical
slices (`mbx_slice`), and each slice keeps the receive queues of eight cores in four
`fakeram_256x128` banks, rings their doorbell interrupts and serves pops on two dequeue lanes.
Credits return to the senders on 32 credit-return links, full queues spill to an overflow store
of two more macros at the top (`mbx_top`), and an AXI4-Lite slave sets thresholds, priorities,
enables and credit limits. The slice is hardened once and placed four times on an L-shaped die.

![Top placed on the slice abstract, run T4](doc/images/mbx_top_placed.png)

This is the trial netlist: both levels are synthesized and placed on the designed floorplan at
the required clock. Nothing is routed or signed off yet, and placed timing misses the clock at
both levels.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed slice | 943 ps, slack 0 or more | WNS -281 ps, TNS -1,022 ns | S11 |
| Core clock at SS, placed top | 943 ps, slack 0 or more | WNS -585 ps, TNS -41 ns (estimated slice views) | T4 |
| Enqueue rate, uniform traffic | at least 1500 a slice a cycle x1000 | 1518 | bench workload, commit 45a92b1 |
| Dequeue rate, uniform traffic | at least 1500 | 1512 | bench workload, commit 45a92b1 |
| Ingress pin to interrupt | at most 8 cycles | 7 | bench latency, commit 45a92b1 |
| Pop request to dequeue data | at most 7 cycles | 5 | bench latency, commit 45a92b1 |
| Cells a slice | about 22,000 | 47,711 | S11 |
| Cells at the top | about 17,000 | 39,810 instances placed | T4 |
| SLVT share | at most 35% | 0% (LVT and RVT only) | S11, T4 |
| Slice utilization | 52% | 52.5% | S6 |
| Channels between slices | at most 12 um | 12 um | T4 |
| Die outline | L, about twice as wide as tall | L, 590.22 x 394.20 um (1.50) | T4 |
| Layers | slices M1 to M6, top M1 to M7, power M8 and M9 | set in the flow; not routed | |
| Static IR drop | 3% (2.0% top, 1.0% slice) | not run | |
| Hold at FF | slack 0 or more | not run (no clock tree) | |
| Mutants caught (sign-off bar) | 85% of 30, 70% of 20 in control | top 86.7% and 100%, slice 86.7% and 80% | clean-checkout landing checks, commit 45a92b1 |

The timing figures of the top rest on slice views written from the placed, unrouted slice, and
every SRAM figure rests on the kit's typical-only `fakeram_256x128` model, so all of them are
estimates. The runs are listed in [runs/index.rst](runs/index.rst), each with its record. The
placement figures come from commits 8661d17 (run S11) and 98833c9 (run T4), and the bench and
mutant figures from the landing checks on commit 45a92b1, whose bench gave the same rates and
latencies as commit b8d885e.

## State

Closed: the specification ([doc/interface.rst](doc/interface.rst)) and plan
([doc/plan.rst](doc/plan.rst)), the protocol models, the reference model and the self-checking
bench (all twelve runs pass, including the rates and latency bounds), the RTL of both levels,
constraints by mode, the flow to placement for both levels, the floorplan check, and the mutant
bars on both levels.

Open, each with its figure in [signoff/pending](signoff/pending): placed timing of both levels,
the cell counts, the die outline's aspect ratio, hold, and one unexplained AXI ready delay after
reset seen in a local run. Clock trees,
routing, the hand-off views and the full sign-off run come next. The design review's findings
and their state are in [doc/design_review.rst](doc/design_review.rst).

## Use

The test command, which `.ci/run` calls:

    make -j2 ci THREADS=6

It runs the sign-off tool's lock, design, bench and mutant checks on both levels, the slice's flow
through global placement with the floorplan check and its bad inputs, and `signoff run --early`
on the placed slice and on the top's synthesized netlist. On a clean checkout it took 18 minutes
at that setting.

Other targets: `make place-mbx_slice`, `make place-mbx_top` (the slice, its views, then the top,
with timing repair), `make image-LEVEL`, `make check-flow-bad` (the flow stopping on four damaged
inputs) and `make model` (the Murphi models, outside CI; needs `rumur` from Debian). A stage is
redone only when the content of its inputs changes.

The project needs `signoff`, this machine's sign-off command, which alone decides sign-off;
OpenROAD, Yosys with `read_slang`, Verilator, `jq`, ImageMagick's `convert` for the pictures,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
